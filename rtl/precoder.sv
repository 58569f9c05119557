module precoder (
  input  logic               clk,
  input  logic               rst,
  input  logic               active,
  input  logic               in_valid,
  input  logic               in_special,
  input  logic signed [12:0] in_k_re,
  input  logic signed [12:0] in_k_im,
  input  logic signed [12:0] in_m_re,
  input  logic signed [12:0] in_m_im,
  input  logic [63:0]        coef,
  output logic               out_valid,
  output logic               out_second,
  output logic               out_special,
  output logic signed [12:0] out_re,
  output logic signed [12:0] out_im
);

  // row phase, row k in the cycle of in_valid and row 64 - k in the next
  logic second_row;
  logic second_special;
  logic row_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_row <= 1'b0;
      second_special <= 1'b0;
    end else if (active) begin
      second_row <= in_valid;
      if (in_valid) begin
        second_special <= in_special;
      end
    end
  end

  assign row_valid = in_valid || second_row;

  // operand select
  // row 0 takes x = (X[64], X[0]) and xo = (X[0], X[64]) and later drops the real part of
  // a x and the imaginary part of b conj(xo), which leaves Y[64] on re and Y[0] on im
  // row 32 takes X[32] from the imaginary lanes that split_fwd filled with it
  logic signed [12:0] x_re;
  logic signed [12:0] x_im;
  logic signed [12:0] xo_re;
  logic signed [12:0] xo_im;
  logic signed [13:0] x_sum;
  logic signed [13:0] xo_diff;

  // the sums xr + xi and xr - xi of every row kind are formed ahead of the select, which
  // keeps the select off the adder path
  logic signed [13:0] k_sum;
  logic signed [13:0] m_sum;
  logic signed [13:0] dc_sum;
  logic signed [13:0] lane_sum;
  logic signed [13:0] k_diff;
  logic signed [13:0] m_diff;
  logic signed [13:0] dc_diff;
  logic signed [13:0] lane_diff;

  assign k_sum = 14'(in_k_re) + 14'(in_k_im);
  assign m_sum = 14'(in_m_re) + 14'(in_m_im);
  assign dc_sum = 14'(in_m_re) + 14'(in_k_re);
  assign lane_sum = 14'(in_k_im) + 14'(in_m_im);
  assign k_diff = 14'(in_k_re) - 14'(in_k_im);
  assign m_diff = 14'(in_m_re) - 14'(in_m_im);
  assign dc_diff = 14'(in_k_re) - 14'(in_m_re);
  assign lane_diff = 14'(in_k_im) - 14'(in_m_im);

  always_comb begin
    if (in_valid && in_special) begin
      x_re = in_m_re;
      x_im = in_k_re;
      xo_re = in_k_re;
      xo_im = in_m_re;
      x_sum = dc_sum;
      xo_diff = dc_diff;
    end else if (in_valid) begin
      x_re = in_k_re;
      x_im = in_k_im;
      xo_re = in_m_re;
      xo_im = in_m_im;
      x_sum = k_sum;
      xo_diff = m_diff;
    end else if (second_special) begin
      x_re = in_k_im;
      x_im = in_m_im;
      xo_re = in_k_im;
      xo_im = in_m_im;
      x_sum = lane_sum;
      xo_diff = lane_diff;
    end else begin
      x_re = in_m_re;
      x_im = in_m_im;
      xo_re = in_k_re;
      xo_im = in_k_im;
      x_sum = m_sum;
      xo_diff = k_diff;
    end
  end

  // operands of the two complex products in three-multiplication form
  // a x:        t1 = ar (xr + xi), t2 = (ai - ar) xr, t3 = (ar + ai) xi, re = t1 - t3, im = t1 + t2
  // b conj(xo): t1 = br (xr - xi), t2 = (bi - br) xr, t3 = (br + bi) xi, re = t1 + t3, im = t1 + t2
  logic               operand_valid;
  logic               operand_second;
  logic               operand_special;
  logic               operand_dc;
  logic signed [12:0] a_x_re;
  logic signed [12:0] a_x_im;
  logic signed [13:0] a_x_sum;
  logic signed [12:0] b_x_re;
  logic signed [12:0] b_x_im;
  logic signed [13:0] b_x_sum;
  logic signed [15:0] a_re;
  logic signed [16:0] a_diff;
  logic signed [16:0] a_sum;
  logic signed [15:0] b_re;
  logic signed [16:0] b_diff;
  logic signed [16:0] b_sum;
  logic signed [15:0] coef_ar;
  logic signed [15:0] coef_ai;
  logic signed [15:0] coef_br;
  logic signed [15:0] coef_bi;

  assign coef_ar = coef[15:0];
  assign coef_ai = coef[31:16];
  assign coef_br = coef[47:32];
  assign coef_bi = coef[63:48];

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else if (active) begin
      operand_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_second <= 1'b0;
      operand_special <= 1'b0;
      operand_dc <= 1'b0;
    end else if (row_valid) begin
      operand_second <= second_row;
      operand_special <= in_valid ? in_special : second_special;
      operand_dc <= in_valid && in_special;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      a_x_re <= x_re;
      a_x_im <= x_im;
      a_x_sum <= x_sum;
      b_x_re <= xo_re;
      b_x_im <= xo_im;
      b_x_sum <= xo_diff;
      a_re <= coef_ar;
      a_diff <= 17'(coef_ai) - 17'(coef_ar);
      a_sum <= 17'(coef_ar) + 17'(coef_ai);
      b_re <= coef_br;
      b_diff <= 17'(coef_bi) - 17'(coef_br);
      b_sum <= 17'(coef_br) + 17'(coef_bi);
    end
  end

  // partial products in carry-save form
  logic               array_valid;
  logic               array_second;
  logic               array_special;
  logic               array_dc;
  logic [31:0]        product_sum [6];
  logic [31:0]        product_carry [6];
  logic [31:0]        sum_next [6];
  logic [31:0]        carry_next [6];

  pair_multiply #(.A_WIDTH(16), .B_WIDTH(14), .WIDTH(32)) u_multiply_a1 (
    .a     (a_re),
    .b     (a_x_sum),
    .sum   (sum_next[0]),
    .carry (carry_next[0])
  );

  pair_multiply #(.A_WIDTH(17), .B_WIDTH(13), .WIDTH(32)) u_multiply_a2 (
    .a     (a_diff),
    .b     (a_x_re),
    .sum   (sum_next[1]),
    .carry (carry_next[1])
  );

  pair_multiply #(.A_WIDTH(17), .B_WIDTH(13), .WIDTH(32)) u_multiply_a3 (
    .a     (a_sum),
    .b     (a_x_im),
    .sum   (sum_next[2]),
    .carry (carry_next[2])
  );

  pair_multiply #(.A_WIDTH(16), .B_WIDTH(14), .WIDTH(32)) u_multiply_b1 (
    .a     (b_re),
    .b     (b_x_sum),
    .sum   (sum_next[3]),
    .carry (carry_next[3])
  );

  pair_multiply #(.A_WIDTH(17), .B_WIDTH(13), .WIDTH(32)) u_multiply_b2 (
    .a     (b_diff),
    .b     (b_x_re),
    .sum   (sum_next[4]),
    .carry (carry_next[4])
  );

  pair_multiply #(.A_WIDTH(17), .B_WIDTH(13), .WIDTH(32)) u_multiply_b3 (
    .a     (b_sum),
    .b     (b_x_im),
    .sum   (sum_next[5]),
    .carry (carry_next[5])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      array_valid <= 1'b0;
    end else if (active) begin
      array_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      array_second <= 1'b0;
      array_special <= 1'b0;
      array_dc <= 1'b0;
    end else if (operand_valid) begin
      array_second <= operand_second;
      array_special <= operand_special;
      array_dc <= operand_dc;
    end
  end

  always_ff @(posedge clk) begin
    if (operand_valid) begin
      for (int i = 0; i < 6; i++) begin
        product_sum[i] <= sum_next[i];
        product_carry[i] <= carry_next[i];
      end
    end
  end

  // sums of the parts in carry-save form, re = t1 - t3 of a x plus t1 + t3 of b conj(xo)
  // and im = t1 + t2 of both; the difference adds both inverted rows and 2, and row 0
  // drops the real part of a x and the imaginary part of b conj(xo)
  // the rounding half rides in the constant rows, so the next stage is one plain add
  logic        part_valid;
  logic        part_second;
  logic        part_special;
  logic [31:0] keep;
  logic [31:0] re_constant;
  logic [31:0] re_sum_next;
  logic [31:0] re_carry_next;
  logic [31:0] im_sum_next;
  logic [31:0] im_carry_next;
  logic [31:0] re_sum;
  logic [31:0] re_carry;
  logic [31:0] im_sum;
  logic [31:0] im_carry;

  assign keep = {32{~array_dc}};
  assign re_constant = {18'd0, 1'b1, 11'd0, !array_dc, 1'b0};

  pair_csa_tree #(.ROWS(9), .WIDTH(32)) u_tree_re (
    .rows  ({product_carry[5], product_sum[5], product_carry[3], product_sum[3], re_constant,
             ~product_carry[2] & keep, ~product_sum[2] & keep, product_carry[0] & keep, product_sum[0] & keep}),
    .sum   (re_sum_next),
    .carry (re_carry_next)
  );

  pair_csa_tree #(.ROWS(9), .WIDTH(32)) u_tree_im (
    .rows  ({32'd1 << 13, product_carry[4] & keep, product_sum[4] & keep, product_carry[3] & keep, product_sum[3] & keep,
             product_carry[1], product_sum[1], product_carry[0], product_sum[0]}),
    .sum   (im_sum_next),
    .carry (im_carry_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
    end else if (active) begin
      part_valid <= array_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      part_second <= 1'b0;
      part_special <= 1'b0;
    end else if (array_valid) begin
      part_second <= array_second;
      part_special <= array_special;
    end
  end

  always_ff @(posedge clk) begin
    if (array_valid) begin
      re_sum <= re_sum_next;
      re_carry <= re_carry_next;
      im_sum <= im_sum_next;
      im_carry <= im_carry_next;
    end
  end

  // carry-propagate adds
  logic               total_valid;
  logic               total_second;
  logic               total_special;
  logic signed [31:0] re_total;
  logic signed [31:0] im_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
    end else if (active) begin
      total_valid <= part_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      total_second <= 1'b0;
      total_special <= 1'b0;
    end else if (part_valid) begin
      total_second <= part_second;
      total_special <= part_special;
    end
  end

  always_ff @(posedge clk) begin
    if (part_valid) begin
      re_total <= re_sum + re_carry;
      im_total <= im_sum + im_carry;
    end
  end

  // Y = rs(a x + b conj(xo), 14, 13)
  logic signed [12:0] y_re;
  logic signed [12:0] y_im;

  pair_round #(.WIDTH(32), .SHIFT(14), .OUT(13)) u_round_re (
    .value (re_total),
    .y     (y_re)
  );

  pair_round #(.WIDTH(32), .SHIFT(14), .OUT(13)) u_round_im (
    .value (im_total),
    .y     (y_im)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else if (active) begin
      out_valid <= total_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_second <= 1'b0;
      out_special <= 1'b0;
    end else if (total_valid) begin
      out_second <= total_second;
      out_special <= total_special;
    end
  end

  always_ff @(posedge clk) begin
    if (total_valid) begin
      out_re <= y_re;
      out_im <= y_im;
    end
  end

endmodule
