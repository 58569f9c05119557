module pair_multiply #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 13,
  parameter int WIDTH = 31
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic [WIDTH-1:0]          sum,
  output logic [WIDTH-1:0]          carry
);

  // partial products of a signed multiply, reduced to carry-save form
  // sum + carry equals a b modulo 2^WIDTH, so WIDTH must already hold every later sum
  localparam int ROWS = B_WIDTH + 1;

  logic [WIDTH-1:0]      a_wide;
  logic [ROWS*WIDTH-1:0] rows;

  assign a_wide = WIDTH'(a);

  for (genvar i = 0; i < B_WIDTH - 1; i++) begin : g_row
    assign rows[(i+1)*WIDTH-1:i*WIDTH] = b[i] ? a_wide << i : '0;
  end

  // the sign bit of b weighs -2^(B_WIDTH-1), added as the inverted row plus one
  assign rows[B_WIDTH*WIDTH-1:(B_WIDTH-1)*WIDTH] = b[B_WIDTH-1] ? ~a_wide << (B_WIDTH - 1) : '0;
  assign rows[ROWS*WIDTH-1:B_WIDTH*WIDTH] = WIDTH'(b[B_WIDTH-1]) << (B_WIDTH - 1);

  pair_csa_tree #(.ROWS(ROWS), .WIDTH(WIDTH)) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
