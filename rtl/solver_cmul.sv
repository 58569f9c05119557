module solver_cmul (
  input  logic        clk,
  input  logic        rst,
  input  logic        issue,
  input  logic [35:0] a,
  input  logic [35:0] b,
  input  logic        conj_a,
  input  logic        negate_a,
  input  logic        conj_b,
  input  logic        narrow,
  output logic        valid,
  output logic [35:0] result
);

  // three real products
  // p1 = ar br, p2 = ai bi and p3 = (ar +- ai)(br +- bi), so that
  // re = g (p1 - t p2) and im = g (p3 - p1 - t p2), where g is -1 for a
  // negated result and t is -1 when exactly one operand is conjugated.
  // Signs are applied to the exact products, because -2^17 has no 18-bit
  // negative.
  logic signed [17:0] a_re_in;
  logic signed [17:0] a_im_in;
  logic signed [17:0] b_re_in;
  logic signed [17:0] b_im_in;

  assign a_re_in = a[17:0];
  assign a_im_in = a[35:18];
  assign b_re_in = b[17:0];
  assign b_im_in = b[35:18];

  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [18:0] a_sum;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;
  logic signed [18:0] b_sum;
  logic               negate_0;
  logic               cross_0;
  logic               narrow_0;
  logic               valid_0;

  always_ff @(posedge clk) begin
    if (issue) begin
      a_re <= a_re_in;
      a_im <= a_im_in;
      a_sum <= conj_a ? 19'(a_re_in) - 19'(a_im_in) : 19'(a_re_in) + 19'(a_im_in);
      b_re <= b_re_in;
      b_im <= b_im_in;
      b_sum <= conj_b ? 19'(b_re_in) - 19'(b_im_in) : 19'(b_re_in) + 19'(b_im_in);
      negate_0 <= negate_a;
      cross_0 <= conj_a ^ conj_b;
      narrow_0 <= narrow;
    end
  end

  // partial products, multiplier split at bit 9
  logic signed [28:0] p1_low;
  logic signed [28:0] p1_high;
  logic signed [28:0] p2_low;
  logic signed [28:0] p2_high;
  logic signed [28:0] p3_low;
  logic signed [28:0] p3_high;
  logic               negate_1;
  logic               cross_1;
  logic               narrow_1;
  logic               valid_1;

  always_ff @(posedge clk) begin
    if (valid_0) begin
      p1_low <= a_re * signed'({1'b0, b_re[8:0]});
      p1_high <= a_re * signed'(b_re[17:9]);
      p2_low <= a_im * signed'({1'b0, b_im[8:0]});
      p2_high <= a_im * signed'(b_im[17:9]);
      p3_low <= a_sum * signed'({1'b0, b_sum[8:0]});
      p3_high <= a_sum * signed'(b_sum[18:9]);
      negate_1 <= negate_0;
      cross_1 <= cross_0;
      narrow_1 <= narrow_0;
    end
  end

  // full products, with the signs applied
  // Both results fit 37 bits, so the sums are formed modulo 2^37. A
  // negated term is its complement plus one, and the ones are added as a
  // small constant. The p1 term of the imaginary sum always has the
  // opposite sign of the real one, so it is the complement of term_1.
  logic [36:0] p1;
  logic [36:0] p2;
  logic [36:0] p3;
  logic        p1_minus;
  logic        p2_minus;
  logic        p3_minus;

  assign p1 = (37'(p1_high) <<< 9) + 37'(p1_low);
  assign p2 = (37'(p2_high) <<< 9) + 37'(p2_low);
  assign p3 = (37'(p3_high) <<< 9) + 37'(p3_low);
  assign p1_minus = negate_1;
  assign p2_minus = negate_1 ^ !cross_1;
  assign p3_minus = negate_1;

  logic [36:0] term_1;
  logic [36:0] term_2;
  logic [36:0] term_3;
  logic [1:0]  ones_re;
  logic [1:0]  ones_im;
  logic        narrow_2;
  logic        valid_2;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      term_1 <= p1 ^ {37{p1_minus}};
      term_2 <= p2 ^ {37{p2_minus}};
      term_3 <= p3 ^ {37{p3_minus}};
      ones_re <= 2'(p1_minus) + 2'(p2_minus);
      ones_im <= 2'(!p1_minus) + 2'(p2_minus) + 2'(p3_minus);
      narrow_2 <= narrow_1;
    end
  end

  // complex sums
  logic [36:0] sum_re;
  logic [36:0] sum_im;
  logic        narrow_3;

  always_ff @(posedge clk) begin
    if (valid_2) begin
      sum_re <= term_1 + term_2 + 37'(ones_re);
      sum_im <= term_3 + ~term_1 + term_2 + 37'(ones_im);
      narrow_3 <= narrow_2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid <= 1'b0;
    end else begin
      valid_0 <= issue;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid <= valid_2;
    end
  end

  // rounding and saturation
  solver_round u_round_re (
    .value  (sum_re),
    .narrow (narrow_3),
    .result (result[17:0])
  );

  solver_round u_round_im (
    .value  (sum_im),
    .narrow (narrow_3),
    .result (result[35:18])
  );

endmodule
