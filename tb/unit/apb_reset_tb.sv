// -----------------------------------------------------------------------------
// apb_reset_tb.sv
// APB responses around core and APB reset falls
// -----------------------------------------------------------------------------
module apb_reset_tb;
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
      $display("ERROR no core period: run the bench with +period_ns=<ns> (tb/unit/run_apb_reset.sh)");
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
  // The resets start high and fall at 0.2 ns, so that every reset
  // synchronizer takes the fall as an edge before the first clock edge
  logic             core_rst_n = 1'b1;
  logic [PORTS-1:0] rx_rst_n   = '1;
  logic             preset_n   = 1'b1;

  // MACs idle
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

  // ===========================================================================
  // Edge monitor
  // ===========================================================================
  // Every change of apb_pready, apb_pslverr or apb_prdata must fall in the
  // time step of a pclk rising edge. A change is held until the next edge
  // and judged then, because within one time step the change can be seen
  // before the edge's own process has run.
  typedef struct {
    longint      at_ps;
    longint      edge_ps;
    string       test;
    logic        ready;
    logic        slverr;
    logic [31:0] rdata;
  } change_t;

  localparam int OFF_EDGE_SHOWN = 4;

  longint  pclk_edges   = 0;
  longint  last_edge_ps = -1;
  change_t pending        [$];
  change_t off_edge       [$];
  int      off_edge_count [string];

  // The simulator takes $realtime in whole time units inside a product
  // (Verilator 5.046), so the time is read into a variable before scaling
  function automatic longint now_ps();
    realtime now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic void judge_changes(longint before_ps);
    while (pending.size() > 0 && pending[0].at_ps < before_ps) begin
      change_t change = pending.pop_front();
      if (change.at_ps != last_edge_ps) begin
        if (!off_edge_count.exists(change.test)) off_edge_count[change.test] = 0;
        off_edge_count[change.test]++;
        off_edge.push_back(change);
      end
    end
  endfunction

  always @(posedge pclk) begin
    judge_changes(now_ps());
    last_edge_ps = now_ps();
    pclk_edges++;
  end

  // Time 0 holds the settling of the initial state, which no edge precedes
  always @(apb_pready or apb_pslverr or apb_prdata) begin
    if (now_ps() > 0) begin
      pending.push_back('{at_ps: now_ps(), edge_ps: last_edge_ps, test: test_name, ready: apb_pready,
                          slverr: apb_pslverr, rdata: apb_prdata});
    end
  end

  function automatic string response(change_t change);
    return $sformatf("apb_pready %b, apb_pslverr %b, apb_prdata %h", change.ready, change.slverr, change.rdata);
  endfunction

  // The first few of each test
  function automatic void show_off_edge();
    int shown [string];
    foreach (off_edge[i]) begin
      if (!shown.exists(off_edge[i].test)) shown[off_edge[i].test] = 0;
      if (shown[off_edge[i].test] >= OFF_EDGE_SHOWN) continue;
      shown[off_edge[i].test]++;
      if (off_edge[i].edge_ps < 0) begin
        $display("NOTE off-edge change in %s at %0.3f ns, before the first pclk edge: %s", off_edge[i].test,
                 off_edge[i].at_ps / 1000.0, response(off_edge[i]));
      end else begin
        $display("NOTE off-edge change in %s at %0.3f ns, %0.3f ns after a pclk edge: %s", off_edge[i].test,
                 off_edge[i].at_ps / 1000.0, (off_edge[i].at_ps - off_edge[i].edge_ps) / 1000.0,
                 response(off_edge[i]));
      end
    end
  endfunction

  // ===========================================================================
  // APB master
  // ===========================================================================
  // The master drives in the time step of the rising edge, as APB3 times it.
  // The slave's responses can follow psel, penable and paddr through logic
  // alone, so a master skewed off the edge would move them between edges
  // too. Responses are sampled 0.1 ns before the edge that takes them.
  localparam realtime SAMPLE_LEAD_NS = 0.1;
  localparam int      WAITS_MAX      = 40;

  localparam logic [11:0] CTRL_ADDRESS           = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS         = 12'h004;
  localparam logic [11:0] PORT1_RECEIVED_ADDRESS = 12'h120;
  localparam logic [31:0] CTRL_RESET_VALUE       = 32'h0000_000F;

  typedef enum int {
    CUT_NONE,
    CUT_CORE,
    CUT_APB
  } cut_t;

  typedef struct {
    logic [31:0] rdata;
    logic        slverr;
    int          waits;
    longint      end_edge;
    longint      setup_edge;
    logic        ready_at_cut;
  } apb_result_t;

  // Reset pulses
  realtime core_reset_width_ns = 0.0;
  realtime apb_reset_width_ns  = 4 * PCLK_PERIOD_NS;
  longint  fall_edges          = 0;
  longint  rise_edges          = 0;

  task automatic pulse_reset(cut_t cut);
    fall_edges = pclk_edges;
    if (cut == CUT_CORE) begin
      core_rst_n = 1'b0;
      fork
        begin
          #(core_reset_width_ns);
          core_rst_n = 1'b1;
          rise_edges = pclk_edges;
        end
      join_none
    end else begin
      preset_n = 1'b0;
      fork
        begin
          #(apb_reset_width_ns);
          preset_n   = 1'b1;
          rise_edges = pclk_edges;
        end
      join_none
    end
  endtask

  // Starts and ends in the time step of a pclk rising edge. With a cut, the
  // reset falls cut_ns into the first cycle of the access phase.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input cut_t cut, input realtime cut_ns, output apb_result_t result);
    result.waits        = 0;
    result.ready_at_cut = 1'bx;
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;

    // Edge counts are read between edges, where the count is settled
    for (int cycle = 0; cycle <= WAITS_MAX; cycle++) begin
      if (cycle == 0 && cut != CUT_NONE) begin
        #(cut_ns);
        result.ready_at_cut = apb_pready;
        pulse_reset(cut);
        #(PCLK_PERIOD_NS - SAMPLE_LEAD_NS - cut_ns);
      end else begin
        #(PCLK_PERIOD_NS - SAMPLE_LEAD_NS);
      end
      if (cycle == 0) result.setup_edge = pclk_edges - 1;
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready is %b in the access phase", apb_pready));
      result.waits++;
      if (result.waits == WAITS_MAX) begin
        fail($sformatf("access to %h still waiting after %0d cycles", address, WAITS_MAX));
        break;
      end
      @(posedge pclk);
    end

    result.rdata    = apb_prdata;
    result.slverr   = apb_pslverr;
    result.end_edge = pclk_edges + 1;
    @(posedge pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  function automatic string ending(apb_result_t result);
    return $sformatf("apb_pslverr %b, apb_prdata %h", result.slverr, result.rdata);
  endfunction

  task automatic apb_read(input logic [11:0] address, output apb_result_t result);
    apb_transfer(1'b0, address, '0, CUT_NONE, 0.0, result);
  endtask

  // CORE_READY set and CFG_BUSY clear
  task automatic wait_core_ready();
    apb_result_t status;
    for (int poll = 0; poll < 50; poll++) begin
      apb_read(STATUS_ADDRESS, status);
      if (status.slverr === 1'b0 && status.rdata[1:0] === 2'b01) return;
    end
    fail($sformatf("STATUS stays %h", status.rdata));
  endtask

  // ===========================================================================
  // Reads cut by a reset
  // ===========================================================================
  typedef struct {
    int reads;
    int ended_error;
    int waits_min;
    int waits_max;
    int fall_min;
    int fall_max;
    int served_setup_min;
    int served_setup_max;
    int served_end_min;
    int served_end_max;
    int served_waits_min;
    int served_waits_max;
    int error_end_min;
    int error_end_max;
  } tally_t;

  localparam int DELAYS = 13;

  tally_t tally [string];

  function automatic void tally_start(string name);
    tally[name] = '{reads: 0, ended_error: 0, waits_min: 1000, waits_max: -1, fall_min: 1000, fall_max: -1,
                    served_setup_min: 1000, served_setup_max: -1, served_end_min: 1000, served_end_max: -1,
                    served_waits_min: 1000, served_waits_max: -1, error_end_min: 1000, error_end_max: -1};
  endfunction

  function automatic void widen(inout int low, inout int high, input int value);
    if (value < low) low = value;
    if (value > high) high = value;
  endfunction

  // Counter reads back to back from the first or second edge after the rise,
  // until one is served. Counters read 0 with the MACs idle.
  task automatic read_until_served(input bit late_start, output int setup_edge, output int end_edge,
                                   output int waits, output int error_end_edge);
    apb_result_t read;
    wait (core_rst_n === 1'b1 && preset_n === 1'b1);
    @(posedge pclk);
    if (late_start) @(posedge pclk);
    setup_edge     = -1;
    end_edge       = -1;
    waits          = -1;
    error_end_edge = -1;
    for (int attempt = 0; attempt < 30; attempt++) begin
      apb_read(PORT1_RECEIVED_ADDRESS, read);
      if (read.rdata !== 32'd0) begin
        fail($sformatf("PORT1_RECEIVED reads %h with pslverr %b after the release", read.rdata, read.slverr));
      end
      if (read.slverr === 1'b0) begin
        setup_edge = int'(read.setup_edge - rise_edges);
        end_edge   = int'(read.end_edge - rise_edges);
        waits      = read.waits;
        return;
      end
      error_end_edge = int'(read.end_edge - rise_edges);
    end
    fail("no core register read served after the release");
  endtask

  // A counter read of PORT1_RECEIVED with a core or APB reset falling in its
  // first wait cycle
  task automatic counter_read_cut(string name, cut_t cut, realtime delay_ns, bit late_start);
    apb_result_t read;
    int          fall_edge;
    int          served_setup;
    int          served_end;
    int          served_waits;
    int          error_end;

    test_name = name;
    wait_core_ready();
    apb_transfer(1'b0, PORT1_RECEIVED_ADDRESS, '0, cut, delay_ns, read);
    fall_edge = int'(read.end_edge - fall_edges);
    tally[name].reads++;
    if (read.ready_at_cut !== 1'b0) begin
      fail($sformatf("delay %0.1f ns: apb_pready was %b at the fall, not a wait cycle", delay_ns, read.ready_at_cut));
    end
    if (read.slverr === 1'b1 && read.rdata === 32'd0) begin
      tally[name].ended_error++;
    end else begin
      fail($sformatf("delay %0.1f ns: read cut by the reset ended with %s", delay_ns, ending(read)));
    end
    widen(tally[name].waits_min, tally[name].waits_max, read.waits);
    widen(tally[name].fall_min, tally[name].fall_max, fall_edge);

    read_until_served(late_start, served_setup, served_end, served_waits, error_end);
    if (error_end >= 0) widen(tally[name].error_end_min, tally[name].error_end_max, error_end);
    widen(tally[name].served_setup_min, tally[name].served_setup_max, served_setup);
    widen(tally[name].served_end_min, tally[name].served_end_max, served_end);
    widen(tally[name].served_waits_min, tally[name].served_waits_max, served_waits);
    $display("FIGURE %s delay_ns %0.1f waits %0d pslverr %b prdata %h fall_to_end_edge %0d", name, delay_ns,
             read.waits, read.slverr, read.rdata, fall_edge);
    $display("FIGURE %s delay_ns %0.1f rise_to_served_setup_edge %0d rise_to_served_end_edge %0d waits %0d", name,
             delay_ns, served_setup, served_end, served_waits);
    $display("FIGURE %s delay_ns %0.1f rise_to_last_error_end_edge %0d", name, delay_ns, error_end);
  endtask

  // A CTRL read with preset_n falling in its access cycle, then a CTRL read
  // made back to back while preset_n is low. The first read's response was
  // set at the edge before the fall, so it is served. The second must end
  // in its first access cycle with apb_pslverr and apb_prdata 0.
  task automatic control_read_cut(string name, realtime delay_ns, bit late_start);
    apb_result_t cut_read;
    apb_result_t low_read;
    int          fall_edge;
    int          served_setup;
    int          served_end;
    int          served_waits;
    int          error_end;

    test_name = name;
    wait_core_ready();
    apb_transfer(1'b0, CTRL_ADDRESS, '0, CUT_APB, delay_ns, cut_read);
    apb_read(CTRL_ADDRESS, low_read);
    fall_edge = int'(low_read.end_edge - fall_edges);
    tally[name].reads++;
    if (cut_read.waits != 0 || cut_read.slverr !== 1'b0 || cut_read.rdata !== CTRL_RESET_VALUE) begin
      fail($sformatf("delay %0.1f ns: CTRL read under way at the fall ended after %0d waits with %s", delay_ns,
                     cut_read.waits, ending(cut_read)));
    end
    if (preset_n !== 1'b0) begin
      fail($sformatf("delay %0.1f ns: the second CTRL read ended after preset_n rose", delay_ns));
    end
    if (low_read.waits == 0 && low_read.slverr === 1'b1 && low_read.rdata === 32'd0) begin
      tally[name].ended_error++;
    end else begin
      fail($sformatf("delay %0.1f ns: CTRL read made while preset_n is low ended after %0d waits with %s", delay_ns,
                     low_read.waits, ending(low_read)));
    end
    widen(tally[name].waits_min, tally[name].waits_max, low_read.waits);
    widen(tally[name].fall_min, tally[name].fall_max, fall_edge);

    read_until_served(late_start, served_setup, served_end, served_waits, error_end);
    if (error_end >= 0) widen(tally[name].error_end_min, tally[name].error_end_max, error_end);
    widen(tally[name].served_setup_min, tally[name].served_setup_max, served_setup);
    widen(tally[name].served_end_min, tally[name].served_end_max, served_end);
    widen(tally[name].served_waits_min, tally[name].served_waits_max, served_waits);
    $display("FIGURE %s delay_ns %0.1f cut_read pslverr %b prdata %h low_read pslverr %b prdata %h", name, delay_ns,
             cut_read.slverr, cut_read.rdata, low_read.slverr, low_read.rdata);
    $display("FIGURE %s delay_ns %0.1f fall_to_end_edge %0d", name, delay_ns, fall_edge);
    $display("FIGURE %s delay_ns %0.1f rise_to_served_setup_edge %0d rise_to_served_end_edge %0d waits %0d", name,
             delay_ns, served_setup, served_end, served_waits);
    $display("FIGURE %s delay_ns %0.1f rise_to_last_error_end_edge %0d", name, delay_ns, error_end);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  string cases [3] = '{"core_reset_counter_read", "apb_reset_counter_read", "apb_reset_control_read"};

  initial begin
    apb_result_t read;
    int          waits_min = 1000;
    int          waits_max = -1;
    int          off_total = 0;

    // Resets held for twice the longest minimum width, released at a core negedge
    #(0.2);
    preset_n   = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n   = '0;
    wait (core_period_ps > 0);
    core_reset_width_ns = 16 * core_period_ns;
    if (4 * RX_PERIOD_NS > core_reset_width_ns) core_reset_width_ns = 4 * RX_PERIOD_NS;
    if (4 * PCLK_PERIOD_NS > core_reset_width_ns) core_reset_width_ns = 4 * PCLK_PERIOD_NS;
    #(2 * core_reset_width_ns);
    @(negedge core_clk);
    preset_n   = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n   = '1;

    // Counter reads and a CTRL read with no reset
    test_name = "configuration";
    @(posedge pclk);
    wait_core_ready();
    for (int index = 0; index < 3; index++) begin
      apb_read(PORT1_RECEIVED_ADDRESS, read);
      widen(waits_min, waits_max, read.waits);
      if (read.slverr !== 1'b0 || read.rdata !== 32'd0) begin
        fail($sformatf("PORT1_RECEIVED reads %h with apb_pslverr %b, 0 expected", read.rdata, read.slverr));
      end
    end
    apb_read(CTRL_ADDRESS, read);
    if (read.waits != 0 || read.slverr !== 1'b0 || read.rdata !== CTRL_RESET_VALUE) begin
      fail($sformatf("CTRL reads %h with apb_pslverr %b after %0d waits", read.rdata, read.slverr, read.waits));
    end

    // One read a delay, 2.0 to 8.0 ns after the edge in steps of 0.5 ns
    foreach (cases[c]) tally_start(cases[c]);
    for (int step = 0; step < DELAYS; step++) begin
      counter_read_cut(cases[0], CUT_CORE, 2.0 + 0.5 * step, step % 2 == 1);
    end
    for (int step = 0; step < DELAYS; step++) begin
      counter_read_cut(cases[1], CUT_APB, 2.0 + 0.5 * step, step % 2 == 1);
    end
    for (int step = 0; step < DELAYS; step++) begin
      control_read_cut(cases[2], 2.0 + 0.5 * step, step % 2 == 1);
    end
    test_name = "end";
    wait_core_ready();
    repeat (4) @(posedge pclk);
    #(PCLK_HALF_NS);
    judge_changes(now_ps() + 1);

    // Summary
    test_name = "summary";
    $display("FIGURE core_period_ps %0d", core_period_ps);
    $display("FIGURE core_reset_width_ns %0.3f apb_reset_width_ns %0.3f", core_reset_width_ns, apb_reset_width_ns);
    $display("FIGURE counter_read_waits_without_reset %0d to %0d", waits_min, waits_max);
    foreach (cases[c]) begin
      automatic tally_t t   = tally[cases[c]];
      automatic int     off = off_edge_count.exists(cases[c]) ? off_edge_count[cases[c]] : 0;
      $display("FIGURE %s reads %0d ended_with_pslverr %0d off_edge_changes %0d", cases[c], t.reads, t.ended_error,
               off);
      $display("FIGURE %s waits %0d to %0d fall_to_error_edge %0d to %0d", cases[c], t.waits_min, t.waits_max,
               t.fall_min, t.fall_max);
      $display("FIGURE %s rise_to_served_setup_edge %0d to %0d rise_to_served_end_edge %0d to %0d waits %0d to %0d",
               cases[c], t.served_setup_min, t.served_setup_max, t.served_end_min, t.served_end_max,
               t.served_waits_min, t.served_waits_max);
      if (t.error_end_max < 0) begin
        $display("FIGURE %s rise_to_last_error_end_edge none", cases[c]);
      end else begin
        $display("FIGURE %s rise_to_last_error_end_edge %0d to %0d", cases[c], t.error_end_min, t.error_end_max);
      end
      if (t.reads != DELAYS) fail($sformatf("%s: %0d reads of %0d", cases[c], t.reads, DELAYS));
    end
    foreach (off_edge_count[name]) begin
      off_total += off_edge_count[name];
      if (name != cases[0] && name != cases[1] && name != cases[2]) begin
        $display("FIGURE %s off_edge_changes %0d", name, off_edge_count[name]);
      end
    end
    $display("FIGURE off_edge_changes %0d", off_total);
    show_off_edge();
    if (off_total > 0) begin
      fail($sformatf("%0d changes of apb_pready, apb_pslverr or apb_prdata away from a pclk rising edge", off_total));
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
    #(200_000.0);
    $display("ERROR watchdog: %s still running at %0.1f ns", test_name, $realtime);
    $fatal(1);
  end

endmodule
