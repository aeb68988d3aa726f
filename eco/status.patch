--- a/rtl/wfs_mbist_ctrl.sv
+++ b/rtl/wfs_mbist_ctrl.sv
@@ -94,8 +94,6 @@
       bist_start     <= 1'b0;
       mbist_busy     <= 1'b0;
       mbist_done     <= 1'b0;
-      mbist_fail     <= 1'b0;
-      mbist_fail_map <= '0;
     end else begin
       bist_start <= 1'b0;
       case (state)
@@ -126,9 +124,7 @@
 
         RUN: begin
           if (all_done) begin
-            mbist_fail_map <= fail_in;
-            mbist_fail     <= |fail_in;
-            state          <= REPORT;
+            state <= REPORT;
           end
         end
 
@@ -151,4 +147,17 @@
     end
   end
 
+  // ==========================================================================
+  // Result
+  // ==========================================================================
+  // The TAP samples fail and the map only while its synchronised done is
+  // high. They change only as a run ends, while that done is low, and the
+  // reset clears done alone, so that no capture sees part of a result.
+  always_ff @(posedge clk) begin
+    if (state == RUN && all_done) begin
+      mbist_fail_map <= fail_in;
+      mbist_fail     <= |fail_in;
+    end
+  end
+
 endmodule
--- a/rtl/wfs_tap.sv
+++ b/rtl/wfs_tap.sv
@@ -109,7 +109,7 @@
   logic ack_sync;
   logic busy_sync;
   logic done_sync;
-  logic fail_sync;
+  logic unused_sync;
 
   wfs_sync #(.WIDTH(1)) u_ack_sync (
     .clk (tck),
@@ -117,15 +117,17 @@
     .q   (ack_sync)
   );
 
+  // Busy and done keep bits 2 and 1, the places that the routed netlist
+  // gives them, and bit 0 is tied off.
   wfs_sync #(.WIDTH(3)) u_status_sync (
     .clk (tck),
-    .d   ({mbist_busy, mbist_done, mbist_fail}),
-    .q   ({busy_sync, done_sync, fail_sync})
+    .d   ({mbist_busy, mbist_done, 1'b0}),
+    .q   ({busy_sync, done_sync, unused_sync})
   );
 
   // A start still in flight reads as busy and not done, so that a capture
-  // right after a start never shows the previous run's result. The fail map
-  // is held data, sampled only while the synchronised done is high.
+  // right after a start never shows the previous run's result. Fail and the
+  // fail map are held data, sampled only while the synchronised done is high.
   logic        start_pending;
   logic        status_busy;
   logic        status_done;
@@ -134,7 +136,7 @@
 
   assign status_busy = busy_sync || start_pending;
   assign status_done = done_sync && !start_pending;
-  assign status_fail = status_done && fail_sync;
+  assign status_fail = status_done && mbist_fail;
   assign status_map  = status_done ? mbist_fail_map : '0;
 
   // ==========================================================================
--- a/constraints/wfs_part.sdc
+++ b/constraints/wfs_part.sdc
@@ -43,10 +43,13 @@
 # ----------------------------------------------------------------------------
 set test_level [dict get {func 0 mbist 0 shift 1} $mode]
 
-# scan_en is static in each mode: shift selects the chains, func and mbist the function.
-set_case_analysis $test_level [get_ports scan_en]
+# scan_en holds the function in func and mbist. In shift it switches between
+# shift and capture at the tester's edges, so it is timed with the chains below.
+if {$mode ne "shift"} {
+    set_case_analysis 0 [get_ports scan_en]
+}
 
-# test_mode is static in each mode: shift opens every clock gate and reset bypass.
+# test_mode is static in each mode.
 set_case_analysis $test_level [get_ports test_mode]
 
 # ----------------------------------------------------------------------------
@@ -100,7 +103,7 @@
 set_output_delay {*}$reference -min 0        [get_ports {bist_done bist_fail*}]
 
 # Scan chains
-set_input_delay  {*}$reference -max $outside [get_ports scan_in*]
-set_input_delay  {*}$reference -min 0        [get_ports scan_in*]
+set_input_delay  {*}$reference -max $outside [get_ports {scan_in* scan_en}]
+set_input_delay  {*}$reference -min 0        [get_ports {scan_in* scan_en}]
 set_output_delay {*}$reference -max $outside [get_ports scan_out*]
 set_output_delay {*}$reference -min 0        [get_ports scan_out*]
--- a/constraints/wfs_top.sdc
+++ b/constraints/wfs_top.sdc
@@ -45,10 +45,13 @@
 # ----------------------------------------------------------------------------
 set test_level [dict get {func 0 mbist 0 shift 1} $mode]
 
-# scan_en is static in each mode: shift selects the chains, func and mbist the function.
-set_case_analysis $test_level [get_ports scan_en]
+# scan_en holds the function in func and mbist. In shift it switches between
+# shift and capture at the tester's edges, so it is timed with the chains below.
+if {$mode ne "shift"} {
+    set_case_analysis 0 [get_ports scan_en]
+}
 
-# test_mode is static in each mode: shift opens every clock gate and bypasses the reset synchroniser.
+# test_mode is static in each mode: shift bypasses the reset synchroniser.
 set_case_analysis $test_level [get_ports test_mode]
 
 # ----------------------------------------------------------------------------
@@ -88,8 +91,8 @@
 # quarter of the clk period on each side.
 set scan_budget [expr {0.25 * $period}]
 
-set_input_delay  {*}$on_clk -max $scan_budget [get_ports scan_in*]
-set_input_delay  {*}$on_clk -min 0            [get_ports scan_in*]
+set_input_delay  {*}$on_clk -max $scan_budget [get_ports {scan_in* scan_en}]
+set_input_delay  {*}$on_clk -min 0            [get_ports {scan_in* scan_en}]
 set_output_delay {*}$on_clk -max $scan_budget [get_ports scan_out*]
 set_output_delay {*}$on_clk -min 0            [get_ports scan_out*]
 
@@ -140,8 +143,8 @@
 # The two clocks are asynchronous, so the crossing has no hold relation.
 set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
 
-# done, fail and busy cross from clk to tck through synchroniser wrappers, and
-# done qualifies the fail map, which must settle within one clk period of it.
+# done and busy cross from clk to tck through synchroniser wrappers, and done
+# qualifies fail and the fail map, which must settle within one clk period of it.
 set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
 
 # The two clocks are asynchronous, so the crossing has no hold relation.
