module solver_recip (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,
  input  logic [17:0] norm_in,
  output logic [17:0] norm,
  output logic [17:0] recip
);

  // restoring division of 2^28 by norm, one radix-4 digit a cycle
  // The quotient has 18 bits, so the remainder starts at 2^28 / 2^18 = 1024.
  // Every norm above 2048 exceeds it, so no quotient bit above 17 is lost.
  // The three trial subtractions run side by side, so a cycle holds one
  // carry chain and not two.
  logic [17:0] remainder;
  logic [17:0] quotient;
  logic [19:0] norm_3;
  logic [3:0]  steps;

  logic [19:0] shifted;
  logic [20:0] trial_1;
  logic [20:0] trial_2;
  logic [20:0] trial_3;
  logic [1:0]  digit;
  logic [17:0] remainder_next;

  assign shifted = {remainder, 2'b00};
  assign trial_1 = {1'b0, shifted} - {3'b000, norm};
  assign trial_2 = {1'b0, shifted} - {2'b00, norm, 1'b0};
  assign trial_3 = {1'b0, shifted} - {1'b0, norm_3};

  always_comb begin
    if (!trial_3[20]) begin
      digit = 2'd3;
      remainder_next = trial_3[17:0];
    end else if (!trial_2[20]) begin
      digit = 2'd2;
      remainder_next = trial_2[17:0];
    end else if (!trial_1[20]) begin
      digit = 2'd1;
      remainder_next = trial_1[17:0];
    end else begin
      digit = 2'd0;
      remainder_next = shifted[17:0];
    end
  end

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
      norm_3 <= 20'(norm_in) + 20'({norm_in, 1'b0});
      remainder <= 18'd1024;
      quotient <= '0;
    end else if (steps != 4'd0) begin
      remainder <= remainder_next;
      quotient <= {quotient[15:0], digit};
    end
  end

  // small norms saturate
  assign recip = norm <= 18'd2048 ? 18'd131071 : quotient;

endmodule
