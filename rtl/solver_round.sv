module solver_round (
  input  logic [36:0] value,
  input  logic        narrow,
  output logic [17:0] result
);

  // divide by 2^14, ties to even
  logic signed [22:0] floor_value;
  logic               round_up;
  logic signed [23:0] rounded;

  assign floor_value = value[36:14];
  assign round_up = value[13] && (value[12:0] != 13'd0 || value[14]);
  assign rounded = 24'(floor_value) + 24'(round_up);

  // saturate to 18 bits, or to 16 bits for coefficients
  logic overflow_18;
  logic overflow_16;

  assign overflow_18 = rounded[23:17] != {7{rounded[23]}};
  assign overflow_16 = rounded[23:15] != {9{rounded[23]}};

  always_comb begin
    if (narrow && overflow_16) begin
      result = rounded[23] ? -18'sd32768 : 18'sd32767;
    end else if (!narrow && overflow_18) begin
      result = rounded[23] ? -18'sd131072 : 18'sd131071;
    end else begin
      result = rounded[17:0];
    end
  end

endmodule
