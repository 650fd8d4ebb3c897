--- tb/ibuf_ref_model.sv
+++ tb/ibuf_ref_model.sv
@@ -74,6 +74,46 @@
   endfunction
 
   // ===========================================================================
+  // Fill status
+  // ===========================================================================
+  // A threshold counts in reached at or above its value, and in held down to
+  // min(threshold, 24) rows below it. An empty region holds only what it
+  // reaches, which is a threshold of 0.
+  localparam int FILL_BAND_ROWS = 24;
+
+  function automatic int fill_band(int threshold);
+    return (threshold < FILL_BAND_ROWS) ? threshold : FILL_BAND_ROWS;
+  endfunction
+
+  function automatic int fill_reached(int rows, int thresholds [3]);
+    int count = 0;
+    foreach (thresholds[i]) begin
+      count += (rows >= thresholds[i]);
+    end
+    return count;
+  endfunction
+
+  function automatic int fill_held(int rows, int thresholds [3]);
+    int count = 0;
+    foreach (thresholds[i]) begin
+      count += (rows >= thresholds[i]) || (rows > 0 && rows > thresholds[i] - fill_band(thresholds[i]));
+    end
+    return count;
+  endfunction
+
+  // Target after a core cycle. Reached never exceeds held, so the target
+  // rises to reached, falls to held and otherwise keeps its value.
+  function automatic int fill_target(int target, int reached, int held);
+    if (reached > target) begin
+      return reached;
+    end
+    if (held < target) begin
+      return held;
+    end
+    return target;
+  endfunction
+
+  // ===========================================================================
   // Words and beats
   // ===========================================================================
   typedef struct {
--- tb/ibuf_tb.sv
+++ tb/ibuf_tb.sv
@@ -219,6 +219,7 @@
   int      mac_idle      [PORTS] = '{default: 0};
   bit      mac_line_rate [PORTS] = '{default: 1'b0};
   realtime mac_budget_ns [PORTS] = '{default: 0.0};
+  bit      mac_pause     [PORTS] = '{default: 1'b0};
   bit      mac_junk = 1'b1;
   realtime rx_edge_ns    [PORTS] = '{default: 0.0};
 
@@ -232,7 +233,7 @@
       if (mac_frame[n] != null && next.preempt && edge_ns >= next.not_before_ns) begin
         mac_frame[n] = null;
       end
-      if (mac_frame[n] == null && edge_ns >= next.not_before_ns
+      if (mac_frame[n] == null && edge_ns >= next.not_before_ns && !(mac_pause[n] && rx_fill[n] === 2'd3)
           && (next.preempt || (mac_line_rate[n] ? (edge_ns >= mac_budget_ns[n] - 0.001)
                                                 : (mac_idle[n] >= next.gap_cycles)))) begin
         realtime base_ns = (edge_ns - mac_budget_ns[n] > RX_PERIOD_NS) ? edge_ns : mac_budget_ns[n];
@@ -980,23 +981,134 @@
     $display("FIGURE stored_rate_permille %0d", lowest);
   endfunction
 
-  // rx_fill against the occupancy bounds held over the last 40 ns
+  // Bounds on a port's target after each core edge of a window, carried
+  // forward from the occupancy bounds. The target is unknown where the window
+  // starts. fill_target is monotonic in each input, so the lowest target
+  // follows the lowest occupancy and the highest the highest.
+  int target_first [PORTS];
+  int target_low   [PORTS][$];
+  int target_high  [PORTS][$];
+
+  function automatic void fill_targets(int n, realtime from_ns, realtime to_ns);
+    int low_target  = 0;
+    int high_target = 3;
+    target_first[n] = edge_index(from_ns);
+    target_low[n].delete();
+    target_high[n].delete();
+    for (int k = target_first[n]; k <= edge_index(to_ns); k++) begin
+      int low  = boards[n].occupancy_min(k, k);
+      int high = boards[n].occupancy_max(k, k);
+      low_target  = fill_target(low_target, fill_reached(low, bench_fill[n]), fill_held(low, bench_fill[n]));
+      high_target = fill_target(high_target, fill_reached(high, bench_fill[n]), fill_held(high, bench_fill[n]));
+      target_low[n].push_back(low_target);
+      target_high[n].push_back(high_target);
+    end
+  endfunction
+
+  function automatic int target_min(int n, int first, int last);
+    int result = 3;
+    for (int k = first; k <= last; k++) begin
+      int low = target_low[n][k - target_first[n]];
+      result = (low < result) ? low : result;
+    end
+    return result;
+  endfunction
+
+  function automatic int target_max(int n, int first, int last);
+    int result = 0;
+    for (int k = first; k <= last; k++) begin
+      int high = target_high[n][k - target_first[n]];
+      result = (high > result) ? high : result;
+    end
+    return result;
+  endfunction
+
+  // rx_fill against the target bounds over the last 40 ns, which cover three
+  // steps, the pipeline and the crossing
   function automatic void check_fill_levels(realtime from_ns, realtime to_ns);
     for (int n = 0; n < PORTS; n++) begin
+      fill_targets(n, from_ns, to_ns);
       for (realtime at_ns = from_ns + 40.0; at_ns < to_ns; at_ns += 20.0) begin
         int level = -1;
-        int low   = boards[n].occupancy_min(edge_index(at_ns - 40.0), edge_index(at_ns));
-        int high  = boards[n].occupancy_max(edge_index(at_ns - 40.0), edge_index(at_ns));
+        int low   = target_min(n, edge_index(at_ns - 40.0), edge_index(at_ns));
+        int high  = target_max(n, edge_index(at_ns - 40.0), edge_index(at_ns));
         for (int i = 0; i < fill_ns[n].size() && fill_ns[n][i] <= at_ns; i++) begin
           level = fill_level[n][i];
         end
-        if (low >= bench_fill[n][2] && level != 3) begin
-          fail($sformatf("port %0d: rx_fill %0d at %0.1f ns with occupancy above %0d rows", n, level, at_ns, low));
+        if (level < low) begin
+          fail($sformatf("port %0d: rx_fill %0d at %0.1f ns with the target at least %0d", n, level, at_ns, low));
         end
-        if (high < bench_fill[n][0] && level != 0) begin
-          fail($sformatf("port %0d: rx_fill %0d at %0.1f ns with occupancy below %0d rows", n, level, at_ns, high));
+        if (level > high) begin
+          fail($sformatf("port %0d: rx_fill %0d at %0.1f ns with the target at most %0d", n, level, at_ns, high));
         end
       end
+      check_fill_changes(n, from_ns, to_ns);
+      check_fill_passes(n, from_ns, to_ns);
+    end
+  endfunction
+
+  // Edges at which the core can have decided an rx_fill change seen at a time.
+  // The level register takes the target one edge after the occupancy, and
+  // rx_fill shows it two to three rx edges later. Two edges of margin cover
+  // the top's register on region_free.
+  function automatic int fill_decision_low(realtime change_ns);
+    return edge_index(change_ns - 7.0);
+  endfunction
+
+  function automatic int fill_decision_high(realtime change_ns);
+    return edge_index(change_ns - 3.0);
+  endfunction
+
+  // Every rx_fill change is one step toward a target that the bounds allow at
+  // its decision. A rise therefore needs a threshold reached at some earlier
+  // edge and held since, and a fall needs one released.
+  function automatic void check_fill_changes(int n, realtime from_ns, realtime to_ns);
+    for (int i = 1; i < fill_ns[n].size(); i++) begin
+      int previous = fill_level[n][i - 1];
+      int level    = fill_level[n][i];
+      int low;
+      int high;
+      if (fill_ns[n][i] <= from_ns + 10.0 || fill_ns[n][i] > to_ns) begin
+        continue;
+      end
+      low  = target_min(n, fill_decision_low(fill_ns[n][i]), fill_decision_high(fill_ns[n][i]));
+      high = target_max(n, fill_decision_low(fill_ns[n][i]), fill_decision_high(fill_ns[n][i]));
+      if (level != previous + 1 && level != previous - 1) begin
+        fail($sformatf("port %0d: rx_fill goes from %0d to %0d at %0.1f ns", n, previous, level, fill_ns[n][i]));
+      end else if (level > previous && high < level) begin
+        fail($sformatf("port %0d: rx_fill rises to %0d at %0.1f ns with the target at most %0d", n, level,
+                       fill_ns[n][i], high));
+      end else if (level < previous && low > level) begin
+        fail($sformatf("port %0d: rx_fill falls to %0d at %0.1f ns with the target at least %0d", n, level,
+                       fill_ns[n][i], low));
+      end
+    end
+  endfunction
+
+  // With three equal thresholds the target is 0 or 3, so levels 1 and 2 last
+  // one step each. A level that stays longer means a climb or a fall stopped
+  // inside the band. The limit is three core cycles and the spread of the
+  // crossing.
+  function automatic void check_fill_passes(int n, realtime from_ns, realtime to_ns);
+    realtime longest_ns = 3 * core_period_ns + 4 * RX_PERIOD_NS;
+    bit      settled    = 1'b0;
+    if (bench_fill[n][0] != bench_fill[n][1] || bench_fill[n][1] != bench_fill[n][2]) begin
+      return;
+    end
+    for (int i = 0; i + 1 < fill_ns[n].size(); i++) begin
+      if (fill_ns[n][i + 1] <= from_ns) begin
+        settled = (fill_level[n][i + 1] == 0 || fill_level[n][i + 1] == 3);
+        continue;
+      end
+      if (fill_ns[n][i] < from_ns || fill_ns[n][i] > to_ns) begin
+        continue;
+      end
+      if (fill_level[n][i] == 0 || fill_level[n][i] == 3) begin
+        settled = 1'b1;
+      end else if (settled && fill_ns[n][i + 1] - fill_ns[n][i] > longest_ns) begin
+        fail($sformatf("port %0d: rx_fill stays %0d for %0.2f ns from %0.1f ns with equal thresholds", n,
+                       fill_level[n][i], fill_ns[n][i + 1] - fill_ns[n][i], fill_ns[n][i]));
+      end
     end
   endfunction
 
--- tb/ibuf_tb_tests.svh
+++ tb/ibuf_tb_tests.svh
@@ -815,6 +815,7 @@
   report_stored_rate();
   check_fill_levels(start_ns, stop_ns);
   admission_limit();
+  fill_sweep();
 endtask
 
 // -----------------------------------------------------------------------------
@@ -992,6 +993,107 @@
   check_fill_levels(start_ns, stop_ns);
 endtask
 
+// -----------------------------------------------------------------------------
+// Reference sweep of the fill band
+// -----------------------------------------------------------------------------
+// Port 0 sends 256-byte frames at line rate and starts none while rx_fill
+// reads 3, so its occupancy sweeps across FILL3 while ports 1 to 3 keep every
+// region stored. Their fill thresholds lie above 256, so their rx_fill stays 0.
+localparam int      SWEEP_FILL [3]     = '{40, 80, 160};
+localparam int      SWEEP_LENGTH       = 256;
+localparam realtime SWEEP_NS           = 7000.0;
+localparam int      SWEEP_PERIODS_MIN  = 6;
+localparam real     SWEEP_RATE_LOW     = 4.3;
+localparam real     SWEEP_RATE_HIGH    = 6.5;
+
+task automatic fill_sweep();
+  int      release_rows = SWEEP_FILL[2] - fill_band(SWEEP_FILL[2]);
+  int      first_change;
+  int      rises [$];
+  int      changes;
+  int      leave_low  = REGION_ROWS;
+  int      leave_high = 0;
+  int      leaves     = 0;
+  real     cycles;
+  real     rate;
+  realtime start_ns;
+  realtime stop_ns;
+
+  for (int n = 0; n < PORTS; n++) begin
+    write_admit(n, FLOOR_ROWS);
+    for (int level = 1; level <= 3; level++) begin
+      bench_fill[n][level - 1] = (n == 0) ? SWEEP_FILL[level - 1] : 300;
+      apb_write(fill_address(n, level), 32'(bench_fill[n][level - 1]));
+    end
+  end
+  wait_config("fill sweep");
+
+  start_ns     = $realtime;
+  first_change = fill_ns[0].size();
+  for (int n = 1; n < PORTS; n++) begin
+    fill_line_rate(n, SWEEP_NS + 300.0, 1518, 1518);
+  end
+
+  // Port 0 is fed one frame ahead, so no frame is left unsent at the end
+  mac_pause[0]     = 1'b1;
+  mac_line_rate[0] = 1'b1;
+  while ($realtime < start_ns + SWEEP_NS) begin
+    if (mac_queue[0].size() == 0) begin
+      void'(send_frame(0, SWEEP_LENGTH));
+    end
+    @(posedge rx_clk[0]);
+  end
+  stop_ns      = $realtime;
+  mac_pause[0] = 1'b0;
+  settle_and_count("fill sweep");
+
+  // Rate over whole periods, from the first rise to 3 to the last
+  for (int i = first_change; i < fill_ns[0].size() && fill_ns[0][i] <= stop_ns; i++) begin
+    if (fill_level[0][i] == 3) begin
+      rises.push_back(i);
+    end
+  end
+  if (rises.size() < SWEEP_PERIODS_MIN + 1) begin
+    fail($sformatf("fill sweep: rx_fill of port 0 rises to 3 only %0d times", rises.size()));
+    return;
+  end
+  changes = rises[$] - rises[0];
+  cycles  = (fill_ns[0][rises[$]] - fill_ns[0][rises[0]]) / core_period_ns;
+  rate    = 1000.0 * changes / cycles;
+  $display("fill sweep: %0d rx_fill changes in %0d periods over %0.0f core cycles", changes, rises.size() - 1, cycles);
+  $display("FIGURE fill_changes_per_1000 %0.1f", rate);
+  if (rate < SWEEP_RATE_LOW || rate > SWEEP_RATE_HIGH) begin
+    fail($sformatf("fill sweep: %0.1f rx_fill changes per 1,000 core cycles, outside %0.1f to %0.1f", rate,
+                   SWEEP_RATE_LOW, SWEEP_RATE_HIGH));
+  end
+
+  // Switch point: the occupancy falls by at most two rows a cycle, so the
+  // edge before the decision still holds FILL3 - 23 or more
+  for (int i = rises[0] + 1; i <= rises[$]; i++) begin
+    int low;
+    int high;
+    if (fill_level[0][i - 1] != 3) begin
+      continue;
+    end
+    low  = boards[0].occupancy_min(fill_decision_low(fill_ns[0][i]), fill_decision_high(fill_ns[0][i]));
+    high = boards[0].occupancy_max(fill_decision_low(fill_ns[0][i]), fill_decision_high(fill_ns[0][i]));
+    leaves++;
+    leave_low  = (low < leave_low) ? low : leave_low;
+    leave_high = (high > leave_high) ? high : leave_high;
+    if (low > release_rows) begin
+      fail($sformatf("fill sweep: rx_fill leaves 3 at %0.1f ns with occupancy at least %0d rows, FILL3 - 24 is %0d",
+                     fill_ns[0][i], low, release_rows));
+    end
+    if (high <= release_rows) begin
+      fail($sformatf("fill sweep: rx_fill leaves 3 at %0.1f ns with occupancy at most %0d rows, FILL3 - 24 is %0d",
+                     fill_ns[0][i], high, release_rows));
+    end
+  end
+  $display("fill sweep: rx_fill leaves 3 %0d times, occupancy bounds at the decision %0d to %0d rows", leaves,
+           leave_low, leave_high);
+  check_fill_levels(start_ns, stop_ns);
+endtask
+
 // =============================================================================
 // APB registers
 // =============================================================================
@@ -1298,6 +1400,7 @@
     fail("output beat while idle");
   end
   fill_steps();
+  fill_bands();
   check_counters("idle");
 endtask
 
@@ -1328,6 +1431,98 @@
   end
 endtask
 
+// Bands of small, equal and unordered thresholds. Every region fills to about
+// 80 rows under line rate on all ports and then drains. Thresholds of 1 to 24
+// are held until the region is empty, and equal thresholds fall in three
+// single steps once their band is left. The second round takes 24 and 25, the
+// two sides of the band's bend, and equal thresholds just above the lowest
+// peak of the first round, which the occupancy touches for a few cycles.
+localparam int BAND_FILL [PORTS][3] = '{'{1, 23, 300}, '{40, 40, 40}, '{23, 23, 23}, '{48, 300, 12}};
+localparam int BAND_PEAK [PORTS]    = '{2, 3, 3, 2};
+localparam int EDGE_FILL [2][3]     = '{'{24, 24, 24}, '{25, 25, 25}};
+localparam int TOUCH_ABOVE [2]      = '{1, 3};
+
+task automatic fill_bands();
+  int fills [PORTS][3];
+  int peaks [PORTS];
+  int lowest_peak [PORTS];
+  int highest_peak [PORTS];
+
+  fill_band_round("fill bands", BAND_FILL, BAND_PEAK, lowest_peak, highest_peak);
+  for (int n = 0; n < PORTS; n++) begin
+    int touch = lowest_peak[n] + TOUCH_ABOVE[n % 2];
+    fills[n] = (n < 2) ? EDGE_FILL[n] : '{touch, touch, touch};
+    peaks[n] = (n < 2) ? 3 : -1;
+  end
+  fill_band_round("fill edges", fills, peaks, lowest_peak, highest_peak);
+endtask
+
+// A peak of -1 accepts 0 or 3, for a touch that the bounds cannot prove
+task automatic fill_band_round(input string what, input int fills [PORTS][3], input int peaks [PORTS],
+                               output int lowest_peak [PORTS], output int highest_peak [PORTS]);
+  int      first [PORTS];
+  realtime start_ns;
+  realtime stop_ns;
+
+  for (int n = 0; n < PORTS; n++) begin
+    fill_expect[n] = -1;
+    for (int level = 1; level <= 3; level++) begin
+      bench_fill[n][level - 1] = fills[n][level - 1];
+      apb_write(fill_address(n, level), 32'(fills[n][level - 1]));
+    end
+  end
+  wait_config(what);
+  #50;
+
+  start_ns = $realtime;
+  for (int n = 0; n < PORTS; n++) begin
+    first[n] = fill_ns[n].size();
+    fill_line_rate(n, 600.0, 1518, 1518);
+  end
+  settle_and_count(what);
+  stop_ns = $realtime;
+  check_fill_levels(start_ns, stop_ns);
+
+  // Peak reached, then single steps down to 0, each shown for two rx edges
+  for (int n = 0; n < PORTS; n++) begin
+    int peak  = first[n];
+    int level;
+    int above = 0;
+    lowest_peak[n]  = boards[n].occupancy_min(edge_index(start_ns), edge_index(start_ns));
+    highest_peak[n] = boards[n].occupancy_max(edge_index(start_ns), edge_index(start_ns));
+    for (int k = edge_index(start_ns); k <= edge_index(stop_ns); k++) begin
+      int low  = boards[n].occupancy_min(k, k);
+      int high = boards[n].occupancy_max(k, k);
+      lowest_peak[n]  = (low > lowest_peak[n]) ? low : lowest_peak[n];
+      highest_peak[n] = (high > highest_peak[n]) ? high : highest_peak[n];
+      above += (high >= fills[n][2]);
+    end
+    for (int i = first[n]; i < fill_ns[n].size(); i++) begin
+      if (fill_level[n][i] > fill_level[n][peak]) begin
+        peak = i;
+      end
+    end
+    level = (fill_ns[n].size() > first[n]) ? fill_level[n][peak] : 0;
+    if ((peaks[n] >= 0 && level != peaks[n]) || (peaks[n] < 0 && level != 0 && level != 3)) begin
+      fail($sformatf("%s: port %0d peaks at rx_fill %0d, expected %s", what, n, level,
+                     (peaks[n] >= 0) ? $sformatf("%0d", peaks[n]) : "0 or 3"));
+      continue;
+    end
+    for (int i = fill_ns[n].size() - 1; i > peak && fill_level[n][i] < fill_level[n][i - 1]; i--) begin
+      if (i + 1 < fill_ns[n].size() && fill_ns[n][i + 1] - fill_ns[n][i] < 2 * RX_PERIOD_NS - 0.01) begin
+        fail($sformatf("%s: port %0d shows rx_fill %0d for only %0.2f ns", what, n, fill_level[n][i],
+                       fill_ns[n][i + 1] - fill_ns[n][i]));
+      end
+    end
+    if (fill_ns[n].size() > first[n] && fill_level[n][$] != 0) begin
+      fail($sformatf("%s: port %0d ends at rx_fill %0d with its region empty", what, n, fill_level[n][$]));
+    end
+    $display("%s: port %0d thresholds %0d %0d %0d, occupancy peak %0d to %0d rows, at most %0d edges at FILL3 or above",
+             what, n, fills[n][0], fills[n][1], fills[n][2], lowest_peak[n], highest_peak[n], above);
+    $display("%s: port %0d rx_fill peaks at %0d", what, n, level);
+  end
+endtask
+
 // =============================================================================
 // Core reset in mid-traffic
 // =============================================================================
