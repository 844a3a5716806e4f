--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -58,7 +58,7 @@
 
     localparam int ELEVATION_ENTRIES = 17;
 
-    localparam logic [31:0] IDENTIFIER = 32'h5653_4501;
+    localparam logic [31:0] IDENTIFIER = 32'h5653_4502;
     localparam logic [31:0] THRESHOLD_RESET = 32'h0800_1000;
     localparam logic [3:0] SHIFT_RESET = 4'd4;
     localparam logic [7:0] ISO_RESET = 8'h80;
@@ -136,6 +136,7 @@
     logic [31:0] plane_count;
     logic [31:0] cube_count;
     logic [31:0] drop_count;
+    logic        drop_counted;
     logic [31:0] vertex_count;
     logic [31:0] elevation_word [ELEVATION_ENTRIES];
 
@@ -471,6 +472,9 @@
 
     assign status_idle = st_fifo_empty & st_backend_idle;
 
+    // DROP_COUNT holds at all ones, and a clear still takes the drop of its cycle
+    assign drop_counted = ev_cube_dropped & ~(&drop_count);
+
     // counters
     // a clear keeps the increment of its own cycle. The clear selects after the adder, so the
     // write decode from the axi_clk registers stays out of the carry chain.
@@ -484,7 +488,7 @@
         else begin
             plane_count <= write_plane_count ? 32'(ev_plane_accepted) : plane_count + 32'(ev_plane_accepted);
             cube_count <= write_cube_count ? 32'(ev_cube_pushed) : cube_count + 32'(ev_cube_pushed);
-            drop_count <= write_drop_count ? 32'(ev_cube_dropped) : drop_count + 32'(ev_cube_dropped);
+            drop_count <= write_drop_count ? 32'(ev_cube_dropped) : drop_count + 32'(drop_counted);
             vertex_count <= write_vertex_count ? 32'(ev_vertex_sent) : vertex_count + 32'(ev_vertex_sent);
         end
     end
