module split_inv
  import twiddle_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               active,
  input  logic               in_valid,
  input  logic               in_second,
  input  logic               in_special,
  input  logic [4:0]         in_pair,
  input  logic signed [12:0] in_re,
  input  logic signed [12:0] in_im,
  output logic               out_valid,
  output logic [23:0]        out_data
);

  // first row of the pair
  logic signed [12:0] first_re;
  logic signed [12:0] first_im;

  always_ff @(posedge clk) begin
    if (in_valid && !in_second) begin
      first_re <= in_re;
      first_im <= in_im;
    end
  end

  // sum and difference
  // the (0, 32) step carries Y[64] and Y[0] in row 0 and Y[32] in row 32, and with the
  // twiddle (1, 0) Z'[0] leaves on the real lanes and Z'[32] on the imaginary lanes
  logic               pair_valid;
  logic signed [13:0] c_re;
  logic signed [13:0] c_im;
  logic signed [13:0] d_re;
  logic signed [13:0] d_im;
  logic signed [15:0] w1;
  logic signed [15:0] w2;

  assign pair_valid = in_valid && in_second;
  assign w1 = in_special ? 16'sd16384 : W128_IM[7'(in_pair)];
  assign w2 = in_special ? 16'sd0 : -W128_RE[7'(in_pair)];

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      if (in_special) begin
        c_re <= 14'(first_im);
        d_re <= 14'(first_re);
        c_im <= 14'(in_re) + 14'(in_im);
        d_im <= 14'(in_re) - 14'(in_im);
      end else begin
        c_re <= 14'(first_re) + 14'(in_re);
        d_re <= 14'(first_re) - 14'(in_re);
        c_im <= 14'(first_im) - 14'(in_im);
        d_im <= 14'(first_im) + 14'(in_im);
      end
    end
  end

  // U = (s + jc) D = (s Dr - c Di) + j (c Dr + s Di)
  logic               round_valid;
  logic signed [11:0] k_re;
  logic signed [11:0] m_re;
  logic signed [11:0] k_im;
  logic signed [11:0] m_im;

  pair_twiddle #(.WIDTH(14), .OUT(12)) u_twiddle (
    .clk         (clk),
    .rst         (rst),
    .active      (active),
    .load        (pair_valid),
    .load_w1     (w1),
    .load_w2     (w2),
    .sum_re      (c_re),
    .sum_im      (c_im),
    .diff_re     (d_re),
    .diff_im     (d_im),
    .round_valid (round_valid),
    .k_re        (k_re),
    .m_re        (m_re),
    .k_im        (k_im),
    .m_im        (m_im)
  );

  logic [4:0] special_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      special_line <= 5'd0;
    end else if (active) begin
      special_line <= {special_line[3:0], pair_valid && in_special};
    end
  end

  // write-back register of port W1, Z'k first and Z'm one cycle later
  logic [23:0] second_data;
  logic        second_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      second_pending <= 1'b0;
    end else if (active) begin
      out_valid <= round_valid || second_pending;
      second_pending <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      if (special_line[4]) begin
        out_data <= {m_re, k_re};
        second_data <= {m_im, k_im};
      end else begin
        out_data <= {k_im, k_re};
        second_data <= {m_im, m_re};
      end
    end else if (second_pending) begin
      out_data <= second_data;
    end
  end

endmodule
