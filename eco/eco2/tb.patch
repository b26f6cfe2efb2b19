--- a/tb/ophelia_tb.sv
+++ b/tb/ophelia_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [11:0] REG_STALLS = 12'h090;
   localparam logic [11:0] REG_LATENCY = 12'h094;
 
-  localparam logic [31:0] ID_VALUE = {16'h4F52, 8'h02, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4F52, 8'h03, 8'(LANES)};
   localparam logic [31:0] STATUS_IDLE = 32'h1;
   localparam logic [31:0] STATUS_EVENT = 32'h2;
   localparam logic [31:0] STATUS_BUSY = 32'h4;
@@ -152,7 +152,7 @@
   endfunction
 
   function automatic bit is_config(logic [11:0] addr);
-    return addr == REG_CONE || addr == REG_WINDOW || addr == REG_KERNEL || is_trial(addr);
+    return addr == REG_CONE || addr == REG_WINDOW || addr == REG_KERNEL || addr == REG_CLIP || is_trial(addr);
   endfunction
 
   function automatic bit is_counter(logic [11:0] addr);
@@ -171,8 +171,7 @@
     if (addr == REG_CTRL) return 32'h0000_0001;
     if (addr == REG_CONE) return 32'h0FFF_0FFF;
     if (addr == REG_WINDOW) return 32'h03FF_03FF;
-    if (addr == REG_KERNEL || is_trial(addr)) return 32'h0000_0FFF;
-    if (addr == REG_CLIP) return 32'h0000_0000;
+    if (addr == REG_KERNEL || addr == REG_CLIP || is_trial(addr)) return 32'h0000_0FFF;
     return 32'hFFFF_FFFF;
   endfunction
 
@@ -182,6 +181,7 @@
     if (addr == REG_CONE) return {4'h0, 12'd685, 4'h0, 12'd761};
     if (addr == REG_WINDOW) return {6'h00, 10'd511, 6'h00, 10'h200};
     if (addr == REG_KERNEL) return 32'd64;
+    if (addr == REG_CLIP) return 32'd4095;
     if (is_trial(addr)) return {20'h0, trials[4'((addr - REG_TRIAL) >> 2)]};
     return 32'h0;
   endfunction
@@ -1178,6 +1178,7 @@
     kernel = random_value(REG_KERNEL, reset_value(REG_KERNEL));
     hold_until_idle();
     reg_write(REG_KERNEL, kernel);
+    reg_write(REG_CLIP, random_value(REG_CLIP, reset_value(REG_CLIP)));
 
     // Known bridge state, and HOLD as the last access before the reset
     ahb_reset_pulse(MIN_RESET);
@@ -1207,6 +1208,7 @@
     // HOLD and the configuration are back at reset, and no access from before the reset came back
     reg_expect(REG_CTRL, 32'h0);
     reg_expect(REG_KERNEL, reset_value(REG_KERNEL));
+    reg_expect(REG_CLIP, reset_value(REG_CLIP));
 
     // Configuration write and read-back, and status
     kernel = random_value(REG_KERNEL, reset_value(REG_KERNEL));
@@ -1250,6 +1252,14 @@
       play_from_reset("eco1_word", 1'b0);
     end
 
+    // Clip cases, each from a core reset, and the window case again at the clip that the reset restores
+    if (test_name == "window") begin
+      play_from_reset("eco2_clip_zero", 1'b0);
+      play_from_reset("eco2_clip_full", 1'b0);
+      play_from_reset("eco2_clip_mid", 1'b0);
+      play_from_reset("window", 1'b0);
+    end
+
     // Further geometry cases, each from a core reset
     if (test_name == "poles") begin
       play_from_reset("sweep", 1'b0);
@@ -1265,6 +1275,7 @@
     core_reset_pulse(MIN_RESET);
     poll_until_served();
     wait_sweep_end();
+    reg_expect(REG_CLIP, reset_value(REG_CLIP));
     load_case(name);
     apply_case_config();
     append_case();
@@ -1338,8 +1349,8 @@
             default: ahb_queue(OP_OURS, 1'($urandom), REG_CONE + 12'($urandom_range(3, 1)), 3'd2, $urandom, 0, 1'b0, ids[slot]);
           endcase
         end else begin
-          pick = $urandom_range(17);
-          addr = pick == 16 ? REG_CONE : pick == 17 ? REG_WINDOW : REG_TRIAL + 12'(4 * pick);
+          pick = $urandom_range(18);
+          addr = pick == 16 ? REG_CONE : pick == 17 ? REG_WINDOW : pick == 18 ? REG_CLIP : REG_TRIAL + 12'(4 * pick);
           if ($urandom_range(1) != 0) begin
             data = $urandom;
             shadow[addr[11:2]] = data & register_mask(addr);
@@ -1411,9 +1422,9 @@
     end
     reg_expect(REG_CTRL, 32'h0);
 
-    // CLIP writes are served and ignored
-    reg_write(REG_CLIP, 32'hFFFF_FFFF);
-    reg_expect(REG_CLIP, 32'h0);
+    // CLIP is a configuration register in this revision
+    reg_refused(1'b1, REG_CLIP, 32'h0, 3'd2);
+    reg_expect(REG_CLIP, 32'd4095);
 
     // Configuration only while held and idle
     for (int word = 0; word <= REG_LATENCY[11:2]; word++) begin
@@ -1464,9 +1475,11 @@
     wait_core_cycles(20);
     reg_expect(REG_STATUS, STATUS_EVENT);
     reg_refused(1'b1, REG_KERNEL, case_register[REG_KERNEL[11:2]], 3'd2);
+    reg_refused(1'b1, REG_CLIP, 32'h0, 3'd2);
     reg_write(REG_CTRL, 32'h1);
     reg_expect(REG_STATUS, STATUS_EVENT);
     reg_refused(1'b1, REG_KERNEL, case_register[REG_KERNEL[11:2]], 3'd2);
+    reg_refused(1'b1, REG_CLIP, 32'h0, 3'd2);
 
     ready_mode = READY_LOW;
     stream_stop = end_index + 2;
@@ -1474,6 +1487,7 @@
     wait_core_cycles(100);
     reg_expect(REG_STATUS, STATUS_BUSY);
     reg_refused(1'b1, REG_KERNEL, case_register[REG_KERNEL[11:2]], 3'd2);
+    reg_refused(1'b1, REG_CLIP, 32'h0, 3'd2);
     if (stream_next != end_index + 1) fail("start marker taken while the results waited");
 
     ready_mode = READY_HIGH;
@@ -1487,6 +1501,9 @@
     end
     if (stream_next != end_index + 1) fail("start marker taken with CTRL.HOLD set");
     reg_expect(REG_STATUS, STATUS_IDLE);
+
+    // A refused clip of 0 would have emptied the map, which the results would show
+    reg_expect(REG_CLIP, case_register[REG_CLIP[11:2]]);
     reg_write(REG_KERNEL, case_register[REG_KERNEL[11:2]]);
     reg_write(REG_CTRL, 32'h0);
     stream_stop = STREAM_BEATS;
@@ -1502,6 +1519,11 @@
     power_up(MIN_RESET + real'($urandom_range(40)), MIN_RESET + real'($urandom_range(40)));
     apply_case_config();
 
+    // A clip below most charges, which the reset must take back to 4,095 for the events after it
+    hold_until_idle();
+    reg_write(REG_CLIP, 32'($urandom_range(200, 1)));
+    reg_write(REG_CTRL, 32'h0);
+
     // In the middle of an event, with a read in its data phase
     append_event(0);
     wait_taken(stream_count - (event_last[0] - event_first[0]) / 2);
@@ -1576,6 +1598,17 @@
     reg_expect(REG_CTRL, 32'h0);
   endtask
 
+  task automatic ahb_reset_keeps_clip();
+    logic [31:0] clip;
+    clip = random_value(REG_CLIP, reset_value(REG_CLIP));
+    hold_until_idle();
+    reg_write(REG_CLIP, clip);
+    ahb_reset_pulse(MIN_RESET);
+    reg_expect(REG_CLIP, clip);
+    reg_write(REG_CLIP, reset_value(REG_CLIP));
+    reg_write(REG_CTRL, 32'h0);
+  endtask
+
   task automatic run_reset_ahb();
     load_case(case_name);
     power_up(MIN_RESET + real'($urandom_range(40)), MIN_RESET + real'($urandom_range(40)));
@@ -1595,6 +1628,7 @@
 
     first_access_after_ahb_reset(1'b1);
     first_access_after_ahb_reset(1'b0);
+    ahb_reset_keeps_clip();
 
     transfer_sweep(DOMAIN_AHB);
   endtask
