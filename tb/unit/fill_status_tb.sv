// -----------------------------------------------------------------------------
// fill_status_tb.sv
// Unit testbench of port_fill_status
// -----------------------------------------------------------------------------
module fill_status_tb;
  import ibuf_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  // The core period comes from the plusarg +period_ns, which the run script
  // takes from core_clk's period_ns in design.json (or from its command
  // line). The bench holds no period of its own, and a run without the
  // plusarg ends with no verdict.
  localparam realtime RX_PERIOD_NS = 1.28;
  localparam longint  RX_HALF_PS   = 640;

  // Core edges fall on multiples of half the core period, rx edges on this
  // phase plus multiples of half the rx period. On a grid of g ps, the
  // greatest common divisor of both half periods, every rx edge lies
  // 270 mod g ps from a core edge: 10 ps at 1.0 ns (g = 20 ps), 30 ps at
  // 0.8 ns (g = 80 ps). check_phase works it out for the period of the run
  // and refuses one that brings an rx edge within 10 ps of a core edge, so
  // that no sample races a change.
  localparam realtime RX_PHASE_NS    = 0.27;
  localparam longint  RX_PHASE_PS    = 270;
  localparam longint  EDGE_MARGIN_PS = 10;

  // Core periods that the bench judges
  localparam longint PERIOD_MIN_PS = 600;
  localparam longint PERIOD_MAX_PS = 1200;

  realtime core_period_ns = 0.0;
  longint  core_period_ps = 0;
  longint  edge_margin_ps = 0;

  logic   core_clk   = 1'b0;
  logic   rx_clk     = 1'b0;
  longint core_edges = 0;
  longint rx_edges   = 0;

  function automatic longint gcd(longint a, longint b);
    while (b != 0) begin
      longint r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  // Nearest approach of an rx edge to a core edge, over one common period
  function automatic longint phase_margin_ps(longint period_ps);
    longint half   = period_ps / 2;
    longint edges  = half / gcd(half, RX_HALF_PS);
    longint margin = half;
    for (longint k = 1; k <= edges; k++) begin
      longint offset = (RX_PHASE_PS + k * RX_HALF_PS) % half;
      if (offset < margin) margin = offset;
      if (half - offset < margin) margin = half - offset;
    end
    return margin;
  endfunction

  // A half period that is not a whole picosecond would be rounded by the
  // time precision, and the clock would drift from the edges that the
  // reference counts
  function automatic void read_period();
    real period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("ERROR no core period: run the bench with +period_ns=<ns> (tb/unit/run_fill_status.sh)");
      $fatal(1);
    end
    period_ps      = core_period_ns * 1000.0;
    core_period_ps = longint'(period_ps);
    if (period_ps - core_period_ps > 0.001 || core_period_ps - period_ps > 0.001 || core_period_ps % 2 != 0) begin
      $display("ERROR core period %0.4f ns: its half period is not a whole picosecond", core_period_ns);
      $fatal(1);
    end
    if (core_period_ps < PERIOD_MIN_PS || core_period_ps > PERIOD_MAX_PS) begin
      $display("ERROR core period %0.4f ns: outside %0.1f to %0.1f ns", core_period_ns, PERIOD_MIN_PS / 1000.0,
               PERIOD_MAX_PS / 1000.0);
      $fatal(1);
    end
    edge_margin_ps = phase_margin_ps(core_period_ps);
    if (edge_margin_ps < EDGE_MARGIN_PS) begin
      $display("ERROR core period %0.4f ns: an rx edge comes within %0d ps of a core edge", core_period_ns,
               edge_margin_ps);
      $fatal(1);
    end
    core_period_ns = core_period_ps / 1000.0;
  endfunction

  initial begin
    read_period();
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  initial begin
    #(RX_PHASE_NS);
    forever #(RX_PERIOD_NS / 2) rx_clk = ~rx_clk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic                 core_rst_n = 1'b1;
  logic                 core_reset_n;
  logic                 rx_core_reset_n;
  logic [FREE_BITS-1:0] region_free = FREE_BITS'(REGION_DEPTH);
  logic                 port_enable = 1'b1;
  logic [FREE_BITS-1:0] fill_threshold [3];
  logic [1:0]           rx_fill;

  // Resets as the partition makes them
  ibuf_reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_n)
  );

  ibuf_reset_sync u_rx_core_reset (
    .clk    (rx_clk),
    .arst_n (core_rst_n),
    .rst_n  (rx_core_reset_n)
  );

  port_fill_status dut (
    .core_clk            (core_clk),
    .core_reset_n        (core_reset_n),
    .region_free         (region_free),
    .cfg_enable          (port_enable),
    .cfg_fill_threshold1 (fill_threshold[0]),
    .cfg_fill_threshold2 (fill_threshold[1]),
    .cfg_fill_threshold3 (fill_threshold[2]),
    .rx_clk              (rx_clk),
    .rx_core_reset_n     (rx_core_reset_n),
    .rx_fill             (rx_fill)
  );

  // ===========================================================================
  // Verdict bookkeeping
  // ===========================================================================
  string test_name    = "startup";
  int    errors       = 0;
  int    test_errors  = 0;
  int    tests_run    = 0;
  int    failed_tests = 0;

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= 12) begin
      $display("ERROR %s %0.3f ns: %s", test_name, $realtime, message);
    end
  endfunction

  // ===========================================================================
  // Reference of the fill rule
  // ===========================================================================
  localparam int BAND_ROWS   = 24;
  localparam int HOLD_CYCLES = 3;
  localparam int RX_LATENCY  = 4;

  typedef int threshold_set_t [3];

  typedef struct {
    realtime at_ns;
    int      level;
  } step_t;

  function automatic int band(int threshold);
    return (threshold < BAND_ROWS) ? threshold : BAND_ROWS;
  endfunction

  function automatic int reached_count(int rows, threshold_set_t set);
    int count = 0;
    foreach (set[i]) count += int'(rows >= set[i]);
    return count;
  endfunction

  function automatic int held_count(int rows, threshold_set_t set);
    int count = 0;
    foreach (set[i]) count += int'(rows >= set[i] || set[i] - rows < band(set[i]));
    return count;
  endfunction

  int    ref_target = 3;
  int    ref_level  = 3;
  int    ref_age    = HOLD_CYCLES;
  step_t steps [$];

  // The level follows the target of the cycle before, one step at a time,
  // and a step waits until the last one is three cycles old. A core reset
  // starts both at 3, and a disabled port counts every threshold as reached
  // and held.
  always @(posedge core_clk) begin
    threshold_set_t set;
    int             rows;
    int             reached;
    int             held;
    int             next_level;
    step_t          step;

    core_edges++;
    rows = REGION_DEPTH - int'(region_free);
    foreach (set[i]) set[i] = int'(fill_threshold[i]);

    if (core_reset_n !== 1'b1) begin
      ref_target = 3;
      ref_level  = 3;
      ref_age    = HOLD_CYCLES;
    end else begin
      if (ref_age < HOLD_CYCLES) ref_age++;
      next_level = ref_level;
      if (ref_age >= HOLD_CYCLES && ref_target > ref_level) next_level = ref_level + 1;
      if (ref_age >= HOLD_CYCLES && ref_target < ref_level) next_level = ref_level - 1;
      if (next_level != ref_level) begin
        ref_age = 0;
        step.at_ns = $realtime;
        step.level = next_level;
        steps.push_back(step);
      end
      ref_level = next_level;

      reached = port_enable ? reached_count(rows, set) : 3;
      held    = port_enable ? held_count(rows, set) : 3;
      if (reached > ref_target) begin
        ref_target = reached;
      end else if (held < ref_target) begin
        ref_target = held;
      end
    end
  end

  // ===========================================================================
  // Core state against the reference
  // ===========================================================================
  longint state_cycles = 0;

  function automatic logic [1:0] gray(int level);
    return {level[1], level[1] ^ level[0]};
  endfunction

  // Compared half a cycle after the edge that loads them
  always @(negedge core_clk) begin
    if (core_edges > 0) begin
      state_cycles++;
      if (dut.target !== 2'(ref_target) || dut.level !== 2'(ref_level) || dut.level_code !== gray(ref_level)) begin
        fail($sformatf("core cycle %0d: target %0d, level %0d, level_code %b, reference %0d, %0d, %b", core_edges,
                       dut.target, dut.level, dut.level_code, ref_target, ref_level, gray(ref_level)));
      end
    end
  end

  // ===========================================================================
  // rx_fill against the reference
  // ===========================================================================
  bit      core_down        = 1'b0;
  int      edges_in_reset   = 0;
  int      edges_released   = 1000;
  int      shown            = 0;
  longint  shown_edge       = -1;
  realtime rx_edge_ns       = 0.0;
  int      rx_floor         = 0;
  int      rx_ceiling       = 3;
  int      rx_changes       = 0;
  int      matched_steps    = 0;
  real     latency_worst    = 0.0;
  longint  shortest_show    = 1000;
  int      release_edge     = 0;
  int      release_worst    = 0;
  bit      hold_pause       = 1'b0;
  longint  pause_samples    = 0;
  longint  pause_first      = 0;

  always @(negedge core_rst_n) begin
    core_down      = 1'b1;
    edges_in_reset = 0;
    steps.delete();
  end

  // The level starts from 3 after the release, so rx_fill keeps the pause
  // code until the core steps down
  always @(posedge core_rst_n) begin
    core_down      = 1'b0;
    edges_released = 0;
    shown          = 3;
    shown_edge     = -1;
    release_edge   = 0;
  end

  always @(posedge rx_clk) begin
    rx_edges++;
    rx_edge_ns = $realtime;
    if (edges_in_reset < 1000) edges_in_reset++;
    if (edges_released < 1000) edges_released++;
  end

  function automatic void check_late();
    while (steps.size() > 0 && rx_edge_ns + RX_PERIOD_NS > steps[0].at_ns + RX_LATENCY * RX_PERIOD_NS + 0.0005) begin
      fail($sformatf("step to %0d taken at %0.3f ns not on rx_fill within %0d rx cycles", steps[0].level,
                     steps[0].at_ns, RX_LATENCY));
      steps.pop_front();
    end
  endfunction

  // rx edges in any stretch of HOLD_CYCLES core cycles, none of them on its
  // ends (check_phase)
  function automatic longint shortest_allowed();
    longint edges = HOLD_CYCLES * core_period_ps / (2 * RX_HALF_PS);
    return (edges > 1) ? edges : 1;
  endfunction

  // Sampled at the falling rx edge, half a cycle after rx_fill can change
  function automatic void check_rx_fill();
    int  seen;
    real latency;

    if (hold_pause) begin
      pause_samples++;
      if (rx_fill !== 2'd3) fail($sformatf("rx_fill %0d while the pause must hold", rx_fill));
    end

    if (core_down) begin
      if (edges_in_reset >= 1 && rx_fill !== 2'd3) begin
        fail($sformatf("rx_fill %0d at rx edge %0d of core reset", rx_fill, edges_in_reset));
      end
      return;
    end

    if (edges_released <= 2 && rx_fill !== 2'd3) begin
      fail($sformatf("rx_fill %0d at rx edge %0d after core reset", rx_fill, edges_released));
    end
    if (edges_released <= 2 || (edges_released <= 4 && rx_fill === 2'd3)) begin
      check_late();
      return;
    end
    if (release_edge == 0) begin
      release_edge = edges_released;
      if (release_edge > release_worst) release_worst = release_edge;
    end

    if ($isunknown(rx_fill)) begin
      fail("rx_fill unknown");
      return;
    end
    seen = int'(rx_fill);

    if (seen != shown) begin
      rx_changes++;
      if (steps.size() == 0) begin
        fail($sformatf("rx_fill moved from %0d to %0d with no step in the core", shown, seen));
      end else if (steps[0].level != seen) begin
        fail($sformatf("rx_fill moved from %0d to %0d, the core stepped to %0d", shown, seen, steps[0].level));
      end else if (steps[0].at_ns > rx_edge_ns) begin
        fail($sformatf("rx_fill showed %0d before the core took the step", seen));
      end else begin
        latency = (rx_edge_ns - steps[0].at_ns) / RX_PERIOD_NS;
        if (latency > latency_worst) latency_worst = latency;
        matched_steps++;
        steps.pop_front();
      end

      // A level held three core cycles spans at least shortest_allowed rx
      // edges: 2 at 1.0 ns (3 ns against 1.28 ns), 1 at 0.8 ns (2.4 ns)
      if (shown_edge >= 0) begin
        if (rx_edges - shown_edge < shortest_show) shortest_show = rx_edges - shown_edge;
        if (rx_edges - shown_edge < shortest_allowed()) begin
          fail($sformatf("rx_fill showed %0d for %0d rx cycles, a level held %0d core cycles spans at least %0d",
                         shown, rx_edges - shown_edge, HOLD_CYCLES, shortest_allowed()));
        end
      end
      shown      = seen;
      shown_edge = rx_edges;
    end

    if (seen < rx_floor || seen > rx_ceiling) begin
      fail($sformatf("rx_fill %0d outside %0d to %0d", seen, rx_floor, rx_ceiling));
    end
    check_late();
  endfunction

  always @(negedge rx_clk) check_rx_fill();

  // ===========================================================================
  // Test state
  // ===========================================================================
  int current_rows = 0;
  bit trace_on     = 1'b0;
  int trace        [$];
  int level_trace  [$];
  int target_trace [$];
  int sweep_rises  [$];
  int sweep_falls  [$];

  function automatic void set_thresholds(int first, int second, int third);
    fill_threshold[0] = FREE_BITS'(first);
    fill_threshold[1] = FREE_BITS'(second);
    fill_threshold[2] = FREE_BITS'(third);
  endfunction

  // ===========================================================================
  // Random source
  // ===========================================================================
  // A generator of its own keeps the walks the same on every simulator
  int unsigned seed         = 1;
  int unsigned random_state = 32'h2545_f491;

  function automatic void seed_random(int unsigned value);
    random_state = (value * 32'h9e37_79b9) ^ 32'h2545_f491;
    if (random_state == 0) random_state = 32'h2545_f491;
  endfunction

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic int random_threshold();
    case (pick(0, 7))
      0:       return 0;
      1:       return pick(1, BAND_ROWS);
      2:       return pick(REGION_DEPTH - 30, REGION_DEPTH);
      3:       return pick(REGION_DEPTH + 1, REGION_DEPTH + BAND_ROWS + 2);
      4:       return pick(REGION_DEPTH + 1, (1 << FREE_BITS) - 1);
      default: return pick(0, REGION_DEPTH);
    endcase
  endfunction

  function automatic void random_thresholds();
    int value;
    if (pick(0, 4) == 0) begin
      value = random_threshold();
      set_thresholds(value, value, value);
    end else begin
      set_thresholds(random_threshold(), random_threshold(), random_threshold());
    end
  endfunction

  // Tasks sit in a class because Verilator inlines a module task at every
  // call, which made the build take over 25 s. Class methods are compiled once.
  class fill_tests;

    // =========================================================================
    // Stimulus
    // =========================================================================
    // Every task starts and ends at a falling core edge, so inputs change half
    // a cycle away from the edge that takes them

    static task automatic rows(int occupancy, int cycles = 1);
      current_rows = occupancy;
      region_free  = FREE_BITS'(REGION_DEPTH - occupancy);
      repeat (cycles) @(negedge core_clk);
    endtask

    // The region is lost in a core reset, so it reads empty afterwards
    static task automatic reset_core(int cycles = 20);
      core_rst_n   = 1'b0;
      current_rows = 0;
      region_free  = FREE_BITS'(REGION_DEPTH);
      repeat (cycles) @(negedge core_clk);
      core_rst_n = 1'b1;
    endtask

    static task automatic settle();
      repeat (HOLD_CYCLES + 1) @(negedge core_clk);
      for (int cycle = 0; cycle < 200; cycle++) begin
        if (!core_down && edges_released > 6 && ref_level == ref_target && ref_age >= HOLD_CYCLES
            && steps.size() == 0) begin
          return;
        end
        @(negedge core_clk);
      end
      fail("level still moving 200 cycles after the last input change");
    endtask

    static task automatic expect_fill(int level, string what);
      settle();
      if (rx_fill !== 2'(level)) begin
        fail($sformatf("%s: rx_fill %0d, expected %0d", what, rx_fill, level));
      end
      if (ref_level != level) begin
        fail($sformatf("%s: reference level %0d, expected %0d", what, ref_level, level));
      end
    endtask

    static function automatic void expect_steps(int first, int count, string what);
      if (matched_steps - first != count) begin
        fail($sformatf("%s took %0d steps, expected %0d", what, matched_steps - first, count));
      end
    endfunction

    static task automatic wait_level(int level);
      for (int cycle = 0; cycle < 50; cycle++) begin
        if (ref_level == level) return;
        @(negedge core_clk);
      end
      fail($sformatf("reference never reached level %0d", level));
    endtask

    static task automatic begin_test(string name);
      test_name   = name;
      test_errors = 0;
      tests_run++;
      rx_floor    = 0;
      rx_ceiling  = 3;
    endtask

    static task automatic restart(int first, int second, int third, bit enable = 1'b1);
      set_thresholds(first, second, third);
      port_enable = enable;
      reset_core();
      settle();
    endtask

    static task automatic end_test();
      settle();
      rx_floor   = 0;
      rx_ceiling = 3;
      if (test_errors == 0) begin
        $display("TEST %-30s PASS", test_name);
      end else begin
        $display("TEST %-30s FAIL (%0d errors)", test_name, test_errors);
        failed_tests++;
      end
    endtask

    // =========================================================================
    // Occupancy walk
    // =========================================================================
    // Segments of four kinds: a free walk, a dither across one threshold's
    // band, a jump and hold, and a toggle between two values

    static task automatic walk(int cycles, bit rewrite, bit resets = 1'b0, bit toggles = 1'b0);
      int occupancy;
      int done;
      int length;
      int mode;
      int centre;
      int other;
      int period;
      int step;
      int ordered [$];

      occupancy = current_rows;
      done      = 0;
      while (done < cycles) begin
        length = pick(20, 400);
        mode   = pick(0, 3);
        if (rewrite && pick(0, 2) == 0) random_thresholds();
        if (resets && pick(0, 40) == 0) begin
          reset_core(pick(16, 40));
          occupancy = 0;
        end
        ordered.delete();
        foreach (fill_threshold[i]) ordered.push_back(int'(fill_threshold[i]));
        ordered.sort();
        centre = ordered[pick(0, 2)];
        if (centre > REGION_DEPTH) centre = REGION_DEPTH;
        other  = centre - pick(0, BAND_ROWS + 4);
        period = pick(1, 5);

        for (int cycle = 0; cycle < length; cycle++) begin
          step = pick(0, 5);
          case (mode)
            0: occupancy += (step == 0) ? -2 : (step == 1) ? -1 : (step == 2) ? 0 : 1;
            1: begin
              if (occupancy > centre + 3) occupancy -= pick(0, 2);
              else if (occupancy < centre - BAND_ROWS - 3) occupancy += pick(0, 1);
              else occupancy += (step == 0) ? -2 : (step == 1) ? -1 : (step == 2) ? 0 : 1;
            end
            2: if (cycle == 0) occupancy = pick(0, REGION_DEPTH);
            default: occupancy = ((cycle / period) % 2 == 0) ? centre : other;
          endcase
          if (occupancy < 0) occupancy = 0;
          if (occupancy > REGION_DEPTH) occupancy = REGION_DEPTH;
          if (rewrite && pick(0, 255) == 0) random_thresholds();
          if (toggles && pick(0, 23) == 0) port_enable = !port_enable;

          rows(occupancy, 1);
          if (trace_on) trace.push_back(int'(rx_fill));
          done++;
        end
      end
    endtask

    // =========================================================================
    // Sweeps over every occupancy
    // =========================================================================
    localparam int SLOW_HOLD = 16;

    // A slow sweep holds each row long enough for three steps to reach rx_fill,
    // so the level at the end of a row is the one the rule settles on there
    static task automatic sweep(int first, int second, int third, int hold);
      threshold_set_t set;
      int             top;
      int             expected;
      int             last;

      set = '{first, second, third};
      restart(first, second, third);
      sweep_rises.delete();
      sweep_falls.delete();
      last = int'(rx_fill);

      for (int occupancy = 0; occupancy <= REGION_DEPTH; occupancy++) begin
        rows(occupancy, hold);
        if (hold >= SLOW_HOLD) begin
          expected = reached_count(occupancy, set);
          if (rx_fill !== 2'(expected) || ref_level != expected) begin
            fail($sformatf("rising at %0d rows: rx_fill %0d, reference %0d, rule %0d", occupancy, rx_fill,
                           ref_level, expected));
          end
          for (int level = last; level < int'(rx_fill); level++) sweep_rises.push_back(occupancy);
          last = int'(rx_fill);
        end
      end

      top = reached_count(REGION_DEPTH, set);
      for (int occupancy = REGION_DEPTH; occupancy >= 0; occupancy--) begin
        rows(occupancy, hold);
        if (hold >= SLOW_HOLD) begin
          expected = held_count(occupancy, set);
          if (expected > top) expected = top;
          if (rx_fill !== 2'(expected) || ref_level != expected) begin
            fail($sformatf("falling at %0d rows: rx_fill %0d, reference %0d, rule %0d", occupancy, rx_fill,
                           ref_level, expected));
          end
          for (int level = last; level > int'(rx_fill); level--) sweep_falls.push_back(occupancy);
          last = int'(rx_fill);
        end
      end
    endtask

    static task automatic test_sweeps();
      threshold_set_t sets [$];
      string          name;

      sets = '{'{64, 128, 192}, '{40, 80, 160}, '{100, 20, 60}, '{12, 24, 25}, '{1, 2, 3}, '{0, 128, 256},
               '{256, 256, 256}, '{50, 50, 50}, '{30, 40, 50}, '{24, 48, 72}, '{23, 47, 255}, '{257, 279, 280}};

      foreach (sets[index]) begin
        name = $sformatf("sweep_%0d_%0d_%0d", sets[index][0], sets[index][1], sets[index][2]);
        begin_test(name);
        sweep(sets[index][0], sets[index][1], sets[index][2], SLOW_HOLD);
        if (sets[index][0] == 40 && sets[index][1] == 80 && sets[index][2] == 160) begin
          if (sweep_rises.size() != 3 || sweep_falls.size() != 3) begin
            fail($sformatf("%0d rises and %0d falls, expected 3 of each", sweep_rises.size(), sweep_falls.size()));
          end else begin
            $display("FIGURE fill1_40_rises_at %0d", sweep_rises[0]);
            $display("FIGURE fill2_80_rises_at %0d", sweep_rises[1]);
            $display("FIGURE fill3_160_rises_at %0d", sweep_rises[2]);
            $display("FIGURE fill3_160_falls_at %0d", sweep_falls[0]);
            $display("FIGURE fill2_80_falls_at %0d", sweep_falls[1]);
            $display("FIGURE fill1_40_falls_at %0d", sweep_falls[2]);
          end
        end
        end_test();
      end

      // One row a cycle and one row every three cycles, against the reference only
      foreach (sets[index]) begin
        for (int hold = 1; hold <= 3; hold += 2) begin
          name = $sformatf("sweep_hold%0d_%0d_%0d_%0d", hold, sets[index][0], sets[index][1], sets[index][2]);
          begin_test(name);
          sweep(sets[index][0], sets[index][1], sets[index][2], hold);
          end_test();
        end
      end
    endtask

    // =========================================================================
    // Cases of the fill rule
    // =========================================================================
    // FILL3 = 100 swept down from above, in each of the three registers
    static task automatic case_sweep_down();
      threshold_set_t set;
      int             falls_at;
      int             returns_at;
      int             expected;

      for (int position = 0; position < 3; position++) begin
        begin_test($sformatf("case_sweep_down_100_reg%0d", position + 1));
        set = '{20, 50, 100};
        set[position] = 100;
        set[(position + 1) % 3] = 20;
        set[(position + 2) % 3] = 50;
        restart(set[0], set[1], set[2]);
        rows(110, 1);
        expect_fill(3, "above FILL3");

        falls_at = -1;
        for (int occupancy = 109; occupancy >= 60; occupancy--) begin
          rows(occupancy, occupancy == 77 ? 400 : SLOW_HOLD);
          expected = (occupancy >= 77) ? 3 : 2;
          if (rx_fill !== 2'(expected)) begin
            fail($sformatf("falling at %0d rows: rx_fill %0d, expected %0d", occupancy, rx_fill, expected));
          end
          if (falls_at < 0 && rx_fill !== 2'd3) falls_at = occupancy;
        end

        returns_at = -1;
        for (int occupancy = 61; occupancy <= 104; occupancy++) begin
          rows(occupancy, occupancy == 99 ? 400 : SLOW_HOLD);
          expected = (occupancy >= 100) ? 3 : 2;
          if (rx_fill !== 2'(expected)) begin
            fail($sformatf("rising at %0d rows: rx_fill %0d, expected %0d", occupancy, rx_fill, expected));
          end
          if (returns_at < 0 && rx_fill === 2'd3) returns_at = occupancy;
        end

        $display("FIGURE fill_100_reg%0d_leaves_3_at %0d", position + 1, falls_at);
        $display("FIGURE fill_100_reg%0d_returns_to_3_at %0d", position + 1, returns_at);
        end_test();
      end
    endtask

    // Every order of the same values gives the same rx_fill, cycle for cycle
    // Core cycles after which both clocks are back in the same phase: 32 at
    // 1.0 ns, 8 at 0.8 ns
    static function automatic longint phase_cycles();
      longint rx_ps = 2 * RX_HALF_PS;
      return rx_ps / gcd(core_period_ps, rx_ps);
    endfunction

    static task automatic case_out_of_order();
      threshold_set_t values [$];
      int             orders [6][3];
      int             first_trace [$];
      int             differences;

      values = '{'{30, 90, 150}, '{40, 50, 60}, '{20, 100, 270}, '{0, 24, 25}};
      orders = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};

      begin_test("case_out_of_order");
      foreach (values[index]) begin
        for (int order = 0; order < 6; order++) begin
          restart(values[index][orders[order][0]], values[index][orders[order][1]], values[index][orders[order][2]]);

          // The rx phase repeats every phase_cycles() core cycles
          while (core_edges % phase_cycles() != 0) @(negedge core_clk);
          seed_random(32'd100 + index);
          trace.delete();
          trace_on = 1'b1;
          walk(3000, 1'b0);
          trace_on = 1'b0;

          if (order == 0) begin
            first_trace = trace;
          end else begin
            differences = 0;
            foreach (trace[cycle]) differences += int'(trace[cycle] != first_trace[cycle]);
            if (differences != 0 || trace.size() != first_trace.size()) begin
              fail($sformatf("values %0d, %0d, %0d in order %0d: rx_fill differs in %0d of %0d cycles",
                             values[index][0], values[index][1], values[index][2], order, differences, trace.size()));
            end
          end
        end
      end
      end_test();
    endtask

    static task automatic case_equal();
      int matched_before;

      begin_test("case_equal_thresholds");
      restart(60, 60, 60);

      // One cycle at the threshold starts the whole climb
      matched_before = matched_steps;
      rows(60, 1);
      rows(59, 1);
      expect_fill(3, "one cycle at 60, then 59");
      expect_steps(matched_before, 3, "climb");

      rows(37, 300);
      expect_fill(3, "at 37 (T - 23)");
      matched_before = matched_steps;
      rows(36, 1);
      expect_fill(0, "at 36 (T - 24)");
      expect_steps(matched_before, 3, "fall");

      restart(10, 10, 10);
      rows(10, 1);
      rows(1, 1);
      expect_fill(3, "equal 10, at 1");
      rows(1, 300);
      expect_fill(3, "equal 10, held at 1");
      rows(0, 1);
      expect_fill(0, "equal 10, at 0");

      restart(60, 120, 60);
      rows(120, 1);
      expect_fill(3, "60, 120, 60 at 120");
      rows(97, 1);
      expect_fill(3, "60, 120, 60 at 97");
      rows(96, 1);
      expect_fill(2, "60, 120, 60 at 96");
      rows(37, 1);
      expect_fill(2, "60, 120, 60 at 37");
      matched_before = matched_steps;
      rows(36, 1);
      expect_fill(0, "60, 120, 60 at 36");
      expect_steps(matched_before, 2, "fall");
      end_test();
    endtask

    static task automatic case_threshold_zero();
      begin_test("case_threshold_0");
      restart(0, 50, 100);
      expect_fill(1, "empty region with FILL1 = 0");
      rx_floor = 1;
      for (int occupancy = 0; occupancy <= REGION_DEPTH; occupancy++) rows(occupancy, 2);
      for (int occupancy = REGION_DEPTH; occupancy >= 0; occupancy--) rows(occupancy, 2);
      expect_fill(1, "empty again");
      seed_random(32'd7);
      walk(3000, 1'b0);
      settle();

      rx_floor = 0;
      restart(50, 0, 0);
      expect_fill(2, "empty region with two thresholds of 0");
      rx_floor = 2;
      walk(2000, 1'b0);
      settle();

      rx_floor = 0;
      restart(0, 0, 0);
      expect_fill(3, "empty region with every threshold 0");
      rx_floor = 3;
      walk(1000, 1'b0);
      end_test();
    endtask

    static task automatic case_low_threshold();
      int values [$] = '{1, 2, 12, 23, 24};

      begin_test("case_threshold_1_to_24");
      foreach (values[index]) begin
        restart(values[index], 400, 511);
        rows(values[index], 1);
        expect_fill(1, $sformatf("T = %0d reached", values[index]));
        if (values[index] > 1) begin
          rows(values[index] - 1, 1);
          expect_fill(1, $sformatf("T = %0d at %0d", values[index], values[index] - 1));
        end
        rows(1, 300);
        expect_fill(1, $sformatf("T = %0d at 1", values[index]));
        rows(0, 1);
        expect_fill(0, $sformatf("T = %0d at 0", values[index]));
        rows(values[index], 1);
        expect_fill(1, $sformatf("T = %0d reached again", values[index]));
        rows(0, 1);
        expect_fill(0, $sformatf("T = %0d dropped to 0", values[index]));
      end
      end_test();
    endtask

    static task automatic case_high_threshold();
      int values [$] = '{25, 26, 47, 100, 200, 255, 256};
      int value;

      begin_test("case_threshold_25_to_256");
      foreach (values[index]) begin
        value = values[index];
        restart(511, value, 400);
        rows(value, 1);
        expect_fill(1, $sformatf("T = %0d reached", value));
        rows(value - 1, 1);
        expect_fill(1, $sformatf("T = %0d at %0d", value, value - 1));
        rows(value - 23, 300);
        expect_fill(1, $sformatf("T = %0d at %0d (T - 23)", value, value - 23));
        rows(value - 24, 1);
        expect_fill(0, $sformatf("T = %0d at %0d (T - 24)", value, value - 24));
        rows(value - 1, 1);
        expect_fill(0, $sformatf("T = %0d at %0d from below", value, value - 1));
        rows(value, 1);
        expect_fill(1, $sformatf("T = %0d reached again", value));
      end
      end_test();
    endtask

    static task automatic case_above_region();
      int values [$] = '{280, 400, 511};

      begin_test("case_threshold_above_256");
      restart(257, 300, 511);
      rx_ceiling = 0;
      for (int occupancy = 0; occupancy <= REGION_DEPTH; occupancy++) rows(occupancy, 2);
      for (int occupancy = REGION_DEPTH; occupancy >= 0; occupancy--) rows(occupancy, 2);
      end_test();

      // A threshold that raised the level, rewritten above the region
      begin_test("case_threshold_above_256_rewritten");
      restart(200, 511, 511);
      rows(256, 1);
      expect_fill(1, "200 reached at 256");
      set_thresholds(257, 511, 511);
      expect_fill(1, "rewritten to 257 at 256");
      rows(234, 300);
      expect_fill(1, "257 at 234 (T - 23)");
      rows(233, 1);
      expect_fill(0, "257 at 233 (T - 24)");

      restart(200, 511, 511);
      rows(256, 1);
      expect_fill(1, "200 reached at 256");
      set_thresholds(279, 511, 511);
      expect_fill(1, "rewritten to 279 at 256");
      rows(255, 1);
      expect_fill(0, "279 at 255");

      foreach (values[index]) begin
        restart(511, 200, 511);
        rows(256, 1);
        expect_fill(1, "200 reached at 256");
        set_thresholds(511, values[index], 511);
        expect_fill(0, $sformatf("rewritten to %0d at 256", values[index]));
      end
      end_test();
    endtask

    static task automatic case_empty();
      threshold_set_t sets [$];
      threshold_set_t set;

      sets = '{'{1, 5, 24}, '{100, 150, 200}, '{25, 25, 256}, '{0, 1, 2}, '{24, 0, 280}};
      begin_test("case_empty_region");
      foreach (sets[index]) begin
        set = sets[index];
        restart(set[0], set[1], set[2]);
        rows(256, 1);
        expect_fill(reached_count(256, set), "full region");
        rows(0, 1);
        expect_fill(reached_count(0, set), "emptied in one cycle");
        rows(256, 1);
        settle();
        for (int occupancy = 256; occupancy >= 0; occupancy -= 2) rows(occupancy, 1);
        expect_fill(reached_count(0, set), "emptied two rows a cycle");
      end
      end_test();
    endtask

    // A port that only bypasses shows one row while a beat is in the top's beat
    // register, and none between beats
    static task automatic case_bypass();
      int changes_before;
      int changes;

      begin_test("case_bypass_only");
      restart(1, 2, 64);
      rx_ceiling = 1;
      for (int round = 0; round < 30; round++) begin
        rows(1, 3);
        rows(0, 3);
      end
      changes_before = rx_changes;
      for (int round = 0; round < 167; round++) begin
        rows(1, 3);
        rows(0, 3);
      end
      changes = (rx_changes - changes_before) * 1000 / (167 * 6);
      $display("FIGURE bypass_changes_per_1000 %0d", changes);
      if (changes < 330 || changes > 334) fail($sformatf("%0d rx_fill changes in 1,000 cycles, expected 333", changes));

      for (int round = 0; round < 500; round++) begin
        rows(1, 1);
        rows(0, 1);
      end
      seed_random(32'd11);
      for (int cycle = 0; cycle < 3000; cycle++) rows(pick(0, 1), 1);
      rows(0, 1);
      expect_fill(0, "idle bypass port");
      end_test();
    endtask

    static task automatic case_rewritten();
      begin_test("case_threshold_rewritten");
      restart(100, 150, 200);
      rows(120, 1);
      expect_fill(1, "120 rows, FILL1 = 100 reached");

      // A lower threshold that is reached raises the target at once
      set_thresholds(100, 110, 200);
      @(negedge core_clk);
      if (ref_target != 2) fail($sformatf("target %0d one cycle after FILL2 = 110, expected 2", ref_target));
      expect_fill(2, "FILL2 rewritten to 110");

      // A higher one lowers it only as far as the new bands allow
      set_thresholds(100, 130, 200);
      rows(120, 300);
      expect_fill(2, "FILL2 rewritten to 130, 120 rows in its band");
      set_thresholds(100, 144, 200);
      expect_fill(1, "FILL2 rewritten to 144, 120 rows at T - 24");
      set_thresholds(100, 143, 200);
      rows(120, 300);
      expect_fill(1, "FILL2 rewritten to 143, a band alone raises nothing");
      set_thresholds(100, 120, 200);
      expect_fill(2, "FILL2 rewritten to 120");
      set_thresholds(121, 121, 121);
      expect_fill(2, "every threshold 121, held below");
      set_thresholds(121, 121, 98);
      expect_fill(2, "FILL3 rewritten to 98, one threshold reached");
      set_thresholds(98, 98, 98);
      expect_fill(3, "every threshold rewritten to 98");
      set_thresholds(300, 300, 300);
      expect_fill(0, "every threshold 300");
      end_test();
    endtask

    static task automatic rewrite_in_fall();
      begin_test("rewrite_during_fall");
      restart(60, 60, 60);
      rows(100, 1);
      expect_fill(3, "100 rows");
      rows(0, 1);
      wait_level(2);
      set_thresholds(0, 0, 0);
      expect_fill(3, "rewritten to 0 during the fall");

      set_thresholds(60, 60, 60);
      rows(0, 1);
      wait_level(2);
      set_thresholds(0, 60, 60);
      expect_fill(1, "FILL1 rewritten to 0 during the fall");

      restart(60, 60, 60);
      rows(100, 1);
      expect_fill(3, "100 rows");
      rows(10, 1);
      wait_level(1);
      set_thresholds(30, 30, 30);
      expect_fill(0, "rewritten to 30 at 10 rows, inside the new band");

      restart(60, 60, 60);
      rows(100, 1);
      expect_fill(3, "100 rows");
      rows(36, 1);
      wait_level(2);
      set_thresholds(36, 36, 36);
      expect_fill(3, "rewritten to 36 at 36 rows, fall reversed");
      end_test();
    endtask

    static task automatic rewrite_in_climb();
      begin_test("rewrite_during_climb");
      restart(60, 60, 60);
      rows(60, 1);
      rows(50, 1);
      wait_level(1);
      set_thresholds(300, 300, 300);
      expect_fill(0, "rewritten to 300 during the climb");

      restart(60, 60, 60);
      rows(60, 1);
      rows(50, 1);
      wait_level(1);
      set_thresholds(70, 70, 70);
      expect_fill(3, "rewritten to 70, 50 rows inside the band");

      restart(60, 60, 60);
      rows(60, 1);
      rows(50, 1);
      wait_level(2);
      set_thresholds(74, 74, 74);
      expect_fill(0, "rewritten to 74, 50 rows at T - 24");

      restart(60, 60, 60);
      rows(60, 1);
      rows(50, 1);
      wait_level(1);
      set_thresholds(60, 60, 300);
      expect_fill(2, "FILL3 rewritten to 300 during the climb");
      end_test();
    endtask

    // =========================================================================
    // Resets
    // =========================================================================
    static task automatic case_core_reset();
      begin_test("case_core_reset_during_fall");
      restart(60, 60, 60);
      rows(100, 1);
      expect_fill(3, "100 rows");
      rows(0, 1);
      wait_level(2);
      reset_core(20);
      expect_fill(0, "after the release, empty region");

      restart(0, 60, 60);
      rows(100, 1);
      expect_fill(3, "100 rows");
      rows(0, 1);
      wait_level(2);
      reset_core(20);
      expect_fill(1, "after the release, FILL1 = 0");
      end_test();

      // Pause shown through the whole reset at any level and in any move
      begin_test("reset_shows_pause");
      for (int level = 0; level <= 3; level++) begin
        restart(40, 80, 120);
        rows(level * 40, 1);
        expect_fill(level, "before the reset");
        reset_core(level == 3 ? 300 : 16 + level);
        expect_fill(0, "after the release");
      end
      restart(40, 40, 40);
      rows(40, 1);
      wait_level(2);
      reset_core(17);
      expect_fill(0, "reset during a climb");
      restart(0, 0, 0);
      reset_core(16);
      expect_fill(3, "every threshold 0");
      $display("FIGURE release_rx_edges_to_level %0d", release_worst);
      end_test();
    endtask

    // The unit has no rx_rst_n input: the partition keeps it away from the
    // fill path, so the fall only has to go on as usual
    static task automatic case_rx_reset();
      int matched_before;

      begin_test("case_rx_reset_during_fall");
      restart(60, 60, 60);
      rows(100, 1);
      expect_fill(3, "100 rows");
      matched_before = matched_steps;
      rows(0, 1);
      expect_fill(0, "fall completed");
      expect_steps(matched_before, 3, "fall");
      end_test();
    endtask

    // =========================================================================
    // Steps and random walks
    // =========================================================================
    static task automatic steps_held();
      begin_test("steps_one_at_a_time");
      restart(10, 100, 200);
      seed_random(32'd23);
      for (int round = 0; round < 400; round++) begin
        rows(REGION_DEPTH, pick(1, 12));
        rows(0, pick(1, 12));
      end
      expect_fill(0, "empty");
      end_test();
    endtask

    static task automatic random_walks();
      for (int index = 1; index <= 4; index++) begin
        begin_test($sformatf("random_walk_%0d", index));
        seed_random(seed + index);
        random_thresholds();
        restart(int'(fill_threshold[0]), int'(fill_threshold[1]), int'(fill_threshold[2]));
        walk(25000, 1'b1, index == 4);
        end_test();
      end
    endtask

    // =========================================================================
    // Disabled port
    // =========================================================================
    // A trace holds the target and the level after each edge, where edge 1
    // takes the inputs written when it starts. A target that moves at edge 1
    // gives steps at edges 2, 5, 8 and so on.
    static task automatic trace_levels(int cycles, int change_at = -1, bit enable = 1'b0);
      level_trace.delete();
      target_trace.delete();
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (cycle == change_at) port_enable = enable;
        @(negedge core_clk);
        level_trace.push_back(int'(dut.level));
        target_trace.push_back(int'(dut.target));
      end
    endtask

    static function automatic int grid_steps(int edge_number);
      return (edge_number >= 2) ? (edge_number - 2) / HOLD_CYCLES + 1 : 0;
    endfunction

    static function automatic int at_most_three(int count);
      return (count < 3) ? count : 3;
    endfunction

    // The level leaves its start by out steps and returns by back steps, all
    // on that grid
    static function automatic void expect_trace(int start, int direction, int out, int back, string what);
      int taken;
      int expected;

      foreach (level_trace[index]) begin
        taken    = grid_steps(index + 1);
        expected = (taken <= out) ? taken : out - ((taken - out < back) ? taken - out : back);
        expected = start + direction * expected;
        if (level_trace[index] != expected) begin
          fail($sformatf("%s: level %0d after edge %0d, expected %0d", what, level_trace[index], index + 1, expected));
          return;
        end
      end
    endfunction

    static function automatic void expect_target(int edge_number, int level, string what);
      if (target_trace[edge_number - 1] != level) begin
        fail($sformatf("%s: target %0d after edge %0d, expected %0d", what, target_trace[edge_number - 1],
                       edge_number, level));
      end
    endfunction

    static function automatic void begin_pause();
      hold_pause  = 1'b1;
      pause_first = pause_samples;
    endfunction

    static function automatic void end_pause(string what);
      hold_pause = 1'b0;
      if (pause_samples - pause_first < 20) begin
        fail($sformatf("%s: pause checked at %0d rx samples only", what, pause_samples - pause_first));
      end
    endfunction

    static task automatic disabled_in_climb();
      begin_test("disabled_during_climb");
      for (int disabled_at = 1; disabled_at <= 7; disabled_at++) begin
        restart(40, 80, 100);
        rows(80, 0);
        trace_levels(16, disabled_at - 1, 1'b0);
        expect_target(disabled_at, 3, $sformatf("disabled at edge %0d of the climb to 2", disabled_at));
        expect_trace(0, 1, 3, 0, $sformatf("disabled at edge %0d of the climb to 2", disabled_at));
        expect_fill(3, "after the climb");
      end
      end_test();
    endtask

    // A step that is due at the first disabled edge (2, 5 or 8) is still taken
    static task automatic disabled_in_fall();
      int steps_down;

      begin_test("disabled_during_fall");
      for (int disabled_at = 1; disabled_at <= 10; disabled_at++) begin
        restart(40, 80, 100);
        rows(110, 1);
        expect_fill(3, "110 rows");
        rows(0, 0);
        trace_levels(24, disabled_at - 1, 1'b0);
        steps_down = at_most_three(grid_steps(disabled_at));
        expect_target(disabled_at, 3, $sformatf("disabled at edge %0d of the fall", disabled_at));
        expect_trace(3, -1, steps_down, steps_down, $sformatf("disabled at edge %0d of the fall", disabled_at));
        expect_fill(3, "climbed back");
      end
      end_test();
    endtask

    static task automatic enabled_empty();
      threshold_set_t sets [$];
      int             zeros;

      sets = '{'{40, 80, 100}, '{0, 80, 100}, '{100, 0, 0}, '{0, 0, 0}, '{24, 280, 1}};
      begin_test("enabled_empty_region");
      foreach (sets[index]) begin
        zeros = 0;
        foreach (sets[index][i]) zeros += int'(sets[index][i] == 0);
        restart(sets[index][0], sets[index][1], sets[index][2], 1'b0);
        expect_fill(3, "disabled");
        port_enable = 1'b1;
        trace_levels(16);
        expect_trace(3, -1, 3 - zeros, 0, $sformatf("enabled with %0d thresholds of 0", zeros));
        expect_fill(zeros, "enabled");
      end
      end_test();
    endtask

    static task automatic enabled_occupied();
      int occupancies [$] = '{0, 16, 17, 40, 56, 57, 76, 77, 80, 100, 256};
      int levels      [$] = '{0, 0, 1, 1, 1, 2, 2, 3, 3, 3, 3};
      int expected;

      begin_test("enabled_occupied_region");
      foreach (occupancies[index]) begin
        restart(40, 80, 100, 1'b0);
        rows(occupancies[index], 1);
        expect_fill(3, $sformatf("disabled at %0d rows", occupancies[index]));
        port_enable = 1'b1;
        expect_fill(levels[index], $sformatf("enabled at %0d rows", occupancies[index]));
      end

      // Every threshold is held at 80 rows
      restart(40, 80, 100, 1'b0);
      rows(80, 1);
      expect_fill(3, "disabled at 80 rows");
      begin_pause();
      port_enable = 1'b1;
      rows(80, 300);
      for (int occupancy = 79; occupancy >= 77; occupancy--) rows(occupancy, SLOW_HOLD);
      end_pause("enabled at 80 rows, down to 77");
      for (int occupancy = 76; occupancy >= 0; occupancy--) begin
        rows(occupancy, SLOW_HOLD);
        expected = (occupancy >= 57) ? 2 : (occupancy >= 17) ? 1 : 0;
        if (rx_fill !== 2'(expected)) begin
          fail($sformatf("falling at %0d rows: rx_fill %0d, expected %0d", occupancy, rx_fill, expected));
        end
      end
      end_test();
    endtask

    // The enable and the thresholds of one transfer reach the unit together
    static task automatic enabled_with_thresholds();
      begin_test("enabled_with_new_thresholds");
      restart(300, 300, 300, 1'b0);
      rows(150, 1);
      expect_fill(3, "disabled at 150 rows");
      set_thresholds(64, 128, 192);
      trace_levels(12, 0, 1'b1);
      expect_target(1, 2, "enabled with 64, 128 and 192");
      expect_trace(3, -1, 1, 0, "enabled with 64, 128 and 192");
      expect_fill(2, "enabled with 64, 128 and 192 at 150 rows");

      set_thresholds(300, 300, 300);
      trace_levels(12, 0, 1'b0);
      expect_target(1, 3, "disabled with 300");
      expect_fill(3, "disabled with 300 at 150 rows");
      end_test();
    endtask

    static task automatic core_reset_disabled();
      begin_test("core_reset_while_disabled");
      for (int length = 16; length <= 19; length++) begin
        restart(40, 80, 100);
        rows(50, 1);
        expect_fill(1, "50 rows");
        port_enable = 1'b0;
        expect_fill(3, "disabled");
        begin_pause();
        reset_core(length);
        rows(0, 300);
        end_pause($sformatf("reset of %0d cycles while disabled", length));
        port_enable = 1'b1;
        trace_levels(16);
        expect_trace(3, -1, 3, 0, "enabled after the release");
        expect_fill(0, "enabled after the release");
      end
      end_test();
    endtask

    // The core's copy of the configuration resets with the port disabled, and
    // the first transfer after the release enables it again
    static task automatic core_reset_enabled();
      int occupancies [4] = '{0, 40, 80, 110};

      begin_test("core_reset_while_enabled");
      for (int level = 0; level <= 3; level++) begin
        restart(40, 80, 100);
        rows(occupancies[level], 1);
        expect_fill(level, "before the reset");
        port_enable = 1'b0;
        reset_core(16 + level);
        begin_pause();
        rows(0, 60);
        end_pause($sformatf("reset at level %0d", level));
        port_enable = 1'b1;
        trace_levels(16);
        expect_trace(3, -1, 3, 0, "first transfer after the release");
        expect_fill(0, "first transfer after the release");
      end
      end_test();
    endtask

    // The enable is held at either value through the reset. Held at 1, which
    // the unit allows but the partition does not, it lets the level fall from
    // the second edge after the release.
    static task automatic first_cycle_after_reset();
      int occupancies [4] = '{0, 40, 80, 110};

      begin_test("first_cycle_after_core_reset");
      for (int level = 0; level <= 3; level++) begin
        for (int enable = 0; enable <= 1; enable++) begin
          restart(40, 80, 100);
          rows(occupancies[level], 1);
          expect_fill(level, "before the reset");
          port_enable = 1'(enable);
          reset_core(16 + 2 * level + enable);
          while (core_reset_n !== 1'b1) @(negedge core_clk);
          if (dut.target !== 2'd3 || dut.level !== 2'd3 || dut.level_code !== 2'b10 || rx_fill !== 2'd3) begin
            fail($sformatf("level %0d, enable %0d: target %0d, level %0d, level_code %b, rx_fill %0d in the first cycle",
                           level, enable, dut.target, dut.level, dut.level_code, rx_fill));
          end
          expect_fill(3 * (1 - enable), "after the release");
        end
      end
      end_test();
    endtask

    static task automatic back_to_back();
      int steps;

      begin_test("enable_disable_back_to_back");
      for (int width = 1; width <= 9; width++) begin
        steps = at_most_three(grid_steps(width + 1));

        restart(40, 80, 100, 1'b0);
        port_enable = 1'b1;
        trace_levels(24, width, 1'b0);
        expect_trace(3, -1, steps, steps, $sformatf("enabled for %0d cycles", width));
        expect_fill(3, "disabled again");

        restart(40, 80, 100);
        port_enable = 1'b0;
        trace_levels(24, width, 1'b1);
        expect_trace(0, 1, steps, steps, $sformatf("disabled for %0d cycles", width));
        expect_fill(0, "enabled again");
      end

      // Random toggles with rewrites and resets, against the reference
      seed_random(32'd31);
      restart(40, 80, 100);
      walk(20000, 1'b1, 1'b1, 1'b1);
      end_test();
    endtask

    static task automatic disabled_walk();
      begin_test("disabled_walk");
      restart(64, 128, 192, 1'b0);
      begin_pause();
      seed_random(32'd37);
      walk(10000, 1'b1, 1'b1);
      end_pause("disabled walk");
      end_test();
    endtask

  endclass

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    void'($value$plusargs("seed=%d", seed));
    set_thresholds(64, 128, 192);
    #(0.1);
    fill_tests::reset_core(20);
    fill_tests::settle();

    fill_tests::test_sweeps();
    fill_tests::case_sweep_down();
    fill_tests::case_out_of_order();
    fill_tests::case_equal();
    fill_tests::case_threshold_zero();
    fill_tests::case_low_threshold();
    fill_tests::case_high_threshold();
    fill_tests::case_above_region();
    fill_tests::case_empty();
    fill_tests::case_bypass();
    fill_tests::case_rewritten();
    fill_tests::rewrite_in_fall();
    fill_tests::rewrite_in_climb();
    fill_tests::case_core_reset();
    fill_tests::case_rx_reset();
    fill_tests::steps_held();
    fill_tests::random_walks();
    fill_tests::disabled_in_climb();
    fill_tests::disabled_in_fall();
    fill_tests::enabled_empty();
    fill_tests::enabled_occupied();
    fill_tests::enabled_with_thresholds();
    fill_tests::core_reset_disabled();
    fill_tests::core_reset_enabled();
    fill_tests::first_cycle_after_reset();
    fill_tests::back_to_back();
    fill_tests::disabled_walk();

    // A run that matched few steps checked nothing
    test_name = "summary";
    if (matched_steps < 2000) fail($sformatf("only %0d steps matched on rx_fill", matched_steps));
    if (latency_worst > RX_LATENCY) fail($sformatf("worst latency %0.2f rx cycles", latency_worst));

    $display("FIGURE core_period_ps %0d", core_period_ps);
    $display("FIGURE rx_core_edge_margin_ps %0d", edge_margin_ps);
    $display("FIGURE rx_shortest_level_allowed %0d", shortest_allowed());
    $display("FIGURE tests %0d", tests_run);
    $display("FIGURE tests_failed %0d", failed_tests);
    $display("FIGURE steps_checked %0d", matched_steps);
    $display("FIGURE rx_latency_worst_cycles %0.2f", latency_worst);
    $display("FIGURE rx_shortest_level_cycles %0d", shortest_show);
    $display("FIGURE core_cycles %0d", core_edges);
    $display("FIGURE core_state_cycles_checked %0d", state_cycles);
    $display("FIGURE rx_pause_samples_checked %0d", pause_samples);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // A hung run ends with no verdict
  initial begin
    #(5_000_000.0);
    $display("ERROR watchdog: test %s still running at %0.1f ns", test_name, $realtime);
    $fatal(1);
  end

endmodule
