module pair_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 32
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  // each level turns every three rows into two with full adders, until two rows are left
  localparam int TRIPLES = ROWS / 3;
  localparam int REST = ROWS - 3 * TRIPLES;
  localparam int NEXT = 2 * TRIPLES + REST;

  generate
    if (ROWS == 1) begin : g_one
      assign sum = rows;
      assign carry = '0;
    end else if (ROWS == 2) begin : g_two
      assign sum = rows[WIDTH-1:0];
      assign carry = rows[2*WIDTH-1:WIDTH];
    end else begin : g_level
      logic [NEXT*WIDTH-1:0] next_rows;

      for (genvar t = 0; t < TRIPLES; t++) begin : g_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = rows[(3*t+1)*WIDTH-1:3*t*WIDTH];
        assign b = rows[(3*t+2)*WIDTH-1:(3*t+1)*WIDTH];
        assign c = rows[(3*t+3)*WIDTH-1:(3*t+2)*WIDTH];
        assign next_rows[(2*t+1)*WIDTH-1:2*t*WIDTH] = a ^ b ^ c;
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign next_rows[(2*t+2)*WIDTH-1:(2*t+1)*WIDTH] = {majority, 1'b0};
      end

      if (REST > 0) begin : g_rest
        assign next_rows[NEXT*WIDTH-1:2*TRIPLES*WIDTH] = rows[ROWS*WIDTH-1:3*TRIPLES*WIDTH];
      end

      pair_csa_tree #(.ROWS(NEXT), .WIDTH(WIDTH)) u_next (
        .rows  (next_rows),
        .sum   (sum),
        .carry (carry)
      );
    end
  endgenerate

endmodule
