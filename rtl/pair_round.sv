module pair_round #(
  parameter int WIDTH = 32,
  parameter int SHIFT = 15,
  parameter int OUT = 13,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic signed [WIDTH-1:0] a,
  input  logic signed [WIDTH-1:0] b,
  output logic signed [OUT-1:0]   y
);

  localparam int QUOTIENT = WIDTH - SHIFT;
  localparam logic signed [WIDTH-1:0] HALF = WIDTH'(1) <<< (SHIFT - 1);

  logic signed [WIDTH-1:0]    sum;
  logic signed [QUOTIENT-1:0] quotient;
  logic                       tie;
  logic signed [QUOTIENT-1:0] rounded;
  logic                       low_bound;
  logic                       high_bound;

  // the sum wraps at WIDTH bits, so that carry-save operands need no sign extension, and
  // the caller sizes WIDTH for the result; the half is added ahead of the shift, and a tie
  // then shows as zero low bits
  generate
    if (SUBTRACT) begin : g_subtract
      assign sum = a - b + HALF;
    end else begin : g_add
      assign sum = a + b + HALF;
    end
  endgenerate

  assign quotient = sum[WIDTH-1:SHIFT];
  assign tie = sum[SHIFT-1:0] == '0;
  assign rounded = {quotient[QUOTIENT-1:1], quotient[0] & ~tie};

  // saturation
  assign low_bound = rounded < -(QUOTIENT'(1) <<< (OUT - 1));
  assign high_bound = rounded > (QUOTIENT'(1) <<< (OUT - 1)) - QUOTIENT'(1);

  always_comb begin
    if (low_bound) begin
      y = {1'b1, {(OUT - 1){1'b0}}};
    end else if (high_bound) begin
      y = {1'b0, {(OUT - 1){1'b1}}};
    end else begin
      y = rounded[OUT-1:0];
    end
  end

endmodule
