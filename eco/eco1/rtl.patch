diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -34,7 +34,7 @@
   localparam logic [7:0]  ADDRESS_BLOCKS    = 8'h14;
   localparam logic [7:0]  ADDRESS_TAPS      = 8'h18;
   localparam logic [7:0]  ADDRESS_SAT_COUNT = 8'h1C;
-  localparam logic [31:0] DESIGN_ID         = 32'h4D53_4401;
+  localparam logic [31:0] DESIGN_ID         = 32'h4D53_4402;
   localparam logic [4:0]  MU_LIMIT          = 5'd25;
 
   typedef struct packed {
diff -ruN a/rtl/lms_update.sv b/rtl/lms_update.sv
--- a/rtl/lms_update.sv
+++ b/rtl/lms_update.sv
@@ -35,6 +35,7 @@
 );
 
   localparam int VERSIONS = 32;
+  localparam logic [15:0] SAT_COUNT_MAX = 16'hFFFF;  // the clip count holds here until the core reset
 
   // TAP_INIT
   logic [19:0] tap_init;
@@ -211,7 +212,7 @@
       if (!step_freeze) begin
         taps_h0 <= new_h0;
         taps_h1 <= new_h1;
-        if (clipped)
+        if (clipped && st_sat_count != SAT_COUNT_MAX)
           st_sat_count <= st_sat_count + 16'd1;
       end
     end
