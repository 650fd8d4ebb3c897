--- tb/ibuf_tb.sv
+++ tb/ibuf_tb.sv
@@ -363,9 +363,19 @@
   int      fill_level [PORTS][$];
   int      fill_expect [PORTS] = '{-1, -1, -1, -1};
 
+  // A disabled port asks its MAC to pause, so rx_fill reads 3 while its
+  // enable is 0 (interface specification, section 7.4). An exact level is
+  // judged again only 200 ns after the enable changes, the APB reset applies
+  // the defaults or the core reset ends, which covers the transfer, three
+  // steps of the level and the crossing.
+  localparam realtime ENABLE_SETTLE_NS = 200.0;
+
   for (genvar n = 0; n < PORTS; n++) begin : fill_monitor
-    int edges_after_fall = 0;
-    int edges_after_rise = 0;
+    int      edges_after_fall = 0;
+    int      edges_after_rise = 0;
+    bit      seen_enable      = 1'b1;
+    logic    seen_preset      = 1'b1;
+    realtime settle_ns        = 0.0;
     initial begin
       forever begin
         realtime edge_ns;
@@ -375,6 +385,11 @@
         end
         edge_ns = $realtime;
         #(RESET_SKEW_NS);
+        if (bench_enable[n] != seen_enable || (preset_n === 1'b1 && seen_preset !== 1'b1)) begin
+          settle_ns = $realtime;
+        end
+        seen_enable = bench_enable[n];
+        seen_preset = preset_n;
         if (core_fall_ns >= 0.0 && core_rst_n === 1'b0 && edge_ns > core_fall_ns) begin
           edges_after_fall = edges_after_fall + 1;
           edges_after_rise = 0;
@@ -387,8 +402,10 @@
           if (edges_after_rise <= 2 && rx_fill[n] !== 2'd3) begin
             fail($sformatf("port %0d: rx_fill %0d at rx edge %0d after core reset", n, rx_fill[n], edges_after_rise));
           end
-          if (edges_after_rise >= 6 && fill_expect[n] >= 0 && rx_fill[n] !== 2'(fill_expect[n])) begin
-            fail($sformatf("port %0d: rx_fill %0d, expected %0d", n, rx_fill[n], fill_expect[n]));
+          if (edges_after_rise >= 6 && fill_expect[n] >= 0
+              && $realtime - ((settle_ns > core_rise_ns) ? settle_ns : core_rise_ns) >= ENABLE_SETTLE_NS
+              && rx_fill[n] !== 2'(bench_enable[n] ? fill_expect[n] : 3)) begin
+            fail($sformatf("port %0d: rx_fill %0d, expected %0d", n, rx_fill[n], bench_enable[n] ? fill_expect[n] : 3));
           end
         end
         if (fill_level[n].size() == 0 || fill_level[n][$] != int'(rx_fill[n])) begin
