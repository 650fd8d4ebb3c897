// -----------------------------------------------------------------------------
// isolation_tb.sv
// MAC bus at the partition pins, zero between words
// -----------------------------------------------------------------------------

// The checks read the MAC pins of dut.u_port0 to dut.u_port3. A rename stops
// the build, which the run script reports as no verdict.
module isolation_tb;
  import ibuf_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  localparam realtime RX_PERIOD_NS   = 1.28;
  localparam longint  RX_HALF_PS     = 640;
  localparam realtime PCLK_HALF_NS   = 5.0;
  localparam realtime PCLK_PERIOD_NS = 2 * PCLK_HALF_NS;
  localparam realtime PCLK_START_NS  = 2.33;

  // Core edges fall on multiples of half the core period and rx edges on a
  // phase plus multiples of 640 ps. Every phase is 10 ps off a 20 ps grid, so
  // at a core period on a 40 ps grid (0.8 ns, 1.0 ns) no rx edge comes within
  // 10 ps of a core edge. read_period checks this for the period of the run.
  localparam longint RX_PHASE_PS [PORTS] = '{110, 370, 830, 1190};
  localparam longint EDGE_MARGIN_PS      = 10;
  localparam longint PERIOD_MIN_PS       = 600;
  localparam longint PERIOD_MAX_PS       = 1200;

  realtime core_period_ns = 0.0;
  longint  core_period_ps = 0;
  longint  edge_margin_ps = 0;

  logic             core_clk = 1'b0;
  logic             pclk     = 1'b0;
  logic [PORTS-1:0] rx_clk   = '0;

  function automatic longint gcd(longint a, longint b);
    while (b != 0) begin
      longint r = a % b;
      a = b;
      b = r;
    end
    return a;
  endfunction

  function automatic longint phase_margin_ps(longint period_ps, longint phase_ps);
    longint half   = period_ps / 2;
    longint edges  = half / gcd(half, RX_HALF_PS);
    longint margin = half;
    for (longint k = 0; k <= edges; k++) begin
      longint offset = (phase_ps + k * RX_HALF_PS) % half;
      if (offset < margin) margin = offset;
      if (half - offset < margin) margin = half - offset;
    end
    return margin;
  endfunction

  function automatic void read_period();
    real period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("ERROR no core period: run the bench with +period_ns=<ns> (tb/unit/run_isolation.sh)");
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
    edge_margin_ps = core_period_ps;
    for (int n = 0; n < PORTS; n++) begin
      longint margin = phase_margin_ps(core_period_ps, RX_PHASE_PS[n]);
      if (margin < edge_margin_ps) edge_margin_ps = margin;
    end
    if (edge_margin_ps < EDGE_MARGIN_PS) begin
      $display("ERROR core period %0.4f ns: an rx edge comes within %0d ps of a core edge", core_period_ns,
               edge_margin_ps);
      $fatal(1);
    end
    core_period_ns = core_period_ps / 1000.0;
    $display("core period %0.3f ns", core_period_ns);
  endfunction

  initial begin
    read_period();
    forever #(core_period_ns / 2) core_clk = ~core_clk;
  end

  initial begin
    #(PCLK_START_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  for (genvar n = 0; n < PORTS; n++) begin : rx_clock
    initial begin
      #(RX_PHASE_PS[n] / 1000.0);
      forever #(RX_PERIOD_NS / 2) rx_clk[n] = ~rx_clk[n];
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  typedef struct packed {
    logic         valid;
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   bytes;
    logic         error;
  } mac_bus_t;

  // The resets start high and fall at 0.2 ns, so that every reset
  // synchronizer takes the fall as an edge before the first clock edge
  logic             core_rst_n = 1'b1;
  logic [PORTS-1:0] rx_rst_n   = '1;
  logic             preset_n   = 1'b1;

  mac_bus_t         mac       [PORTS];
  mac_bus_t         partition [PORTS];
  logic [1:0]       rx_fill   [PORTS];

  logic             out_valid;
  logic [511:0]     out_data;
  logic [1:0]       out_port;
  logic             out_start;
  logic             out_end;
  logic [5:0]       out_bytes;
  logic             out_error;
  logic [15:0]      out_seq;

  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;

  logic [SCAN_CHAINS-1:0] scan_out;

  ibuf dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx0_data    (mac[0].data),
    .rx0_valid   (mac[0].valid),
    .rx0_start   (mac[0].sop),
    .rx0_end     (mac[0].eop),
    .rx0_bytes   (mac[0].bytes),
    .rx0_error   (mac[0].error),
    .rx0_fill    (rx_fill[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx1_data    (mac[1].data),
    .rx1_valid   (mac[1].valid),
    .rx1_start   (mac[1].sop),
    .rx1_end     (mac[1].eop),
    .rx1_bytes   (mac[1].bytes),
    .rx1_error   (mac[1].error),
    .rx1_fill    (rx_fill[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx2_data    (mac[2].data),
    .rx2_valid   (mac[2].valid),
    .rx2_start   (mac[2].sop),
    .rx2_end     (mac[2].eop),
    .rx2_bytes   (mac[2].bytes),
    .rx2_error   (mac[2].error),
    .rx2_fill    (rx_fill[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst_n3   (rx_rst_n[3]),
    .rx3_data    (mac[3].data),
    .rx3_valid   (mac[3].valid),
    .rx3_start   (mac[3].sop),
    .rx3_end     (mac[3].eop),
    .rx3_bytes   (mac[3].bytes),
    .rx3_error   (mac[3].error),
    .rx3_fill    (rx_fill[3]),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_port    (out_port),
    .out_start   (out_start),
    .out_end     (out_end),
    .out_bytes   (out_bytes),
    .out_error   (out_error),
    .out_seq     (out_seq),
    .pclk        (pclk),
    .preset_n    (preset_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h000),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // Partition pins, behind u_rx_isolate0 to u_rx_isolate3
  assign partition[0] = {dut.u_port0.rx_valid, dut.u_port0.rx_data, dut.u_port0.rx_start, dut.u_port0.rx_end,
                         dut.u_port0.rx_bytes, dut.u_port0.rx_error};
  assign partition[1] = {dut.u_port1.rx_valid, dut.u_port1.rx_data, dut.u_port1.rx_start, dut.u_port1.rx_end,
                         dut.u_port1.rx_bytes, dut.u_port1.rx_error};
  assign partition[2] = {dut.u_port2.rx_valid, dut.u_port2.rx_data, dut.u_port2.rx_start, dut.u_port2.rx_end,
                         dut.u_port2.rx_bytes, dut.u_port2.rx_error};
  assign partition[3] = {dut.u_port3.rx_valid, dut.u_port3.rx_data, dut.u_port3.rx_start, dut.u_port3.rx_end,
                         dut.u_port3.rx_bytes, dut.u_port3.rx_error};

  // ===========================================================================
  // Verdict bookkeeping
  // ===========================================================================
  string test_name = "startup";
  int    errors    = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s %0.3f ns: %s", test_name, $realtime, message);
    end
  endfunction

  // ===========================================================================
  // MACs
  // ===========================================================================
  localparam realtime MAC_SKEW_NS  = 0.05;
  localparam int      WORD_PERCENT = 50;

  function automatic mac_bus_t random_bus(bit valid);
    mac_bus_t bus;
    bus.valid = valid;
    for (int k = 0; k < 8; k++) bus.data[32*k+:32] = $urandom;
    {bus.sop, bus.eop, bus.error} = 3'($urandom);
    bus.bytes = 5'($urandom);
    return bus;
  endfunction

  // A word is held for its whole cycle. An idle cycle gets a second value in
  // its middle, away from any edge of the port's own clock.
  for (genvar n = 0; n < PORTS; n++) begin : mac_model
    initial begin
      mac[n] = random_bus(1'b0);
      forever begin
        @(posedge rx_clk[n]);
        #(MAC_SKEW_NS);
        mac[n] = random_bus($urandom_range(99, 0) < WORD_PERCENT);
        if (!mac[n].valid) begin
          #(RX_PERIOD_NS / 2);
          mac[n] = random_bus(1'b0);
        end
      end
    end
  end

  // ===========================================================================
  // Isolation checks
  // ===========================================================================
  localparam int      GROUPS   = 5;
  localparam realtime SETTLE_NS = 0.01;

  localparam string GROUP_NAME [GROUPS] = '{"rx_data", "rx_start", "rx_end", "rx_bytes", "rx_error"};

  bit     checking = 1'b0;
  longint idle_edge_checks   [PORTS]         = '{default: 0};
  longint word_edge_checks   [PORTS]         = '{default: 0};
  longint idle_change_checks [PORTS]         = '{default: 0};
  longint word_change_checks [PORTS]         = '{default: 0};
  longint idle_driven        [PORTS][GROUPS] = '{default: '{default: 0}};
  longint word_driven        [PORTS][GROUPS] = '{default: '{default: 0}};
  longint mismatches         [PORTS][GROUPS] = '{default: '{default: 0}};
  longint valid_mismatches   [PORTS]         = '{default: 0};

  function automatic logic [255:0] group_bits(mac_bus_t bus, int group);
    case (group)
      0:       return bus.data;
      1:       return 256'(bus.sop);
      2:       return 256'(bus.eop);
      3:       return 256'(bus.bytes);
      default: return 256'(bus.error);
    endcase
  endfunction

  // Driven counts the checks in which the MAC's value of a group was not 0,
  // the only ones that can show an open gate
  function automatic void check_port(int n, bit at_edge);
    mac_bus_t pins  = mac[n];
    mac_bus_t seen  = partition[n];
    string    where = at_edge ? "at the rx edge" : "after a change";

    if (pins.valid !== 1'b0 && pins.valid !== 1'b1) begin
      fail($sformatf("port %0d %s: MAC rx_valid is %b", n, where, pins.valid));
      return;
    end
    if (seen.valid !== pins.valid) begin
      valid_mismatches[n]++;
      fail($sformatf("port %0d %s: rx_valid %b at the partition, %b at the MAC", n, where, seen.valid, pins.valid));
    end

    if (pins.valid) begin
      if (at_edge) word_edge_checks[n]++;
      else word_change_checks[n]++;
    end else begin
      if (at_edge) idle_edge_checks[n]++;
      else idle_change_checks[n]++;
    end

    for (int g = 0; g < GROUPS; g++) begin
      logic [255:0] driven   = group_bits(pins, g);
      logic [255:0] expected = pins.valid ? driven : '0;
      logic [255:0] got      = group_bits(seen, g);
      if (driven != '0) begin
        if (pins.valid) word_driven[n][g]++;
        else idle_driven[n][g]++;
      end
      if (got !== expected) begin
        mismatches[n][g]++;
        fail($sformatf("port %0d %s with rx_valid %b: %s %0h at the partition, %0h expected (MAC %0h)", n, where,
                       pins.valid, GROUP_NAME[g], got, expected, driven));
      end
    end
  endfunction

  // A change is judged 10 ps later, once the gates' continuous assignments
  // have run in the time step of the change. No two changes of one port come
  // closer than half an rx period.
  for (genvar n = 0; n < PORTS; n++) begin : monitor
    always @(posedge rx_clk[n]) begin
      if (checking) check_port(n, 1'b1);
    end

    always @(mac[n] or partition[n]) begin
      #(SETTLE_NS);
      if (checking) check_port(n, 1'b0);
    end
  end

  // ===========================================================================
  // Main
  // ===========================================================================
  localparam int     TRAFFIC_CYCLES = 2000;
  localparam longint CHECKS_MIN     = 500;
  localparam longint DRIVEN_MIN     = 200;

  initial begin
    realtime reset_width_ns;

    // Resets held for twice the longest minimum width, released at a core
    // negedge. The gates are checked from the fall, through the reset.
    #(0.2);
    preset_n   = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n   = '0;
    test_name  = "reset";
    checking   = 1'b1;
    wait (core_period_ps > 0);
    reset_width_ns = 16 * core_period_ns;
    if (4 * RX_PERIOD_NS > reset_width_ns) reset_width_ns = 4 * RX_PERIOD_NS;
    if (4 * PCLK_PERIOD_NS > reset_width_ns) reset_width_ns = 4 * PCLK_PERIOD_NS;
    #(2 * reset_width_ns);
    @(negedge core_clk);
    preset_n   = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n   = '1;

    // Random words and idle cycles
    test_name = "traffic";
    repeat (TRAFFIC_CYCLES) @(posedge rx_clk[0]);
    #(RX_PERIOD_NS);
    checking = 1'b0;

    // Summary
    test_name = "summary";
    $display("FIGURE core_period_ps %0d", core_period_ps);
    $display("FIGURE traffic_cycles %0d reset_width_ns %0.3f", TRAFFIC_CYCLES, reset_width_ns);
    for (int n = 0; n < PORTS; n++) begin
      string idle_line;
      string word_line;
      string wrong_line;
      idle_line  = "";
      word_line  = "";
      wrong_line = "";
      $display("FIGURE port%0d idle_edge_checks %0d word_edge_checks %0d idle_change_checks %0d word_change_checks %0d",
               n, idle_edge_checks[n], word_edge_checks[n], idle_change_checks[n], word_change_checks[n]);
      for (int g = 0; g < GROUPS; g++) begin
        idle_line  = {idle_line, $sformatf(" %s %0d", GROUP_NAME[g], idle_driven[n][g])};
        word_line  = {word_line, $sformatf(" %s %0d", GROUP_NAME[g], word_driven[n][g])};
        wrong_line = {wrong_line, $sformatf(" %s %0d", GROUP_NAME[g], mismatches[n][g])};
      end
      $display("FIGURE port%0d idle_checks_driven%s", n, idle_line);
      $display("FIGURE port%0d word_checks_driven%s", n, word_line);
      $display("FIGURE port%0d mismatches rx_valid %0d%s", n, valid_mismatches[n], wrong_line);

      if (idle_edge_checks[n] < CHECKS_MIN || word_edge_checks[n] < CHECKS_MIN
          || idle_change_checks[n] < CHECKS_MIN || word_change_checks[n] < CHECKS_MIN) begin
        fail($sformatf("port %0d: fewer than %0d checks of some kind", n, CHECKS_MIN));
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (idle_driven[n][g] < DRIVEN_MIN || word_driven[n][g] < DRIVEN_MIN) begin
          fail($sformatf("port %0d: %s driven in %0d idle and %0d word checks, under %0d", n, GROUP_NAME[g],
                         idle_driven[n][g], word_driven[n][g], DRIVEN_MIN));
        end
      end
    end
    $display("FIGURE errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // A hung run ends with no verdict
  initial begin
    #(20_000.0);
    $display("ERROR watchdog: %s still running at %0.1f ns", test_name, $realtime);
    $fatal(1);
  end

endmodule
