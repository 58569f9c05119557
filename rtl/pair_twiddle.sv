module pair_twiddle #(
  parameter int WIDTH = 13,
  parameter int OUT = 13
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    active,
  input  logic                    load,
  input  logic signed [15:0]      load_w1,
  input  logic signed [15:0]      load_w2,
  input  logic signed [WIDTH-1:0] sum_re,
  input  logic signed [WIDTH-1:0] sum_im,
  input  logic signed [WIDTH-1:0] diff_re,
  input  logic signed [WIDTH-1:0] diff_im,
  output logic                    round_valid,
  output logic signed [OUT-1:0]   k_re,
  output logic signed [OUT-1:0]   m_re,
  output logic signed [OUT-1:0]   k_im,
  output logic signed [OUT-1:0]   m_im
);

  // the product p = w1 dr + w2 di of a pair is formed over two cycles, the real part with
  // the loaded twiddle and the imaginary part with (w1, w2) turned to (-w2, w1), while the
  // sum and difference stay in the registers of the caller
  localparam int FULL = WIDTH + 18;

  logic               first;
  logic               second;
  logic signed [15:0] w1;
  logic signed [15:0] w2;

  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b0;
      second <= 1'b0;
    end else if (active) begin
      first <= load;
      second <= first;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      w1 <= load_w1;
      w2 <= load_w2;
    end else if (first) begin
      w1 <= -w2;
      w2 <= w1;
    end
  end

  // partial products in carry-save form
  // the half of the later rounding is folded into the scaled sum here, as a + 1 for
  // a 2^14 + p and a 2^14 - p and as 1 - a for p - a 2^14, to keep it off the adders
  logic                    array_valid;
  logic                    array_re;
  logic signed [WIDTH-1:0] operand;
  logic signed [WIDTH:0]   k_base;
  logic signed [WIDTH:0]   m_base;
  logic [FULL-1:0]         r_sum;
  logic [FULL-1:0]         r_carry;
  logic [FULL-1:0]         i_sum;
  logic [FULL-1:0]         i_carry;
  logic [FULL-1:0]         r_sum_next;
  logic [FULL-1:0]         r_carry_next;
  logic [FULL-1:0]         i_sum_next;
  logic [FULL-1:0]         i_carry_next;

  pair_multiply #(.A_WIDTH(16), .B_WIDTH(WIDTH), .WIDTH(FULL)) u_multiply_re (
    .a     (w1),
    .b     (diff_re),
    .sum   (r_sum_next),
    .carry (r_carry_next)
  );

  pair_multiply #(.A_WIDTH(16), .B_WIDTH(WIDTH), .WIDTH(FULL)) u_multiply_im (
    .a     (w2),
    .b     (diff_im),
    .sum   (i_sum_next),
    .carry (i_carry_next)
  );

  assign operand = first ? sum_re : sum_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      array_valid <= 1'b0;
      array_re <= 1'b0;
    end else if (active) begin
      array_valid <= first || second;
      array_re <= first;
    end
  end

  always_ff @(posedge clk) begin
    if (first || second) begin
      k_base <= (WIDTH + 1)'(operand) + (WIDTH + 1)'(1);
      m_base <= first ? (WIDTH + 1)'(operand) + (WIDTH + 1)'(1) : (WIDTH + 1)'(1) - (WIDTH + 1)'(operand);
      r_sum <= r_sum_next;
      r_carry <= r_carry_next;
      i_sum <= i_sum_next;
      i_carry <= i_carry_next;
    end
  end

  // k and m in carry-save form
  // a 2^14 - p takes the inverted product rows, and the four ones that complete their
  // negation sit in bit 2 of the scaled row, which is zero below bit 14
  logic                  tree_valid;
  logic                  tree_re;
  logic [FULL-1:0]       k_row;
  logic [FULL-1:0]       m_row;
  logic [FULL-1:0]       flip;
  logic [FULL-1:0]       k_sum_next;
  logic [FULL-1:0]       k_carry_next;
  logic [FULL-1:0]       m_sum_next;
  logic [FULL-1:0]       m_carry_next;
  logic [FULL-1:0]       k_sum;
  logic [FULL-1:0]       k_carry;
  logic [FULL-1:0]       m_sum;
  logic [FULL-1:0]       m_carry;

  assign k_row = FULL'(k_base) << 14;
  assign m_row = (FULL'(m_base) << 14) | (FULL'(array_re) << 2);
  assign flip = {FULL{array_re}};

  pair_csa_tree #(.ROWS(5), .WIDTH(FULL)) u_tree_k (
    .rows  ({k_row, i_carry, i_sum, r_carry, r_sum}),
    .sum   (k_sum_next),
    .carry (k_carry_next)
  );

  pair_csa_tree #(.ROWS(5), .WIDTH(FULL)) u_tree_m (
    .rows  ({m_row, i_carry ^ flip, i_sum ^ flip, r_carry ^ flip, r_sum ^ flip}),
    .sum   (m_sum_next),
    .carry (m_carry_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      tree_valid <= 1'b0;
      tree_re <= 1'b0;
    end else if (active) begin
      tree_valid <= array_valid;
      tree_re <= array_re;
    end
  end

  always_ff @(posedge clk) begin
    if (array_valid) begin
      k_sum <= k_sum_next;
      k_carry <= k_carry_next;
      m_sum <= m_sum_next;
      m_carry <= m_carry_next;
    end
  end

  // carry-propagate adds
  logic                   total_valid;
  logic                   total_re;
  logic signed [FULL-1:0] k_total;
  logic signed [FULL-1:0] m_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      total_valid <= 1'b0;
      total_re <= 1'b0;
    end else if (active) begin
      total_valid <= tree_valid;
      total_re <= tree_re;
    end
  end

  always_ff @(posedge clk) begin
    if (tree_valid) begin
      k_total <= k_sum + k_carry;
      m_total <= m_sum + m_carry;
    end
  end

  // k = rs(a 2^14 + p, 15, OUT), m = rs(a 2^14 - p, 15, OUT) for re and rs(p - a 2^14, 15, OUT) for im
  logic signed [OUT-1:0] k_value;
  logic signed [OUT-1:0] m_value;

  pair_round #(.WIDTH(FULL), .SHIFT(15), .OUT(OUT)) u_round_k (
    .value (k_total),
    .y     (k_value)
  );

  pair_round #(.WIDTH(FULL), .SHIFT(15), .OUT(OUT)) u_round_m (
    .value (m_total),
    .y     (m_value)
  );

  always_ff @(posedge clk) begin
    if (total_valid && total_re) begin
      k_re <= k_value;
      m_re <= m_value;
    end
  end

  assign round_valid = total_valid && !total_re;
  assign k_im = k_value;
  assign m_im = m_value;

endmodule
