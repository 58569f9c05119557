module solver_rf (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] rd_select_a,
  input  logic [15:0] rd_select_b,
  input  logic [15:0] rd_select_c,
  input  logic [15:0] rd_select_d,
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

  // one-hot read selects, so that no address bit fans out to the whole array
  always_comb begin
    rd_data_a = '0;
    rd_data_b = '0;
    rd_data_c = '0;
    rd_data_d = '0;
    for (int i = 0; i < 16; i++) begin
      rd_data_a = rd_data_a | (entry[i] & {36{rd_select_a[i]}});
      rd_data_b = rd_data_b | (entry[i] & {36{rd_select_b[i]}});
      rd_data_c = rd_data_c | (entry[i] & {36{rd_select_c[i]}});
      rd_data_d = rd_data_d | (entry[i] & {36{rd_select_d[i]}});
    end
  end

  // the solver schedule never writes one entry from both ports
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(wr_en_a && wr_en_b && wr_addr_a == wr_addr_b));
    end
  end

endmodule
