--- a/tb/cauca_vse_tb.sv
+++ b/tb/cauca_vse_tb.sv
@@ -31,7 +31,7 @@
   localparam logic [11:0] REG_LAST_PLANE = 12'h030;
   localparam logic [11:0] REG_LANES = 12'h034;
   localparam logic [11:0] REG_ELEV = 12'h100;
-  localparam logic [31:0] ID_VALUE = 32'h5653_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5653_4502;
   localparam logic [31:0] THRESH_RESET = 32'h0800_1000;
   localparam logic [31:0] PROC_RESET = 32'h0000_8004;
   localparam logic [31:0] STATUS_RESET = 32'h0000_0004;
--- a/tb/row/row_tb.sv
+++ b/tb/row/row_tb.sv
@@ -35,7 +35,7 @@
   localparam logic [11:0] REG_VERTEX_COUNT = 12'h02C;
   localparam logic [11:0] REG_LAST_PLANE = 12'h030;
   localparam logic [11:0] REG_LANES = 12'h034;
-  localparam logic [31:0] ID_VALUE = 32'h5653_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5653_4502;
   localparam logic [31:0] PROC_MASK = 32'h0000_FF0F;
   localparam logic [31:0] ARM = 32'h8000_0000;
 
--- a/tb/gate/four_state_tb.sv
+++ b/tb/gate/four_state_tb.sv
@@ -317,7 +317,7 @@
     clk_cycles(idle_cycles);
 
     // identity and reset values
-    axi_read(12'h000, 32'h5653_4501);
+    axi_read(12'h000, 32'h5653_4502);
     axi_read(12'h00c, 32'h0000_0004);
     axi_read(12'h018, 32'h0800_1000);
     axi_read(12'h01c, 32'h0000_8004);
@@ -363,7 +363,7 @@
     axi_read(12'h02c, 'x);
     axi_read(12'h00c, 'x);
     clk_cycles(idle_cycles);
-    axi_read(12'h000, 32'h5653_4501);
+    axi_read(12'h000, 32'h5653_4502);
     checking = 1'b0;
 
     $display("%0d clk cycles checked after reset, %0d chain words seen", checked_cycles, east_vx_words);
