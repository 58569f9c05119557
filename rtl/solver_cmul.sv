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

  // partial products in carry-save form
  // Both results fit 37 bits, so every sum is formed modulo 2^37. Each
  // product is reduced to a sum and a carry vector here, and the carry
  // propagates only in the next stage.
  localparam int LEVELS = 7;
  localparam int LEVEL_ROWS [LEVELS + 1] = '{20, 14, 10, 7, 5, 4, 3, 2};

  function automatic logic [36:0] majority(input logic [36:0] x, input logic [36:0] y, input logic [36:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  function automatic logic [73:0] carry_save(input logic signed [18:0] x, input logic [18:0] y);
    logic [36:0] rows [LEVELS + 1][20];
    for (int l = 0; l <= LEVELS; l++) begin
      for (int r = 0; r < 20; r++) begin
        rows[l][r] = '0;
      end
    end

    // the top bit of y weighs -2^18, so its row is complemented and one is added
    for (int i = 0; i < 18; i++) begin
      rows[0][i] = y[i] ? 37'(x) << i : 37'd0;
    end
    rows[0][18] = y[18] ? ~(37'(x) << 18) : 37'd0;
    rows[0][19] = 37'(y[18]);

    for (int l = 0; l < LEVELS; l++) begin
      for (int t = 0; t < LEVEL_ROWS[l] / 3; t++) begin
        rows[l + 1][2 * t] = rows[l][3 * t] ^ rows[l][3 * t + 1] ^ rows[l][3 * t + 2];
        rows[l + 1][2 * t + 1] = majority(rows[l][3 * t], rows[l][3 * t + 1], rows[l][3 * t + 2]);
      end
      for (int r = 3 * (LEVEL_ROWS[l] / 3); r < LEVEL_ROWS[l]; r++) begin
        rows[l + 1][r - LEVEL_ROWS[l] / 3] = rows[l][r];
      end
    end
    return {rows[LEVELS][1], rows[LEVELS][0]};
  endfunction

  logic [36:0] p1_sum;
  logic [36:0] p1_carry;
  logic [36:0] p2_sum;
  logic [36:0] p2_carry;
  logic [36:0] p3_sum;
  logic [36:0] p3_carry;
  logic        negate_1;
  logic        cross_1;
  logic        narrow_1;
  logic        valid_1;

  always_ff @(posedge clk) begin
    if (valid_0) begin
      {p1_carry, p1_sum} <= carry_save(19'(a_re), 19'(b_re));
      {p2_carry, p2_sum} <= carry_save(19'(a_im), 19'(b_im));
      {p3_carry, p3_sum} <= carry_save(a_sum, b_sum);
      negate_1 <= negate_0;
      cross_1 <= cross_0;
      narrow_1 <= narrow_0;
    end
  end

  // complex sums
  // A negated product is the complement of both of its vectors plus two.
  // The p1 term of the imaginary sum always has the opposite sign of the
  // real one.
  logic        p1_minus;
  logic        p2_minus;
  logic        p3_minus;
  logic [36:0] ones_re;
  logic [36:0] ones_im;

  assign p1_minus = negate_1;
  assign p2_minus = negate_1 ^ !cross_1;
  assign p3_minus = negate_1;
  assign ones_re = 37'({p1_minus, 1'b0}) + 37'({p2_minus, 1'b0});
  assign ones_im = 37'({!p1_minus, 1'b0}) + 37'({p2_minus, 1'b0}) + 37'({p3_minus, 1'b0});

  logic [36:0] re_rows [5];
  logic [36:0] re_next [4];
  logic [36:0] re_last [3];
  logic [36:0] re_sum;
  logic [36:0] re_carry;

  assign re_rows[0] = p1_sum ^ {37{p1_minus}};
  assign re_rows[1] = p1_carry ^ {37{p1_minus}};
  assign re_rows[2] = p2_sum ^ {37{p2_minus}};
  assign re_rows[3] = p2_carry ^ {37{p2_minus}};
  assign re_rows[4] = ones_re;
  assign re_next[0] = re_rows[0] ^ re_rows[1] ^ re_rows[2];
  assign re_next[1] = majority(re_rows[0], re_rows[1], re_rows[2]);
  assign re_next[2] = re_rows[3];
  assign re_next[3] = re_rows[4];
  assign re_last[0] = re_next[0] ^ re_next[1] ^ re_next[2];
  assign re_last[1] = majority(re_next[0], re_next[1], re_next[2]);
  assign re_last[2] = re_next[3];
  assign re_sum = re_last[0] ^ re_last[1] ^ re_last[2];
  assign re_carry = majority(re_last[0], re_last[1], re_last[2]);

  logic [36:0] im_rows [7];
  logic [36:0] im_next [5];
  logic [36:0] im_third [4];
  logic [36:0] im_last [3];
  logic [36:0] im_sum;
  logic [36:0] im_carry;

  assign im_rows[0] = p3_sum ^ {37{p3_minus}};
  assign im_rows[1] = p3_carry ^ {37{p3_minus}};
  assign im_rows[2] = p1_sum ^ {37{!p1_minus}};
  assign im_rows[3] = p1_carry ^ {37{!p1_minus}};
  assign im_rows[4] = p2_sum ^ {37{p2_minus}};
  assign im_rows[5] = p2_carry ^ {37{p2_minus}};
  assign im_rows[6] = ones_im;
  assign im_next[0] = im_rows[0] ^ im_rows[1] ^ im_rows[2];
  assign im_next[1] = majority(im_rows[0], im_rows[1], im_rows[2]);
  assign im_next[2] = im_rows[3] ^ im_rows[4] ^ im_rows[5];
  assign im_next[3] = majority(im_rows[3], im_rows[4], im_rows[5]);
  assign im_next[4] = im_rows[6];
  assign im_third[0] = im_next[0] ^ im_next[1] ^ im_next[2];
  assign im_third[1] = majority(im_next[0], im_next[1], im_next[2]);
  assign im_third[2] = im_next[3];
  assign im_third[3] = im_next[4];
  assign im_last[0] = im_third[0] ^ im_third[1] ^ im_third[2];
  assign im_last[1] = majority(im_third[0], im_third[1], im_third[2]);
  assign im_last[2] = im_third[3];
  assign im_sum = im_last[0] ^ im_last[1] ^ im_last[2];
  assign im_carry = majority(im_last[0], im_last[1], im_last[2]);

  logic [36:0] sum_re;
  logic [36:0] sum_im;
  logic        narrow_2;
  logic        valid_2;

  always_ff @(posedge clk) begin
    if (valid_1) begin
      sum_re <= re_sum + re_carry;
      sum_im <= im_sum + im_carry;
      narrow_2 <= narrow_1;
    end
  end

  // rounding and saturation, into the result register
  logic [17:0] rounded_re;
  logic [17:0] rounded_im;
  logic        valid_3;

  solver_round u_round_re (
    .value  (sum_re),
    .narrow (narrow_2),
    .result (rounded_re)
  );

  solver_round u_round_im (
    .value  (sum_im),
    .narrow (narrow_2),
    .result (rounded_im)
  );

  always_ff @(posedge clk) begin
    if (valid_2) begin
      result <= {rounded_im, rounded_re};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_0 <= issue;
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  assign valid = valid_3;

endmodule
