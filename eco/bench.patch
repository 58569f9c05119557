diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=short_reset",
       "+test=apb_reset",
       "+test=round_wrap",
-      "+test=init_refusal +core_period_ns=8"
+      "+test=init_refusal +core_period_ns=8",
+      "+test=eco1/edges"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/tb/ghaghara_tb.sv b/tb/ghaghara_tb.sv
--- a/tb/ghaghara_tb.sv
+++ b/tb/ghaghara_tb.sv
@@ -21,6 +21,8 @@
   localparam logic [7:0] OP_DRAIN = 8'h08;
   localparam logic [7:0] OP_RESET = 8'h09;
   localparam logic [7:0] OP_WATCHDOG = 8'h0A;
+  localparam logic [7:0] OP_TIMING = 8'h0B;
+  localparam logic [7:0] OP_STEP = 8'h0C;
   localparam logic [7:0] OP_MISSING = 8'hEE;
 
   localparam int APB_WRITE = 1 << 0;
@@ -37,6 +39,7 @@
   localparam int APB_CORE_RESET_DURING = 1 << 12;
   localparam int APB_APB_RESET_DURING = 1 << 13;
   localparam int APB_BUSY_CHECK = 1 << 14;
+  localparam int APB_WHOLE_OR_REFUSED = 1 << 15;
 
   localparam int START_GRID = 0;
   localparam int START_NOW = 1;
@@ -47,6 +50,26 @@
   localparam int EXPECT_CUT = 2;
   localparam int EXPECT_IGNORED = 3;
 
+  // timed transfers
+  localparam int TIMED_CALIBRATE = 1;
+  localparam int TIMED_ARM = 2;
+  localparam int TIMED_RESET = 3;
+  localparam int TIMED_IN_RESET = 4;
+  localparam int TIMED_STRETCH = 5;
+
+  // step kinds
+  localparam int STEP_CALIBRATE = 0;
+  localparam int STEP_ARM_KNOWN = 1;
+  localparam int STEP_ARM_UNKNOWN = 2;
+  localparam int STEP_ARM_BELOW = 3;
+  localparam int STEP_ARM_PASSED = 4;
+  localparam int STEP_RESET_READ = 8;
+  localparam int STEP_RESET_WRITE = 9;
+  localparam int STEP_RESET_REFUSED = 10;
+  localparam int STEP_RESET_PILOT = 11;
+  localparam int STEP_IN_RESET = 12;
+  localparam int STEP_IN_STRETCH = 13;
+
   // ports
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
@@ -119,6 +142,7 @@
   real core_period_ns = 0.0;
   int  high_ps = 444;
   int  low_ps = 445;
+  longint period_ps = 889;
   longint cycle = 0;
 
   // A run may slow the core clock with +core_period_ns. The init_refusal run does, so that
@@ -132,6 +156,7 @@
     end
     high_ps = int'(period_ns * 1000.0) / 2;
     low_ps = int'(period_ns * 1000.0) - high_ps;
+    period_ps = longint'(high_ps + low_ps);
     forever begin
       #(low_ps * 1ps);
       clk = 1'b1;
@@ -141,10 +166,13 @@
   end
 
   // pclk at 10 ns, with a phase offset against clk
+  localparam longint PCLK_OFFSET_PS = 3100;
+  localparam longint PCLK_HALF_PS = 5000;
+
   initial begin
-    #3.1ns;
+    #(PCLK_OFFSET_PS * 1ps);
     forever begin
-      #5ns;
+      #(PCLK_HALF_PS * 1ps);
       pclk = ~pclk;
     end
   end
@@ -153,6 +181,22 @@
     cycle <= cycle + 1;
   end
 
+  // Edge times in ps, from the clock generators. Verilator rounds $realtime to the time unit, so transfers
+  // placed to the core cycle count edges instead.
+  longint pclk_falls = 0;
+
+  function automatic longint rise_time(input longint core_cycle);
+    return longint'(low_ps) + (core_cycle - 1) * period_ps;
+  endfunction
+
+  function automatic longint fall_time(input longint falls);
+    return PCLK_OFFSET_PS + 2 * PCLK_HALF_PS * falls;
+  endfunction
+
+  function automatic longint cycle_at(input longint time_ps);
+    return (time_ps - longint'(low_ps)) / period_ps + 1;
+  endfunction
+
   // rst_n as the core's rising edge sees it
   // A fall in the same time step as the edge is left out, since the edge may take it either way.
   realtime reset_fall_time = 0.0;
@@ -170,6 +214,87 @@
     @(never);
   endtask
 
+  // steps
+  // A run made of steps goes on after a step that differs from the specification, so that its log lists
+  // every such step. Each step starts from a core reset, so a wrong outcome does not carry into the next.
+  bit     step_mode = 1'b0;
+  int     step_number = 0;
+  int     step_kind = 0;
+  int     step_offset = 0;
+  int     step_misses = 0;
+  int     steps_run = 0;
+  int     steps_missed = 0;
+  string  step_note = "";
+  int     step_switch_round = -1;
+  int     group_kind = -1;
+  int     group_whole_from = 0;
+  bit     group_whole_seen = 1'b0;
+
+  function automatic string signed_text(input longint value);
+    return value < 0 ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
+  endfunction
+
+  function automatic string step_label();
+    case (step_kind)
+      STEP_CALIBRATE: return $sformatf("calibration, S = L%s", signed_text(step_offset));
+      STEP_ARM_KNOWN: return $sformatf("arm, round known, E = S%s", signed_text(step_offset));
+      STEP_ARM_UNKNOWN: return $sformatf("arm, round unknown after a core reset, E = S%s", signed_text(step_offset));
+      STEP_ARM_BELOW: return $sformatf("arm, restart after disable and enable, E = S%s", signed_text(step_offset));
+      STEP_ARM_PASSED, STEP_ARM_PASSED + 1, STEP_ARM_PASSED + 2:
+        return $sformatf("arm, restart after idle, ROUND reaches SWAP_ROUND in S-%0d, E = S%s",
+                         step_kind - STEP_ARM_PASSED, signed_text(step_offset));
+      STEP_RESET_READ: return $sformatf("register read, core reset in A%s", signed_text(step_offset));
+      STEP_RESET_WRITE: return $sformatf("register write, core reset in A%s", signed_text(step_offset));
+      STEP_RESET_REFUSED: return $sformatf("refused write, core reset in A%s", signed_text(step_offset));
+      STEP_RESET_PILOT: return $sformatf("pilot read, core reset in A%s", signed_text(step_offset));
+      STEP_IN_RESET: return "access in the power-up core reset";
+      STEP_IN_STRETCH: return "access in the stretch cycles";
+      default: return $sformatf("kind %0d, offset %0d", step_kind, step_offset);
+    endcase
+  endfunction
+
+  task automatic miss(input string why);
+    if (!step_mode) begin
+      fail(why);
+    end
+    step_misses = step_misses + 1;
+    if (step_misses <= 4) begin
+      $display("BENCH FAIL %s: step %0d, %s: %s (cycle %0d)", test, step_number, step_label(), why, cycle);
+    end
+  endtask
+
+  task automatic end_step();
+    if (!step_mode) begin
+      return;
+    end
+    steps_run = steps_run + 1;
+    if (step_kind >= STEP_ARM_KNOWN && step_kind <= STEP_ARM_PASSED + 2) begin
+      step_note = step_switch_round < 0 ? {step_note, ", coefficients unchanged"}
+                  : $sformatf("%s, coefficients switch at round %04h", step_note, step_switch_round);
+    end
+    if (step_misses != 0) begin
+      steps_missed = steps_missed + 1;
+      $display("%s step %0d, %s: differs%s", test, step_number, step_label(), step_note);
+    end else begin
+      $display("%s step %0d, %s: as specified%s", test, step_number, step_label(), step_note);
+    end
+  endtask
+
+  task automatic begin_step(input logic [167:0] record);
+    end_step();
+    step_mode = 1'b1;
+    step_number = int'(record[159:128]);
+    step_kind = int'(record[127:96]);
+    step_offset = int'(signed'(record[95:64]));
+    step_misses = 0;
+    step_note = "";
+    step_switch_round = -1;
+    if (step_kind != group_kind) begin
+      group_kind = step_kind;
+      group_whole_seen = 1'b0;
+    end
+  endtask
+
   // frame driver
   int     frame_queue [$];
   bit     driving = 1'b0;
@@ -193,16 +318,29 @@
   int     cut_frames = 0;
   int     cut_broken = 0;
 
+  // anchored frames start in a given cycle against the step's timed transfer
+  bit     anchor_valid = 1'b0;
+  longint anchor = 0;
+  bit     drive_at_flag = 1'b0;
+  bit     drive_new = 1'b0;
+  int     drive_at = 0;
+  int     drive_source = 0;
+  longint last_start_cycle = -1;
+  int     last_start_round = 0;
+
   // output monitor queue, in frame order
   int     expected_ident [$];
   int     expected_base [$];
   bit     expected_variant [$];
   longint expected_sof [$];
+  bit     expected_alt [$];
+  int     expected_round [$];
 
   realtime stream_start = -1.0;
   realtime stream_end = 0.0;
 
-  function automatic void push_expected(input int ident, input int base, input bit variant, input longint sof);
+  function automatic void push_expected(input int ident, input int base, input bit variant, input longint sof,
+                                        input bit alt, input int frame_round);
     if (stream_start < 0.0) begin
       stream_start = $realtime;
     end
@@ -210,10 +348,15 @@
     expected_base.push_back(base);
     expected_variant.push_back(variant);
     expected_sof.push_back(sof);
+    expected_alt.push_back(alt);
+    expected_round.push_back(frame_round);
   endfunction
 
   function automatic bit start_allowed(input int start, input int offset);
     longint phase;
+    if (drive_at_flag) begin
+      return anchor_valid && cycle == anchor + longint'(drive_at) - 1;
+    end
     phase = grid_valid ? (cycle - grid_base) % 64 : 0;
     case (start)
       START_GRID: return !grid_valid || phase == 0;
@@ -242,6 +385,15 @@
     drive_gap_start = int'(record[39:32]);
     drive_gap_length = int'(record[47:40]);
     drive_variant = int'(record[31:0]);
+    drive_at_flag = record[69];
+    drive_new = record[70];
+    drive_source = drive_ident;
+    if (drive_at_flag) begin
+      drive_at = int'(signed'(record[63:32]));
+      drive_source = int'(record[31:0]);
+      drive_gap_start = 0;
+      drive_gap_length = 0;
+    end
   endtask
 
   task automatic drive_step();
@@ -250,6 +402,7 @@
       frame_queue.delete();
       driving = 1'b0;
       grid_valid = 1'b0;
+      last_start_cycle = -1;
       drive_idle();
       return;
     end
@@ -258,6 +411,9 @@
       if (drive_start == START_MISALIGNED && !grid_valid) begin
         fail("misaligned frame without a running slot grid");
       end
+      if (drive_at_flag && anchor_valid && cycle > anchor + longint'(drive_at) - 1) begin
+        fail($sformatf("frame %0d missed its cycle, S%s", drive_ident, signed_text(drive_at)));
+      end
       if (start_allowed(drive_start, drive_offset)) begin
         void'(frame_queue.pop_front());
         driving = 1'b1;
@@ -283,7 +439,7 @@
     in_valid = !(drive_beat >= drive_gap_start && drive_beat < drive_gap_start + drive_gap_length);
     in_sof = (drive_beat == 0 && !drive_no_sof) || (drive_extra != 0 && drive_beat == drive_extra);
     in_frame = in_sof ? 16'(drive_round) : ~16'(drive_round);
-    in_data = beats[drive_ident * 64 + drive_beat];
+    in_data = beats[drive_source * 64 + drive_beat];
     accepted = in_valid && in_ready;
     if (drive_start == START_READY && drive_beat == 0) begin
       if (!in_ready) begin
@@ -300,7 +456,13 @@
           fail($sformatf("in_ready low at beat %0d of frame %0d", drive_beat, drive_ident));
         end
         if (drive_beat == 0) begin
-          push_expected(drive_ident, drive_ident * 24, 1'b0, drive_sof_cycle);
+          push_expected(drive_ident, drive_source * 24, drive_new, drive_sof_cycle, drive_at_flag, drive_round);
+          if (drive_at_flag && drive_at == 0 && last_start_cycle >= 0) begin
+            step_note = $sformatf("%s, ROUND predicts %04h in S", step_note,
+                                  16'(last_start_round + int'((cycle + 1 - last_start_cycle) / 64)));
+          end
+          last_start_cycle = cycle + 1;
+          last_start_round = drive_round;
         end
       end
       EXPECT_REFUSED: begin
@@ -329,7 +491,8 @@
         if (drive_accepted < 64) begin
           cut_broken = cut_broken + 1;
         end
-        push_expected(drive_ident, (drive_variant * 65 + drive_accepted) * 24, 1'b1, drive_sof_cycle);
+        push_expected(drive_ident, (drive_variant * 65 + drive_accepted) * 24, 1'b1, drive_sof_cycle, 1'b0,
+                      drive_round);
         $display("frame %0d cut after %0d beats", drive_ident, drive_accepted);
       end
     end
@@ -358,19 +521,46 @@
   int     latency_min = 0;
   longint previous_first = -1;
   int     interval_max = 0;
+  bit     out_alt = 1'b0;
+  int     out_round = 0;
+  bit     out_match = 1'b0;
+  bit     out_match_alt = 1'b0;
+  string  out_miss = "";
 
   task automatic flush_outputs();
     expected_ident.delete();
     expected_base.delete();
     expected_variant.delete();
     expected_sof.delete();
+    expected_alt.delete();
+    expected_round.delete();
     out_active = 1'b0;
     previous_first = -1;
   endtask
 
+  // An anchored frame has two sets of expected beats, with the coefficients before and after the swap, so
+  // the log can tell which of them came out.
+  task automatic judge_frame();
+    bit came_new;
+    came_new = out_match ? out_variant : out_match_alt && !out_variant;
+    if (came_new && step_switch_round < 0) begin
+      step_switch_round = out_round;
+    end
+    if (out_match) begin
+      return;
+    end
+    if (out_match_alt) begin
+      miss($sformatf("frame of round %04h came out with the %s coefficients, expected the %s", out_round,
+                     out_variant ? "old" : "new", out_variant ? "new" : "old"));
+    end else begin
+      miss($sformatf("frame of round %04h: %s", out_round, out_miss));
+    end
+  endtask
+
   task automatic monitor_step();
     logic [31:0] seen;
     logic [31:0] wanted;
+    logic [31:0] other;
     int latency;
     if (!rst_n) begin
       reset_cycles = reset_cycles + 1;
@@ -420,6 +610,10 @@
       out_ident = expected_ident.pop_front();
       out_base = expected_base.pop_front();
       out_variant = expected_variant.pop_front();
+      out_alt = expected_alt.pop_front();
+      out_round = expected_round.pop_front();
+      out_match = 1'b1;
+      out_match_alt = 1'b1;
       latency = int'(cycle - expected_sof.pop_front());
       if (latency_first < 0) begin
         latency_first = latency;
@@ -447,7 +641,15 @@
     end
     seen = {out_odd_data, out_even_data};
     wanted = out_variant ? variants[out_base + out_beat] : expect_beats[out_base + out_beat];
-    if (seen !== wanted) begin
+    if (out_alt) begin
+      other = out_variant ? expect_beats[out_base + out_beat] : variants[out_base + out_beat];
+      if (seen !== wanted && out_match) begin
+        out_miss = $sformatf("beat %0d: odd,even %h_%h expected %h_%h", out_beat, seen[31:16], seen[15:0],
+                             wanted[31:16], wanted[15:0]);
+      end
+      out_match = out_match && seen === wanted;
+      out_match_alt = out_match_alt && seen === other;
+    end else if (seen !== wanted) begin
       fail($sformatf("frame %0d beat %0d: odd,even %h_%h expected %h_%h", out_ident, out_beat,
                      seen[31:16], seen[15:0], wanted[31:16], wanted[15:0]));
     end
@@ -455,6 +657,9 @@
     last_beat_cycle = cycle;
     stream_end = $realtime;
     if (out_beat == 24) begin
+      if (out_alt) begin
+        judge_frame();
+      end
       out_active = 1'b0;
       last_out_ident = out_ident;
       frames_out = frames_out + 1;
@@ -468,16 +673,22 @@
     end
   end
 
-  // APB side checks
+  // APB side checks, and no unknown once presetn is high
   int apb_reset_cycles = 0;
+  int apb_run_cycles = 0;
 
   initial begin
     forever begin
       @(negedge pclk);
+      pclk_falls = pclk_falls + 1;
       apb_reset_cycles = presetn ? 0 : apb_reset_cycles + 1;
+      apb_run_cycles = presetn ? apb_run_cycles + 1 : 0;
       if (apb_reset_cycles >= 2 && (pready || pslverr)) begin
         fail("pready or pslverr high during APB reset");
       end
+      if (apb_run_cycles >= 2 && $isunknown({pready, pslverr, prdata})) begin
+        fail($sformatf("unknown on pready %b, pslverr %b or prdata %h", pready, pslverr, prdata));
+      end
       if (apb_reset_cycles != 1 && pslverr && !pready) begin
         fail("pslverr high without pready");
       end
@@ -485,6 +696,9 @@
   end
 
   // APB master, driving on the falling edge and sampling 1 ns later
+  longint ready_ps = 0;
+  longint core_release_ps = -1;
+
   task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input int cut, input int cut_length, output logic [31:0] rdata,
                               output bit err, output bit abandoned);
@@ -509,6 +723,7 @@
       reset_fall_time = $realtime;
       #(cut_length * 1ps);
       rst_n = 1'b1;
+      core_release_ps = fall_time(pclk_falls) + 1000 + longint'(cut_length);
     end
     if (cut == 2) begin
       presetn = 1'b0;
@@ -527,6 +742,9 @@
         fail($sformatf("APB transfer at %h never ends", address));
       end
     end
+
+    // pready rose at the rising edge before this sample
+    ready_ps = fall_time(pclk_falls) - PCLK_HALF_PS;
     rdata = prdata;
     err = pslverr;
     @(negedge pclk);
@@ -551,6 +769,208 @@
     end
   endtask
 
+  // timed transfers
+  // The APB side takes a request at the rising pclk edge after penable is set, in core cycle L, and the core
+  // executes it a fixed number of cycles later. The calibration steps find that number from the ports alone,
+  // because a ROUND read returns a restarting frame's own round only when it executes after the frame's start
+  // cycle. Every timed transfer is then placed with its pclk edge at least 100 ps clear of a clk edge.
+  int     timing_kind = 0;
+  int     timing_offset = 0;
+  int     timing_window = 0;
+  int     timing_length = 0;
+  int     execute_offset = -1;
+  int     calibration_offset [$];
+  bit     calibration_own [$];
+  int     calibration_round = 0;
+  longint launch_ps = 0;
+  longint launch_cycle = 0;
+  longint launch_wait_ps = 0;
+  longint reset_cycle = 0;
+  bit     reset_done = 1'b1;
+
+  function automatic bit phase_allowed(input longint phase);
+    longint third;
+    third = period_ps / 3;
+    case (timing_window)
+      1: return phase >= 100 && phase < third;
+      2: return phase >= third && phase < 2 * third;
+      3: return phase >= 2 * third && phase < period_ps - 100;
+      default: return phase >= 100 && phase < period_ps - 100;
+    endcase
+  endfunction
+
+  task automatic derive_execute_offset();
+    int found;
+    if (execute_offset >= 0) begin
+      return;
+    end
+    found = -1;
+    for (int i = 0; i < calibration_offset.size(); i++) begin
+      if (!calibration_own[i] && found < 0) begin
+        found = calibration_offset[i];
+      end
+      if (calibration_own[i] && found >= 0) begin
+        fail($sformatf("calibration: ROUND shows the own round again with S = L%s",
+                       signed_text(calibration_offset[i])));
+      end
+    end
+    if (found < 0 || calibration_offset.size() == 0 || !calibration_own[0]) begin
+      fail("calibration: the reads never changed from the frame's own round to the prediction");
+    end
+    execute_offset = found;
+    $display("%s calibration: a transfer taken at the pclk edge in core cycle L executes in L%s", test,
+             signed_text(found));
+  endtask
+
+  task automatic place_transfer();
+    logic [167:0] record;
+    longint now;
+    longint fall;
+    longint launch;
+    longint phase;
+    longint taken;
+    longint start;
+    bit     anchored;
+    bit     placed;
+    int     first;
+    int     at;
+
+    // frames of the step waiting in the queue
+    @(negedge clk);
+    now = rise_time(cycle) + longint'(high_ps);
+    anchored = 1'b0;
+    first = 0;
+    foreach (frame_queue[i]) begin
+      record = commands[frame_queue[i]];
+      if (record[69]) begin
+        at = int'(signed'(record[63:32]));
+        if (!anchored || at < first) begin
+          first = at;
+        end
+        if (at == 0) begin
+          calibration_round = int'(record[127:96]);
+        end
+        anchored = 1'b1;
+      end
+    end
+    if (timing_kind == TIMED_ARM || timing_kind == TIMED_RESET) begin
+      derive_execute_offset();
+    end
+
+    // first pclk falling edge that gives the step its cycles
+    placed = 1'b0;
+    start = 0;
+    fall = 0;
+    launch = 0;
+    taken = 0;
+    for (int i = 1; i < 4000 && !placed; i++) begin
+      fall = fall_time(pclk_falls + longint'(i));
+      launch = fall + 3 * PCLK_HALF_PS;
+      taken = cycle_at(launch);
+      phase = launch - rise_time(taken);
+      case (timing_kind)
+        TIMED_CALIBRATE: start = taken + timing_offset;
+        TIMED_ARM: start = taken + execute_offset - timing_offset;
+        TIMED_RESET: start = taken + execute_offset - 3 + timing_offset;
+        default: start = cycle + 2;
+      endcase
+      placed = fall - now >= 2000 && phase_allowed(phase) && start >= cycle + 2;
+      if (anchored && start + first - 1 < cycle + 2) begin
+        placed = 1'b0;
+      end
+      if (timing_kind == TIMED_STRETCH && launch < core_release_ps + 4 * period_ps) begin
+        placed = 1'b0;
+      end
+    end
+    if (!placed) begin
+      fail("no pclk edge found for the timed transfer");
+    end
+    if (timing_kind == TIMED_IN_RESET && rst_n) begin
+      fail("an access meant for the core reset, but rst_n is high");
+    end
+    if (timing_kind == TIMED_STRETCH && (rst_n !== 1'b1 || launch > core_release_ps + 60 * period_ps)) begin
+      fail("an access meant for the stretch cycles comes after them");
+    end
+    launch_ps = launch;
+    launch_cycle = taken;
+    if (timing_kind == TIMED_CALIBRATE || timing_kind == TIMED_ARM) begin
+      anchor = start;
+      anchor_valid = 1'b1;
+    end
+
+    // core reset in its cycle, low for timing_length cycles
+    if (timing_kind == TIMED_RESET) begin
+      reset_cycle = start;
+      reset_done = 1'b0;
+      fork
+        begin
+          while (cycle < reset_cycle) begin
+            @(negedge clk);
+          end
+          rst_n = 1'b0;
+          repeat (timing_length) @(negedge clk);
+          rst_n = 1'b1;
+          core_release_ps = rise_time(cycle) + longint'(high_ps);
+          reset_done = 1'b1;
+        end
+      join_none
+    end
+
+    // the prediction of L is checked at the edge itself
+    launch_wait_ps = launch - now;
+    fork
+      begin
+        #(launch_wait_ps * 1ps);
+        if (cycle != launch_cycle || !(psel && penable)) begin
+          fail($sformatf("timed transfer not taken in its planned cycle %0d", launch_cycle));
+        end
+      end
+    join_none
+    #((fall - now - 1000) * 1ps);
+  endtask
+
+  task automatic report_timed(input bit err, input logic [31:0] rdata);
+    longint taken;
+    string  outcome;
+    outcome = $sformatf("prdata %h", rdata);
+    if (err) begin
+      outcome = rdata == 32'd0 ? "pslverr with 0" : $sformatf("pslverr with %h", rdata);
+    end
+    case (timing_kind)
+      TIMED_CALIBRATE: begin
+        calibration_offset.push_back(timing_offset);
+        calibration_own.push_back(rdata[15:0] == 16'(calibration_round));
+        step_note = $sformatf("%s, ROUND read %05h", step_note, rdata[16:0]);
+        if (rdata[15:0] == 16'(calibration_round)) begin
+          step_note = {step_note, " (own round)"};
+        end
+      end
+      TIMED_ARM: begin
+        if (err) begin
+          step_note = {step_note, ", arm refused"};
+        end else begin
+          step_note = {step_note, ", arm accepted"};
+        end
+      end
+      TIMED_RESET: begin
+        while (!reset_done) begin
+          @(negedge clk);
+        end
+        taken = launch_cycle + execute_offset - 3;
+        step_note = $sformatf("%s, pready in A%s, %s", step_note, signed_text(cycle_at(ready_ps) - taken), outcome);
+      end
+      TIMED_IN_RESET: begin
+        step_note = $sformatf("%s, rst_n low, request taken in cycle %0d, %s", step_note, cycle_at(launch_ps),
+                              outcome);
+      end
+      TIMED_STRETCH: begin
+        step_note = $sformatf("%s, request taken %0d cycles after rst_n rose, %s", step_note,
+                              (launch_ps - core_release_ps) / period_ps, outcome);
+      end
+      default: ;
+    endcase
+  endtask
+
   int     watchdog_us = 400;
   longint solve_mark = 0;
   int     solver_max = -1;
@@ -588,9 +1008,16 @@
     attempt = 0;
     forever begin
       attempt = attempt + 1;
+      if (timing_kind != 0) begin
+        place_transfer();
+      end
       due_at_start = frames_due();
       start_cycle = cycle;
       apb_transfer(write, address, value, cut, int'(other), rdata, err, abandoned);
+      if (timing_kind != 0) begin
+        report_timed(err, rdata);
+        timing_kind = 0;
+      end
       if (abandoned) begin
         return;
       end
@@ -608,12 +1035,36 @@
       end
       break;
     end
+    // either the whole response or a refusal with 0, and never a refusal after a whole response in the group
+    if ((flags & APB_WHOLE_OR_REFUSED) != 0) begin
+      if (err && rdata == 32'd0) begin
+        if (group_whole_seen) begin
+          miss($sformatf("pslverr with 0, but a reset in A%s gave the whole response",
+                      signed_text(group_whole_from)));
+        end
+        return;
+      end
+      if (!group_whole_seen) begin
+        group_whole_seen = 1'b1;
+        group_whole_from = step_offset;
+      end
+    end
     if (err != ((flags & APB_ERR) != 0)) begin
-      fail($sformatf("%s %h: pslverr %0d, expected %0d", write ? "write" : "read", address, err,
-                     (flags & APB_ERR) != 0));
+      if (write) begin
+        miss($sformatf("write %h: pslverr %0d, expected %0d", address, err, (flags & APB_ERR) != 0));
+      end else begin
+        miss($sformatf("read %h: pslverr %0d, expected %0d, prdata %h", address, err, (flags & APB_ERR) != 0,
+                       rdata));
+      end
+      return;
     end
     if (err && !write && rdata != 32'd0) begin
-      fail($sformatf("refused read %h returned %h", address, rdata));
+      miss($sformatf("refused read %h returned %h", address, rdata));
+      return;
+    end
+    if (err && write && step_mode && rdata != 32'd0) begin
+      miss($sformatf("refused write %h returned %h", address, rdata));
+      return;
     end
     if (write || err) begin
       return;
@@ -640,14 +1091,14 @@
     end
     if ((flags & APB_RANGE) != 0) begin
       if ((((rdata & mask) - wanted) & 32'hFFFF) > other) begin
-        fail($sformatf("read %h gave %h, expected %h to %h", address, rdata, wanted, wanted + other));
+        miss($sformatf("read %h gave %h, expected %h to %h", address, rdata, wanted, wanted + other));
       end
     end else if ((flags & APB_ALT) != 0) begin
       if ((rdata & mask) != (wanted & mask) && (rdata & mask) != (other & mask)) begin
-        fail($sformatf("read %h gave %h, expected %h or %h", address, rdata, wanted & mask, other & mask));
+        miss($sformatf("read %h gave %h, expected %h or %h", address, rdata, wanted & mask, other & mask));
       end
     end else if ((rdata & mask) != (wanted & mask)) begin
-      fail($sformatf("read %h gave %h, expected %h (mask %h)", address, rdata, wanted & mask, mask));
+      miss($sformatf("read %h gave %h, expected %h (mask %h)", address, rdata, wanted & mask, mask));
     end
   endtask
 
@@ -698,6 +1149,7 @@
     #4ns;
     if (core) begin
       rst_n = 1'b1;
+      core_release_ps = fall_time(pclk_falls) + PCLK_HALF_PS + 4000;
     end
     if (apb) begin
       presetn = 1'b1;
@@ -707,6 +1159,14 @@
   task automatic finish_run();
     wait_until_drained();
     repeat (40) @(negedge clk);
+    if (step_mode) begin
+      end_step();
+      step_mode = 1'b0;
+      if (steps_missed != 0) begin
+        fail($sformatf("%0d of %0d steps differ from the specification", steps_missed, steps_run));
+      end
+      $display("%0d steps as specified", steps_run);
+    end
     if (frames_out > 0) begin
       $display("FIGURE latency_cycles %0d", latency_max);
       $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
@@ -783,6 +1243,17 @@
         end
         OP_DRAIN: wait_until_drained();
         OP_RESET: run_reset(record);
+        OP_TIMING: begin
+          timing_kind = int'(record[159:128]);
+          timing_offset = int'(signed'(record[127:96]));
+          timing_window = int'(record[95:64]);
+          timing_length = int'(record[63:32]);
+        end
+        OP_STEP: begin
+          wait_until_drained();
+          begin_step(record);
+          anchor_valid = 1'b0;
+        end
         OP_WATCHDOG: begin
           watchdog_us = int'(record[159:128]);
           fork
diff -ruN a/tests/xcheck_tb.sv b/tests/xcheck_tb.sv
--- a/tests/xcheck_tb.sv
+++ b/tests/xcheck_tb.sv
@@ -3,6 +3,7 @@
 module xcheck_tb;
 
   localparam int CORE_LOW_CYCLES = 400;
+  localparam int APB_RELEASE_CYCLES = 80;
   localparam int CORE_SETTLE = 3;
   localparam int APB_SETTLE = 3;
   localparam int CORE_RUN_CYCLES = 400;
@@ -133,8 +134,8 @@
     end
   endtask
 
-  // one register read once the core is ready
-  task automatic apb_read(input logic [11:0] address);
+  // one register read, refused with 0 while the core is in reset
+  task automatic apb_read(input logic [11:0] address, input bit refused);
     int waited;
     @(negedge pclk);
     psel = 1'b1;
@@ -151,24 +152,30 @@
     if (pready !== 1'b1) begin
       $display("xcheck: read %h never ended", address);
       errors = errors + 1;
+    end else if (pslverr !== refused || (refused && prdata !== 32'd0)) begin
+      $display("xcheck: read %h ended with pslverr %b and prdata %h, expected pslverr %b%s", address, pslverr,
+               prdata, refused, refused ? " with 0" : "");
+      errors = errors + 1;
     end
     @(negedge pclk);
     psel = 1'b0;
     penable = 1'b0;
   endtask
 
+  // The APB side is released first, so that one access meets the core's power-up reset and one its stretch
+  // cycles, while registers that the core reset does not clear still hold their power-up value.
   initial begin
-    repeat (CORE_LOW_CYCLES) @(posedge clk);
-
-    // released apart, the core first, as at power-up
-    #0.2ns;
-    rst_n = 1'b1;
-    repeat (37) @(posedge clk);
+    repeat (APB_RELEASE_CYCLES) @(posedge clk);
     #0.3ns;
     presetn = 1'b1;
+    apb_read(12'h004, 1'b1);
+    repeat (CORE_LOW_CYCLES - APB_RELEASE_CYCLES) @(posedge clk);
+    #0.2ns;
+    rst_n = 1'b1;
+    apb_read(12'h004, 1'b1);
     repeat (CORE_RUN_CYCLES) @(posedge clk);
-    apb_read(12'h004);
-    apb_read(12'h000);
+    apb_read(12'h004, 1'b0);
+    apb_read(12'h000, 1'b0);
     repeat (100) @(posedge clk);
 
     if (core_checked < CORE_LOW_CYCLES || apb_checked < 20) begin
