// -----------------------------------------------------------------------------
// resets_tb.sv
// Reset assertion, release and reset values of every domain
// -----------------------------------------------------------------------------

// Besides the pins, the checks read the reset synchronizers, the core copy of
// the configuration in dut.u_config and the cfg_* pins of dut.u_port0 to
// dut.u_port3. A rename stops the build, which the run script reports as no
// verdict.
module resets_tb;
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

  // Reset edges are placed 5 ps off the 10 ps grid of every clock edge, so
  // the half core period must lie on that grid as well
  function automatic void read_period();
    real period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("ERROR no core period: run the bench with +period_ns=<ns> (tb/unit/run_resets.sh)");
      $fatal(1);
    end
    period_ps      = core_period_ns * 1000.0;
    core_period_ps = longint'(period_ps);
    if (period_ps - core_period_ps > 0.001 || core_period_ps - period_ps > 0.001 || core_period_ps % 20 != 0) begin
      $display("ERROR core period %0.4f ns: its half period is not a whole multiple of 10 ps", core_period_ns);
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
  // The resets start high and fall at 0.2 ns, so that every reset
  // synchronizer takes the fall as an edge before the first clock edge
  logic             core_rst_n = 1'b1;
  logic [PORTS-1:0] rx_rst_n   = '1;
  logic             preset_n   = 1'b1;

  // MACs idle, so every region stays empty
  logic [255:0]     rx_data  [PORTS] = '{default: '0};
  logic [PORTS-1:0] rx_valid = '0;
  logic [PORTS-1:0] rx_start = '0;
  logic [PORTS-1:0] rx_end   = '0;
  logic [4:0]       rx_bytes [PORTS] = '{default: '0};
  logic [PORTS-1:0] rx_error = '0;
  logic [1:0]       rx_fill  [PORTS];

  logic             out_valid;
  logic [511:0]     out_data;
  logic [1:0]       out_port;
  logic             out_start;
  logic             out_end;
  logic [5:0]       out_bytes;
  logic             out_error;
  logic [15:0]      out_seq;

  logic             apb_psel    = 1'b0;
  logic             apb_penable = 1'b0;
  logic             apb_pwrite  = 1'b0;
  logic [11:0]      apb_paddr   = '0;
  logic [31:0]      apb_pwdata  = '0;
  logic [31:0]      apb_prdata;
  logic             apb_pready;
  logic             apb_pslverr;

  logic [SCAN_CHAINS-1:0] scan_out;

  ibuf dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .rx_clk0     (rx_clk[0]),
    .rx_rst_n0   (rx_rst_n[0]),
    .rx0_data    (rx_data[0]),
    .rx0_valid   (rx_valid[0]),
    .rx0_start   (rx_start[0]),
    .rx0_end     (rx_end[0]),
    .rx0_bytes   (rx_bytes[0]),
    .rx0_error   (rx_error[0]),
    .rx0_fill    (rx_fill[0]),
    .rx_clk1     (rx_clk[1]),
    .rx_rst_n1   (rx_rst_n[1]),
    .rx1_data    (rx_data[1]),
    .rx1_valid   (rx_valid[1]),
    .rx1_start   (rx_start[1]),
    .rx1_end     (rx_end[1]),
    .rx1_bytes   (rx_bytes[1]),
    .rx1_error   (rx_error[1]),
    .rx1_fill    (rx_fill[1]),
    .rx_clk2     (rx_clk[2]),
    .rx_rst_n2   (rx_rst_n[2]),
    .rx2_data    (rx_data[2]),
    .rx2_valid   (rx_valid[2]),
    .rx2_start   (rx_start[2]),
    .rx2_end     (rx_end[2]),
    .rx2_bytes   (rx_bytes[2]),
    .rx2_error   (rx_error[2]),
    .rx2_fill    (rx_fill[2]),
    .rx_clk3     (rx_clk[3]),
    .rx_rst_n3   (rx_rst_n[3]),
    .rx3_data    (rx_data[3]),
    .rx3_valid   (rx_valid[3]),
    .rx3_start   (rx_start[3]),
    .rx3_end     (rx_end[3]),
    .rx3_bytes   (rx_bytes[3]),
    .rx3_error   (rx_error[3]),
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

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

  // The simulator takes $realtime in whole time units inside a product
  // (Verilator 5.046), so the time is read into a variable before scaling
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // ===========================================================================
  // Reset synchronizers
  // ===========================================================================
  // Every check is made 2 ps after the edge or the reset change that it
  // follows. Reset changes are placed 5 ps off the 10 ps grid of the clock
  // edges, so no edge falls between a reset change and its check.
  localparam realtime SETTLE_NS = 0.002;

  // Asynchronous assertion: the core domain's and every port's
  localparam int SYNCS = 1 + 4 * PORTS;

  logic [SYNCS-1:0] sync_clock;
  logic [SYNCS-1:0] sync_input;
  logic [SYNCS-1:0] sync_output;
  string            sync_name [SYNCS];

  assign sync_clock[0]  = core_clk;
  assign sync_input[0]  = core_rst_n;
  assign sync_output[0] = dut.u_core_reset.rst_n;

  assign sync_clock[1]  = core_clk;
  assign sync_input[1]  = core_rst_n;
  assign sync_output[1] = dut.u_port0.u_core_reset.rst_n;
  assign sync_clock[2]  = core_clk;
  assign sync_input[2]  = rx_rst_n[0];
  assign sync_output[2] = dut.u_port0.u_core_rx_reset.rst_n;
  assign sync_clock[3]  = rx_clk[0];
  assign sync_input[3]  = rx_rst_n[0];
  assign sync_output[3] = dut.u_port0.u_rx_reset.rst_n;
  assign sync_clock[4]  = rx_clk[0];
  assign sync_input[4]  = core_rst_n;
  assign sync_output[4] = dut.u_port0.u_rx_core_reset.rst_n;

  assign sync_clock[5]  = core_clk;
  assign sync_input[5]  = core_rst_n;
  assign sync_output[5] = dut.u_port1.u_core_reset.rst_n;
  assign sync_clock[6]  = core_clk;
  assign sync_input[6]  = rx_rst_n[1];
  assign sync_output[6] = dut.u_port1.u_core_rx_reset.rst_n;
  assign sync_clock[7]  = rx_clk[1];
  assign sync_input[7]  = rx_rst_n[1];
  assign sync_output[7] = dut.u_port1.u_rx_reset.rst_n;
  assign sync_clock[8]  = rx_clk[1];
  assign sync_input[8]  = core_rst_n;
  assign sync_output[8] = dut.u_port1.u_rx_core_reset.rst_n;

  assign sync_clock[9]  = core_clk;
  assign sync_input[9]  = core_rst_n;
  assign sync_output[9] = dut.u_port2.u_core_reset.rst_n;
  assign sync_clock[10]  = core_clk;
  assign sync_input[10]  = rx_rst_n[2];
  assign sync_output[10] = dut.u_port2.u_core_rx_reset.rst_n;
  assign sync_clock[11]  = rx_clk[2];
  assign sync_input[11]  = rx_rst_n[2];
  assign sync_output[11] = dut.u_port2.u_rx_reset.rst_n;
  assign sync_clock[12]  = rx_clk[2];
  assign sync_input[12]  = core_rst_n;
  assign sync_output[12] = dut.u_port2.u_rx_core_reset.rst_n;

  assign sync_clock[13]  = core_clk;
  assign sync_input[13]  = core_rst_n;
  assign sync_output[13] = dut.u_port3.u_core_reset.rst_n;
  assign sync_clock[14]  = core_clk;
  assign sync_input[14]  = rx_rst_n[3];
  assign sync_output[14] = dut.u_port3.u_core_rx_reset.rst_n;
  assign sync_clock[15]  = rx_clk[3];
  assign sync_input[15]  = rx_rst_n[3];
  assign sync_output[15] = dut.u_port3.u_rx_reset.rst_n;
  assign sync_clock[16]  = rx_clk[3];
  assign sync_input[16]  = core_rst_n;
  assign sync_output[16] = dut.u_port3.u_rx_core_reset.rst_n;

  initial begin
    sync_name[0] = "u_core_reset";
    for (int n = 0; n < PORTS; n++) begin
      sync_name[1+4*n] = $sformatf("u_port%0d.u_core_reset", n);
      sync_name[2+4*n] = $sformatf("u_port%0d.u_core_rx_reset", n);
      sync_name[3+4*n] = $sformatf("u_port%0d.u_rx_reset", n);
      sync_name[4+4*n] = $sformatf("u_port%0d.u_rx_core_reset", n);
    end
  end

  // Sampled on pclk: the APB side's view of preset_n and of core_rst_n
  localparam int SAMPLED = 2;

  logic [SAMPLED-1:0] sampled_input;
  logic [SAMPLED-1:0] sampled_output;
  string              sampled_name [SAMPLED] = '{"u_apb_reset", "u_core_seen_reset"};

  assign sampled_input[0]  = preset_n;
  assign sampled_output[0] = dut.u_apb_reset.q;
  assign sampled_input[1]  = core_rst_n;
  assign sampled_output[1] = dut.u_core_seen_reset.q;

  bit monitoring     = 1'b0;
  bit sampled_ready  = 1'b0;
  int assert_checks  [SYNCS]   = '{default: 0};
  int release_checks [SYNCS]   = '{default: 0};
  int sampled_checks [SAMPLED] = '{default: 0};

  // The output must read 0 before the domain's next edge after the fall,
  // stay 0 at edge 1 after the rise and read 1 from edge 2, so that the
  // domain's registers run from edge 3
  for (genvar s = 0; s < SYNCS; s++) begin : sync_monitor
    always @(negedge sync_input[s]) begin
      if (monitoring) begin
        #(SETTLE_NS);
        assert_checks[s]++;
        if (sync_output[s] !== 1'b0) begin
          fail($sformatf("%s reads %b after its reset input fell, before any edge of its clock", sync_name[s],
                         sync_output[s]));
        end
      end
    end

    always @(posedge sync_input[s]) begin
      if (monitoring) begin
        @(posedge sync_clock[s]);
        #(SETTLE_NS);
        if (sync_input[s] === 1'b1) begin
          if (sync_output[s] !== 1'b0) fail($sformatf("%s released at edge 1 after the rise", sync_name[s]));
          @(posedge sync_clock[s]);
          #(SETTLE_NS);
          if (sync_input[s] === 1'b1) begin
            release_checks[s]++;
            if (sync_output[s] !== 1'b1) fail($sformatf("%s reads %b at edge 2 after the rise", sync_name[s],
                                                         sync_output[s]));
          end
        end
      end
    end
  end

  // Both pclk views change at pclk edge 2, never between edges, so the APB
  // registers see each change at edge 3
  for (genvar s = 0; s < SAMPLED; s++) begin : sampled_monitor
    always @(sampled_input[s]) begin
      logic level;
      level = sampled_input[s];
      if (sampled_ready) begin
        #(SETTLE_NS);
        if (sampled_output[s] !== !level) fail($sformatf("%s follows its input before a pclk edge", sampled_name[s]));
        @(posedge pclk);
        #(SETTLE_NS);
        if (sampled_input[s] === level) begin
          if (sampled_output[s] !== !level) fail($sformatf("%s follows its input at pclk edge 1", sampled_name[s]));
          @(posedge pclk);
          #(SETTLE_NS);
          if (sampled_input[s] === level) begin
            sampled_checks[s]++;
            if (sampled_output[s] !== level) begin
              fail($sformatf("%s reads %b at pclk edge 2 after its input became %b", sampled_name[s],
                             sampled_output[s], level));
            end
          end
        end
      end
    end
  end

  // ===========================================================================
  // Core copy of the configuration through a core reset
  // ===========================================================================
  // From core edge 1 after the fall of core_rst_n to edge 2 after its rise,
  // every core register of the configuration path holds its reset value:
  // both request synchronizers and acknowledges, the load, the core copy and
  // every port's register stage at the partition pins. The register map's
  // values apply with every port disabled.
  localparam int CONFIG_BITS = PORTS + 4 * PORTS * FREE_BITS;

  localparam logic [FREE_BITS-1:0] ADMIT_RESET = FREE_BITS'(MAX_FRAME_BEATS);
  localparam logic [FREE_BITS-1:0] FILL1_RESET = FREE_BITS'(64);
  localparam logic [FREE_BITS-1:0] FILL2_RESET = FREE_BITS'(128);
  localparam logic [FREE_BITS-1:0] FILL3_RESET = FREE_BITS'(192);

  localparam logic [CONFIG_BITS-1:0] CONFIG_RESET = {{PORTS{FILL3_RESET}}, {PORTS{FILL2_RESET}},
                                                     {PORTS{FILL1_RESET}}, {PORTS{ADMIT_RESET}}, {PORTS{1'b0}}};

  typedef struct packed {
    logic                 enable;
    logic [FREE_BITS-1:0] admit;
    logic [FREE_BITS-1:0] fill1;
    logic [FREE_BITS-1:0] fill2;
    logic [FREE_BITS-1:0] fill3;
  } port_config_t;

  localparam port_config_t PORT_RESET = '{enable: 1'b0, admit: ADMIT_RESET, fill1: FILL1_RESET,
                                          fill2: FILL2_RESET, fill3: FILL3_RESET};

  // Partition pins, behind u_config_stage0 to u_config_stage3
  port_config_t partition_config [PORTS];

  assign partition_config[0] = {dut.u_port0.cfg_enable, dut.u_port0.cfg_admit_threshold,
                                dut.u_port0.cfg_fill_threshold1, dut.u_port0.cfg_fill_threshold2,
                                dut.u_port0.cfg_fill_threshold3};
  assign partition_config[1] = {dut.u_port1.cfg_enable, dut.u_port1.cfg_admit_threshold,
                                dut.u_port1.cfg_fill_threshold1, dut.u_port1.cfg_fill_threshold2,
                                dut.u_port1.cfg_fill_threshold3};
  assign partition_config[2] = {dut.u_port2.cfg_enable, dut.u_port2.cfg_admit_threshold,
                                dut.u_port2.cfg_fill_threshold1, dut.u_port2.cfg_fill_threshold2,
                                dut.u_port2.cfg_fill_threshold3};
  assign partition_config[3] = {dut.u_port3.cfg_enable, dut.u_port3.cfg_admit_threshold,
                                dut.u_port3.cfg_fill_threshold1, dut.u_port3.cfg_fill_threshold2,
                                dut.u_port3.cfg_fill_threshold3};

  function automatic string config_text(port_config_t settings);
    return $sformatf("enable %b admit %0d fill %0d %0d %0d", settings.enable, settings.admit, settings.fill1,
                     settings.fill2, settings.fill3);
  endfunction

  int core_edges_after_fall = -1;
  int core_edges_after_rise = -1;
  int copy_checks           = 0;
  int copy_checks_requested = 0;

  always @(negedge core_rst_n) begin
    core_edges_after_fall = 0;
    core_edges_after_rise = -1;
  end

  always @(posedge core_rst_n) begin
    if (core_edges_after_fall >= 0) core_edges_after_rise = 0;
  end

  function automatic void check_core_copy();
    copy_checks++;
    if (dut.config_request === 1'b1) copy_checks_requested++;
    if (dut.u_config.config_request_seen !== 1'b0) begin
      fail($sformatf("configuration request synchronizer reads %b in reset (request %b)",
                     dut.u_config.config_request_seen, dut.config_request));
    end
    if (dut.u_config.count_request_seen !== 1'b0) begin
      fail($sformatf("counter request synchronizer reads %b in reset", dut.u_config.count_request_seen));
    end
    if (dut.config_acknowledge !== 1'b0 || dut.count_acknowledge !== 1'b0 || dut.config_load !== 1'b0) begin
      fail($sformatf("configuration acknowledge %b, counter acknowledge %b, load %b in reset",
                     dut.config_acknowledge, dut.count_acknowledge, dut.config_load));
    end
    if (dut.u_config.config_q !== CONFIG_RESET) begin
      fail($sformatf("core copy %h in reset, %h expected", dut.u_config.config_q, CONFIG_RESET));
    end
    for (int n = 0; n < PORTS; n++) begin
      if (partition_config[n] !== PORT_RESET) begin
        fail($sformatf("port %0d cfg pins read %s in reset, %s expected", n, config_text(partition_config[n]),
                       config_text(PORT_RESET)));
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_edges_after_fall >= 0) core_edges_after_fall++;
    if (core_edges_after_rise >= 0) core_edges_after_rise++;
    if (core_edges_after_rise > 2) begin
      core_edges_after_fall = -1;
      core_edges_after_rise = -1;
    end else if (monitoring && core_edges_after_fall >= 1) begin
      #(SETTLE_NS);
      check_core_copy();
    end
  end

  // ===========================================================================
  // Fill status at the pins
  // ===========================================================================
  // With the regions empty and every fill threshold above 0, an enabled port
  // shows level 0. A core reset shows 3 from rx edge 1 after the fall through
  // rx edge 2 after the rise.
  bit fill_zero              = 1'b0;
  int zero_checks   [PORTS]  = '{default: 0};
  int pause_checks  [PORTS]  = '{default: 0};
  int rx_edges_after_fall [PORTS] = '{default: -1};
  int rx_edges_after_rise [PORTS] = '{default: -1};

  for (genvar n = 0; n < PORTS; n++) begin : fill_monitor
    always @(negedge core_rst_n) begin
      rx_edges_after_fall[n] = 0;
      rx_edges_after_rise[n] = -1;
    end

    always @(posedge core_rst_n) begin
      if (rx_edges_after_fall[n] >= 0) rx_edges_after_rise[n] = 0;
    end

    always @(posedge rx_clk[n]) begin
      if (rx_edges_after_fall[n] >= 0) rx_edges_after_fall[n]++;
      if (rx_edges_after_rise[n] >= 0) rx_edges_after_rise[n]++;
      if (rx_edges_after_rise[n] > 2) begin
        rx_edges_after_fall[n] = -1;
        rx_edges_after_rise[n] = -1;
      end
      #(SETTLE_NS);
      if (monitoring && rx_edges_after_fall[n] >= 1) begin
        pause_checks[n]++;
        if (rx_fill[n] !== 2'd3) fail($sformatf("rx%0d_fill reads %0d in a core reset, 3 expected", n, rx_fill[n]));
      end else if (fill_zero) begin
        zero_checks[n]++;
        if (rx_fill[n] !== 2'd0) fail($sformatf("rx%0d_fill reads %0d with an empty region", n, rx_fill[n]));
      end
    end
  end

  // ===========================================================================
  // APB master
  // ===========================================================================
  // Signals change 1 ns after the pclk edge, away from both the edge and the
  // reset changes, and the response is sampled at the falling edge
  localparam realtime APB_SKEW_NS = 1.0;
  localparam int      WAITS_MAX   = 40;

  localparam logic [11:0] CTRL_ADDRESS   = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;

  function automatic logic [11:0] fill_address(int port, int index);
    return 12'(12'h014 + 12'h10 * port + 12'h4 * (index - 1));
  endfunction

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic slverr);
    int waits = 0;
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits == WAITS_MAX) begin
        fail($sformatf("access to %h still waiting after %0d cycles", address, WAITS_MAX));
        break;
      end
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        slverr;
    apb_transfer(1'b1, address, wdata, rdata, slverr);
    if (slverr !== 1'b0) fail($sformatf("write of %h to %h ended with apb_pslverr %b", wdata, address, slverr));
  endtask

  // CORE_READY set and CFG_BUSY clear
  task automatic wait_core_ready();
    logic [31:0] status;
    logic        slverr;
    for (int poll = 0; poll < 50; poll++) begin
      apb_transfer(1'b0, STATUS_ADDRESS, '0, status, slverr);
      if (slverr === 1'b0 && status[1:0] === 2'b01) return;
    end
    fail($sformatf("STATUS stays %h", status));
  endtask

  // ===========================================================================
  // Programmed settings at the partition pins
  // ===========================================================================
  port_config_t programmed [PORTS];
  int           pin_checks = 0;

  function automatic void check_programmed(string when);
    pin_checks++;
    for (int n = 0; n < PORTS; n++) begin
      if (partition_config[n] !== programmed[n]) begin
        fail($sformatf("port %0d cfg pins read %s %s, %s programmed", n, config_text(partition_config[n]), when,
                       config_text(programmed[n])));
      end
    end
  endfunction

  function automatic void program_defaults();
    for (int n = 0; n < PORTS; n++) begin
      programmed[n] = '{enable: 1'b1, admit: ADMIT_RESET, fill1: FILL1_RESET, fill2: FILL2_RESET,
                        fill3: FILL3_RESET};
    end
  endfunction

  // Each threshold of every port set to the one value
  task automatic write_fill_thresholds(logic [FREE_BITS-1:0] value);
    for (int n = 0; n < PORTS; n++) begin
      for (int index = 1; index <= 3; index++) apb_write(fill_address(n, index), 32'(value));
      programmed[n].fill1 = value;
      programmed[n].fill2 = value;
      programmed[n].fill3 = value;
    end
  endtask

  // The level steps down at most three times, three core cycles a step, and
  // rx_fill follows within four rx cycles
  task automatic wait_fill_fall();
    #(12 * core_period_ns + 6 * RX_PERIOD_NS);
  endtask

  // ===========================================================================
  // Reset pulses
  // ===========================================================================
  // Each pulse starts an offset after an edge of the named clock. Offsets and
  // widths are odd multiples of 5 ps and whole multiples of 10 ps, so both
  // changes fall 5 ps off the edge grid.
  localparam realtime CORE_RESET_WIDTH_NS = 45.0;
  localparam realtime RX_RESET_WIDTH_NS   = 6 * RX_PERIOD_NS;
  localparam realtime APB_RESET_WIDTH_NS  = 45.0;

  localparam int      OFFSETS = 3;
  localparam realtime RX_OFFSET_NS   [OFFSETS] = '{0.005, 0.315, 0.635};
  localparam realtime CORE_OFFSET_NS [OFFSETS] = '{0.305, 1.105, 2.405};
  localparam realtime APB_OFFSET_NS  [OFFSETS] = '{0.005, 4.995, 9.995};

  task automatic rx_reset_pulse(int port, realtime offset_ns);
    @(posedge rx_clk[port]);
    #(offset_ns);
    rx_rst_n[port] = 1'b0;
    #(RX_RESET_WIDTH_NS);
    rx_rst_n[port] = 1'b1;
    repeat (8) @(posedge rx_clk[port]);
  endtask

  // A CTRL write starts a transfer, and core_rst_n falls while the request
  // is high. The pclk side drops the request only once it sees the core
  // down, so the core holds a raised request through much of its reset.
  int requests_cut = 0;

  task automatic core_reset_in_transfer(realtime offset_ns);
    apb_write(CTRL_ADDRESS, 32'hF);
    wait (dut.config_request === 1'b1);
    #(offset_ns);
    if (dut.config_request === 1'b1) requests_cut++;
    fill_zero  = 1'b0;
    core_rst_n = 1'b0;
    #(CORE_RESET_WIDTH_NS);
    core_rst_n = 1'b1;

    // The programmed settings are sent again after the release
    wait_core_ready();
    check_programmed("after the core reset");
    wait_fill_fall();
    fill_zero = 1'b1;
  endtask

  task automatic apb_reset_pulse(realtime offset_ns);
    @(posedge pclk);
    #(offset_ns);
    preset_n = 1'b0;
    #(APB_RESET_WIDTH_NS);
    preset_n = 1'b1;
    program_defaults();
    wait_core_ready();
    check_programmed("after the defaults");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  localparam int THRESHOLD_BITS = FREE_BITS;

  initial begin
    realtime reset_width_ns;

    // Resets held for twice the longest minimum width, released at a core negedge
    #(0.1);
    monitoring = 1'b1;
    #(0.1);
    preset_n   = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n   = '0;
    test_name  = "power_up";
    wait (core_period_ps > 0);
    reset_width_ns = 16 * core_period_ns;
    if (4 * RX_PERIOD_NS > reset_width_ns) reset_width_ns = 4 * RX_PERIOD_NS;
    if (4 * PCLK_PERIOD_NS > reset_width_ns) reset_width_ns = 4 * PCLK_PERIOD_NS;
    #(2 * reset_width_ns);
    @(negedge core_clk);
    preset_n   = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n   = '1;

    // The first transfer after the release enables every port with the
    // register map's thresholds, and the levels fall to 0
    wait_core_ready();
    program_defaults();
    check_programmed("after the release");
    sampled_ready = 1'b1;
    wait_fill_fall();
    fill_zero = 1'b1;

    // One bit of every fill threshold set at a time. A bit lost on its way to
    // the partition leaves a threshold of 0, which is always reached and
    // holds the level at 1 or above.
    test_name = "threshold_bits";
    for (int bit_index = 0; bit_index < THRESHOLD_BITS; bit_index++) begin
      write_fill_thresholds(FREE_BITS'(1) << bit_index);
      wait_core_ready();
      check_programmed($sformatf("with bit %0d set", bit_index));
      repeat (20) @(posedge rx_clk[0]);
    end

    // Receive resets, three phases a port
    test_name = "rx_reset";
    for (int n = 0; n < PORTS; n++) begin
      for (int k = 0; k < OFFSETS; k++) rx_reset_pulse(n, RX_OFFSET_NS[k]);
    end

    // Core resets with a configuration transfer in flight
    test_name = "core_reset";
    for (int k = 0; k < OFFSETS; k++) core_reset_in_transfer(CORE_OFFSET_NS[k]);

    // APB resets
    test_name = "apb_reset";
    for (int k = 0; k < OFFSETS; k++) apb_reset_pulse(APB_OFFSET_NS[k]);
    repeat (20) @(posedge rx_clk[0]);

    // Summary
    test_name = "summary";
    fill_zero = 1'b0;
    $display("FIGURE core_period_ps %0d", core_period_ps);
    $display("FIGURE power_up_reset_width_ns %0.3f core_reset_width_ns %0.3f rx_reset_width_ns %0.3f",
             reset_width_ns, CORE_RESET_WIDTH_NS, RX_RESET_WIDTH_NS);
    for (int s = 0; s < SYNCS; s++) begin
      $display("FIGURE %s assert_checks %0d release_checks %0d", sync_name[s], assert_checks[s], release_checks[s]);
      if (assert_checks[s] < 2 || release_checks[s] < 2) fail($sformatf("%s checked too rarely", sync_name[s]));
    end
    for (int s = 0; s < SAMPLED; s++) begin
      $display("FIGURE %s checks %0d", sampled_name[s], sampled_checks[s]);
      if (sampled_checks[s] < 2 * OFFSETS) fail($sformatf("%s checked too rarely", sampled_name[s]));
    end
    $display("FIGURE core_copy_checks %0d with_request_high %0d requests_cut %0d", copy_checks,
             copy_checks_requested, requests_cut);
    if (requests_cut < OFFSETS || copy_checks_requested < OFFSETS) begin
      fail("too few core resets met a raised configuration request");
    end
    $display("FIGURE programmed_pin_checks %0d", pin_checks);
    for (int n = 0; n < PORTS; n++) begin
      $display("FIGURE port%0d fill_zero_checks %0d fill_pause_checks %0d", n, zero_checks[n], pause_checks[n]);
      if (zero_checks[n] < 500 || pause_checks[n] < 4 * OFFSETS) begin
        fail($sformatf("port %0d: rx_fill checked too rarely", n));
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
