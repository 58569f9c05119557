diff -ruN a/rtl/apb_bridge.sv b/rtl/apb_bridge.sv
--- a/rtl/apb_bridge.sv
+++ b/rtl/apb_bridge.sv
@@ -75,17 +75,20 @@
     end else begin
       pready <= 1'b0;
       pslverr <= 1'b0;
+      // a pending request takes the acknowledge ahead of the reset flag, because the core holds an acknowledged
+      // response through its reset; a new access takes the flag first, since the acknowledge is unknown in the
+      // first reset after power-up
       if (req) begin
-        if (in_reset_seen) begin
-          req <= 1'b0;
-          prdata <= '0;
-          pready <= 1'b1;
-          pslverr <= 1'b1;
-        end else if (ack_seen) begin
+        if (ack_seen) begin
           req <= 1'b0;
           prdata <= core_rdata;
           pready <= 1'b1;
           pslverr <= core_err;
+        end else if (in_reset_seen) begin
+          req <= 1'b0;
+          prdata <= '0;
+          pready <= 1'b1;
+          pslverr <= 1'b1;
         end
       end else if (access) begin
         if (in_reset_seen) begin
diff -ruN a/rtl/apb_regs.sv b/rtl/apb_regs.sv
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -18,6 +18,7 @@
   input  logic        engine_busy,
   input  logic [15:0] round_now,
   input  logic        round_known,
+  input  logic        round_reached,
   input  logic        frame_start,
   input  logic        err_align,
   input  logic        err_broken,
@@ -30,6 +31,7 @@
   output logic [32:0] select_next,
   output logic        trigger,
   output logic [15:0] threshold,
+  output logic        arm,
 
   output logic        pil_req,
   output logic        pil_write,
@@ -113,20 +115,19 @@
   logic        solve_accepted;
   logic        clear_align;
   logic        clear_broken;
-  logic [15:0] round_diff;
   logic [31:0] status_word;
   logic [31:0] read_word;
 
   assign busy_any = solving || solver_busy;
   assign row = cmd_addr[7:1];
   assign high_half = cmd_addr[0];
-  assign round_diff = round_now - swap_round;
 
   // requests that pass every check, in EXECUTE
   assign solve_accepted = state == EXECUTE && !refuse && is_reg && cmd_write && cmd_addr[7:0] == SOLVE && cmd_wdata[0];
   assign arm_accepted = state == EXECUTE && !refuse && is_reg && cmd_write && cmd_addr[7:0] == SWAP_ARM && cmd_wdata[0];
   assign clear_align = state == EXECUTE && is_reg && cmd_write && cmd_addr[7:0] == ERR_ALIGN;
   assign clear_broken = state == EXECUTE && is_reg && cmd_write && cmd_addr[7:0] == ERR_BROKEN;
+  assign arm = arm_accepted;
 
   assign status_word = {26'd0, solve_ended, round_known, engine_busy, swap_pending, busy_any, init};
 
@@ -157,9 +158,6 @@
       cmd_write <= 1'b0;
       cmd_addr <= '0;
       cmd_wdata <= '0;
-      ack <= 1'b0;
-      ack_err <= 1'b0;
-      ack_rdata <= '0;
       pil_req <= 1'b0;
       win_req <= 1'b0;
     end else begin
@@ -181,13 +179,8 @@
           state <= EXECUTE;
         end
         EXECUTE: begin
-          ack_err <= refuse;
-          ack_rdata <= '0;
           state <= DONE;
           if (!refuse) begin
-            if (is_reg && !cmd_write) begin
-              ack_rdata <= read_word;
-            end
             if (is_pilot && (high_half || !cmd_write)) begin
               pil_req <= 1'b1;
               state <= WAIT;
@@ -202,16 +195,8 @@
           if (pil_ack || win_ack) begin
             state <= DONE;
           end
-          if (pil_ack && !cmd_write) begin
-            ack_rdata <= high_half ? pil_rdata[63:32] : pil_rdata[31:0];
-          end
-          if (win_ack && !cmd_write) begin
-            ack_rdata <= high_half ? win_rdata[63:32] : win_rdata[31:0];
-          end
         end
         DONE: begin
-          // a request withdrawn by the APB side gets no answer
-          ack <= req;
           if (!req) begin
             state <= IDLE;
           end
@@ -223,6 +208,31 @@
     end
   end
 
+  // response, kept through a core reset so that an acknowledged transfer is answered whole
+  always_ff @(posedge clk) begin
+    if (state == EXECUTE) begin
+      ack_err <= refuse;
+      ack_rdata <= '0;
+      if (!refuse && is_reg && !cmd_write) begin
+        ack_rdata <= read_word;
+      end
+    end
+    if (state == WAIT && pil_ack && !cmd_write) begin
+      ack_rdata <= high_half ? pil_rdata[63:32] : pil_rdata[31:0];
+    end
+    if (state == WAIT && win_ack && !cmd_write) begin
+      ack_rdata <= high_half ? win_rdata[63:32] : win_rdata[31:0];
+    end
+  end
+
+  // a request withdrawn by the APB side gets no answer
+  // the acknowledge has no reset, so it is unknown from power-up until the first cycle out of reset
+  always_ff @(posedge clk) begin
+    if (!rst && (state == DONE || !req)) begin
+      ack <= req;
+    end
+  end
+
   // decode
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -242,7 +252,7 @@
       pair <= row[5] && row[4:0] != 5'd0 ? 6'd0 - row[5:0] : row[5:0];
       partner <= 6'd0 - row[5:0];
       self_paired <= row[4:0] == 5'd0;
-      round_passed <= round_known && !round_diff[15];
+      round_passed <= round_reached;
     end
   end
 
diff -ruN a/rtl/ghaghara.sv b/rtl/ghaghara.sv
--- a/rtl/ghaghara.sv
+++ b/rtl/ghaghara.sv
@@ -77,6 +77,8 @@
   logic        err_broken;
   logic [15:0] round_now;
   logic        round_known;
+  logic        round_reached;
+  logic        arm;
 
   logic        in_busy;
   logic        fft_busy;
@@ -106,6 +108,7 @@
     .engine_busy  (engine_busy),
     .swap_pending (swap_pending),
     .swap_round   (swap_round),
+    .arm          (arm),
     .fft_valid    (in_fft_valid),
     .fft_first    (in_fft_first),
     .fft_re       (in_fft_re),
@@ -116,6 +119,7 @@
     .err_broken   (err_broken),
     .round_now    (round_now),
     .round_known  (round_known),
+    .round_reached (round_reached),
     .busy         (in_busy)
   );
 
@@ -387,6 +391,7 @@
     .engine_busy  (engine_busy),
     .round_now    (round_now),
     .round_known  (round_known),
+    .round_reached (round_reached),
     .frame_start  (frame_start),
     .err_align    (err_align),
     .err_broken   (err_broken),
@@ -398,6 +403,7 @@
     .select_next  (select_next),
     .trigger      (trigger),
     .threshold    (threshold),
+    .arm          (arm),
     .pil_req      (pil_req),
     .pil_write    (pil_write),
     .pil_row      (pil_row),
diff -ruN a/rtl/in_stage.sv b/rtl/in_stage.sv
--- a/rtl/in_stage.sv
+++ b/rtl/in_stage.sv
@@ -13,6 +13,7 @@
   input  logic        engine_busy,
   input  logic        swap_pending,
   input  logic [15:0] swap_round,
+  input  logic        arm,
 
   output logic        fft_valid,
   output logic        fft_first,
@@ -24,6 +25,7 @@
   output logic        err_broken,
   output logic [15:0] round_now,
   output logic        round_known,
+  output logic        round_reached,
   output logic        busy
 );
 
@@ -49,6 +51,8 @@
   logic        missing;
   logic        idle;
   logic        tag;
+  logic        pending;
+  logic        late;
   logic [15:0] frame_diff;
   logic [15:0] round_diff;
 
@@ -133,7 +137,14 @@
   // round estimate and swap tag
   assign frame_diff = frame_q - swap_round;
   assign round_diff = round_now - swap_round;
-  assign tag = start && swap_pending && !tag_done && (due || !frame_diff[15]);
+
+  // round_now still holds the prediction in a start cycle, so the arm and the due flag judge the frame's own round
+  assign round_reached = start ? !frame_diff[15] : round_known && !round_diff[15];
+  assign pending = swap_pending || arm;
+  assign tag = start && pending && !tag_done && (due || !frame_diff[15]);
+
+  // an arm performed in the cycle after the start still tags that frame, on its way to the transform
+  assign late = first_q && arm && !round_diff[15];
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -148,8 +159,8 @@
       end else if (round_known && slot_count == 6'd63) begin
         round_now <= round_now + 16'd1;
       end
-      due <= swap_pending && (due || (round_known && !round_diff[15]));
-      tag_done <= swap_pending && (tag_done || tag);
+      due <= swap_pending && (due || round_reached);
+      tag_done <= pending && (tag_done || tag || late);
     end
   end
 
@@ -180,7 +191,7 @@
     end else begin
       fft_valid <= frame_on;
       fft_first <= first_q;
-      fft_tag <= tag_q;
+      fft_tag <= tag_q || late;
       if (frame_on) begin
         fft_re <= re_q;
         fft_im <= im_q;
