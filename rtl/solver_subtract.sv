module solver_subtract (
  input  logic [17:0] minuend,
  input  logic [17:0] subtrahend,
  output logic [17:0] difference
);

  logic signed [18:0] exact;

  assign exact = 19'(signed'(minuend)) - 19'(signed'(subtrahend));

  always_comb begin
    if (exact[18] != exact[17]) begin
      difference = exact[18] ? -18'sd131072 : 18'sd131071;
    end else begin
      difference = exact[17:0];
    end
  end

endmodule
