diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -34,7 +34,7 @@
   localparam logic [7:0]  ADDRESS_BLOCKS    = 8'h14;
   localparam logic [7:0]  ADDRESS_TAPS      = 8'h18;
   localparam logic [7:0]  ADDRESS_SAT_COUNT = 8'h1C;
-  localparam logic [31:0] DESIGN_ID         = 32'h4D53_4402;
+  localparam logic [31:0] DESIGN_ID         = 32'h4D53_4403;
   localparam logic [4:0]  MU_LIMIT          = 5'd25;
 
   typedef struct packed {
diff -ruN a/rtl/lms_update.sv b/rtl/lms_update.sv
--- a/rtl/lms_update.sv
+++ b/rtl/lms_update.sv
@@ -216,6 +216,11 @@
           st_sat_count <= st_sat_count + 16'd1;
       end
     end
+    // While the configuration's LMS freeze is set, the clip count is held at 0,
+    // also against an update that clips in the same cycle, so it counts from 0
+    // again once the freeze is cleared.
+    if (block_freeze)
+      st_sat_count <= 16'd0;
   end
 
   // VERSION TABLE
