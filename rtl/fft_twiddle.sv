module fft_twiddle #(
  parameter int WIDTH = 13
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    run,
  input  logic                    in_first,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic                    in_tag,
  input  logic [23:0]             twiddle_re,
  input  logic [23:0]             twiddle_im,
  output logic                    out_first,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic                    out_tag
);

  localparam logic signed [WIDTH+1:0] TOP = (WIDTH + 2)'((1 << (WIDTH - 1)) - 1);
  localparam logic signed [WIDTH+1:0] BOTTOM = -TOP - 1;

  localparam int PRODUCT = WIDTH + 16;

  // rows of value * twiddle from the twiddle's radix-4 Booth digits, the last row
  // holding the +1 of each negated row; flip negates the product
  function automatic logic [8:0][PRODUCT-1:0] booth(input logic signed [WIDTH-1:0] value,
                                                    input logic [23:0] digits,
                                                    input logic flip);
    logic [8:0][PRODUCT-1:0] rows;
    logic [PRODUCT-1:0]      single;
    logic [PRODUCT-1:0]      magnitude;
    logic                    negative;
    single = PRODUCT'(value);
    rows[8] = '0;
    for (int k = 0; k < 8; k++) begin
      magnitude = '0;
      if (digits[3*k]) begin
        magnitude = single;
      end
      if (digits[3*k+1]) begin
        magnitude = single << 1;
      end
      negative = digits[3*k+2] ^ (flip && (digits[3*k] || digits[3*k+1]));
      rows[k] = (negative ? ~magnitude : magnitude) << (2 * k);
      rows[8][2*k] = negative;
    end
    return rows;
  endfunction

  function automatic logic [1:0][PRODUCT-1:0] compress(input logic [PRODUCT-1:0] a,
                                                       input logic [PRODUCT-1:0] b,
                                                       input logic [PRODUCT-1:0] c);
    logic [1:0][PRODUCT-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  // carry-save sum of 18 rows in six levels of 3:2 compressors
  function automatic logic [1:0][PRODUCT-1:0] reduce(input logic [17:0][PRODUCT-1:0] rows);
    logic [11:0][PRODUCT-1:0] level_1;
    logic [7:0][PRODUCT-1:0]  level_2;
    logic [5:0][PRODUCT-1:0]  level_3;
    logic [3:0][PRODUCT-1:0]  level_4;
    logic [2:0][PRODUCT-1:0]  level_5;
    for (int i = 0; i < 6; i++) begin
      level_1[2*i +: 2] = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 4; i++) begin
      level_2[2*i +: 2] = compress(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level_3[2*i +: 2] = compress(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
    end
    level_3[5:4] = level_2[7:6];
    for (int i = 0; i < 2; i++) begin
      level_4[2*i +: 2] = compress(level_3[3*i], level_3[3*i+1], level_3[3*i+2]);
    end
    level_5[1:0] = compress(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];
    return compress(level_5[0], level_5[1], level_5[2]);
  endfunction

  // partial products, kept in carry-save form so that the carry chain falls in the next cycle
  logic [1:0][PRODUCT-1:0] partial_re;
  logic [1:0][PRODUCT-1:0] partial_im;

  always_ff @(posedge clk) begin
    if (run) begin
      partial_re <= reduce({booth(in_re, twiddle_re, 1'b0), booth(in_im, twiddle_im, 1'b1)});
      partial_im <= reduce({booth(in_re, twiddle_im, 1'b0), booth(in_im, twiddle_re, 1'b0)});
    end
  end

  // final addition, split at the rounding point so that neither half needs a
  // full-width carry chain; the low half keeps its carry out
  logic [14:0]             low_re;
  logic [14:0]             low_im;
  logic [WIDTH+1:0]        high_re;
  logic [WIDTH+1:0]        high_im;

  always_ff @(posedge clk) begin
    if (run) begin
      low_re <= partial_re[0][13:0] + partial_re[1][13:0];
      low_im <= partial_im[0][13:0] + partial_im[1][13:0];
      high_re <= partial_re[0][PRODUCT-1:14] + partial_re[1][PRODUCT-1:14];
      high_im <= partial_im[0][PRODUCT-1:14] + partial_im[1][PRODUCT-1:14];
    end
  end

  // rounding by 2^14
  function automatic logic signed [WIDTH-1:0] round14(input logic [14:0] low, input logic [WIDTH+1:0] high);
    logic                    odd;
    logic                    round_up;
    logic signed [WIDTH+1:0] step;
    logic signed [WIDTH+1:0] rounded;
    odd = high[0] ^ low[14];
    round_up = low[13] && (low[12:0] != 0 || odd);
    step = (WIDTH + 2)'(low[14]) + (WIDTH + 2)'(round_up);
    rounded = high + step;
    if (rounded > TOP) begin
      return WIDTH'(TOP);
    end
    if (rounded < BOTTOM) begin
      return WIDTH'(BOTTOM);
    end
    return rounded[WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (run) begin
      out_re <= round14(low_re, high_re);
      out_im <= round14(low_im, high_im);
    end
  end

  // frame control
  logic [1:0] first_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay <= '0;
      out_first <= 1'b0;
      out_tag <= 1'b0;
    end else if (run) begin
      first_delay <= {first_delay[0], in_first};
      out_first <= first_delay[1];
      if (in_first) begin
        out_tag <= in_tag;
      end
    end
  end

endmodule
