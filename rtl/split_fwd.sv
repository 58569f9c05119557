module split_fwd
  import twiddle_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               active,
  input  logic               in_valid,
  input  logic               in_second,
  input  logic               in_special,
  input  logic [4:0]         in_pair,
  input  logic [23:0]        in_data,
  output logic               out_valid,
  output logic               out_special,
  output logic signed [12:0] out_k_re,
  output logic signed [12:0] out_k_im,
  output logic signed [12:0] out_m_re,
  output logic signed [12:0] out_m_im
);

  // operand register of read port R1
  logic               read_valid;
  logic               read_second;
  logic               read_special;
  logic [4:0]         read_pair;
  logic signed [11:0] read_re;
  logic signed [11:0] read_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
      read_second <= 1'b0;
      read_special <= 1'b0;
    end else if (active) begin
      read_valid <= in_valid;
      if (in_valid) begin
        read_second <= in_second;
        read_special <= in_special;
      end
    end
  end

  // the read multiplexer of pair_rf ends here, so this register takes no reset
  // and no other input, and its enable goes to the clock gate
  always_ff @(posedge clk) begin
    if (in_valid) begin
      read_pair <= in_pair;
      read_re <= in_data[11:0];
      read_im <= in_data[23:12];
    end
  end

  // first entry of the pair
  logic signed [11:0] first_re;
  logic signed [11:0] first_im;

  always_ff @(posedge clk) begin
    if (read_valid && !read_second) begin
      first_re <= read_re;
      first_im <= read_im;
    end
  end

  // sum and difference
  // entry 32 rides in the imaginary lanes of the (0, 32) step, which are zero for
  // entry 0 alone, so the one twiddle product of the step serves both entries
  logic               pair_valid;
  logic signed [12:0] a_re;
  logic signed [12:0] a_im;
  logic signed [12:0] b_re;
  logic signed [12:0] b_im;
  logic signed [11:0] other_re;
  logic signed [11:0] other_im;

  assign pair_valid = read_valid && read_second;
  assign other_re = read_special ? first_re : read_re;
  assign other_im = read_special ? first_im : read_im;

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      a_re <= 13'(first_re) + 13'(other_re);
      b_im <= 13'(first_im) + 13'(other_im);
      if (read_special) begin
        a_im <= 13'(read_re) + 13'(read_im);
        b_re <= 13'(read_im) - 13'(read_re);
      end else begin
        a_im <= 13'(first_im) - 13'(read_im);
        b_re <= 13'(first_re) - 13'(read_re);
      end
    end
  end

  // T = (s - jc) B = (s Br + c Bi) + j (s Bi - c Br)
  logic               round_valid;
  logic signed [12:0] k_re;
  logic signed [12:0] m_re;
  logic signed [12:0] k_im;
  logic signed [12:0] m_im;

  pair_twiddle #(.WIDTH(13), .OUT(13)) u_twiddle (
    .clk         (clk),
    .rst         (rst),
    .active      (active),
    .load        (pair_valid),
    .load_w1     (W128_IM[7'(read_pair)]),
    .load_w2     (W128_RE[7'(read_pair)]),
    .sum_re      (a_re),
    .sum_im      (a_im),
    .diff_re     (b_re),
    .diff_im     (b_im),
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
      special_line <= {special_line[3:0], pair_valid && read_special};
    end
  end

  // Xk and Xm
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (active) begin
      out_valid <= round_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_special <= 1'b0;
    end else if (round_valid) begin
      out_special <= special_line[4];
    end
  end

  always_ff @(posedge clk) begin
    if (round_valid) begin
      out_k_re <= k_re;
      out_k_im <= k_im;
      out_m_re <= m_re;
      out_m_im <= m_im;
    end
  end

endmodule
