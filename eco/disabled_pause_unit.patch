--- tb/unit/fill_status_tb.sv
+++ tb/unit/fill_status_tb.sv
@@ -34,6 +34,7 @@
   logic                 core_reset_n;
   logic                 rx_core_reset_n;
   logic [FREE_BITS-1:0] region_free = FREE_BITS'(REGION_DEPTH);
+  logic                 port_enable = 1'b1;
   logic [FREE_BITS-1:0] fill_threshold [3];
   logic [1:0]           rx_fill;
 
@@ -54,6 +55,7 @@
     .core_clk            (core_clk),
     .core_reset_n        (core_reset_n),
     .region_free         (region_free),
+    .cfg_enable          (port_enable),
     .cfg_fill_threshold1 (fill_threshold[0]),
     .cfg_fill_threshold2 (fill_threshold[1]),
     .cfg_fill_threshold3 (fill_threshold[2]),
@@ -109,13 +111,15 @@
     return count;
   endfunction
 
-  int    ref_target = 0;
-  int    ref_level  = 0;
+  int    ref_target = 3;
+  int    ref_level  = 3;
   int    ref_age    = HOLD_CYCLES;
   step_t steps [$];
 
   // The level follows the target of the cycle before, one step at a time,
-  // and a step waits until the last one is three cycles old
+  // and a step waits until the last one is three cycles old. A core reset
+  // starts both at 3, and a disabled port counts every threshold as reached
+  // and held.
   always @(posedge core_clk) begin
     threshold_set_t set;
     int             rows;
@@ -129,8 +133,8 @@
     foreach (set[i]) set[i] = int'(fill_threshold[i]);
 
     if (core_reset_n !== 1'b1) begin
-      ref_target = 0;
-      ref_level  = 0;
+      ref_target = 3;
+      ref_level  = 3;
       ref_age    = HOLD_CYCLES;
     end else begin
       if (ref_age < HOLD_CYCLES) ref_age++;
@@ -145,8 +149,8 @@
       end
       ref_level = next_level;
 
-      reached = reached_count(rows, set);
-      held    = held_count(rows, set);
+      reached = port_enable ? reached_count(rows, set) : 3;
+      held    = port_enable ? held_count(rows, set) : 3;
       if (reached > ref_target) begin
         ref_target = reached;
       end else if (held < ref_target) begin
@@ -156,6 +160,26 @@
   end
 
   // ===========================================================================
+  // Core state against the reference
+  // ===========================================================================
+  longint state_cycles = 0;
+
+  function automatic logic [1:0] gray(int level);
+    return {level[1], level[1] ^ level[0]};
+  endfunction
+
+  // Compared half a cycle after the edge that loads them
+  always @(negedge core_clk) begin
+    if (core_edges > 0) begin
+      state_cycles++;
+      if (dut.target !== 2'(ref_target) || dut.level !== 2'(ref_level) || dut.level_code !== gray(ref_level)) begin
+        fail($sformatf("core cycle %0d: target %0d, level %0d, level_code %b, reference %0d, %0d, %b", core_edges,
+                       dut.target, dut.level, dut.level_code, ref_target, ref_level, gray(ref_level)));
+      end
+    end
+  end
+
+  // ===========================================================================
   // rx_fill against the reference
   // ===========================================================================
   bit      core_down        = 1'b0;
@@ -172,6 +196,9 @@
   longint  shortest_show    = 1000;
   int      release_edge     = 0;
   int      release_worst    = 0;
+  bit      hold_pause       = 1'b0;
+  longint  pause_samples    = 0;
+  longint  pause_first      = 0;
 
   always @(negedge core_rst_n) begin
     core_down      = 1'b1;
@@ -179,12 +206,12 @@
     steps.delete();
   end
 
-  // The level starts from 0 after the release, and rx_fill leaves the pause
-  // code only once the synchronizer has passed it
+  // The level starts from 3 after the release, so rx_fill keeps the pause
+  // code until the core steps down
   always @(posedge core_rst_n) begin
     core_down      = 1'b0;
     edges_released = 0;
-    shown          = 0;
+    shown          = 3;
     shown_edge     = -1;
     release_edge   = 0;
   end
@@ -209,6 +236,11 @@
     int  seen;
     real latency;
 
+    if (hold_pause) begin
+      pause_samples++;
+      if (rx_fill !== 2'd3) fail($sformatf("rx_fill %0d while the pause must hold", rx_fill));
+    end
+
     if (core_down) begin
       if (edges_in_reset >= 1 && rx_fill !== 2'd3) begin
         fail($sformatf("rx_fill %0d at rx edge %0d of core reset", rx_fill, edges_in_reset));
@@ -273,9 +305,11 @@
   // ===========================================================================
   int current_rows = 0;
   bit trace_on     = 1'b0;
-  int trace       [$];
-  int sweep_rises [$];
-  int sweep_falls [$];
+  int trace        [$];
+  int level_trace  [$];
+  int target_trace [$];
+  int sweep_rises  [$];
+  int sweep_falls  [$];
 
   function automatic void set_thresholds(int first, int second, int third);
     fill_threshold[0] = FREE_BITS'(first);
@@ -396,8 +430,9 @@
       rx_ceiling  = 3;
     endtask
 
-    static task automatic restart(int first, int second, int third);
+    static task automatic restart(int first, int second, int third, bit enable = 1'b1);
       set_thresholds(first, second, third);
+      port_enable = enable;
       reset_core();
       settle();
     endtask
@@ -420,7 +455,7 @@
     // Segments of four kinds: a free walk, a dither across one threshold's
     // band, a jump and hold, and a toggle between two values
 
-    static task automatic walk(int cycles, bit rewrite, bit resets = 1'b0);
+    static task automatic walk(int cycles, bit rewrite, bit resets = 1'b0, bit toggles = 1'b0);
       int occupancy;
       int done;
       int length;
@@ -464,6 +499,7 @@
           if (occupancy < 0) occupancy = 0;
           if (occupancy > REGION_DEPTH) occupancy = REGION_DEPTH;
           if (rewrite && pick(0, 255) == 0) random_thresholds();
+          if (toggles && pick(0, 23) == 0) port_enable = !port_enable;
 
           rows(occupancy, 1);
           if (trace_on) trace.push_back(int'(rx_fill));
@@ -1040,6 +1076,275 @@
       end
     endtask
 
+    // =========================================================================
+    // Disabled port
+    // =========================================================================
+    // A trace holds the target and the level after each edge, where edge 1
+    // takes the inputs written when it starts. A target that moves at edge 1
+    // gives steps at edges 2, 5, 8 and so on.
+    static task automatic trace_levels(int cycles, int change_at = -1, bit enable = 1'b0);
+      level_trace.delete();
+      target_trace.delete();
+      for (int cycle = 0; cycle < cycles; cycle++) begin
+        if (cycle == change_at) port_enable = enable;
+        @(negedge core_clk);
+        level_trace.push_back(int'(dut.level));
+        target_trace.push_back(int'(dut.target));
+      end
+    endtask
+
+    static function automatic int grid_steps(int edge_number);
+      return (edge_number >= 2) ? (edge_number - 2) / HOLD_CYCLES + 1 : 0;
+    endfunction
+
+    static function automatic int at_most_three(int count);
+      return (count < 3) ? count : 3;
+    endfunction
+
+    // The level leaves its start by out steps and returns by back steps, all
+    // on that grid
+    static function automatic void expect_trace(int start, int direction, int out, int back, string what);
+      int taken;
+      int expected;
+
+      foreach (level_trace[index]) begin
+        taken    = grid_steps(index + 1);
+        expected = (taken <= out) ? taken : out - ((taken - out < back) ? taken - out : back);
+        expected = start + direction * expected;
+        if (level_trace[index] != expected) begin
+          fail($sformatf("%s: level %0d after edge %0d, expected %0d", what, level_trace[index], index + 1, expected));
+          return;
+        end
+      end
+    endfunction
+
+    static function automatic void expect_target(int edge_number, int level, string what);
+      if (target_trace[edge_number - 1] != level) begin
+        fail($sformatf("%s: target %0d after edge %0d, expected %0d", what, target_trace[edge_number - 1],
+                       edge_number, level));
+      end
+    endfunction
+
+    static function automatic void begin_pause();
+      hold_pause  = 1'b1;
+      pause_first = pause_samples;
+    endfunction
+
+    static function automatic void end_pause(string what);
+      hold_pause = 1'b0;
+      if (pause_samples - pause_first < 20) begin
+        fail($sformatf("%s: pause checked at %0d rx samples only", what, pause_samples - pause_first));
+      end
+    endfunction
+
+    static task automatic disabled_in_climb();
+      begin_test("disabled_during_climb");
+      for (int disabled_at = 1; disabled_at <= 7; disabled_at++) begin
+        restart(40, 80, 100);
+        rows(80, 0);
+        trace_levels(16, disabled_at - 1, 1'b0);
+        expect_target(disabled_at, 3, $sformatf("disabled at edge %0d of the climb to 2", disabled_at));
+        expect_trace(0, 1, 3, 0, $sformatf("disabled at edge %0d of the climb to 2", disabled_at));
+        expect_fill(3, "after the climb");
+      end
+      end_test();
+    endtask
+
+    // A step that is due at the first disabled edge (2, 5 or 8) is still taken
+    static task automatic disabled_in_fall();
+      int steps_down;
+
+      begin_test("disabled_during_fall");
+      for (int disabled_at = 1; disabled_at <= 10; disabled_at++) begin
+        restart(40, 80, 100);
+        rows(110, 1);
+        expect_fill(3, "110 rows");
+        rows(0, 0);
+        trace_levels(24, disabled_at - 1, 1'b0);
+        steps_down = at_most_three(grid_steps(disabled_at));
+        expect_target(disabled_at, 3, $sformatf("disabled at edge %0d of the fall", disabled_at));
+        expect_trace(3, -1, steps_down, steps_down, $sformatf("disabled at edge %0d of the fall", disabled_at));
+        expect_fill(3, "climbed back");
+      end
+      end_test();
+    endtask
+
+    static task automatic enabled_empty();
+      threshold_set_t sets [$];
+      int             zeros;
+
+      sets = '{'{40, 80, 100}, '{0, 80, 100}, '{100, 0, 0}, '{0, 0, 0}, '{24, 280, 1}};
+      begin_test("enabled_empty_region");
+      foreach (sets[index]) begin
+        zeros = 0;
+        foreach (sets[index][i]) zeros += int'(sets[index][i] == 0);
+        restart(sets[index][0], sets[index][1], sets[index][2], 1'b0);
+        expect_fill(3, "disabled");
+        port_enable = 1'b1;
+        trace_levels(16);
+        expect_trace(3, -1, 3 - zeros, 0, $sformatf("enabled with %0d thresholds of 0", zeros));
+        expect_fill(zeros, "enabled");
+      end
+      end_test();
+    endtask
+
+    static task automatic enabled_occupied();
+      int occupancies [$] = '{0, 16, 17, 40, 56, 57, 76, 77, 80, 100, 256};
+      int levels      [$] = '{0, 0, 1, 1, 1, 2, 2, 3, 3, 3, 3};
+      int expected;
+
+      begin_test("enabled_occupied_region");
+      foreach (occupancies[index]) begin
+        restart(40, 80, 100, 1'b0);
+        rows(occupancies[index], 1);
+        expect_fill(3, $sformatf("disabled at %0d rows", occupancies[index]));
+        port_enable = 1'b1;
+        expect_fill(levels[index], $sformatf("enabled at %0d rows", occupancies[index]));
+      end
+
+      // Every threshold is held at 80 rows
+      restart(40, 80, 100, 1'b0);
+      rows(80, 1);
+      expect_fill(3, "disabled at 80 rows");
+      begin_pause();
+      port_enable = 1'b1;
+      rows(80, 300);
+      for (int occupancy = 79; occupancy >= 77; occupancy--) rows(occupancy, SLOW_HOLD);
+      end_pause("enabled at 80 rows, down to 77");
+      for (int occupancy = 76; occupancy >= 0; occupancy--) begin
+        rows(occupancy, SLOW_HOLD);
+        expected = (occupancy >= 57) ? 2 : (occupancy >= 17) ? 1 : 0;
+        if (rx_fill !== 2'(expected)) begin
+          fail($sformatf("falling at %0d rows: rx_fill %0d, expected %0d", occupancy, rx_fill, expected));
+        end
+      end
+      end_test();
+    endtask
+
+    // The enable and the thresholds of one transfer reach the unit together
+    static task automatic enabled_with_thresholds();
+      begin_test("enabled_with_new_thresholds");
+      restart(300, 300, 300, 1'b0);
+      rows(150, 1);
+      expect_fill(3, "disabled at 150 rows");
+      set_thresholds(64, 128, 192);
+      trace_levels(12, 0, 1'b1);
+      expect_target(1, 2, "enabled with 64, 128 and 192");
+      expect_trace(3, -1, 1, 0, "enabled with 64, 128 and 192");
+      expect_fill(2, "enabled with 64, 128 and 192 at 150 rows");
+
+      set_thresholds(300, 300, 300);
+      trace_levels(12, 0, 1'b0);
+      expect_target(1, 3, "disabled with 300");
+      expect_fill(3, "disabled with 300 at 150 rows");
+      end_test();
+    endtask
+
+    static task automatic core_reset_disabled();
+      begin_test("core_reset_while_disabled");
+      for (int length = 16; length <= 19; length++) begin
+        restart(40, 80, 100);
+        rows(50, 1);
+        expect_fill(1, "50 rows");
+        port_enable = 1'b0;
+        expect_fill(3, "disabled");
+        begin_pause();
+        reset_core(length);
+        rows(0, 300);
+        end_pause($sformatf("reset of %0d cycles while disabled", length));
+        port_enable = 1'b1;
+        trace_levels(16);
+        expect_trace(3, -1, 3, 0, "enabled after the release");
+        expect_fill(0, "enabled after the release");
+      end
+      end_test();
+    endtask
+
+    // The core's copy of the configuration resets with the port disabled, and
+    // the first transfer after the release enables it again
+    static task automatic core_reset_enabled();
+      int occupancies [4] = '{0, 40, 80, 110};
+
+      begin_test("core_reset_while_enabled");
+      for (int level = 0; level <= 3; level++) begin
+        restart(40, 80, 100);
+        rows(occupancies[level], 1);
+        expect_fill(level, "before the reset");
+        port_enable = 1'b0;
+        reset_core(16 + level);
+        begin_pause();
+        rows(0, 60);
+        end_pause($sformatf("reset at level %0d", level));
+        port_enable = 1'b1;
+        trace_levels(16);
+        expect_trace(3, -1, 3, 0, "first transfer after the release");
+        expect_fill(0, "first transfer after the release");
+      end
+      end_test();
+    endtask
+
+    // The enable is held at either value through the reset. Held at 1, which
+    // the unit allows but the partition does not, it lets the level fall from
+    // the second edge after the release.
+    static task automatic first_cycle_after_reset();
+      int occupancies [4] = '{0, 40, 80, 110};
+
+      begin_test("first_cycle_after_core_reset");
+      for (int level = 0; level <= 3; level++) begin
+        for (int enable = 0; enable <= 1; enable++) begin
+          restart(40, 80, 100);
+          rows(occupancies[level], 1);
+          expect_fill(level, "before the reset");
+          port_enable = 1'(enable);
+          reset_core(16 + 2 * level + enable);
+          while (core_reset_n !== 1'b1) @(negedge core_clk);
+          if (dut.target !== 2'd3 || dut.level !== 2'd3 || dut.level_code !== 2'b10 || rx_fill !== 2'd3) begin
+            fail($sformatf("level %0d, enable %0d: target %0d, level %0d, level_code %b, rx_fill %0d in the first cycle",
+                           level, enable, dut.target, dut.level, dut.level_code, rx_fill));
+          end
+          expect_fill(3 * (1 - enable), "after the release");
+        end
+      end
+      end_test();
+    endtask
+
+    static task automatic back_to_back();
+      int steps;
+
+      begin_test("enable_disable_back_to_back");
+      for (int width = 1; width <= 9; width++) begin
+        steps = at_most_three(grid_steps(width + 1));
+
+        restart(40, 80, 100, 1'b0);
+        port_enable = 1'b1;
+        trace_levels(24, width, 1'b0);
+        expect_trace(3, -1, steps, steps, $sformatf("enabled for %0d cycles", width));
+        expect_fill(3, "disabled again");
+
+        restart(40, 80, 100);
+        port_enable = 1'b0;
+        trace_levels(24, width, 1'b1);
+        expect_trace(0, 1, steps, steps, $sformatf("disabled for %0d cycles", width));
+        expect_fill(0, "enabled again");
+      end
+
+      // Random toggles with rewrites and resets, against the reference
+      seed_random(32'd31);
+      restart(40, 80, 100);
+      walk(20000, 1'b1, 1'b1, 1'b1);
+      end_test();
+    endtask
+
+    static task automatic disabled_walk();
+      begin_test("disabled_walk");
+      restart(64, 128, 192, 1'b0);
+      begin_pause();
+      seed_random(32'd37);
+      walk(10000, 1'b1, 1'b1);
+      end_pause("disabled walk");
+      end_test();
+    endtask
+
   endclass
 
   // ===========================================================================
@@ -1069,6 +1374,16 @@
     fill_tests::case_rx_reset();
     fill_tests::steps_held();
     fill_tests::random_walks();
+    fill_tests::disabled_in_climb();
+    fill_tests::disabled_in_fall();
+    fill_tests::enabled_empty();
+    fill_tests::enabled_occupied();
+    fill_tests::enabled_with_thresholds();
+    fill_tests::core_reset_disabled();
+    fill_tests::core_reset_enabled();
+    fill_tests::first_cycle_after_reset();
+    fill_tests::back_to_back();
+    fill_tests::disabled_walk();
 
     // A run that matched few steps checked nothing
     test_name = "summary";
@@ -1081,6 +1396,8 @@
     $display("FIGURE rx_latency_worst_cycles %0.2f", latency_worst);
     $display("FIGURE rx_shortest_level_cycles %0d", shortest_show);
     $display("FIGURE core_cycles %0d", core_edges);
+    $display("FIGURE core_state_cycles_checked %0d", state_cycles);
+    $display("FIGURE rx_pause_samples_checked %0d", pause_samples);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
