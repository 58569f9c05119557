`timescale 1ns / 1fs

module ctrl_tb;

  localparam string CASES = "tests/cases/units/ctrl/";
  localparam int SOLVE_LENGTH = 900;
  localparam int APPLY_DELAY = 97;
  localparam int LAST_BEAT = 280;
  localparam int STATUS_WAIT = 16;
  localparam int STALL_ROUNDS [7] = '{88, 88, 88, 87, 87, 87, 88};
  localparam int STALL_GAPS [7] = '{700, 720, 800, 700, 720, 800, 800};
  // the bank model initialises for longer than the real 64 cycles, so that APB transfers fit inside
  localparam int INIT_LENGTH = 400;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4444445 clk = ~clk;
  always #5 pclk = ~pclk;

  // frame input
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic [15:0] in_frame = '0;
  logic [23:0] in_data = '0;
  logic        in_ready;

  // APB
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // harness nets
  logic        core_sync_rst;
  logic        rst;
  logic        core_in_reset;
  logic        prst;
  logic        core_req;
  logic        core_write;
  logic [9:0]  core_addr;
  logic [31:0] core_wdata;
  logic        core_ack;
  logic        core_err;
  logic [31:0] core_rdata;

  logic        enable;
  logic        swap_pending;
  logic [15:0] swap_round;
  logic [32:0] select;
  logic [32:0] select_next;
  logic        trigger;
  logic [15:0] threshold;
  logic        swap_apply;
  logic        init_busy;
  logic        engine_busy;
  logic        frame_start;
  logic        err_align;
  logic        err_broken;
  logic [15:0] round_now;
  logic        round_known;
  logic        round_reached;
  logic        arm;

  logic        fft_valid;
  logic        fft_first;
  logic [11:0] fft_re;
  logic [11:0] fft_im;
  logic        fft_tag;

  logic        solver_busy;
  logic        solver_done;
  logic        mark_valid;
  logic [5:0]  mark_pair;
  logic        pil_req;
  logic        pil_write;
  logic [6:0]  pil_row;
  logic [63:0] pil_wdata;
  logic        pil_ack;
  logic [63:0] pil_rdata;
  logic        win_req;
  logic        win_write;
  logic        win_bank;
  logic [6:0]  win_row;
  logic [63:0] win_wdata;
  logic        win_ack;
  logic [63:0] win_rdata;

  reset_sync u_clk_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst    (core_sync_rst)
  );

  core_reset u_core_reset (
    .clk      (clk),
    .sync_rst (core_sync_rst),
    .rst      (rst),
    .in_reset (core_in_reset)
  );

  reset_sync u_pclk_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst    (prst)
  );

  apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .prst          (prst),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .clk           (clk),
    .rst           (rst),
    .core_in_reset (core_in_reset),
    .core_req      (core_req),
    .core_write    (core_write),
    .core_addr     (core_addr),
    .core_wdata    (core_wdata),
    .core_ack      (core_ack),
    .core_err      (core_err),
    .core_rdata    (core_rdata)
  );

  apb_regs u_apb_regs (
    .clk          (clk),
    .rst          (rst),
    .req          (core_req),
    .req_write    (core_write),
    .req_addr     (core_addr),
    .req_wdata    (core_wdata),
    .ack          (core_ack),
    .ack_err      (core_err),
    .ack_rdata    (core_rdata),
    .init_busy    (init_busy),
    .solver_busy  (solver_busy),
    .solver_done  (solver_done),
    .mark_valid   (mark_valid),
    .mark_pair    (mark_pair),
    .engine_busy  (engine_busy),
    .round_now    (round_now),
    .round_known  (round_known),
    .round_reached (round_reached),
    .frame_start  (frame_start),
    .err_align    (err_align),
    .err_broken   (err_broken),
    .swap_apply   (swap_apply),
    .enable       (enable),
    .swap_pending (swap_pending),
    .swap_round   (swap_round),
    .select       (select),
    .select_next  (select_next),
    .trigger      (trigger),
    .threshold    (threshold),
    .arm          (arm),
    .pil_req      (pil_req),
    .pil_write    (pil_write),
    .pil_row      (pil_row),
    .pil_wdata    (pil_wdata),
    .pil_ack      (pil_ack),
    .pil_rdata    (pil_rdata),
    .win_req      (win_req),
    .win_write    (win_write),
    .win_bank     (win_bank),
    .win_row      (win_row),
    .win_wdata    (win_wdata),
    .win_ack      (win_ack),
    .win_rdata    (win_rdata)
  );

  in_stage u_in_stage (
    .clk          (clk),
    .rst          (rst),
    .in_valid     (in_valid),
    .in_sof       (in_sof),
    .in_frame     (in_frame),
    .in_data      (in_data),
    .in_ready     (in_ready),
    .enable       (enable),
    .core_ready   (~init_busy),
    .swap_pending (swap_pending),
    .swap_round   (swap_round),
    .arm          (arm),
    .fft_valid    (fft_valid),
    .fft_first    (fft_first),
    .fft_re       (fft_re),
    .fft_im       (fft_im),
    .fft_tag      (fft_tag),
    .frame_start  (frame_start),
    .err_align    (err_align),
    .err_broken   (err_broken),
    .round_now    (round_now),
    .round_known  (round_known),
    .round_reached (round_reached),
    .engine_busy  (engine_busy)
  );

  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 40) begin
        $display("MISMATCH at %0t: %s", $time, what);
      end
    end
  endtask

  // bank model: initialisation after reset, window port two cycles deep
  logic [63:0] bank_a [128];
  logic [63:0] bank_b [128];
  int          init_left;
  logic        win_step;

  initial begin
    for (int i = 0; i < 128; i++) begin
      bank_a[i] = '0;
      bank_b[i] = '0;
      pilot[i] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_left <= INIT_LENGTH;
      win_step <= 1'b0;
      win_ack <= 1'b0;
    end else begin
      if (init_left > 0) begin
        init_left <= init_left - 1;
      end
      win_step <= win_req;
      win_ack <= win_step;
      if (win_req) begin
        check(init_left == 0, "window request during initialisation");
        if (win_write) begin
          if (win_bank) begin
            bank_b[win_row] <= win_wdata;
          end else begin
            bank_a[win_row] <= win_wdata;
          end
        end else begin
          win_rdata <= win_bank ? bank_b[win_row] : bank_a[win_row];
        end
      end
    end
  end

  assign init_busy = rst || init_left > 0;

  // solver model: marks the pairs in solve_marks, then done
  logic [63:0] pilot [128];
  logic [32:0] solve_marks = '0;
  int          solve_count;
  int          pil_wait;
  logic        pil_is_write;
  logic [6:0]  pil_at;
  logic [63:0] pil_data;
  int          trigger_cycle;
  int          done_cycle;
  int          cycle = 0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      solver_busy <= 1'b0;
      solver_done <= 1'b0;
      mark_valid <= 1'b0;
      mark_pair <= '0;
      solve_count <= 0;
      pil_wait <= 0;
      pil_ack <= 1'b0;
    end else begin
      solver_done <= 1'b0;
      mark_valid <= 1'b0;
      pil_ack <= 1'b0;
      if (trigger) begin
        check(!solver_busy, "trigger while the solver runs");
        solver_busy <= 1'b1;
        solve_count <= 1;
        trigger_cycle <= cycle;
      end else if (solver_busy) begin
        solve_count <= solve_count + 1;
        if (solve_count >= 600 && solve_count < 633 && solve_marks[solve_count - 600]) begin
          mark_valid <= 1'b1;
          mark_pair <= 6'(solve_count - 600);
        end
        if (solve_count == SOLVE_LENGTH - 1) begin
          solver_done <= 1'b1;
          done_cycle <= cycle + 1;
        end
        if (solve_count == SOLVE_LENGTH) begin
          solver_busy <= 1'b0;
        end
      end
      if (pil_req) begin
        check(!solver_busy, "pilot request while the solver runs");
        pil_wait <= 3;
        pil_is_write <= pil_write;
        pil_at <= pil_row;
        pil_data <= pil_wdata;
      end else if (pil_wait > 0) begin
        pil_wait <= pil_wait - 1;
        if (pil_wait == 1) begin
          pil_ack <= 1'b1;
          if (pil_is_write) begin
            pilot[pil_at] <= pil_data;
          end else begin
            pil_rdata <= pilot[pil_at];
          end
        end
      end
    end
  end

  // pair path model: the swap applies at the tagged frame's first row
  int          apply_wait;
  int          tags_seen = 0;
  logic [32:0] select_at_apply;
  logic [32:0] next_at_apply;
  int          applies = 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      apply_wait <= 0;
      swap_apply <= 1'b0;
    end else begin
      swap_apply <= 1'b0;
      if (fft_valid && fft_first && fft_tag) begin
        apply_wait <= APPLY_DELAY;
        tags_seen <= tags_seen + 1;
      end else if (apply_wait > 0) begin
        apply_wait <= apply_wait - 1;
        if (apply_wait == 1) begin
          swap_apply <= 1'b1;
        end
      end
      if (swap_apply) begin
        select_at_apply <= select;
        next_at_apply <= select_next;
        applies <= applies + 1;
      end
      check(!(fft_tag && !fft_first), "tag outside the first beat");
    end
  end

  // every fft sample is the accepted beat three cycles earlier, or zero
  logic        taken_1;
  logic        taken_2;
  logic        taken_3;
  logic [23:0] data_1;
  logic [23:0] data_2;
  logic [23:0] data_3;

  always_ff @(posedge clk) begin
    taken_1 <= in_valid && in_ready;
    taken_2 <= taken_1;
    taken_3 <= taken_2;
    data_1 <= in_data;
    data_2 <= data_1;
    data_3 <= data_2;
    if (!rst && fft_valid) begin
      if (taken_3) begin
        check({fft_im, fft_re} == data_3, "fft sample is not the accepted beat");
      end else begin
        check(fft_re == 12'd0 && fft_im == 12'd0, "missing beat is not zero");
      end
    end
  end

  // stream vectors
  logic [47:0] beats [8192];
  logic [63:0] expect_rows [8192];
  logic [31:0] totals [4];
  logic [39:0] tag_rows [16];
  int          stream_length;
  int          stream_at = -1;

  always_ff @(posedge clk) begin
    logic [63:0] row;
    if (stream_at >= 0 && stream_at < stream_length) begin
      check(engine_busy == expect_rows[stream_at][60], $sformatf("engine_busy at %0d", stream_at));
    end
    if (stream_at >= 3 && stream_at < stream_length + 3) begin
      row = expect_rows[stream_at - 3];
      check(fft_valid == row[56] && fft_first == row[52], $sformatf("fft strobes at %0d", stream_at - 3));
      if (row[56]) begin
        check(fft_re == row[51:40] && fft_im == row[39:28], $sformatf("fft data at %0d", stream_at - 3));
      end
    end
    if (stream_at >= 2 && stream_at < stream_length + 2) begin
      row = expect_rows[stream_at - 2];
      check(err_align == row[24] && err_broken == row[20], $sformatf("error pulses at %0d", stream_at - 2));
      check(round_known == row[0] && (!row[0] || round_now == row[19:4]), $sformatf("round at %0d", stream_at - 2));
    end
  end

  // APB master
  logic [31:0] read_data;
  logic        read_err;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge pclk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (pready) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        check(1'b0, $sformatf("APB transfer to %h never ends", address));
        break;
      end
    end
    read_data = prdata;
    read_err = pslverr;
    @(posedge pclk);
    #1;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data, input bit refused);
    apb(1'b1, address, data);
    check(read_err == refused, $sformatf("write %h: pslverr %0d, expected %0d", address, read_err, refused));
  endtask

  task automatic read_reg(input logic [11:0] address, input logic [31:0] expected, input bit refused);
    apb(1'b0, address, 32'd0);
    check(read_err == refused, $sformatf("read %h: pslverr %0d, expected %0d", address, read_err, refused));
    check(read_data == (refused ? 32'd0 : expected),
          $sformatf("read %h: %h, expected %h", address, read_data, refused ? 32'd0 : expected));
  endtask

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset_pulse(input realtime width);
    #0.1;
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready_core();
    wait (!rst);
    wait (!init_busy);
    repeat (4) @(posedge pclk);
  endtask

  // one frame of 64 beats from the current cycle, with beat missing_at dropped; calls back to back
  // give frames 64 cycles apart
  task automatic send_frame(input logic [15:0] round_number, input int missing_at);
    for (int n = 0; n < 64; n++) begin
      in_valid = n != missing_at;
      in_sof = n == 0;
      in_frame = n == 0 ? round_number : 16'hFFFF;
      in_data = {12'(n * 3 + 1), 12'(n * 5 + round_number)};
      @(posedge clk);
      #0.1;
    end
    in_valid = 1'b0;
    in_sof = 1'b0;
  endtask

  task automatic idle_slots(input int count);
    repeat (count * 64) @(posedge clk);
  endtask

  // frame start at the next fft_first, tag returned
  logic last_tag;

  task automatic send_and_tag(input logic [15:0] round_number);
    fork
      send_frame(round_number, -1);
      begin
        @(posedge clk iff (fft_valid && fft_first));
        last_tag = fft_tag;
      end
    join
  endtask

  task automatic wait_until(input int target);
    while (cycle < target) begin
      @(posedge clk);
    end
    #0.1;
  endtask

  // execute cycle of the last read
  int read_execute;

  always_ff @(posedge clk) begin
    if (u_apb_regs.state == u_apb_regs.EXECUTE && !u_apb_regs.cmd_write) begin
      read_execute <= cycle;
    end
  end

  // STATUS.engine_busy read with its execute cycle at a sweep of offsets from a lone frame's first beat
  task automatic status_sweep();
    int first_beat;
    int offset;
    int seen [int];
    string offsets;
    for (int phase = 0; phase < 24; phase++) begin
      wait (!engine_busy);
      @(posedge pclk);
      repeat (phase % 12 + 12) @(posedge clk);
      #0.1;
      first_beat = cycle;
      send_frame(16'(3000 + phase), -1);
      repeat (STATUS_WAIT + phase / 12) @(posedge pclk);
      apb(1'b0, 12'h004, 32'd0);
      offset = read_execute - first_beat;
      seen[offset] = 1;
      check(!read_err && read_data[3] == (offset >= 2 && offset <= LAST_BEAT),
            $sformatf("STATUS.engine_busy %0d at %0d cycles after the first beat", read_data[3], offset));
    end
    foreach (seen[offset]) begin
      offsets = {offsets, $sformatf(" %0d", offset)};
    end
    $display("ctrl_tb: STATUS read at offsets%s", offsets);
    check(seen.exists(LAST_BEAT) && seen.exists(LAST_BEAT + 1), "STATUS sweep missed the last output beat");
  endtask

  // lane stall after round stop_round, swap armed for round 100 while the first frames run
  task automatic stall_case(input int stop_round, input int gap, input bit disabled);
    int tag_rounds [$];
    int resume;
    string rounds;
    core_reset_pulse(2.0);
    wait_ready_core();
    write_reg(12'h010, 32'd100, 1'b0);
    write_reg(12'h000, 32'h1, 1'b0);
    wait (in_ready);
    @(posedge clk);
    #0.1;
    fork
      for (int round_number = 80; round_number <= stop_round; round_number++) begin
        send_and_tag(16'(round_number));
        if (last_tag) begin
          tag_rounds.push_back(round_number);
        end
      end
      begin
        @(posedge clk iff frame_start);
        write_reg(12'h014, 32'h1, 1'b0);
        read_reg(12'h004, 32'h1C, 1'b0);
      end
    join

    resume = cycle + gap;
    if (disabled) begin
      write_reg(12'h000, 32'h0, 1'b0);
      wait_clk(100);
      write_reg(12'h000, 32'h1, 1'b0);
    end
    check(cycle < resume - 2, "stall too short for the disable");
    wait_until(resume);
    check(in_ready, "in_ready low after the stall");
    for (int round_number = stop_round + 1; round_number <= 102; round_number++) begin
      send_and_tag(16'(round_number));
      if (last_tag) begin
        tag_rounds.push_back(round_number);
      end
    end

    foreach (tag_rounds[i]) begin
      rounds = {rounds, $sformatf(" %0d", tag_rounds[i])};
    end
    check(tag_rounds.size() == 1 && tag_rounds[0] == 100,
          $sformatf("stall of %0d cycles after round %0d%s: tagged rounds%s", gap, stop_round,
                    disabled ? " while disabled" : "", rounds));
    wait (!swap_pending);
  endtask

  // The frame starts in the middle of the round in which ROUND reads passed, so that the estimate has settled.
  task automatic long_pause(input int last_beat, input int last_round, input int passed, input int frame_round,
                            input bit expect_tag);
    int round_begins;
    round_begins = last_beat + 1 + 64 * (passed - last_round);
    write_reg(12'h000, 32'h0, 1'b0);
    wait_until(round_begins - 192 + 2);
    read_reg(12'h018, {15'd0, 1'b1, 16'(passed - 3)}, 1'b0);
    write_reg(12'h000, 32'h1, 1'b0);
    wait (in_ready);
    check(cycle < round_begins + 30, "enable took too long");
    wait_until(round_begins + 31);
    send_and_tag(16'(frame_round));
    check(last_tag == expect_tag, $sformatf("frame %0d with ROUND at %0d tagged %0d", frame_round, passed, last_tag));
  endtask

  initial begin
    int watchdog_steps;
    logic [31:0] value;
    int tags_before;
    bit refused;

    $readmemh({CASES, "beats.hex"}, beats);
    $readmemh({CASES, "expect.hex"}, expect_rows);
    $readmemh({CASES, "totals.hex"}, totals);
    $readmemh({CASES, "tags.hex"}, tag_rows);
    stream_length = totals[0];

    // both resets from power-up; the first APB access sits in the first cycle after presetn
    #20;
    rst_n = 1'b1;
    #13.3;
    check(!pready && !pslverr, "pready or pslverr during presetn");
    presetn = 1'b1;
    apb(1'b0, 12'h004, 32'd0);
    check(read_err == 1'b1 && read_data == 32'd0, "access while the core is in reset");
    wait (!rst);
    check(init_busy, "no initialisation after core reset");
    wait (!u_apb_bridge.in_reset_seen);
    read_reg(12'h004, 32'h1, 1'b0);
    read_reg(12'h800, 32'h0, 1'b1);
    write_reg(12'hC04, 32'h0, 1'b1);
    write_reg(12'h008, 32'h1, 1'b1);
    write_reg(12'h014, 32'h1, 1'b1);
    wait_ready_core();

    // reset values
    read_reg(12'h000, 32'h0, 1'b0);
    read_reg(12'h004, 32'h0, 1'b0);
    read_reg(12'h008, 32'h0, 1'b0);
    read_reg(12'h00C, 32'h1000, 1'b0);
    read_reg(12'h010, 32'h0, 1'b0);
    read_reg(12'h014, 32'h0, 1'b0);
    read_reg(12'h018, 32'h0, 1'b0);
    read_reg(12'h01C, 32'h0, 1'b0);
    read_reg(12'h020, 32'h0, 1'b0);
    read_reg(12'h024, 32'h0, 1'b0);
    read_reg(12'h028, 32'h0, 1'b0);
    read_reg(12'h02C, 32'h0, 1'b0);
    read_reg(12'h030, 32'h0, 1'b0);
    read_reg(12'h034, 32'h0, 1'b0);
    read_reg(12'h038, 32'h0, 1'b0);

    // read and write, unmapped and read-only
    write_reg(12'h00C, 32'hFFFF_ABCD, 1'b0);
    read_reg(12'h00C, 32'h0000_ABCD, 1'b0);
    check(threshold == 16'hABCD, "threshold output");
    write_reg(12'h010, 32'h0001_0042, 1'b0);
    read_reg(12'h010, 32'h42, 1'b0);
    write_reg(12'h00E, 32'h0000_1000, 1'b0);
    read_reg(12'h00C, 32'h1000, 1'b0);
    write_reg(12'h03C, 32'h1, 1'b1);
    read_reg(12'h03C, 32'h0, 1'b1);
    read_reg(12'h3FC, 32'h0, 1'b1);
    write_reg(12'h01C, 32'h5, 1'b0);
    read_reg(12'h01C, 32'h0, 1'b0);
    write_reg(12'h004, 32'h3F, 1'b0);
    read_reg(12'h004, 32'h0, 1'b0);
    write_reg(12'h008, 32'h0, 1'b0);
    write_reg(12'h014, 32'h0, 1'b0);
    read_reg(12'h004, 32'h0, 1'b0);

    // pilot window and staging register
    write_reg(12'h400 + 12'd40, 32'h1111_2222, 1'b0);
    write_reg(12'h404 + 12'd40, 32'h3333_4444, 1'b0);
    check(pilot[5] == 64'h3333_4444_1111_2222, "pilot word from two halves");
    read_reg(12'h400 + 12'd40, 32'h1111_2222, 1'b0);
    read_reg(12'h404 + 12'd40, 32'h3333_4444, 1'b0);
    write_reg(12'h404 + 12'd48, 32'h5555_6666, 1'b0);
    check(pilot[6] == 64'h5555_6666_1111_2222, "high half alone takes the staging value");
    write_reg(12'h7FC, 32'h7777_8888, 1'b0);
    read_reg(12'h7FC, 32'h7777_8888, 1'b0);
    read_reg(12'h7F8, 32'h1111_2222, 1'b0);

    // bank windows: bank A is active for every pair after reset
    write_reg(12'h800 + 12'd40, 32'hAAAA_0000, 1'b1);
    write_reg(12'h804 + 12'd40, 32'hAAAA_0001, 1'b1);
    write_reg(12'hC00 + 12'd40, 32'hBBBB_0000, 1'b0);
    read_reg(12'h028, 32'h0, 1'b0);
    write_reg(12'hC04 + 12'd40, 32'hBBBB_0001, 1'b0);
    check(bank_b[5] == 64'hBBBB_0001_BBBB_0000, "bank B row 5");
    read_reg(12'h028, 32'h0, 1'b0);
    write_reg(12'hC04 + 12'd472, 32'hBBBB_0059, 1'b0);
    read_reg(12'h028, 32'h20, 1'b0);
    write_reg(12'hC04, 32'hBBBB_0000, 1'b0);
    read_reg(12'h028, 32'h21, 1'b0);
    write_reg(12'hC04 + 12'd256, 32'hBBBB_0032, 1'b0);
    read_reg(12'h02C, 32'h1, 1'b0);
    write_reg(12'h804 + 12'd800, 32'hAAAA_0100, 1'b0);
    check(bank_a[100] == 64'hAAAA_0100_BBBB_0000, "bank A row 100 is free");
    read_reg(12'hC00 + 12'd40, 32'hBBBB_0000, 1'b0);
    read_reg(12'h804 + 12'd800, 32'hAAAA_0100, 1'b0);

    // solve: marks clear, the solver's marks stand, everything it shares is refused
    solve_marks = 33'h1_0000_0104;
    write_reg(12'h008, 32'h1, 1'b0);
    read_reg(12'h004, 32'h2, 1'b0);
    read_reg(12'h028, 32'h0, 1'b0);
    read_reg(12'h02C, 32'h0, 1'b0);
    write_reg(12'h008, 32'h1, 1'b1);
    write_reg(12'h014, 32'h1, 1'b1);
    read_reg(12'h400, 32'h0, 1'b1);
    write_reg(12'h404, 32'h0, 1'b1);
    write_reg(12'hC00 + 12'd80, 32'h0, 1'b1);
    write_reg(12'h010, 32'h55, 1'b0);
    wait (solver_done);
    wait_clk(3);
    check(u_apb_regs.solver_cycles == 16'(done_cycle - trigger_cycle), "solver cycle count");
    read_reg(12'h038, 32'(done_cycle - trigger_cycle), 1'b0);
    check(done_cycle - trigger_cycle == SOLVE_LENGTH, "solver model length");
    read_reg(12'h004, 32'h20, 1'b0);
    read_reg(12'h028, 32'h104, 1'b0);
    read_reg(12'h02C, 32'h1, 1'b0);
    read_reg(12'h400 + 12'd40, 32'h1111_2222, 1'b0);

    // stream: the first beat comes in the first cycle of in_ready
    write_reg(12'h000, 32'h1, 1'b0);
    read_reg(12'h800, 32'h0, 1'b1);
    read_reg(12'h004, 32'h20, 1'b0);
    wait (in_ready);
    for (int c = 0; c < stream_length; c++) begin
      #0.1;
      {in_valid, in_sof, in_frame, in_data} = {beats[c][44], beats[c][40], beats[c][39:0]};
      stream_at = c;
      @(posedge clk);
      check(in_ready, "in_ready fell during the stream");
    end
    for (int c = stream_length; c < stream_length + 3; c++) begin
      #0.1;
      in_valid = 1'b0;
      in_sof = 1'b0;
      stream_at = c;
      @(posedge clk);
    end
    stream_at = -1;
    read_reg(12'h01C, totals[1], 1'b0);
    read_reg(12'h030, totals[2], 1'b0);
    read_reg(12'h034, totals[3], 1'b0);
    read_reg(12'h018, {15'd0, 1'b1, round_now}, 1'b0);
    write_reg(12'h034, 32'h0, 1'b0);
    read_reg(12'h034, 32'h0, 1'b0);
    read_reg(12'h030, totals[2], 1'b0);
    status_sweep();

    // disable during a frame: the rest is zeros and counted broken once
    fork
      write_reg(12'h000, 32'h0, 1'b0);
      begin
        wait_clk(2);
        send_frame(16'd4000, -1);
      end
    join
    check(!in_ready, "in_ready after disable");
    check(engine_busy, "engine idle right after the frame");
    read_reg(12'h800 + 12'd40, 32'h0, 1'b1);
    read_reg(12'h034, 32'h1, 1'b0);
    wait (!engine_busy);
    read_reg(12'h004, 32'h30, 1'b0);
    read_reg(12'h800 + 12'd40, 32'h0, 1'b0);
    write_reg(12'h000, 32'h1, 1'b0);

    // swap: the first frame at or after SWAP_ROUND is tagged, marked pairs flip at its first row
    wait (in_ready);
    send_frame(16'd200, -1);
    write_reg(12'h010, 32'd200, 1'b0);
    write_reg(12'h014, 32'h1, 1'b1);
    write_reg(12'h010, 32'd190, 1'b0);
    write_reg(12'h014, 32'h1, 1'b1);
    write_reg(12'h010, 32'd200 + 32'h4000, 1'b0);
    write_reg(12'h014, 32'h1, 1'b0);
    write_reg(12'h014, 32'h1, 1'b1);
    write_reg(12'h010, 32'd300, 1'b1);
    write_reg(12'h008, 32'h1, 1'b1);
    write_reg(12'hC04 + 12'd80, 32'h0, 1'b1);
    read_reg(12'h400 + 12'd40, 32'h1111_2222, 1'b0);
    wait (!engine_busy);
    read_reg(12'h004, 32'h34, 1'b0);
    tags_before = tags_seen;
    send_and_tag(16'd150);
    check(!last_tag, "frame before the swap round tagged");
    send_and_tag(16'd200 + 16'h4000);
    check(last_tag, "frame at the swap round not tagged");
    send_and_tag(16'd200 + 16'h4001);
    check(!last_tag, "second frame tagged for one swap");
    wait (!swap_pending);
    check(applies == 1, "swap applied once");
    check(next_at_apply == (select_at_apply ^ 33'h1_0000_0104), "select_next at the swap");
    read_reg(12'h020, 32'h104, 1'b0);
    read_reg(12'h024, 32'h1, 1'b0);
    read_reg(12'h028, 32'h0, 1'b0);
    read_reg(12'h02C, 32'h0, 1'b0);
    wait (!engine_busy);
    read_reg(12'h004, 32'h30, 1'b0);
    // bank B row 8 is now active and bank A row 8 shadow
    write_reg(12'hC04 + 12'd64, 32'h0, 1'b1);
    write_reg(12'h804 + 12'd64, 32'h8, 1'b0);
    // a second swap with no solve changes nothing; the round estimate passing the swap round
    // tags no frame of an earlier round
    apb(1'b0, 12'h018, 32'd0);
    value = 32'(read_data[15:0] + 16'd6);
    write_reg(12'h010, value, 1'b0);
    write_reg(12'h014, 32'h1, 1'b0);
    idle_slots(8);
    apb(1'b0, 12'h018, 32'd0);
    check(16'(read_data[15:0] - value[15:0]) < 16'h8000, "round estimate passed");
    @(posedge clk);
    #0.1;
    send_and_tag(16'd5);
    check(!last_tag, "earlier round tagged after the estimate passed");
    send_and_tag(value[15:0]);
    check(last_tag, "frame at the swap round not tagged after the estimate passed");
    wait (!swap_pending);
    check(applies == 2, "second swap applied");
    read_reg(12'h020, 32'h104, 1'b0);
    read_reg(12'h024, 32'h1, 1'b0);
    check(tags_seen == tags_before + 2, "tag count");

    // tag cases, each after a core reset, when the round is unknown
    for (int i = 0; i < int'(tag_rows[0]); i++) begin
      logic [15:0] frame_round;
      logic [15:0] arm_round;
      logic        expect_tag;
      frame_round = tag_rows[i + 1][35:20];
      arm_round = tag_rows[i + 1][19:4];
      expect_tag = tag_rows[i + 1][0];
      core_reset_pulse(2.0);
      wait_ready_core();
      read_reg(12'h018, 32'h0, 1'b0);
      write_reg(12'h010, {16'd0, arm_round}, 1'b0);
      write_reg(12'h014, 32'h1, 1'b0);
      write_reg(12'h000, 32'h1, 1'b0);
      wait (in_ready);
      send_and_tag(frame_round);
      check(last_tag == expect_tag, $sformatf("tag of round %h against %h", frame_round, arm_round));
    end

    // lane stalls around the swap round, engine A and engine B one round behind it
    for (int i = 0; i < 7; i++) begin
      stall_case(STALL_ROUNDS[i], STALL_GAPS[i], i == 6);
    end

    // disabled with a swap pending while the lane runs on: 2^15 - 1 rounds past leaves the frame's own round
    // to decide, 2^15 rounds past tags the next frame whatever its round
    core_reset_pulse(2.0);
    wait_ready_core();
    write_reg(12'h010, 32'd1000, 1'b0);
    write_reg(12'h000, 32'h1, 1'b0);
    wait (in_ready);
    @(posedge clk);
    #0.1;
    send_frame(16'd990, -1);
    value = cycle;
    send_frame(16'd991, -1);
    write_reg(12'h014, 32'h1, 1'b0);
    long_pause(value, 991, 1000 + 32767, 995, 1'b0);
    value = cycle - 64;
    long_pause(value, 995, 1000 + 32768, 996, 1'b1);

    // the first beat after core reset and enable starts a frame at once
    core_reset_pulse(1.0);
    wait_ready_core();
    write_reg(12'h000, 32'h1, 1'b0);
    wait (in_ready);
    #0.1;
    fork
      send_frame(16'd77, -1);
      begin
        wait_clk(3);
        #0.1;
        check(fft_valid && fft_first, "first beat after enable did not start a frame");
      end
    join

    // ERR_ALIGN saturates
    in_valid = 1'b1;
    in_sof = 1'b1;
    wait_clk(67000);
    in_valid = 1'b0;
    in_sof = 1'b0;
    read_reg(12'h030, 32'hFFFF, 1'b0);
    write_reg(12'h030, 32'h1234, 1'b0);
    read_reg(12'h030, 32'h0, 1'b0);

    // core reset of 3 ns in the middle of a transfer
    write_reg(12'h00C, 32'h0777, 1'b0);
    fork
      apb(1'b1, 12'h00C, 32'h0888);
      begin
        @(posedge pclk iff (psel && penable));
        #0.5;
        core_reset_pulse(3.0);
      end
    join
    check(read_err == 1'b1, "transfer across a 3 ns core reset");
    wait_ready_core();
    read_reg(12'h00C, 32'h1000, 1'b0);
    read_reg(12'h000, 32'h0, 1'b0);
    check(!in_ready, "in_ready after core reset");

    // the first access after core reset ends is either refused or performed, never half done
    write_reg(12'h000, 32'h1, 1'b0);
    core_reset_pulse(5.0);
    wait (!rst);
    apb(1'b1, 12'h00C, 32'h2222);
    refused = read_err;
    $display("ctrl_tb: access in the first APB cycle after core reset: %s", refused ? "refused" : "performed");
    wait_ready_core();
    read_reg(12'h00C, refused ? 32'h1000 : 32'h2222, 1'b0);

    // APB reset in the middle of a transfer leaves the core alone; the master drops the transfer
    write_reg(12'h000, 32'h1, 1'b0);
    write_reg(12'h010, 32'h0123, 1'b0);
    fork
      send_frame(16'd900, -1);
      begin
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = 1'b1;
        paddr = 12'h00C;
        pwdata = 32'h0999;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        @(posedge pclk);
        #2;
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        #12;
        check(!pready && !pslverr, "pready or pslverr during presetn");
        #11;
        check(!pready && !pslverr, "pready or pslverr during presetn");
        presetn = 1'b1;
        // first access in the first cycle after presetn, performed normally
        apb(1'b0, 12'h000, 32'd0);
        check(!read_err && read_data == 32'h1, "first access after presetn");
      end
    join
    apb(1'b0, 12'h00C, 32'd0);
    check(!read_err && (read_data == 32'h1000 || read_data == 32'h0999), "abandoned write");
    read_reg(12'h010, 32'h0123, 1'b0);
    check(in_ready, "presetn disturbed the core");
    read_reg(12'h01C, 32'h1, 1'b0);

    // core reset alone during traffic and a transfer
    fork
      send_frame(16'd901, -1);
      apb(1'b1, 12'h010, 32'h0456);
      begin
        @(posedge pclk iff (psel && penable));
        #0.3;
        core_reset_pulse(30.0);
      end
    join
    check(read_err == 1'b1, "transfer across a core reset");
    check(!in_ready, "in_ready during core reset");
    wait_ready_core();
    read_reg(12'h010, 32'h0, 1'b0);
    read_reg(12'h01C, 32'h0, 1'b0);

    $display("ctrl_tb: %0d checks, %0d mismatches", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #6ms;
    $display("FAIL: watchdog");
    $finish;
  end

endmodule
