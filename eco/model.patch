--- a/model/rcw_model_pkg.sv
+++ b/model/rcw_model_pkg.sv
@@ -18,11 +18,13 @@
   localparam logic [7:0] ADDR_FRAMES = 8'h05;
   localparam logic [7:0] ADDR_STAGE = 8'h10;
   localparam logic [7:0] ADDR_TABLE = 8'h20;
-  localparam logic [23:0] ID_CODE = 24'h524301;
+  localparam logic [7:0] LAYOUT_REVISION = 8'h02;
+  localparam logic [23:0] ID_CODE = {16'h5243, LAYOUT_REVISION};
 
   localparam int FRAMING_SOF = 0;
   localparam int FRAMING_EOC = 1;
   localparam int FRAMING_BIN = 2;
+  localparam int FRAMING_LOST = 3;
 
   // buffer states in STATUS
   localparam logic [1:0] BUFFER_EMPTY = 2'd0;
