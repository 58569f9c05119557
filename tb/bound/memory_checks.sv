package memory_activity;

  // counted at the memories' clock edges, judged and cleared at the falling edge
  int bank_reads = 0;
  int output_address_moves = 0;
  int output_write_moves = 0;

endpackage

module bank_read_count (
  input wire rclk,
  input wire ren_in
);

  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      memory_activity::bank_reads = memory_activity::bank_reads + 1;
    end
  end

endmodule

module output_address_watch (
  input wire        rclk,
  input wire        ren_in,
  input wire [5:0]  raddr_in,
  input wire        wclk,
  input wire        wen_in,
  input wire [5:0]  waddr_in,
  input wire [63:0] wdata_in
);

  logic [5:0] previous = '0;

  always @(posedge rclk) begin
    if (ren_in !== 1'b1 && raddr_in !== previous) begin
      memory_activity::output_address_moves = memory_activity::output_address_moves + 1;
    end
    previous = raddr_in;
  end

  // the low half of a word is loaded a cycle ahead of its write
  logic [37:0] previous_write = '0;

  always @(posedge wclk) begin
    if (wen_in !== 1'b1 && {waddr_in, wdata_in[63:32]} !== previous_write) begin
      memory_activity::output_write_moves = memory_activity::output_write_moves + 1;
    end
    previous_write = {waddr_in, wdata_in[63:32]};
  end

endmodule

// The bank memories are read in cycles 102 to 165 after each frame's first beat (engine specification, section
// Coefficient banks and swap) and once for each window read. Frames come from the bench's queue of expected
// outputs, which a core reset empties, so reads at the edge of a reset are let pass.
module memory_rules (
  input logic        clk,
  input logic        rst_n,
  input logic        psel,
  input logic        pwrite,
  input logic [11:0] paddr
);

  localparam int ROW_READ_FIRST = 102;

  int     cycles_since_reset = 0;
  bit     window_read_taken = 1'b0;
  bit     window_was_open = 1'b0;

  always @(posedge clk) begin
    cycles_since_reset = rst_n ? cycles_since_reset + 1 : 0;
  end

  always @(negedge clk) begin
    int     reads;
    int     moves;
    int     write_moves;
    bit     rows_due;
    bit     window_open;
    bit     reset_edge;
    longint position;
    reads = memory_activity::bank_reads;
    moves = memory_activity::output_address_moves;
    write_moves = memory_activity::output_write_moves;
    memory_activity::bank_reads = 0;
    memory_activity::output_address_moves = 0;
    memory_activity::output_write_moves = 0;
    window_open = psel && !pwrite && paddr >= 12'h800;
    if (window_open && !window_was_open) begin
      window_read_taken = 1'b0;
    end
    window_was_open = window_open;
    reset_edge = !rst_n || ghaghara_tb.reset_at_edge;
    if (ghaghara_tb.checking) begin
      rows_due = 1'b0;
      foreach (ghaghara_tb.expected_sof[i]) begin
        position = ghaghara_tb.cycle - 1 - ghaghara_tb.expected_sof[i];
        if (position >= ROW_READ_FIRST && position <= ROW_READ_FIRST + 63) begin
          rows_due = 1'b1;
        end
      end
      if (reads > 1) begin
        $error("both bank memories read in one cycle (cycle %0d)", ghaghara_tb.cycle);
      end
      if (rows_due && reads == 0 && !reset_edge) begin
        $error("no bank memory read in a row cycle of a frame (cycle %0d)", ghaghara_tb.cycle);
      end
      if (!rows_due && reads == 1 && !reset_edge) begin
        if (!window_open || window_read_taken) begin
          $error("bank memory read outside the rows of a frame and the window reads (cycle %0d)",
                 ghaghara_tb.cycle);
        end
        window_read_taken = 1'b1;
      end
      if (moves != 0 && cycles_since_reset > 4) begin
        $error("output memory read address changed without a read (cycle %0d)", ghaghara_tb.cycle);
      end
      if (write_moves != 0 && cycles_since_reset > 4) begin
        $error("output memory write address or high half changed without a write (cycle %0d)", ghaghara_tb.cycle);
      end
    end
  end

endmodule

bind fakeregfile_128x64 bank_read_count u_bank_read_count (
  .rclk   (rclk),
  .ren_in (ren_in)
);

bind fakeregfile_64x64 output_address_watch u_output_address_watch (
  .rclk     (rclk),
  .ren_in   (ren_in),
  .raddr_in (raddr_in),
  .wclk     (wclk),
  .wen_in   (wen_in),
  .waddr_in (waddr_in),
  .wdata_in (wdata_in)
);

bind ghaghara memory_rules u_memory_rules (
  .clk    (clk),
  .rst_n  (rst_n),
  .psel   (psel),
  .pwrite (pwrite),
  .paddr  (paddr)
);
