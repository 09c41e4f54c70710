diff -ruN a/tb/msd_top_tb.sv b/tb/msd_top_tb.sv
--- a/tb/msd_top_tb.sv
+++ b/tb/msd_top_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [31:0] CTRL_DEFAULT = 32'h00000001;
   localparam logic [31:0] TAP_INIT_DEFAULT = 32'h00000100;
   localparam logic [31:0] TARGET_DEFAULT = 32'h00020820;
-  localparam logic [31:0] MU_DEFAULT = 32'h00000010;
+  localparam logic [31:0] MU_DEFAULT = 32'h00000013;
   localparam logic [31:0] TAPS_DEFAULT = 32'h00000100;
 
   // CLOCKS
@@ -917,7 +917,7 @@
     logic [31:0] value;
     realtime give_up;
 
-    load_case(0, "top_ring_reset");
+    load_case(0, "top_ring_reset_mu19");
     change = segment_first(0, 1);
     if ((segment_target(segment(0, 1)) != TARGET_DEFAULT) || (segment_mu(segment(0, 1)) != MU_DEFAULT)
         || (segment_ctrl(segment(0, 1)) != CTRL_DEFAULT))
@@ -1053,7 +1053,7 @@
 
     // The ring reset alone in each step of a transfer, with a slow stream
     // going on under it. The writes keep the values that the reset restores.
-    load_case(0, "top_workload");
+    load_case(0, "top_workload_mu19");
     both_resets(RESET_MIN_NS, 0, 1'b0, 0);
     src_limit = slot_words[0];
     src_duty = 7;
@@ -1305,7 +1305,7 @@
     delays[1] = 849.0 * period_ns - 40.0;
     delays[2] = 849.0 * period_ns - 50.0;
     delays[3] = 849.0 * period_ns - 30.0;
-    load_case(0, "top_workload");
+    load_case(0, "top_workload_mu19");
     load_case(1, "top_boundaries");
     #(120.0);
     for (int pass = 0; pass < 4; pass++) begin
