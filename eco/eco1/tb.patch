--- a/tb/ophelia_tb.sv
+++ b/tb/ophelia_tb.sv
@@ -39,7 +39,7 @@
   localparam logic [11:0] REG_STALLS = 12'h090;
   localparam logic [11:0] REG_LATENCY = 12'h094;
 
-  localparam logic [31:0] ID_VALUE = {16'h4F52, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4F52, 8'h02, 8'(LANES)};
   localparam logic [31:0] STATUS_IDLE = 32'h1;
   localparam logic [31:0] STATUS_EVENT = 32'h2;
   localparam logic [31:0] STATUS_BUSY = 32'h4;
@@ -243,19 +243,28 @@
     end
   endtask
 
+  // The merge changes no result beat, so a base case keeps its beats and results and takes only its
+  // counters from eco1_NAME.cnt, where STALLS no longer counts same-bin pairs
+  function automatic string counts_name(string name);
+    if (name.substr(0, 2) == "eco") return name;
+    return {"eco1_", name};
+  endfunction
+
   task automatic load_case(string name);
     string base;
+    string counts;
     logic [11:0] addr;
     base = {case_dir, "/", name};
+    counts = {case_dir, "/", counts_name(name), ".cnt"};
     require_file({base, ".hits"});
     require_file({base, ".res"});
     require_file({base, ".cfg"});
-    require_file({base, ".cnt"});
+    require_file(counts);
     if (finished) return;
     $readmemh({base, ".hits"}, case_hits);
     $readmemh({base, ".res"}, case_results);
     $readmemh({base, ".cfg"}, case_writes);
-    $readmemh({base, ".cnt"}, case_counts);
+    $readmemh(counts, case_counts);
     case_beat_count = int'(case_hits[0]);
     case_result_count = int'(case_results[0]);
     case_write_count = int'(case_writes[0]);
@@ -1232,6 +1241,15 @@
     check_latency();
     if (test_name == "workload") workload_figures();
 
+    // Merge cases, each from a core reset
+    if (test_name == "forward") play_from_reset("eco1_merge_forward", 1'b0);
+    if (test_name == "saturate") play_from_reset("eco1_merge_saturate", 1'b0);
+    if (test_name == "onebank") begin
+      merge_intake();
+      play_from_reset("eco1_half", 1'b0);
+      play_from_reset("eco1_word", 1'b0);
+    end
+
     // Further geometry cases, each from a core reset
     if (test_name == "poles") begin
       play_from_reset("sweep", 1'b0);
@@ -1255,6 +1273,18 @@
     check_latency();
   endtask
 
+  // At a zero cone sine both samples of every lane cycle share a bin. They merge and never stall, so
+  // STALLS stays 0 and no event takes more than 64 / LANES cycles a hit, where the base takes twice that.
+  task automatic merge_intake();
+    intake_worst = 0.0;
+    play_from_reset("eco1_merge", 1'b0);
+    reg_expect(REG_STALLS, 32'h0);
+    $display("eco1_merge: slowest intake %0.3f cycles a hit", intake_worst);
+    if (intake_worst > real'(64 / LANES)) begin
+      fail($sformatf("hits whose samples all merge took %0.3f cycles a hit, more than %0d", intake_worst, 64 / LANES));
+    end
+  endtask
+
   task automatic workload_figures();
     logic [31:0] stalls;
     reg_read(REG_STALLS, stalls);
