`timescale 1ns / 1ps

module ghaghara_tb;

  localparam int COMMANDS = 4096;
  localparam int BEATS = 16384;
  localparam int EXPECTS = 16384;
  localparam int VARIANTS = 65 * 24 * 8;
  localparam int POINTS = 128;
  localparam int LATENCY_LIMIT = 360;

  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h01;
  localparam logic [7:0] OP_WAIT_NS = 8'h02;
  localparam logic [7:0] OP_APB = 8'h03;
  localparam logic [7:0] OP_FRAME = 8'h04;
  localparam logic [7:0] OP_WAIT_START = 8'h05;
  localparam logic [7:0] OP_WAIT_SENT = 8'h06;
  localparam logic [7:0] OP_WAIT_OUT = 8'h07;
  localparam logic [7:0] OP_DRAIN = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_WATCHDOG = 8'h0A;
  localparam logic [7:0] OP_TIMING = 8'h0B;
  localparam logic [7:0] OP_STEP = 8'h0C;
  localparam logic [7:0] OP_MISSING = 8'hEE;

  localparam int APB_WRITE = 1 << 0;
  localparam int APB_ERR = 1 << 1;
  localparam int APB_POLL = 1 << 3;
  localparam int APB_RETRY_ERR = 1 << 4;
  localparam int APB_ALT = 1 << 5;
  localparam int APB_RECORD_SOLVER = 1 << 6;
  localparam int APB_SOLVE_MARK = 1 << 7;
  localparam int APB_ADD_CUT_FRAMES = 1 << 8;
  localparam int APB_ADD_CUT_BROKEN = 1 << 9;
  localparam int APB_DRAINED = 1 << 10;
  localparam int APB_RANGE = 1 << 11;
  localparam int APB_CORE_RESET_DURING = 1 << 12;
  localparam int APB_APB_RESET_DURING = 1 << 13;
  localparam int APB_BUSY_CHECK = 1 << 14;
  localparam int APB_WHOLE_OR_REFUSED = 1 << 15;

  localparam int START_GRID = 0;
  localparam int START_NOW = 1;
  localparam int START_READY = 2;
  localparam int START_MISALIGNED = 3;
  localparam int EXPECT_ACCEPT = 0;
  localparam int EXPECT_REFUSED = 1;
  localparam int EXPECT_CUT = 2;
  localparam int EXPECT_IGNORED = 3;

  // timed transfers
  localparam int TIMED_CALIBRATE = 1;
  localparam int TIMED_ARM = 2;
  localparam int TIMED_RESET = 3;
  localparam int TIMED_IN_RESET = 4;
  localparam int TIMED_STRETCH = 5;
  localparam int TIMED_AT = 6;
  localparam int TIMED_INIT = 7;

  // step kinds
  localparam int STEP_CALIBRATE = 0;
  localparam int STEP_ARM_KNOWN = 1;
  localparam int STEP_ARM_UNKNOWN = 2;
  localparam int STEP_ARM_BELOW = 3;
  localparam int STEP_ARM_PASSED = 4;
  localparam int STEP_RESET_READ = 8;
  localparam int STEP_RESET_WRITE = 9;
  localparam int STEP_RESET_REFUSED = 10;
  localparam int STEP_RESET_PILOT = 11;
  localparam int STEP_IN_RESET = 12;
  localparam int STEP_IN_STRETCH = 13;
  localparam int STEP_STALL_A = 14;
  localparam int STEP_STALL_B = 15;
  localparam int STEP_RESTART = 16;
  localparam int STEP_INIT_STATUS = 17;
  localparam int STEP_INIT_CHECK = 18;
  localparam int STEP_INIT_READY = 19;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_sof = 1'b0;
  logic [15:0] in_frame = '0;
  logic [23:0] in_data = '0;
  wire         in_ready;
  wire         out_even_valid;
  wire         out_odd_valid;
  wire  [15:0] out_even_data;
  wire  [15:0] out_odd_data;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic [11:0] paddr = '0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        scan_apb_in = 1'b0;
  wire         scan_apb_out;

  ghaghara dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_sof         (in_sof),
    .in_frame       (in_frame),
    .in_data        (in_data),
    .in_ready       (in_ready),
    .out_even_valid (out_even_valid),
    .out_odd_valid  (out_odd_valid),
    .out_even_data  (out_even_data),
    .out_odd_data   (out_odd_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .scan_apb_in    (scan_apb_in),
    .scan_apb_out   (scan_apb_out)
  );

  // run files
  logic [167:0] commands [COMMANDS];
  logic [23:0]  beats [BEATS];
  logic [31:0]  expect_beats [EXPECTS];
  logic [31:0]  variants [VARIANTS];
  string        test = "workload";
  int           pc = 0;

  // clocks
  real period_ns = 0.8889;
  real core_period_ns = 0.0;
  int  high_ps = 444;
  int  low_ps = 445;
  longint period_ps = 889;
  longint cycle = 0;

  // A run may slow the core clock with +core_period_ns. The init_refusal run does, so that
  // several APB transfers fit into the 64 cycles of bank initialisation.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8889;
    end
    if ($value$plusargs("core_period_ns=%f", core_period_ns)) begin
      period_ns = core_period_ns;
    end
    high_ps = int'(period_ns * 1000.0) / 2;
    low_ps = int'(period_ns * 1000.0) - high_ps;
    period_ps = longint'(high_ps + low_ps);
    forever begin
      #(low_ps * 1ps);
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // pclk at 10 ns, with a phase offset against clk
  localparam longint PCLK_OFFSET_PS = 3100;
  localparam longint PCLK_HALF_PS = 5000;

  initial begin
    #(PCLK_OFFSET_PS * 1ps);
    forever begin
      #(PCLK_HALF_PS * 1ps);
      pclk = ~pclk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Edge times in ps, from the clock generators. Verilator rounds $realtime to the time unit, so transfers
  // placed to the core cycle count edges instead.
  longint pclk_falls = 0;

  function automatic longint rise_time(input longint core_cycle);
    return longint'(low_ps) + (core_cycle - 1) * period_ps;
  endfunction

  function automatic longint fall_time(input longint falls);
    return PCLK_OFFSET_PS + 2 * PCLK_HALF_PS * falls;
  endfunction

  function automatic longint cycle_at(input longint time_ps);
    return (time_ps - longint'(low_ps)) / period_ps + 1;
  endfunction

  // rst_n as the core's rising edge sees it
  // A fall in the same time step as the edge is left out, since the edge may take it either way.
  realtime reset_fall_time = 0.0;
  bit      reset_at_edge = 1'b0;

  always @(posedge clk) begin
    reset_at_edge = !rst_n && $realtime > reset_fall_time;
  end

  event never;

  task automatic fail(input string why);
    $display("BENCH FAIL %s: %s (command %0d, cycle %0d, %0t)", test, why, pc, cycle, $time);
    $finish;
    @(never);
  endtask

  // steps
  // A run made of steps goes on after a step that differs from the specification, so that its log lists
  // every such step. Each step starts from a core reset, so a wrong outcome does not carry into the next.
  bit     step_mode = 1'b0;
  int     step_number = 0;
  int     step_kind = 0;
  int     step_offset = 0;
  int     step_second = 0;
  int     step_misses = 0;
  int     steps_run = 0;
  int     steps_missed = 0;
  string  step_note = "";
  int     step_switch_round = -1;
  int     group_kind = -1;
  int     group_whole_from = 0;
  bit     group_whole_seen = 1'b0;

  function automatic string signed_text(input longint value);
    return value < 0 ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
  endfunction

  function automatic string step_label();
    case (step_kind)
      STEP_CALIBRATE: return $sformatf("calibration, S = L%s", signed_text(step_offset));
      STEP_ARM_KNOWN: return $sformatf("arm, round known, E = S%s", signed_text(step_offset));
      STEP_ARM_UNKNOWN: return $sformatf("arm, round unknown after a core reset, E = S%s", signed_text(step_offset));
      STEP_ARM_BELOW: return $sformatf("arm, restart after disable and enable, E = S%s", signed_text(step_offset));
      STEP_ARM_PASSED, STEP_ARM_PASSED + 1, STEP_ARM_PASSED + 2:
        return $sformatf("arm, restart after idle, ROUND reaches SWAP_ROUND in S-%0d, E = S%s",
                         step_kind - STEP_ARM_PASSED, signed_text(step_offset));
      STEP_RESET_READ: return $sformatf("register read, core reset in A%s", signed_text(step_offset));
      STEP_RESET_WRITE: return $sformatf("register write, core reset in A%s", signed_text(step_offset));
      STEP_RESET_REFUSED: return $sformatf("refused write, core reset in A%s", signed_text(step_offset));
      STEP_RESET_PILOT: return $sformatf("pilot read, core reset in A%s", signed_text(step_offset));
      STEP_IN_RESET: return "access in the power-up core reset";
      STEP_IN_STRETCH: return "access in the stretch cycles";
      STEP_STALL_A: return $sformatf("swap after a stall of %0d cycles, engine A", step_offset);
      STEP_STALL_B: return $sformatf("swap after a stall of %0d cycles, engine B", step_offset);
      STEP_RESTART: return $sformatf("second frame in c+%0d, STATUS in c+%0d", step_offset, step_second);
      STEP_INIT_STATUS: return $sformatf("STATUS in r+%0d", step_offset);
      STEP_INIT_CHECK: return $sformatf("bank write checked in r+%0d", step_offset);
      STEP_INIT_READY: return $sformatf("enable in r+%0d, in_ready", step_offset);
      default: return $sformatf("kind %0d, offset %0d", step_kind, step_offset);
    endcase
  endfunction

  task automatic miss(input string why);
    if (!step_mode) begin
      fail(why);
    end
    step_misses = step_misses + 1;
    if (step_misses <= 4) begin
      $display("BENCH FAIL %s: step %0d, %s: %s (cycle %0d)", test, step_number, step_label(), why, cycle);
    end
  endtask

  task automatic end_step();
    if (!step_mode) begin
      return;
    end
    steps_run = steps_run + 1;
    if ((step_kind >= STEP_ARM_KNOWN && step_kind <= STEP_ARM_PASSED + 2) || step_kind == STEP_STALL_A ||
        step_kind == STEP_STALL_B) begin
      step_note = step_switch_round < 0 ? {step_note, ", coefficients unchanged"}
                  : $sformatf("%s, coefficients switch at round %04h", step_note, step_switch_round);
    end
    if (step_misses != 0) begin
      steps_missed = steps_missed + 1;
      $display("%s step %0d, %s: differs%s", test, step_number, step_label(), step_note);
    end else begin
      $display("%s step %0d, %s: as specified%s", test, step_number, step_label(), step_note);
    end
  endtask

  task automatic begin_step(input logic [167:0] record);
    end_step();
    step_mode = 1'b1;
    step_number = int'(record[159:128]);
    step_kind = int'(record[127:96]);
    step_offset = int'(signed'(record[95:64]));
    step_second = int'(signed'(record[63:32]));
    step_misses = 0;
    step_note = "";
    step_switch_round = -1;
    if (step_kind != group_kind) begin
      group_kind = step_kind;
      group_whole_seen = 1'b0;
    end
  endtask

  // frame driver
  int     frame_queue [$];
  bit     driving = 1'b0;
  int     drive_beat = 0;
  int     drive_ident = 0;
  int     drive_round = 0;
  int     drive_start = 0;
  int     drive_expect = 0;
  bit     drive_no_sof = 1'b0;
  int     drive_offset = 0;
  int     drive_extra = 0;
  int     drive_gap_start = 0;
  int     drive_gap_length = 0;
  int     drive_variant = 0;
  int     drive_accepted = 0;
  bit     drive_refused_seen = 1'b0;
  longint drive_sof_cycle = 0;
  bit     grid_valid = 1'b0;
  longint grid_base = 0;
  int     started_ident = -1;
  int     cut_frames = 0;
  int     cut_broken = 0;

  // anchored frames start in a given cycle against the step's timed transfer
  bit     anchor_valid = 1'b0;
  longint anchor = 0;
  bit     drive_at_flag = 1'b0;
  bit     drive_new = 1'b0;
  int     drive_at = 0;
  int     drive_source = 0;
  longint last_start_cycle = -1;
  int     last_start_round = 0;

  // exact frames start a given number of slots after the last start on the grid
  bit     drive_exact = 1'b0;
  int     drive_slots = 0;
  longint exact_cycle = 0;

  // output monitor queue, in frame order
  int     expected_ident [$];
  int     expected_base [$];
  bit     expected_variant [$];
  longint expected_sof [$];
  bit     expected_alt [$];
  int     expected_round [$];
  int     expected_other [$];
  bit     expected_new [$];

  realtime stream_start = -1.0;
  realtime stream_end = 0.0;

  // With alt, the other set starts at other, in the array that variant does not name, and new tells whether
  // the expected set has the coefficients after the swap.
  function automatic void push_expected(input int ident, input int base, input bit variant, input longint sof,
                                        input bit alt, input int frame_round, input int other, input bit new_set);
    if (stream_start < 0.0) begin
      stream_start = $realtime;
    end
    expected_ident.push_back(ident);
    expected_base.push_back(base);
    expected_variant.push_back(variant);
    expected_sof.push_back(sof);
    expected_alt.push_back(alt);
    expected_round.push_back(frame_round);
    expected_other.push_back(other);
    expected_new.push_back(new_set);
  endfunction

  function automatic bit start_allowed(input int start, input int offset);
    longint phase;
    if (drive_at_flag) begin
      return anchor_valid && cycle == anchor + longint'(drive_at) - 1;
    end
    if (drive_exact) begin
      return cycle == exact_cycle;
    end
    phase = grid_valid ? (cycle - grid_base) % 64 : 0;
    case (start)
      START_GRID: return !grid_valid || phase == 0;
      START_MISALIGNED: return grid_valid && phase == longint'(offset);
      default: return 1'b1;
    endcase
  endfunction

  task automatic drive_idle();
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_data = 24'hA5A5A5 ^ 24'(cycle);
    in_frame = 16'(cycle) ^ 16'h5A5A;
  endtask

  task automatic load_frame();
    logic [167:0] record;
    record = commands[frame_queue[0]];
    drive_ident = int'(record[159:128]);
    drive_round = int'(record[127:96]);
    drive_start = int'(record[65:64]);
    drive_expect = int'(record[67:66]);
    drive_no_sof = record[68];
    drive_offset = int'(record[79:72]);
    drive_extra = int'(record[87:80]);
    drive_gap_start = int'(record[39:32]);
    drive_gap_length = int'(record[47:40]);
    drive_variant = int'(record[31:0]);
    drive_at_flag = record[69];
    drive_new = record[70];
    drive_exact = record[71];
    drive_slots = int'(record[63:48]);
    drive_source = drive_ident;
    if (drive_at_flag) begin
      drive_at = int'(signed'(record[63:32]));
      drive_source = int'(record[31:0]);
      drive_gap_start = 0;
      drive_gap_length = 0;
    end
  endtask

  task automatic drive_step();
    bit accepted;
    if (!rst_n) begin
      frame_queue.delete();
      driving = 1'b0;
      grid_valid = 1'b0;
      last_start_cycle = -1;
      drive_idle();
      return;
    end
    if (!driving && frame_queue.size() > 0) begin
      load_frame();
      if (drive_start == START_MISALIGNED && !grid_valid) begin
        fail("misaligned frame without a running slot grid");
      end
      if (drive_at_flag && anchor_valid && cycle > anchor + longint'(drive_at) - 1) begin
        fail($sformatf("frame %0d missed its cycle, S%s", drive_ident, signed_text(drive_at)));
      end

      // the first beat goes on the ports in the cycle before the start cycle
      if (drive_exact) begin
        if (!grid_valid) begin
          fail($sformatf("frame %0d counts %0d slots from the last start, but no frame has started",
                         drive_ident, drive_slots));
        end
        exact_cycle = grid_base + 64 * longint'(drive_slots);
        if (cycle > exact_cycle) begin
          fail($sformatf("frame %0d missed its start cycle %0d, %0d slots after the last start", drive_ident,
                         exact_cycle + 1, drive_slots));
        end
      end
      if (start_allowed(drive_start, drive_offset)) begin
        void'(frame_queue.pop_front());
        driving = 1'b1;
        drive_beat = 0;
        drive_accepted = 0;
        drive_refused_seen = 1'b0;
        drive_sof_cycle = cycle;
        if (drive_start != START_MISALIGNED && drive_start != START_READY) begin
          grid_valid = 1'b1;
          grid_base = cycle;
        end
        if (drive_start != START_READY) begin
          started_ident = drive_ident;
        end
      end
    end
    if (!driving) begin
      drive_idle();
      return;
    end

    // beat on the ports in this cycle
    in_valid = !(drive_beat >= drive_gap_start && drive_beat < drive_gap_start + drive_gap_length);
    in_sof = (drive_beat == 0 && !drive_no_sof) || (drive_extra != 0 && drive_beat == drive_extra);
    in_frame = in_sof ? 16'(drive_round) : ~16'(drive_round);
    in_data = beats[drive_source * 64 + drive_beat];
    accepted = in_valid && in_ready;
    if (drive_start == START_READY && drive_beat == 0) begin
      if (!in_ready) begin
        return;
      end
      drive_sof_cycle = cycle;
      grid_valid = 1'b1;
      grid_base = cycle;
      started_ident = drive_ident;
    end
    case (drive_expect)
      EXPECT_ACCEPT: begin
        if (!in_ready) begin
          fail($sformatf("in_ready low at beat %0d of frame %0d", drive_beat, drive_ident));
        end
        if (drive_beat == 0) begin
          if (drive_exact) begin
            push_expected(drive_ident, drive_ident * 24, 1'b0, drive_sof_cycle, 1'b1, drive_round,
                          drive_variant * 24, drive_new);
          end else begin
            push_expected(drive_ident, drive_source * 24, drive_new, drive_sof_cycle, drive_at_flag, drive_round,
                          drive_source * 24, drive_new);
          end
          if (drive_at_flag && drive_at == 0 && last_start_cycle >= 0) begin
            step_note = $sformatf("%s, ROUND predicts %04h in S", step_note,
                                  16'(last_start_round + int'((cycle + 1 - last_start_cycle) / 64)));
          end

          // the slots are counted from the last accepted start, which a refused frame on the grid would move
          if (drive_exact) begin
            if (last_start_cycle < 0 || cycle + 1 != last_start_cycle + 64 * longint'(drive_slots)) begin
              fail($sformatf("frame %0d starts in cycle %0d, not %0d slots after the last accepted start",
                             drive_ident, cycle + 1, drive_slots));
            end
            $display("%s: frame %0d of round %04h starts in cycle %0d, %0d slots after the last start, %s",
                     test, drive_ident, 16'(drive_round), cycle + 1, drive_slots,
                     $sformatf("ROUND predicts %04h in S", 16'(last_start_round + drive_slots)));
          end
          last_start_cycle = cycle + 1;
          last_start_round = drive_round;
        end
      end
      EXPECT_REFUSED: begin
        if (drive_beat == 0 && in_ready) begin
          fail($sformatf("frame %0d accepted while the engine must refuse it", drive_ident));
        end
      end
      EXPECT_CUT: begin
        if (in_ready && drive_refused_seen) begin
          fail($sformatf("in_ready rose again inside frame %0d", drive_ident));
        end
        if (in_ready) begin
          drive_accepted = drive_accepted + 1;
        end else begin
          drive_refused_seen = 1'b1;
        end
      end
      default: begin
      end
    endcase
    drive_beat = drive_beat + 1;
    if (drive_beat == 64) begin
      driving = 1'b0;
      if (drive_expect == EXPECT_CUT && drive_accepted > 0) begin
        cut_frames = cut_frames + 1;
        if (drive_accepted < 64) begin
          cut_broken = cut_broken + 1;
        end
        push_expected(drive_ident, (drive_variant * 65 + drive_accepted) * 24, 1'b1, drive_sof_cycle, 1'b0,
                      drive_round, 0, 1'b0);
        $display("frame %0d cut after %0d beats", drive_ident, drive_accepted);
      end
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      drive_step();
    end
  end

  // output monitor
  bit     checking = 1'b0;
  bit     out_active = 1'b0;
  int     out_beat = 0;
  int     out_ident = 0;
  int     out_base = 0;
  bit     out_variant = 1'b0;
  int     last_out_ident = -1;
  int     frames_out = 0;
  longint last_beat_cycle = -1;
  int     reset_cycles = 0;
  int     latency_first = -1;
  int     latency_max = 0;
  int     latency_min = 0;
  longint previous_first = -1;
  int     interval_max = 0;
  bit     out_alt = 1'b0;
  int     out_round = 0;
  int     out_other = 0;
  bit     out_new = 1'b0;
  bit     out_match = 1'b0;
  bit     out_match_alt = 1'b0;
  string  out_miss = "";

  task automatic flush_outputs();
    expected_ident.delete();
    expected_base.delete();
    expected_variant.delete();
    expected_sof.delete();
    expected_alt.delete();
    expected_round.delete();
    expected_other.delete();
    expected_new.delete();
    out_active = 1'b0;
    previous_first = -1;
  endtask

  // Anchored and exact frames have two sets of expected beats, with the coefficients before and after the swap,
  // so the log can tell which of them came out.
  task automatic judge_frame();
    bit came_new;
    came_new = out_match ? out_new : out_match_alt && !out_new;
    if (came_new && step_switch_round < 0) begin
      step_switch_round = out_round;
    end
    if (out_match) begin
      return;
    end
    if (out_match_alt) begin
      miss($sformatf("frame of round %04h came out with the %s coefficients, expected the %s", out_round,
                     out_new ? "old" : "new", out_new ? "new" : "old"));
    end else begin
      miss($sformatf("frame of round %04h: %s", out_round, out_miss));
    end
  endtask

  task automatic monitor_step();
    logic [31:0] seen;
    logic [31:0] wanted;
    logic [31:0] other;
    int latency;
    if (!rst_n) begin
      reset_cycles = reset_cycles + 1;
    end else begin
      reset_cycles = 0;
    end
    if (checking && reset_at_edge) begin
      if (out_even_valid || out_odd_valid || in_ready) begin
        fail("output valid or in_ready high after a clk edge with rst_n low");
      end
      if (out_even_data != 16'd0 || out_odd_data != 16'd0) begin
        fail("output data not zero after a clk edge with rst_n low");
      end
      flush_outputs();
      return;
    end
    if (reset_cycles >= 3) begin
      checking = 1'b1;
      if (out_even_valid || out_odd_valid || in_ready) begin
        fail("output valid or in_ready high during core reset");
      end
      if (out_even_data != 16'd0 || out_odd_data != 16'd0) begin
        fail("output data not zero during core reset");
      end
      flush_outputs();
      return;
    end
    if (!checking) begin
      return;
    end
    if (out_even_valid !== out_odd_valid) begin
      fail("out_even_valid and out_odd_valid differ");
    end
    if (!out_even_valid) begin
      if (out_even_data !== 16'd0 || out_odd_data !== 16'd0) begin
        fail("output data not zero outside the beats");
      end
      if (out_active) begin
        fail($sformatf("frame %0d stopped after %0d beats", out_ident, out_beat));
      end
      return;
    end
    if (!out_active) begin
      if (expected_ident.size() == 0) begin
        fail("output beat with no frame expected");
      end
      out_ident = expected_ident.pop_front();
      out_base = expected_base.pop_front();
      out_variant = expected_variant.pop_front();
      out_alt = expected_alt.pop_front();
      out_round = expected_round.pop_front();
      out_other = expected_other.pop_front();
      out_new = expected_new.pop_front();
      out_match = 1'b1;
      out_match_alt = 1'b1;
      latency = int'(cycle - expected_sof.pop_front());
      if (latency_first < 0) begin
        latency_first = latency;
        latency_max = latency;
        latency_min = latency;
      end
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency < latency_min) begin
        latency_min = latency;
      end
      if (latency != latency_first) begin
        fail($sformatf("frame %0d latency %0d cycles, earlier frames %0d", out_ident, latency, latency_first));
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("frame %0d latency %0d cycles over %0d", out_ident, latency, LATENCY_LIMIT));
      end
      if (previous_first >= 0 && int'(cycle - previous_first) > interval_max) begin
        interval_max = int'(cycle - previous_first);
      end
      previous_first = cycle;
      out_active = 1'b1;
      out_beat = 0;
    end
    seen = {out_odd_data, out_even_data};
    wanted = out_variant ? variants[out_base + out_beat] : expect_beats[out_base + out_beat];
    if (out_alt) begin
      other = out_variant ? expect_beats[out_other + out_beat] : variants[out_other + out_beat];
      if (seen !== wanted && out_match) begin
        out_miss = $sformatf("beat %0d: odd,even %h_%h expected %h_%h", out_beat, seen[31:16], seen[15:0],
                             wanted[31:16], wanted[15:0]);
      end
      out_match = out_match && seen === wanted;
      out_match_alt = out_match_alt && seen === other;
    end else if (seen !== wanted) begin
      fail($sformatf("frame %0d beat %0d: odd,even %h_%h expected %h_%h", out_ident, out_beat,
                     seen[31:16], seen[15:0], wanted[31:16], wanted[15:0]));
    end
    out_beat = out_beat + 1;
    last_beat_cycle = cycle;
    stream_end = $realtime;
    if (out_beat == 24) begin
      if (out_alt) begin
        judge_frame();
      end
      out_active = 1'b0;
      last_out_ident = out_ident;
      frames_out = frames_out + 1;
    end
  endtask

  initial begin
    forever begin
      @(negedge clk);
      monitor_step();
    end
  end

  // first in_ready cycle after a timed release
  always @(negedge clk) begin
    if (release_cycle >= 0 && ready_cycle < 0 && cycle >= release_cycle && rst_n && in_ready) begin
      ready_cycle = cycle;
    end
  end

  // APB side checks, and no unknown once presetn is high
  int apb_reset_cycles = 0;
  int apb_run_cycles = 0;

  initial begin
    forever begin
      @(negedge pclk);
      pclk_falls = pclk_falls + 1;
      apb_reset_cycles = presetn ? 0 : apb_reset_cycles + 1;
      apb_run_cycles = presetn ? apb_run_cycles + 1 : 0;
      if (apb_reset_cycles >= 2 && (pready || pslverr)) begin
        fail("pready or pslverr high during APB reset");
      end
      if (apb_run_cycles >= 2 && $isunknown({pready, pslverr, prdata})) begin
        fail($sformatf("unknown on pready %b, pslverr %b or prdata %h", pready, pslverr, prdata));
      end
      if (apb_reset_cycles != 1 && pslverr && !pready) begin
        fail("pslverr high without pready");
      end
    end
  end

  // APB master, driving on the falling edge and sampling 1 ns later
  longint ready_ps = 0;
  longint core_release_ps = -1;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              input int cut, input int cut_length, output logic [31:0] rdata,
                              output bit err, output bit abandoned);
    int waited;
    abandoned = 1'b0;
    rdata = '0;
    err = 1'b0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    #1ns;
    if (cut != 0 && pready) begin
      fail("transfer ended before the reset could cut it");
    end
    if (cut == 1) begin
      rst_n = 1'b0;
      reset_fall_time = $realtime;
      #(cut_length * 1ps);
      rst_n = 1'b1;
      core_release_ps = fall_time(pclk_falls) + 1000 + longint'(cut_length);
    end
    if (cut == 2) begin
      presetn = 1'b0;
      psel = 1'b0;
      penable = 1'b0;
      abandoned = 1'b1;
      repeat (cut_length) @(negedge pclk);
      return;
    end
    waited = 0;
    while (!pready) begin
      @(negedge pclk);
      #1ns;
      waited = waited + 1;
      if (waited > 300) begin
        fail($sformatf("APB transfer at %h never ends", address));
      end
    end

    // pready rose at the rising edge before this sample
    ready_ps = fall_time(pclk_falls) - PCLK_HALF_PS;
    rdata = prdata;
    err = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  function automatic bit frames_due();
    return driving || frame_queue.size() != 0 || out_active || expected_ident.size() != 0;
  endfunction

  // STATUS.engine_busy against the output ports
  // The core samples the flag after the transfer starts and before it ends.
  task automatic check_engine_busy(input bit busy, input bit due_at_start, input longint start_cycle);
    if (!busy && frames_due()) begin
      fail("STATUS.engine_busy clear while output beats are still due");
    end
    if (busy && !due_at_start && start_cycle > last_beat_cycle) begin
      fail($sformatf("STATUS.engine_busy set in a read that began %0d cycles after the last output beat",
                     start_cycle - last_beat_cycle));
    end
  endtask

  // timed transfers
  // The APB side takes a request at the rising pclk edge after penable is set, in core cycle L, and the core
  // executes it a fixed number of cycles later. The calibration steps find that number from the ports alone,
  // because a ROUND read returns a restarting frame's own round only when it executes after the frame's start
  // cycle. Every timed transfer is then placed with its pclk edge at least 100 ps clear of a clk edge.
  int     timing_kind = 0;
  int     timing_offset = 0;
  int     timing_window = 0;
  int     timing_length = 0;
  int     execute_offset = -1;
  int     calibration_offset [$];
  bit     calibration_own [$];
  int     calibration_round = 0;
  longint launch_ps = 0;
  longint launch_cycle = 0;
  longint launch_wait_ps = 0;
  int     timing_ready = 0;
  longint reset_cycle = 0;
  bit     reset_done = 1'b1;
  longint release_cycle = -1;
  longint ready_cycle = -1;

  function automatic bit phase_allowed(input longint phase);
    longint third;
    third = period_ps / 3;
    case (timing_window)
      1: return phase >= 100 && phase < third;
      2: return phase >= third && phase < 2 * third;
      3: return phase >= 2 * third && phase < period_ps - 100;
      default: return phase >= 100 && phase < period_ps - 100;
    endcase
  endfunction

  task automatic derive_execute_offset();
    int found;
    if (execute_offset >= 0) begin
      return;
    end
    found = -1;
    for (int i = 0; i < calibration_offset.size(); i++) begin
      if (!calibration_own[i] && found < 0) begin
        found = calibration_offset[i];
      end
      if (calibration_own[i] && found >= 0) begin
        fail($sformatf("calibration: ROUND shows the own round again with S = L%s",
                       signed_text(calibration_offset[i])));
      end
    end
    if (found < 0 || calibration_offset.size() == 0 || !calibration_own[0]) begin
      fail("calibration: the reads never changed from the frame's own round to the prediction");
    end
    execute_offset = found;
    $display("%s calibration: a transfer taken at the pclk edge in core cycle L executes in L%s", test,
             signed_text(found));
  endtask

  task automatic place_transfer();
    logic [167:0] record;
    longint now;
    longint fall;
    longint launch;
    longint phase;
    longint taken;
    longint start;
    bit     anchored;
    bit     placed;
    int     first;
    int     at;

    // frames of the step waiting in the queue
    @(negedge clk);
    now = rise_time(cycle) + longint'(high_ps);
    anchored = 1'b0;
    first = 0;
    foreach (frame_queue[i]) begin
      record = commands[frame_queue[i]];
      if (record[69]) begin
        at = int'(signed'(record[63:32]));
        if (!anchored || at < first) begin
          first = at;
        end
        if (at == 0) begin
          calibration_round = int'(record[127:96]);
        end
        anchored = 1'b1;
      end
    end
    if (timing_kind == TIMED_ARM || timing_kind == TIMED_RESET || timing_kind == TIMED_AT ||
        timing_kind == TIMED_INIT) begin
      derive_execute_offset();
    end

    // first pclk falling edge that gives the step its cycles
    placed = 1'b0;
    start = 0;
    fall = 0;
    launch = 0;
    taken = 0;
    for (int i = 1; i < 4000 && !placed; i++) begin
      fall = fall_time(pclk_falls + longint'(i));
      launch = fall + 3 * PCLK_HALF_PS;
      taken = cycle_at(launch);
      phase = launch - rise_time(taken);
      case (timing_kind)
        TIMED_CALIBRATE: start = taken + timing_offset;
        TIMED_ARM, TIMED_AT: start = taken + execute_offset - timing_offset;
        TIMED_RESET: start = taken + execute_offset - 3 + timing_offset;
        TIMED_INIT: start = taken + execute_offset - timing_offset - timing_length;
        default: start = cycle + 2;
      endcase
      placed = fall - now >= 2000 && phase_allowed(phase) && start >= cycle + 2;
      if (anchored && start + first - 1 < cycle + 2) begin
        placed = 1'b0;
      end
      if (timing_kind == TIMED_STRETCH && launch < core_release_ps + 4 * period_ps) begin
        placed = 1'b0;
      end
    end
    if (!placed) begin
      fail("no pclk edge found for the timed transfer");
    end
    if (timing_kind == TIMED_IN_RESET && rst_n) begin
      fail("an access meant for the core reset, but rst_n is high");
    end
    if (timing_kind == TIMED_STRETCH && (rst_n !== 1'b1 || launch > core_release_ps + 60 * period_ps)) begin
      fail("an access meant for the stretch cycles comes after them");
    end
    launch_ps = launch;
    launch_cycle = taken;
    if (timing_kind == TIMED_CALIBRATE || timing_kind == TIMED_ARM || timing_kind == TIMED_AT) begin
      anchor = start;
      anchor_valid = 1'b1;
    end

    // rst_n low from cycle start for timing_length cycles, rising in cycle r
    if (timing_kind == TIMED_INIT) begin
      release_cycle = start + longint'(timing_length);
      ready_cycle = -1;
      reset_done = 1'b0;
      fork
        begin
          while (cycle < release_cycle - longint'(timing_length)) begin
            @(negedge clk);
          end
          rst_n = 1'b0;
          reset_fall_time = $realtime;
          while (cycle < release_cycle) begin
            @(negedge clk);
          end
          rst_n = 1'b1;
          core_release_ps = rise_time(cycle) + longint'(high_ps);
          reset_done = 1'b1;
        end
      join_none
    end

    // core reset in its cycle, low for timing_length cycles
    if (timing_kind == TIMED_RESET) begin
      reset_cycle = start;
      reset_done = 1'b0;
      fork
        begin
          while (cycle < reset_cycle) begin
            @(negedge clk);
          end
          rst_n = 1'b0;
          repeat (timing_length) @(negedge clk);
          rst_n = 1'b1;
          core_release_ps = rise_time(cycle) + longint'(high_ps);
          reset_done = 1'b1;
        end
      join_none
    end

    // the prediction of L is checked at the edge itself
    launch_wait_ps = launch - now;
    fork
      begin
        #(launch_wait_ps * 1ps);
        if (cycle != launch_cycle || !(psel && penable)) begin
          fail($sformatf("timed transfer not taken in its planned cycle %0d", launch_cycle));
        end
      end
    join_none
    #((fall - now - 1000) * 1ps);
  endtask

  task automatic report_timed(input bit err, input logic [31:0] rdata);
    longint taken;
    string  outcome;
    outcome = $sformatf("prdata %h", rdata);
    if (err) begin
      outcome = rdata == 32'd0 ? "pslverr with 0" : $sformatf("pslverr with %h", rdata);
    end
    case (timing_kind)
      TIMED_CALIBRATE: begin
        calibration_offset.push_back(timing_offset);
        calibration_own.push_back(rdata[15:0] == 16'(calibration_round));
        step_note = $sformatf("%s, ROUND read %05h", step_note, rdata[16:0]);
        if (rdata[15:0] == 16'(calibration_round)) begin
          step_note = {step_note, " (own round)"};
        end
      end
      TIMED_ARM: begin
        if (err) begin
          step_note = {step_note, ", arm refused"};
        end else begin
          step_note = {step_note, ", arm accepted"};
        end
      end
      TIMED_RESET: begin
        while (!reset_done) begin
          @(negedge clk);
        end
        taken = launch_cycle + execute_offset - 3;
        step_note = $sformatf("%s, pready in A%s, %s", step_note, signed_text(cycle_at(ready_ps) - taken), outcome);
      end
      TIMED_IN_RESET: begin
        step_note = $sformatf("%s, rst_n low, request taken in cycle %0d, %s", step_note, cycle_at(launch_ps),
                              outcome);
      end
      TIMED_STRETCH: begin
        step_note = $sformatf("%s, request taken %0d cycles after rst_n rose, %s", step_note,
                              (launch_ps - core_release_ps) / period_ps, outcome);
      end
      TIMED_AT: begin
        step_note = $sformatf("%s, executes in S%s, %s", step_note, signed_text(timing_offset), outcome);
      end
      TIMED_INIT: begin
        step_note = $sformatf("%s, executes in r+%0d, %s", step_note, launch_cycle + execute_offset - release_cycle,
                              outcome);
        if (timing_ready != 0) begin
          while (ready_cycle < 0 && cycle < release_cycle + 400) begin
            @(negedge clk);
          end
          step_note = ready_cycle < 0 ? {step_note, ", in_ready stays low"}
                      : $sformatf("%s, in_ready from r+%0d", step_note, ready_cycle - release_cycle);
          if (ready_cycle != release_cycle + longint'(timing_ready)) begin
            miss($sformatf("in_ready first high in r+%0d, expected r+%0d", ready_cycle - release_cycle,
                           timing_ready));
          end
        end
      end
      default: ;
    endcase
  endtask

  int     watchdog_us = 400;
  longint solve_mark = 0;
  int     solver_max = -1;

  task automatic run_apb(input logic [167:0] record);
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] other;
    int          flags;
    int          tries;
    int          cut;
    int          attempt;
    bit          write;
    logic [31:0] rdata;
    logic [31:0] wanted;
    bit          err;
    bit          abandoned;
    bit          due_at_start;
    longint      start_cycle;
    address = record[139:128];
    value = record[127:96];
    mask = record[95:64];
    other = record[63:32];
    flags = int'(record[31:0]);
    write = (flags & APB_WRITE) != 0;
    tries = flags >>> 16;
    if (tries == 0) begin
      tries = 1;
    end
    cut = (flags & APB_CORE_RESET_DURING) != 0 ? 1 : (flags & APB_APB_RESET_DURING) != 0 ? 2 : 0;
    if ((flags & APB_SOLVE_MARK) != 0) begin
      solve_mark = cycle;
    end
    attempt = 0;
    forever begin
      attempt = attempt + 1;
      if (timing_kind != 0) begin
        place_transfer();
      end
      due_at_start = frames_due();
      start_cycle = cycle;
      apb_transfer(write, address, value, cut, int'(other), rdata, err, abandoned);
      if (timing_kind != 0) begin
        report_timed(err, rdata);
        timing_kind = 0;
      end
      if (abandoned) begin
        return;
      end
      if ((flags & APB_BUSY_CHECK) != 0 && !err) begin
        check_engine_busy(rdata[3], due_at_start, start_cycle);
      end
      if (attempt >= tries) begin
        break;
      end
      if ((flags & APB_RETRY_ERR) != 0 && err) begin
        continue;
      end
      if ((flags & APB_POLL) != 0 && (err || (rdata & mask) != (value & mask))) begin
        continue;
      end
      break;
    end
    // either the whole response or a refusal with 0, and never a refusal after a whole response in the group
    if ((flags & APB_WHOLE_OR_REFUSED) != 0) begin
      if (err && rdata == 32'd0) begin
        if (group_whole_seen) begin
          miss($sformatf("pslverr with 0, but a reset in A%s gave the whole response",
                      signed_text(group_whole_from)));
        end
        return;
      end
      if (!group_whole_seen) begin
        group_whole_seen = 1'b1;
        group_whole_from = step_offset;
      end
    end
    if (err != ((flags & APB_ERR) != 0)) begin
      if (write) begin
        miss($sformatf("write %h: pslverr %0d, expected %0d", address, err, (flags & APB_ERR) != 0));
      end else begin
        miss($sformatf("read %h: pslverr %0d, expected %0d, prdata %h", address, err, (flags & APB_ERR) != 0,
                       rdata));
      end
      return;
    end
    if (err && !write && rdata != 32'd0) begin
      miss($sformatf("refused read %h returned %h", address, rdata));
      return;
    end
    if (err && write && step_mode && rdata != 32'd0) begin
      miss($sformatf("refused write %h returned %h", address, rdata));
      return;
    end
    if (write || err) begin
      return;
    end
    if ((flags & APB_RECORD_SOLVER) != 0) begin
      if (rdata[15:0] == 16'd0 || longint'(rdata[15:0]) > cycle - solve_mark) begin
        fail($sformatf("SOLVER_CYCLES %0d against %0d cycles seen from the APB side", rdata[15:0],
                       cycle - solve_mark));
      end
      if (int'(rdata[15:0]) > solver_max) begin
        solver_max = int'(rdata[15:0]);
      end
      return;
    end
    if ((flags & APB_DRAINED) != 0 && (out_active || expected_ident.size() != 0)) begin
      fail($sformatf("read %h answered while frames are still in the engine", address));
    end
    wanted = value;
    if ((flags & APB_ADD_CUT_FRAMES) != 0) begin
      wanted = wanted + cut_frames;
    end
    if ((flags & APB_ADD_CUT_BROKEN) != 0) begin
      wanted = wanted + cut_broken;
    end
    if ((flags & APB_RANGE) != 0) begin
      if ((((rdata & mask) - wanted) & 32'hFFFF) > other) begin
        miss($sformatf("read %h gave %h, expected %h to %h", address, rdata, wanted, wanted + other));
      end
    end else if ((flags & APB_ALT) != 0) begin
      if ((rdata & mask) != (wanted & mask) && (rdata & mask) != (other & mask)) begin
        miss($sformatf("read %h gave %h, expected %h or %h", address, rdata, wanted & mask, other & mask));
      end
    end else if ((rdata & mask) != (wanted & mask)) begin
      miss($sformatf("read %h gave %h, expected %h (mask %h)", address, rdata, wanted & mask, mask));
    end
  endtask

  // waits on the driver and the monitor
  task automatic wait_until_sent(input int limit);
    int waited;
    waited = 0;
    while (driving || frame_queue.size() != 0) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > limit) begin
        fail("frames not sent in time");
      end
    end
  endtask

  task automatic wait_until_drained();
    int waited;
    wait_until_sent(64 * 400);
    waited = 0;
    while (out_active || expected_ident.size() != 0) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > 2000 && step_mode) begin
        miss($sformatf("%0d frames never came out", expected_ident.size() + int'(out_active)));
        flush_outputs();
      end else if (waited > 2000) begin
        fail($sformatf("%0d frames never came out", expected_ident.size() + int'(out_active)));
      end
    end
  endtask

  task automatic run_reset(input logic [167:0] record);
    bit core;
    bit apb;
    core = record[128];
    apb = record[129];
    if (record[96] == 1'b0) begin
      if (core) begin
        rst_n = 1'b0;
        reset_fall_time = $realtime;
      end
      if (apb) begin
        presetn = 1'b0;
      end
      return;
    end

    // released 1 ns ahead of a pclk falling edge, so the next transfer is set up in the first cycle
    @(posedge pclk);
    #4ns;
    if (core) begin
      rst_n = 1'b1;
      core_release_ps = fall_time(pclk_falls) + PCLK_HALF_PS + 4000;
    end
    if (apb) begin
      presetn = 1'b1;
    end
  endtask

  task automatic finish_run();
    wait_until_drained();
    repeat (40) @(negedge clk);
    if (step_mode) begin
      end_step();
      step_mode = 1'b0;
      if (steps_missed != 0) begin
        fail($sformatf("%0d of %0d steps differ from the specification", steps_missed, steps_run));
      end
      $display("%0d steps as specified", steps_run);
    end
    if (frames_out > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (solver_max >= 0) begin
      $display("FIGURE solver_cycles %0d", solver_max);
    end
    if (test == "workload") begin
      $display("FIGURE transform_points %0d", POINTS);
      $display("FIGURE frame_interval_cycles %0d", interval_max);
      $display("FIGURE stream_start_ns %0d", longint'(stream_start / 1ns));
      $display("FIGURE stream_end_ns %0d", longint'(stream_end / 1ns));
    end
    $display("%0d frames checked, %0d commands", frames_out, pc);
    $display("BENCH PASS");
    $finish;
    @(never);
  endtask

  initial begin
    logic [167:0] record;
    logic [7:0] op;
    int waited;
    int count;
    for (int i = 0; i < COMMANDS; i++) begin
      commands[i] = {OP_MISSING, 160'd0};
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    $readmemh($sformatf("tests/cases/%s/commands.hex", test), commands);
    $readmemh($sformatf("tests/cases/%s/beats.hex", test), beats);
    $readmemh($sformatf("tests/cases/%s/expect.hex", test), expect_beats);
    $readmemh($sformatf("tests/cases/%s/variants.hex", test), variants);
    if (commands[0][167:160] == OP_MISSING) begin
      fail("no command file for this run");
    end
    #50ns;
    for (pc = 0; pc < COMMANDS; pc++) begin
      record = commands[pc];
      op = record[167:160];
      case (op)
        OP_END: finish_run();
        OP_WAIT_CYCLES: begin
          count = int'(record[159:128]);
          repeat (count) @(negedge clk);
        end
        OP_WAIT_NS: begin
          count = int'(record[159:128]);
          #(count * 1ns);
        end
        OP_APB: run_apb(record);
        OP_FRAME: frame_queue.push_back(pc);
        OP_WAIT_START: begin
          waited = 0;
          while (started_ident < int'(record[159:128])) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited > 64 * 400) begin
              fail($sformatf("frame %0d never started", record[159:128]));
            end
          end
        end
        OP_WAIT_SENT: wait_until_sent(64 * 400);
        OP_WAIT_OUT: begin
          waited = 0;
          while (last_out_ident < int'(record[159:128])) begin
            @(negedge clk);
            waited = waited + 1;
            if (waited > 64 * 400) begin
              fail($sformatf("frame %0d never came out", record[159:128]));
            end
          end
        end
        OP_DRAIN: wait_until_drained();
        OP_RESET: run_reset(record);
        OP_TIMING: begin
          timing_kind = int'(record[159:128]);
          timing_offset = int'(signed'(record[127:96]));
          timing_window = int'(record[95:64]);
          timing_length = int'(record[63:32]);
          timing_ready = int'(record[31:0]);
        end
        OP_STEP: begin
          wait_until_drained();
          begin_step(record);
          anchor_valid = 1'b0;
        end
        OP_WATCHDOG: begin
          watchdog_us = int'(record[159:128]);
          fork
            begin
              #(watchdog_us * 1us);
              fail("watchdog expired");
            end
          join_none
        end
        default: fail($sformatf("command %h not known, or the list ended without END", op));
      endcase
    end
    fail("command list ended without END");
  end

endmodule
