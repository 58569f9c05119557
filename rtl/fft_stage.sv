module fft_stage
  import twiddle_pkg::*;
#(
  parameter int SPAN_LOG2 = 5,
  parameter int WIDTH = 13,
  parameter int OUT_WIDTH = 13,
  parameter bit HALVE = 1'b1,
  // 0 none, 1 by -j, 2 by +j, applied to differences whose index has ROTATE_BIT set
  parameter int ROTATE = 0,
  parameter int ROTATE_BIT = 0,
  // 0 none, 1 exponent (i mod 16)(b5 + 2 b4), 2 exponent 4 (i mod 4)(b3 + 2 b2)
  parameter int TWIDDLE = 0,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        run,
  input  logic                        in_first,
  input  logic signed [WIDTH-1:0]     in_re,
  input  logic signed [WIDTH-1:0]     in_im,
  input  logic                        in_tag,
  output logic                        out_first,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im,
  output logic                        out_tag,
  output logic [23:0]                 out_twiddle_re,
  output logic [23:0]                 out_twiddle_im
);

  localparam int SPAN = 1 << SPAN_LOG2;
  localparam logic signed [WIDTH:0] TOP = (WIDTH + 1)'((1 << (OUT_WIDTH - 1)) - 1);
  localparam logic signed [WIDTH:0] LOW = -TOP;
  localparam logic signed [WIDTH:0] BOTTOM = -TOP - 1;

  function automatic logic signed [OUT_WIDTH-1:0] limit(input logic signed [WIDTH:0] value, input logic symmetric);
    logic signed [WIDTH:0] scaled;
    logic signed [WIDTH:0] round_up;
    scaled = value;
    if (HALVE) begin
      round_up = (WIDTH + 1)'(value[0] & value[1]);
      scaled = (value >>> 1) + round_up;
    end
    if (scaled > TOP) begin
      return OUT_WIDTH'(TOP);
    end
    if (symmetric && scaled < LOW) begin
      return OUT_WIDTH'(LOW);
    end
    if (scaled < BOTTOM) begin
      return OUT_WIDTH'(BOTTOM);
    end
    return scaled[OUT_WIDTH-1:0];
  endfunction

  function automatic logic [5:0] exponent(input logic [5:0] index);
    logic [5:0] value;
    logic [3:0] fine;
    value = '0;
    fine = index[1:0] * {index[2], index[3]};
    if (TWIDDLE == 1) begin
      value = index[3:0] * {index[4], index[5]};
    end
    if (TWIDDLE == 2) begin
      value = {fine, 2'b00};
    end
    return value;
  endfunction

  // radix-4 Booth digits {sign, double, single}, recoded here where the table
  // lookup leaves time, to take the recoding out of the multiplier cycle
  function automatic logic [23:0] recode(input logic signed [15:0] twiddle);
    logic [23:0] digits;
    logic [16:0] padded;
    logic [2:0]  window;
    padded = {twiddle, 1'b0};
    for (int k = 0; k < 8; k++) begin
      window = padded[2*k +: 3];
      digits[3*k] = window[1] ^ window[0];
      digits[3*k+1] = window == 3'b011 || window == 3'b100;
      digits[3*k+2] = window[2] && window != 3'b111;
    end
    return digits;
  endfunction

  // position in frame
  logic [5:0] count;
  logic [5:0] index;
  logic       pending;
  logic       pair;
  logic       rotate;

  assign index = in_first ? 6'd0 : count;
  assign pair = index[SPAN_LOG2];
  assign rotate = ROTATE != 0 && index[ROTATE_BIT];

  // butterfly
  logic [SPAN-1:0][WIDTH-1:0] delay_re;
  logic [SPAN-1:0][WIDTH-1:0] delay_im;
  logic signed [WIDTH-1:0]    early_re;
  logic signed [WIDTH-1:0]    early_im;
  logic signed [WIDTH:0]      sum_re;
  logic signed [WIDTH:0]      sum_im;
  logic signed [WIDTH:0]      difference_re;
  logic signed [WIDTH:0]      difference_im;
  logic signed [WIDTH:0]      reverse_re;
  logic signed [WIDTH:0]      reverse_im;
  logic signed [OUT_WIDTH-1:0] held_re;
  logic signed [OUT_WIDTH-1:0] held_im;
  logic signed [OUT_WIDTH-1:0] next_re;
  logic signed [OUT_WIDTH-1:0] next_im;
  logic signed [OUT_WIDTH-1:0] late_re;
  logic signed [OUT_WIDTH-1:0] late_im;
  logic signed [WIDTH-1:0]    fill_re;
  logic signed [WIDTH-1:0]    fill_im;

  assign early_re = SPAN % 2 == 0 ? ~delay_re[SPAN-1] : delay_re[SPAN-1];
  assign early_im = SPAN % 2 == 0 ? ~delay_im[SPAN-1] : delay_im[SPAN-1];
  assign held_re = early_re[OUT_WIDTH-1:0];
  assign held_im = early_im[OUT_WIDTH-1:0];
  assign sum_re = early_re + in_re;
  assign sum_im = early_im + in_im;
  assign difference_re = early_re - in_re;
  assign difference_im = early_im - in_im;
  assign reverse_re = in_re - early_re;
  assign reverse_im = in_im - early_im;

  // a rotated difference is formed from the reversed subtraction, so the negation
  // needs no second carry chain; its clamp is symmetric because -(-2^(w-1)) saturates
  always_comb begin
    late_re = limit(difference_re, 1'b0);
    late_im = limit(difference_im, 1'b0);
    if (rotate && ROTATE == 1) begin
      late_re = limit(difference_im, 1'b0);
      late_im = limit(reverse_re, 1'b1);
    end
    if (rotate && ROTATE == 2) begin
      late_re = limit(reverse_im, 1'b1);
      late_im = limit(difference_re, 1'b0);
    end
  end

  always_comb begin
    if (pair) begin
      fill_re = WIDTH'(late_re);
      fill_im = WIDTH'(late_im);
      next_re = limit(sum_re, 1'b0);
      next_im = limit(sum_im, 1'b0);
    end else begin
      fill_re = in_re;
      fill_im = in_im;
      next_re = held_re;
      next_im = held_im;
    end
  end

  // The delay line and the output register have no reset. A frame fills the
  // delay line for SPAN cycles before its first sum, so no valid output sees
  // a value from before reset.
  // Odd taps hold the complement. The flow maps registers to flops whose only
  // output is inverted, and alternating the polarity saves an inverter a tap.
  always_ff @(posedge clk) begin
    if (run) begin
      delay_re[0] <= fill_re;
      delay_im[0] <= fill_im;
      for (int k = 1; k < SPAN; k++) begin
        delay_re[k] <= ~delay_re[k-1];
        delay_im[k] <= ~delay_im[k-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      out_re <= next_re;
      out_im <= next_im;
    end
  end

  // frame control
  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      pending <= 1'b0;
      out_first <= 1'b0;
      out_tag <= 1'b0;
    end else if (run) begin
      count <= index + 6'd1;
      out_first <= pending && count == 6'(SPAN);
      if (in_first) begin
        pending <= 1'b1;
        out_tag <= in_tag;
      end else if (count == 6'(SPAN)) begin
        pending <= 1'b0;
      end
    end
  end

  // twiddle of the sample entering the output register
  generate
    if (TWIDDLE != 0) begin : g_twiddle
      logic [5:0] position;
      logic [5:0] position_next;
      logic [5:0] power;

      // the output position keeps its own count, because the next frame can
      // restart the input count while this one still drains from the delay line
      assign position_next = pending && count == 6'(SPAN) ? 6'd0 : position + 6'd1;
      assign power = exponent(position_next);

      always_ff @(posedge clk) begin
        if (rst) begin
          position <= '0;
        end else if (run) begin
          position <= position_next;
        end
      end

      always_ff @(posedge clk) begin
        if (run) begin
          out_twiddle_re <= recode(W64_RE[power]);
          out_twiddle_im <= recode(CONJUGATE ? -W64_IM[power] : W64_IM[power]);
        end
      end
    end else begin : g_plain
      assign out_twiddle_re = '0;
      assign out_twiddle_im = '0;
    end
  endgenerate

endmodule
