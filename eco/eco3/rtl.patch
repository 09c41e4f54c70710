diff -ruN a/rtl/control_regs.sv b/rtl/control_regs.sv
--- a/rtl/control_regs.sv
+++ b/rtl/control_regs.sv
@@ -64,7 +64,7 @@
     t0:       8'h20,
     t1:       8'h08,
     bm_shift: 3'd2,
-    mu:       5'h10
+    mu:       5'h13
   };
 
   localparam status_report_t REPORT_DEFAULT = '{
