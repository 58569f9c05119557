`timescale 1ns / 1ps

module solver_tb;

  localparam int SOLVE_CYCLES = 557;
  localparam int SOLVE_LIMIT = 1200;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        trigger = 1'b0;
  logic [15:0] threshold = '0;
  logic [32:0] select = '0;
  logic        busy;
  logic        done;
  logic        mark_valid;
  logic [5:0]  mark_pair;
  logic        coef_wr_en;
  logic        coef_wr_bank;
  logic [6:0]  coef_wr_row;
  logic [63:0] coef_wr_data;
  logic        pil_req = 1'b0;
  logic        pil_write = 1'b0;
  logic [6:0]  pil_row = '0;
  logic [63:0] pil_wdata = '0;
  logic        pil_ack;
  logic [63:0] pil_rdata;
  logic        pil_mem_ce;
  logic        pil_mem_we;
  logic [6:0]  pil_mem_addr;
  logic [63:0] pil_mem_wdata;
  logic [63:0] pil_mem_rdata = '0;

  always #0.5 clk = !clk;

  solver dut (
    .clk           (clk),
    .rst           (rst),
    .trigger       (trigger),
    .threshold     (threshold),
    .select        (select),
    .busy          (busy),
    .done          (done),
    .mark_valid    (mark_valid),
    .mark_pair     (mark_pair),
    .coef_wr_en    (coef_wr_en),
    .coef_wr_bank  (coef_wr_bank),
    .coef_wr_row   (coef_wr_row),
    .coef_wr_data  (coef_wr_data),
    .pil_req       (pil_req),
    .pil_write     (pil_write),
    .pil_row       (pil_row),
    .pil_wdata     (pil_wdata),
    .pil_ack       (pil_ack),
    .pil_rdata     (pil_rdata),
    .pil_mem_ce    (pil_mem_ce),
    .pil_mem_we    (pil_mem_we),
    .pil_mem_addr  (pil_mem_addr),
    .pil_mem_wdata (pil_mem_wdata),
    .pil_mem_rdata (pil_mem_rdata)
  );

  // single-port pilot memory, read data one cycle after the read
  logic [63:0] pilot_mem [128];

  always @(posedge clk) begin
    if (pil_mem_ce) begin
      if (pil_mem_we) begin
        pilot_mem[pil_mem_addr] <= pil_mem_wdata;
      end else begin
        pil_mem_rdata <= pilot_mem[pil_mem_addr];
      end
    end
  end

  // expected vectors
  string       directory;
  logic [63:0] count_file [1];
  logic [63:0] pilots [128];
  logic [63:0] setup [3];
  logic [79:0] events [256];
  int          event_count;
  int          event_index;
  int          errors = 0;
  int          cycle = 0;
  int          trigger_cycle;
  int          done_cycle;
  int          done_pulses;
  int          worst_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // row writes and marks, in order
  always @(posedge clk) begin
    if (!rst && (coef_wr_en || mark_valid)) begin
      if (!busy) begin
        $display("FAIL: write or mark outside a solve at cycle %0d", cycle);
        errors++;
      end
      if (coef_wr_en && mark_valid) begin
        $display("FAIL: row write and mark in one cycle at cycle %0d", cycle);
        errors++;
      end
      if (event_index >= event_count) begin
        $display("FAIL: unexpected event, row write %0d mark %0d", coef_wr_en, mark_valid);
        errors++;
      end else if (coef_wr_en) begin
        if (events[event_index] != {4'd1, 3'd0, coef_wr_bank, 1'b0, coef_wr_row, coef_wr_data}) begin
          $display("FAIL: row %0d bank %0d data %016x, expected %020x",
                   coef_wr_row, coef_wr_bank, coef_wr_data, events[event_index]);
          errors++;
        end
        event_index++;
      end else begin
        if (events[event_index] != {4'd2, 4'd0, 2'd0, mark_pair, 64'd0}) begin
          $display("FAIL: mark of pair %0d, expected %020x", mark_pair, events[event_index]);
          errors++;
        end
        event_index++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && busy && pil_mem_ce && pil_mem_we) begin
      $display("FAIL: pilot memory write during a solve");
      errors++;
    end
    if (!rst && done) begin
      done_cycle = cycle;
      done_pulses++;
    end
  end

  task automatic window(input logic write, input logic [6:0] row, input logic [63:0] data,
                        output logic [63:0] read_data);
    int wait_cycles;
    @(negedge clk);
    pil_req = 1'b1;
    pil_write = write;
    pil_row = row;
    pil_wdata = data;
    @(negedge clk);
    pil_req = 1'b0;
    pil_wdata = '0;
    wait_cycles = 0;
    while (!pil_ack && wait_cycles < 8) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!pil_ack) begin
      $display("FAIL: no window acknowledge for row %0d", row);
      errors++;
    end
    read_data = pil_rdata;
    @(negedge clk);
    if (pil_ack) begin
      $display("FAIL: window acknowledge longer than one cycle");
      errors++;
    end
  endtask

  task automatic run_case(input int index);
    logic [63:0] read_data;
    int mismatches;
    int timeout;
    $readmemh($sformatf("%s/pilots_%0d.hex", directory, index), pilots);
    $readmemh($sformatf("%s/setup_%0d.hex", directory, index), setup);
    event_count = int'(setup[2]);
    for (int i = 0; i < 256; i++) begin
      events[i] = '0;
    end
    $readmemh($sformatf("%s/events_%0d.hex", directory, index), events, 0, event_count - 1);

    // pilot window writes and read-back
    for (int w = 0; w < 128; w++) begin
      window(1'b1, 7'(w), pilots[w], read_data);
    end
    mismatches = 0;
    for (int w = 0; w < 128; w++) begin
      if (pilot_mem[w] != pilots[w]) begin
        mismatches++;
      end
    end
    for (int w = 0; w < 128; w++) begin
      window(1'b0, 7'(w), '0, read_data);
      if (read_data != pilots[w]) begin
        mismatches++;
      end
    end
    if (mismatches != 0) begin
      $display("FAIL: case %0d pilot window, %0d mismatches", index, mismatches);
      errors += mismatches;
    end

    // solve
    threshold = setup[0][15:0];
    select = setup[1][32:0];
    event_index = 0;
    done_pulses = 0;
    @(negedge clk);
    trigger = 1'b1;
    trigger_cycle = cycle;
    @(negedge clk);
    trigger = 1'b0;
    threshold = ~threshold;
    if (!busy) begin
      $display("FAIL: busy low after the trigger");
      errors++;
    end
    timeout = 0;
    while (busy && timeout < 2 * SOLVE_LIMIT) begin
      @(negedge clk);
      timeout++;
    end
    repeat (4) @(negedge clk);
    if (busy || done_pulses != 1) begin
      $display("FAIL: case %0d busy %0d, %0d done pulses", index, busy, done_pulses);
      errors++;
    end
    if (event_index != event_count) begin
      $display("FAIL: case %0d %0d of %0d row writes and marks", index, event_index, event_count);
      errors++;
    end
    if (done_cycle - trigger_cycle != SOLVE_CYCLES || done_cycle - trigger_cycle > SOLVE_LIMIT) begin
      $display("FAIL: case %0d took %0d cycles, expected %0d", index, done_cycle - trigger_cycle, SOLVE_CYCLES);
      errors++;
    end
    if (done_cycle - trigger_cycle > worst_cycles) begin
      worst_cycles = done_cycle - trigger_cycle;
    end
    $display("case %0d: %0d events, %0d cycles", index, event_count, done_cycle - trigger_cycle);
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", directory)) begin
      directory = "tests/cases/units/solver";
    end
    $readmemh({directory, "/count.hex"}, count_file);
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    for (int i = 0; i < int'(count_file[0]); i++) begin
      run_case(i);
    end
    $display("solver_cycles %0d", worst_cycles);
    if (errors == 0 && count_file[0] != 0) begin
      $display("PASS: %0d cases, 0 mismatches", count_file[0]);
    end else begin
      $display("FAIL: %0d mismatches", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
