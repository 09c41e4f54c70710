diff -ruN a/tb/msd_top_tb.sv b/tb/msd_top_tb.sv
--- a/tb/msd_top_tb.sv
+++ b/tb/msd_top_tb.sv
@@ -23,7 +23,7 @@
   localparam logic [7:0] TAPS = 8'h18;
   localparam logic [7:0] SAT_COUNT = 8'h1C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4D534401;
+  localparam logic [31:0] ID_VALUE = 32'h4D534402;
   localparam logic [31:0] CTRL_DEFAULT = 32'h00000001;
   localparam logic [31:0] TAP_INIT_DEFAULT = 32'h00000100;
   localparam logic [31:0] TARGET_DEFAULT = 32'h00020820;
