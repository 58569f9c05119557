`timescale 1ns / 1ps

module banks_tb;

  logic        clk = 1'b0;
  logic        rst;
  logic        rd_en;
  logic        rd_bank;
  logic [6:0]  rd_row;
  logic [63:0] rd_data;
  logic        sol_wr_en;
  logic        sol_wr_bank;
  logic [6:0]  sol_wr_row;
  logic [63:0] sol_wr_data;
  logic        win_req;
  logic        win_write;
  logic        win_bank;
  logic [6:0]  win_row;
  logic [63:0] win_wdata;
  logic        win_ack;
  logic [63:0] win_rdata;
  logic        init_busy;
  logic        a_wr_en;
  logic [6:0]  a_wr_addr;
  logic [63:0] a_wr_data;
  logic        a_rd_en;
  logic [6:0]  a_rd_addr;
  logic [63:0] a_rd_data;
  logic        b_wr_en;
  logic [6:0]  b_wr_addr;
  logic [63:0] b_wr_data;
  logic        b_rd_en;
  logic [6:0]  b_rd_addr;
  logic [63:0] b_rd_data;

  always #0.5 clk = ~clk;

  coef_banks u_coef_banks (
    .clk         (clk),
    .rst         (rst),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_row      (rd_row),
    .rd_data     (rd_data),
    .sol_wr_en   (sol_wr_en),
    .sol_wr_bank (sol_wr_bank),
    .sol_wr_row  (sol_wr_row),
    .sol_wr_data (sol_wr_data),
    .win_req     (win_req),
    .win_write   (win_write),
    .win_bank    (win_bank),
    .win_row     (win_row),
    .win_wdata   (win_wdata),
    .win_ack     (win_ack),
    .win_rdata   (win_rdata),
    .init_busy   (init_busy),
    .a_wr_en     (a_wr_en),
    .a_wr_addr   (a_wr_addr),
    .a_wr_data   (a_wr_data),
    .a_rd_en     (a_rd_en),
    .a_rd_addr   (a_rd_addr),
    .a_rd_data   (a_rd_data),
    .b_wr_en     (b_wr_en),
    .b_wr_addr   (b_wr_addr),
    .b_wr_data   (b_wr_data),
    .b_rd_en     (b_rd_en),
    .b_rd_addr   (b_rd_addr),
    .b_rd_data   (b_rd_data)
  );

  sram_coef u_coef_mem_a (
    .clk     (clk),
    .wr_en   (a_wr_en),
    .wr_addr (a_wr_addr),
    .wr_data (a_wr_data),
    .rd_en   (a_rd_en),
    .rd_addr (a_rd_addr),
    .rd_data (a_rd_data)
  );

  sram_coef u_coef_mem_b (
    .clk     (clk),
    .wr_en   (b_wr_en),
    .wr_addr (b_wr_addr),
    .wr_data (b_wr_data),
    .rd_en   (b_rd_en),
    .rd_addr (b_rd_addr),
    .rd_data (b_rd_data)
  );

  // Same inputs and read data as u_coef_banks, with the reset one edge earlier when early_rst is set. After
  // that edge each of its flops holds what the same flop of u_coef_banks would hold had it taken the reset there.
  logic early_rst;
  logic early_any_rst;

  assign early_any_rst = rst | early_rst;

  coef_banks u_early_banks (
    .clk         (clk),
    .rst         (early_any_rst),
    .rd_en       (rd_en),
    .rd_bank     (rd_bank),
    .rd_row      (rd_row),
    .rd_data     (),
    .sol_wr_en   (sol_wr_en),
    .sol_wr_bank (sol_wr_bank),
    .sol_wr_row  (sol_wr_row),
    .sol_wr_data (sol_wr_data),
    .win_req     (win_req),
    .win_write   (win_write),
    .win_bank    (win_bank),
    .win_row     (win_row),
    .win_wdata   (win_wdata),
    .win_ack     (),
    .win_rdata   (),
    .init_busy   (),
    .a_wr_en     (),
    .a_wr_addr   (),
    .a_wr_data   (),
    .a_rd_en     (),
    .a_rd_addr   (),
    .a_rd_data   (a_rd_data),
    .b_wr_en     (),
    .b_wr_addr   (),
    .b_wr_data   (),
    .b_rd_en     (),
    .b_rd_addr   (),
    .b_rd_data   (b_rd_data)
  );

  // pilot memory wrapper, checked on its own
  logic        pil_ce;
  logic        pil_we;
  logic [6:0]  pil_addr;
  logic [63:0] pil_wdata;
  logic [63:0] pil_rdata;

  sram_pilot u_pilot_mem (
    .clk   (clk),
    .ce    (pil_ce),
    .we    (pil_we),
    .addr  (pil_addr),
    .wdata (pil_wdata),
    .rdata (pil_rdata)
  );

  localparam logic [63:0] PASS_WORD0 = 64'h4000_0000_0000_4000;
  localparam logic [63:0] PASS_WORD = 64'h0000_0000_0000_4000;

  // bank contents as seen by a read issued now
  logic [63:0] model [2][128];
  bit          known [2][128];

  // write issued in the last cycle, performed at the end of this one
  bit          staged;
  bit          staged_bank;
  logic [6:0]  staged_row;
  logic [63:0] staged_data;

  // reads issued one and two cycles ago
  bit          read_due [2];
  bit          read_known [2];
  logic [63:0] read_want [2];
  bit          window_due [2];

  int errors;
  int reads;
  int window_acks;
  int init_cycles;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("mismatch at %0t: %s", $time, what);
    end
  endtask

  task automatic idle_inputs();
    rd_en = 1'b0;
    rd_bank = 1'b0;
    rd_row = 7'd0;
    sol_wr_en = 1'b0;
    sol_wr_bank = 1'b0;
    sol_wr_row = 7'd0;
    sol_wr_data = 64'd0;
    win_req = 1'b0;
    win_write = 1'b0;
    win_bank = 1'b0;
    win_row = 7'd0;
    win_wdata = 64'd0;
  endtask

  // Checks the outputs of this cycle, then records the inputs that the caller
  // has set for it. Called at the falling edge after the inputs are set.
  task automatic step();
    if (read_due[1]) begin
      if (read_known[1]) begin
        reads++;
      end
      if (read_known[1] && rd_data !== read_want[1]) begin
        fail($sformatf("rd_data %h, expected %h", rd_data, read_want[1]));
      end
    end
    if (win_ack !== window_due[1]) begin
      fail($sformatf("win_ack %b, expected %b", win_ack, window_due[1]));
    end
    if (window_due[1]) begin
      window_acks++;
    end

    read_due[1] = read_due[0];
    read_known[1] = read_known[0];
    read_want[1] = read_want[0];
    window_due[1] = window_due[0];
    // a reset drops the answer of a read issued in the cycle before it
    if (rst) begin
      read_due[1] = 1'b0;
      window_due[1] = 1'b0;
    end
    read_due[0] = !rst && (rd_en || (win_req && !win_write));
    window_due[0] = !rst && win_req;
    if (rd_en) begin
      read_known[0] = known[rd_bank][rd_row];
      read_want[0] = model[rd_bank][rd_row];
    end else begin
      read_known[0] = known[win_bank][win_row];
      read_want[0] = model[win_bank][win_row];
    end

    if (staged) begin
      model[staged_bank][staged_row] = staged_data;
      known[staged_bank][staged_row] = 1'b1;
    end
    staged = 1'b0;
    if (!rst && sol_wr_en) begin
      staged = 1'b1;
      staged_bank = sol_wr_bank;
      staged_row = sol_wr_row;
      staged_data = sol_wr_data;
    end else if (!rst && win_req && win_write) begin
      staged = 1'b1;
      staged_bank = win_bank;
      staged_row = win_row;
      staged_data = win_wdata;
    end
    @(negedge clk);
  endtask

  // reset, then count the initialisation and check every row it wrote
  task automatic reset_and_init(input int length);
    rst = 1'b1;
    idle_inputs();
    repeat (length) step();
    rst = 1'b0;
    init_cycles = 0;
    while (init_busy === 1'b1 && init_cycles < 200) begin
      init_cycles++;
      step();
    end
    if (init_cycles != 65) begin
      fail($sformatf("init_busy high for %0d cycles after reset", init_cycles));
    end
    for (int b = 0; b < 2; b++) begin
      for (int r = 0; r < 64; r++) begin
        model[b][r] = (r == 0) ? PASS_WORD0 : PASS_WORD;
        known[b][r] = 1'b1;
      end
    end

    // the first reads follow init_busy at once
    for (int r = 0; r < 128; r++) begin
      rd_en = 1'b1;
      rd_bank = r[0];
      rd_row = 7'(r >> 1);
      step();
    end
    idle_inputs();
  endtask

  // no write may reach rows 64 to 127 from a core reset
  bit guard_high_rows;

  always @(posedge clk) begin
    if (guard_high_rows && ((a_wr_en && a_wr_addr[6]) || (b_wr_en && b_wr_addr[6]))) begin
      fail($sformatf("row %0d written at a core reset", a_wr_en ? a_wr_addr : b_wr_addr));
    end
  end

  task automatic window_write(input bit bank, input logic [6:0] row, input logic [63:0] word);
    idle_inputs();
    win_req = 1'b1;
    win_write = 1'b1;
    win_bank = bank;
    win_row = row;
    win_wdata = word;
    step();
    idle_inputs();
  endtask

  task automatic read_row(input bit bank, input logic [6:0] row);
    idle_inputs();
    rd_en = 1'b1;
    rd_bank = bank;
    rd_row = row;
    step();
    idle_inputs();
  endtask

  // The reset reaches the write enables one edge before the row and data flops, which hold the last window
  // write. Rows 64 to 127 of both banks must keep their words. The force lasts to the second edge, at which
  // the memories still sample the held row and word, so the outcome does not rest on how release acts.
  task automatic skewed_reset();
    logic [6:0]  held_row;
    logic [63:0] held_data;
    window_write(1'b0, 7'd100, 64'h0123_4567_89AB_CDEF);
    window_write(1'b1, 7'd100, 64'hFEDC_BA98_7654_3210);
    repeat (4) step();
    held_row = u_coef_banks.write_row;
    held_data = u_coef_banks.write_data;
    force u_coef_banks.write_row = held_row;
    force u_coef_banks.write_data = held_data;
    guard_high_rows = 1'b1;
    rst = 1'b1;
    step();
    step();
    release u_coef_banks.write_row;
    release u_coef_banks.write_data;
    reset_and_init(3);
    guard_high_rows = 1'b0;
    read_row(1'b0, 7'd100);
    read_row(1'b1, 7'd100);
    repeat (2) step();
  endtask

  // around a skewed load only the window write's own row may be written above row 63
  bit    guard_other_rows;
  string skew_name;
  int    skewed_loads;
  int    skewed_failures;

  always @(posedge clk) begin
    if (guard_other_rows && a_wr_en && a_wr_addr[6] && a_wr_addr != 7'd127) begin
      fail($sformatf("skew %s: row %0d of bank A written at a core reset", skew_name, a_wr_addr));
    end
    if (guard_other_rows && b_wr_en && b_wr_addr[6]) begin
      fail($sformatf("skew %s: row %0d of bank B written at a core reset", skew_name, b_wr_addr));
    end
  end

  task automatic window_write_begin(input logic [63:0] word);
    idle_inputs();
    win_req = 1'b1;
    win_write = 1'b1;
    win_bank = 1'b0;
    win_row = 7'd127;
    win_wdata = word;
  endtask

  logic [6:0]  forced_row;
  logic [63:0] forced_data;

  // The write register loads a window write of row 127 at edge E. The row and data flops set in mask (bits 6:0
  // row, 70:7 word) take the core reset at E, the others and the enables at E + 1. The force lasts past E + 1,
  // at which the memories sample the write.
  task automatic skewed_load(input string name, input logic [70:0] mask, input logic [63:0] word);
    logic [63:0] old_word;
    logic [70:0] loaded;
    logic [70:0] early;
    int          errors_before;
    skew_name = name;
    errors_before = errors;
    for (int r = 64; r < 128; r++) begin
      window_write(1'b0, 7'(r), {$urandom, $urandom});
    end
    step();
    old_word = model[0][127];
    guard_other_rows = 1'b1;

    window_write_begin(word);
    early_rst = 1'b1;
    step();
    idle_inputs();

    loaded = {u_coef_banks.write_data, u_coef_banks.write_row};
    early = {u_early_banks.write_data, u_early_banks.write_row};
    {forced_data, forced_row} = (loaded & ~mask) | (early & mask);
    force u_coef_banks.write_row = forced_row;
    force u_coef_banks.write_data = forced_data;
    rst = 1'b1;
    step();
    release u_coef_banks.write_row;
    release u_coef_banks.write_data;
    early_rst = 1'b0;
    known[0][127] = 1'b0;
    reset_and_init(2);

    // row 127 whole, old or new
    read_row(1'b0, 7'd127);
    step();
    if (rd_data !== old_word && rd_data !== word) begin
      fail($sformatf("skew %s: row 127 holds %h, neither its old word %h nor the written %h",
                     name, rd_data, old_word, word));
    end
    model[0][127] = rd_data;
    known[0][127] = 1'b1;

    for (int r = 64; r < 127; r++) begin
      read_row(1'b0, 7'(r));
    end
    repeat (2) step();
    guard_other_rows = 1'b0;
    skewed_loads++;
    if (errors != errors_before) begin
      skewed_failures++;
    end
  endtask

  // Every mask is run with a word and its complement, so that each forced data bit differs from its reset-edge
  // value in one of the two runs.
  task automatic skewed_loads_all(input int random_masks);
    logic [70:0] mask;
    logic [63:0] word;
    int          seed;
    seed = 127;
    for (int m = 0; m < 3 + random_masks; m++) begin
      string name;
      if (m == 0) begin
        mask = 71'd1;
        name = "write_row[0]";
      end else if (m == 1) begin
        mask = '1;
        name = "all row and data flops";
      end else if (m == 2) begin
        mask = {{64{1'b1}}, 7'd0};
        name = "all data flops";
      end else begin
        mask = {7'($random(seed)), $random(seed), $random(seed)};
        name = $sformatf("mask %h", mask);
      end
      word = {$random(seed), $random(seed)};
      skewed_load(name, mask, word);
      skewed_load({name, ", complement word"}, mask, ~word);
    end
  endtask

  // random solver and window writes, precoder reads on other cycles or the same
  task automatic traffic(input int length, input bit window_reads);
    for (int c = 0; c < length; c++) begin
      int pick;
      idle_inputs();
      pick = $urandom_range(0, 9);
      if (pick < 4) begin
        sol_wr_en = 1'b1;
        sol_wr_bank = 1'($urandom);
        sol_wr_row = 7'($urandom);
        sol_wr_data = {$urandom, $urandom};
      end else if (pick < 6) begin
        win_req = 1'b1;
        win_write = 1'b1;
        win_bank = 1'($urandom);
        win_row = 7'($urandom);
        win_wdata = {$urandom, $urandom};
      end
      if (window_reads && pick >= 8) begin
        win_req = 1'b1;
        win_bank = 1'($urandom);
        win_row = 7'($urandom);
      end else if ($urandom_range(0, 2) != 0) begin
        rd_en = 1'b1;
        rd_bank = 1'($urandom);
        rd_row = (c % 3 == 0 && sol_wr_en) ? sol_wr_row : 7'($urandom);
      end
      // a read of the row written in the last cycle must return the old word
      if (rd_en && staged && c % 5 == 0) begin
        rd_bank = staged_bank;
        rd_row = staged_row;
      end
      step();
    end
    idle_inputs();
  endtask

  // pilot memory: one port, an enabled cycle returns the old word
  int pilot_checks;

  task automatic pilot_check(input int length);
    logic [63:0] pilot_model [128];
    bit          pilot_known [128];
    logic [63:0] want;
    bit          want_known;
    for (int r = 0; r < 128; r++) begin
      pilot_known[r] = 1'b0;
    end
    want = 64'd0;
    want_known = 1'b0;
    for (int c = 0; c < length; c++) begin
      pil_ce = ($urandom_range(0, 3) != 0);
      pil_we = 1'($urandom);
      pil_addr = 7'($urandom_range(0, 15));
      pil_wdata = {$urandom, $urandom};
      @(negedge clk);
      if (pil_ce) begin
        want = pilot_model[pil_addr];
        want_known = pilot_known[pil_addr];
        if (pil_we) begin
          pilot_model[pil_addr] = pil_wdata;
          pilot_known[pil_addr] = 1'b1;
        end
      end
      if (want_known) begin
        pilot_checks++;
        if (pil_rdata !== want) begin
          fail($sformatf("pilot rdata %h, expected %h", pil_rdata, want));
        end
      end
    end
    pil_ce = 1'b0;
  endtask

  initial begin
    errors = 0;
    guard_high_rows = 1'b0;
    guard_other_rows = 1'b0;
    early_rst = 1'b0;
    skewed_loads = 0;
    skewed_failures = 0;
    reads = 0;
    window_acks = 0;
    pilot_checks = 0;
    staged = 1'b0;
    for (int i = 0; i < 2; i++) begin
      read_due[i] = 1'b0;
      window_due[i] = 1'b0;
      read_known[i] = 1'b0;
      for (int r = 0; r < 128; r++) begin
        known[i][r] = 1'b0;
      end
    end
    pil_ce = 1'b0;
    pil_we = 1'b0;
    pil_addr = 7'd0;
    pil_wdata = 64'd0;
    rst = 1'b1;
    idle_inputs();
    @(negedge clk);

    reset_and_init(3);
    traffic(3000, 1'b0);

    // engine disabled: window reads of both banks
    traffic(2000, 1'b1);

    // core reset in mid-traffic, then a single-cycle reset
    rst = 1'b1;
    step();
    reset_and_init(1);
    traffic(500, 1'b1);
    reset_and_init(1);
    traffic(500, 1'b0);

    skewed_reset();
    traffic(200, 1'b1);

    // row and data flops reset one edge before the enables
    skewed_loads_all(24);
    traffic(200, 1'b1);

    pilot_check(2000);

    $display("banks_tb: %0d reads checked, %0d window acks, %0d skewed loads (%0d failed), %0d pilot reads checked",
             reads, window_acks, skewed_loads, skewed_failures, pilot_checks);
    if (errors == 0 && reads > 0 && window_acks > 0 && skewed_loads > 0 && pilot_checks > 0) begin
      $display("PASS banks_tb: 0 mismatches");
    end else begin
      $display("FAIL banks_tb: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
