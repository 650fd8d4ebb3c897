--- rtl/port_fill_status.sv
+++ rtl/port_fill_status.sv
@@ -9,6 +9,7 @@
   input  logic                 core_clk,
   input  logic                 core_reset_n,
   input  logic [FREE_BITS-1:0] region_free,
+  input  logic                 cfg_enable,
   input  logic [FREE_BITS-1:0] cfg_fill_threshold1,
   input  logic [FREE_BITS-1:0] cfg_fill_threshold2,
   input  logic [FREE_BITS-1:0] cfg_fill_threshold3,
@@ -44,9 +45,12 @@
   endfunction
 
   // Levels reached and held
+  // A disabled port takes both as 3, so that its MAC is asked to pause
   assign occupancy = FREE_BITS'(REGION_DEPTH) - region_free;
-  assign reached   = 2'(occupancy >= cfg_fill_threshold1) + 2'(occupancy >= cfg_fill_threshold2) + 2'(occupancy >= cfg_fill_threshold3);
-  assign held      = 2'(threshold_held(occupancy, cfg_fill_threshold1)) + 2'(threshold_held(occupancy, cfg_fill_threshold2))
+  assign reached   = !cfg_enable ? 2'd3
+                   : 2'(occupancy >= cfg_fill_threshold1) + 2'(occupancy >= cfg_fill_threshold2) + 2'(occupancy >= cfg_fill_threshold3);
+  assign held      = !cfg_enable ? 2'd3
+                   : 2'(threshold_held(occupancy, cfg_fill_threshold1)) + 2'(threshold_held(occupancy, cfg_fill_threshold2))
                    + 2'(threshold_held(occupancy, cfg_fill_threshold3));
 
   // Rise to the count reached, fall only to the count held. The target keeps
@@ -54,7 +58,7 @@
   // even when the occupancy drops back below the threshold.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      target <= '0;
+      target <= 2'd3;
     end else if (reached > target) begin
       target <= reached;
     end else if (held < target) begin
@@ -79,8 +83,8 @@
 
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
-      level      <= '0;
-      level_code <= '0;
+      level      <= 2'd3;
+      level_code <= PAUSE_CODE;
       hold       <= '0;
     end else begin
       level      <= level_next;
--- rtl/ibuf_port.sv
+++ rtl/ibuf_port.sv
@@ -254,6 +254,7 @@
     .core_clk            (core_clk),
     .core_reset_n        (core_reset_n),
     .region_free         (region_free_in),
+    .cfg_enable          (cfg_enable),
     .cfg_fill_threshold1 (cfg_fill_threshold1),
     .cfg_fill_threshold2 (cfg_fill_threshold2),
     .cfg_fill_threshold3 (cfg_fill_threshold3),
