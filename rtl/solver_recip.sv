module solver_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [17:0] norm_in,
  output logic [17:0] norm,
  output logic [17:0] recip
);

  // restoring division of 2^28 by norm, two quotient bits a cycle
  // The quotient has 18 bits, so the remainder starts at 2^28 / 2^18 = 1024.
  // Every norm above 2048 exceeds it, so no quotient bit above 17 is lost.
  logic [17:0] remainder;
  logic [17:0] quotient;
  logic [3:0]  steps;

  logic [18:0] trial_high;
  logic        bit_high;
  logic [17:0] remainder_high;
  logic [18:0] trial_low;
  logic        bit_low;
  logic [17:0] remainder_low;

  assign trial_high = {remainder, 1'b0} - {1'b0, norm};
  assign bit_high = !trial_high[18];
  assign remainder_high = bit_high ? trial_high[17:0] : {remainder[16:0], 1'b0};

  assign trial_low = {remainder_high, 1'b0} - {1'b0, norm};
  assign bit_low = !trial_low[18];
  assign remainder_low = bit_low ? trial_low[17:0] : {remainder_high[16:0], 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      steps <= '0;
    end else if (load) begin
      steps <= 4'd9;
    end else if (steps != 4'd0) begin
      steps <= steps - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      norm <= norm_in;
      remainder <= 18'd1024;
      quotient <= '0;
    end else if (steps != 4'd0) begin
      remainder <= remainder_low;
      quotient <= {quotient[15:0], bit_high, bit_low};
    end
  end

  // small norms saturate
  assign recip = norm <= 18'd2048 ? 18'd131071 : quotient;

endmodule
