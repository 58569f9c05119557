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
    if (rst) begin
      w1 <= 16'sd0;
      w2 <= 16'sd0;
    end else if (load) begin
      w1 <= load_w1;
      w2 <= load_w2;
    end else if (first) begin
      w1 <= -w2;
      w2 <= w1;
    end
  end

  // partial products in carry-save form
  logic                    array_valid;
  logic                    array_re;
  logic signed [WIDTH-1:0] array_a;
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

  always_ff @(posedge clk) begin
    if (rst) begin
      array_valid <= 1'b0;
    end else if (active) begin
      array_valid <= first || second;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      array_re <= 1'b0;
      array_a <= '0;
      r_sum <= '0;
      r_carry <= '0;
      i_sum <= '0;
      i_carry <= '0;
    end else if (first || second) begin
      array_re <= first;
      array_a <= first ? sum_re : sum_im;
      r_sum <= r_sum_next;
      r_carry <= r_carry_next;
      i_sum <= i_sum_next;
      i_carry <= i_carry_next;
    end
  end

  // product
  logic                    product_valid;
  logic                    product_re;
  logic signed [WIDTH-1:0] product_a;
  logic signed [FULL-1:0]  product;
  logic [FULL-1:0]         product_sum;
  logic [FULL-1:0]         product_carry;

  pair_csa_tree #(.ROWS(4), .WIDTH(FULL)) u_tree (
    .rows  ({i_carry, i_sum, r_carry, r_sum}),
    .sum   (product_sum),
    .carry (product_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
    end else if (active) begin
      product_valid <= array_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      product_re <= 1'b0;
      product_a <= '0;
      product <= '0;
    end else if (array_valid) begin
      product_re <= array_re;
      product_a <= array_a;
      product <= product_sum + product_carry;
    end
  end

  // k = rs(a 2^14 + p, 15, OUT), m = rs(a 2^14 - p, 15, OUT) for re and rs(p - a 2^14, 15, OUT) for im
  logic signed [FULL-1:0] scaled;
  logic signed [FULL-1:0] m_left;
  logic signed [FULL-1:0] m_right;
  logic signed [OUT-1:0]  k_value;
  logic signed [OUT-1:0]  m_value;

  assign scaled = FULL'(product_a) <<< 14;
  assign m_left = product_re ? scaled : product;
  assign m_right = product_re ? product : scaled;

  pair_round #(.WIDTH(FULL), .SHIFT(15), .OUT(OUT), .SUBTRACT(1'b0)) u_round_k (
    .a (scaled),
    .b (product),
    .y (k_value)
  );

  pair_round #(.WIDTH(FULL), .SHIFT(15), .OUT(OUT), .SUBTRACT(1'b1)) u_round_m (
    .a (m_left),
    .b (m_right),
    .y (m_value)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      k_re <= '0;
      m_re <= '0;
    end else if (product_valid && product_re) begin
      k_re <= k_value;
      m_re <= m_value;
    end
  end

  assign round_valid = product_valid && !product_re;
  assign k_im = k_value;
  assign m_im = m_value;

endmodule
