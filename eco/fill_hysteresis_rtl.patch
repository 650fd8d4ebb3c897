--- rtl/port_fill_status.sv
+++ rtl/port_fill_status.sv
@@ -22,7 +22,12 @@
   // Gray code of level 3, the pause level shown while the core is in reset
   localparam logic [1:0] PAUSE_CODE = 2'b10;
 
+  // Hysteresis band, 24 rows (1,536 bytes, the largest frame)
+  localparam int BAND_ROWS = 24;
+
   logic [FREE_BITS-1:0] occupancy;
+  logic [1:0]           reached;
+  logic [1:0]           held;
   logic [1:0]           target;
   logic [1:0]           level;
   logic [1:0]           level_next;
@@ -30,14 +35,30 @@
   logic [1:0]           hold;
   logic [1:0]           fill_code;
 
-  // Level reached
+  // A threshold is held on the way down while the occupancy lies fewer than
+  // min(threshold, BAND_ROWS) rows below it
+  function automatic logic threshold_held(input logic [FREE_BITS-1:0] rows, input logic [FREE_BITS-1:0] threshold);
+    logic [FREE_BITS-1:0] floor_rows;
+    floor_rows = (threshold >= FREE_BITS'(BAND_ROWS)) ? threshold - FREE_BITS'(BAND_ROWS) : '0;
+    return (rows >= threshold) || (rows > floor_rows);
+  endfunction
+
+  // Levels reached and held
   assign occupancy = FREE_BITS'(REGION_DEPTH) - region_free;
+  assign reached   = 2'(occupancy >= cfg_fill_threshold1) + 2'(occupancy >= cfg_fill_threshold2) + 2'(occupancy >= cfg_fill_threshold3);
+  assign held      = 2'(threshold_held(occupancy, cfg_fill_threshold1)) + 2'(threshold_held(occupancy, cfg_fill_threshold2))
+                   + 2'(threshold_held(occupancy, cfg_fill_threshold3));
 
+  // Rise to the count reached, fall only to the count held. The target keeps
+  // its value inside the bands, so that a climb that has started completes
+  // even when the occupancy drops back below the threshold.
   always_ff @(posedge core_clk) begin
     if (!core_reset_n) begin
       target <= '0;
-    end else begin
-      target <= 2'(occupancy >= cfg_fill_threshold1) + 2'(occupancy >= cfg_fill_threshold2) + 2'(occupancy >= cfg_fill_threshold3);
+    end else if (reached > target) begin
+      target <= reached;
+    end else if (held < target) begin
+      target <= held;
     end
   end
 
