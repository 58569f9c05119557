module pair_rf (
  input  logic        clk,
  input  logic        rst,
  input  logic        w0_en,
  input  logic [5:0]  w0_addr,
  input  logic [23:0] w0_data,
  input  logic        w1_en,
  input  logic [5:0]  w1_addr,
  input  logic [23:0] w1_data,
  input  logic [5:0]  r0_addr,
  output logic [23:0] r0_data,
  input  logic [5:0]  r1_addr,
  output logic [23:0] r1_data
);

  logic [23:0] entries [64];

  // W0 carries the newer frame, so it wins when both ports address one entry
  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic w0_hit;
    logic w1_hit;

    assign w0_hit = w0_en && w0_addr == 6'(e);
    assign w1_hit = w1_en && w1_addr == 6'(e);

    always_ff @(posedge clk) begin
      if (rst) begin
        entries[e] <= 24'd0;
      end else if (w0_hit) begin
        entries[e] <= w0_data;
      end else if (w1_hit) begin
        entries[e] <= w1_data;
      end
    end
  end

  // the read multiplexers feed the operand registers of the readers directly
  assign r0_data = entries[r0_addr];
  assign r1_data = entries[r1_addr];

endmodule
