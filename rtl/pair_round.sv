module pair_round #(
  parameter int WIDTH = 32,
  parameter int SHIFT = 15,
  parameter int OUT = 13
) (
  input  logic signed [WIDTH-1:0] value,
  output logic signed [OUT-1:0]   y
);

  localparam int QUOTIENT = WIDTH - SHIFT;

  logic signed [QUOTIENT-1:0] quotient;
  logic                       tie;
  logic signed [QUOTIENT-1:0] rounded;
  logic                       low_bound;
  logic                       high_bound;

  // the caller has already added the half, so a tie shows as zero low bits and
  // only needs its quotient bit cleared; no carry chain is left in this stage
  assign quotient = value[WIDTH-1:SHIFT];
  assign tie = value[SHIFT-1:0] == '0;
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
