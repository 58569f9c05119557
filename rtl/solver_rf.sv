module solver_rf (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  rd_addr_a,
  input  logic [3:0]  rd_addr_b,
  input  logic [3:0]  rd_addr_c,
  input  logic [3:0]  rd_addr_d,
  output logic [35:0] rd_data_a,
  output logic [35:0] rd_data_b,
  output logic [35:0] rd_data_c,
  output logic [35:0] rd_data_d,

  input  logic        wr_en_a,
  input  logic [3:0]  wr_addr_a,
  input  logic [35:0] wr_data_a,
  input  logic        wr_en_b,
  input  logic [3:0]  wr_addr_b,
  input  logic [35:0] wr_data_b
);

  logic [35:0] entry [16];

  // entries have no reset, because a solve writes each one before reading it
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (wr_en_a && wr_addr_a == 4'(i)) begin
        entry[i] <= wr_data_a;
      end else if (wr_en_b && wr_addr_b == 4'(i)) begin
        entry[i] <= wr_data_b;
      end
    end
  end

  assign rd_data_a = entry[rd_addr_a];
  assign rd_data_b = entry[rd_addr_b];
  assign rd_data_c = entry[rd_addr_c];
  assign rd_data_d = entry[rd_addr_d];

  // the solver schedule never writes one entry from both ports
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_en_a && wr_en_b && wr_addr_a == wr_addr_b));
    end
  end

endmodule
