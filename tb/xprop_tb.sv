// -----------------------------------------------------------------------------
// xprop_tb.sv
// Four-state check of control outputs after reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module xprop_tb;

  localparam int PORTS = 4;

  // Clock periods and reset timing, ns. The core period comes from the run
  // script as +period_ns.
  localparam real RX_PERIOD   = 1.28;
  localparam real APB_PERIOD  = 10.0;
  localparam real RESET_FALL  = 0.1;
  localparam real RESET_LOW   = 60.0;
  localparam real RUN_TIME    = 2000.0;

  realtime core_period = 0.0;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic                    core_clk = 1'b0;
  logic                    core_rst_n = 1'bx;
  logic [PORTS-1:0]        rx_clk = '0;
  logic [PORTS-1:0]        rx_rst_n = 'x;
  logic [PORTS-1:0][255:0] rx_data = '0;
  logic [PORTS-1:0]        rx_valid = '0;
  logic [PORTS-1:0]        rx_start = '0;
  logic [PORTS-1:0]        rx_end = '0;
  logic [PORTS-1:0][4:0]   rx_bytes = '0;
  logic [PORTS-1:0]        rx_error = '0;
  logic [PORTS-1:0][1:0]   rx_fill;

  logic                    out_valid;
  logic [511:0]            out_data;
  logic [1:0]              out_port;
  logic                    out_start;
  logic                    out_end;
  logic [5:0]              out_bytes;
  logic                    out_error;
  logic [15:0]             out_seq;

  logic                    pclk = 1'b0;
  logic                    preset_n = 1'bx;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [11:0]             apb_paddr = '0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;

  logic                    test_mode = 1'b0;
  logic                    scan_en = 1'b0;
  logic [98:0]             scan_in = '0;
  logic [98:0]             scan_out;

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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // The rx clocks start out of phase with one another and with the core
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period) || core_period <= 0.0) begin
      $fatal(1, "no core period: run with +period_ns=NS");
    end
    $display("XPROP core period %0.3f ns", core_period);
    forever #(core_period / 2) core_clk = !core_clk;
  end
  always #(APB_PERIOD / 2) pclk = !pclk;

  for (genvar port = 0; port < PORTS; port++) begin : g_rx_clock
    initial begin
      #(0.17 * (port + 1));
      forever #(RX_PERIOD / 2) rx_clk[port] = !rx_clk[port];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  bit          checking = 1'b0;
  int unsigned unknown_cycles[string];
  int unsigned samples = 0;

  task automatic check(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown_cycles.exists(name)) begin
        $display("XPROP %s unknown at %0.1f ns", name, $realtime);
        unknown_cycles[name] = 0;
      end
      unknown_cycles[name]++;
    end
  endtask

  // Sampled before every core edge, which is faster than every other clock
  always @(negedge core_clk) begin
    if (checking) begin
      samples++;
      check("out_valid", out_valid);
      check("out_port", out_port);
      check("out_start", out_start);
      check("out_end", out_end);
      check("out_bytes", out_bytes);
      check("out_error", out_error);
      check("out_seq", out_seq);
      for (int port = 0; port < PORTS; port++) begin
        check($sformatf("rx%0d_fill", port), rx_fill[port]);
      end
      check("apb_pready", apb_pready);
      check("apb_pslverr", apb_pslverr);
      check("apb_prdata", apb_prdata);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The resets are unknown at power-up and assert together before the first
  // clock edge. They are held past the longest minimum width of the
  // specification (core_rst_n, 4 pclk cycles), and checking starts once that
  // width has passed, with the resets still low.
  initial begin
    #(RESET_FALL);
    core_rst_n = 1'b0;
    rx_rst_n   = '0;
    preset_n   = 1'b0;

    #(4 * APB_PERIOD);
    checking = 1'b1;

    #(RESET_LOW - 4 * APB_PERIOD);
    core_rst_n = 1'b1;
    rx_rst_n   = '1;
    preset_n   = 1'b1;

    #(RUN_TIME);
    checking = 1'b0;

    $display("XPROP %0d samples from %0.1f ns to %0.1f ns", samples,
             RESET_FALL + 4 * APB_PERIOD, $realtime);
    $display("XPROP last values: rx_fill %h, out_valid %b, apb_pready %b, apb_pslverr %b, apb_prdata %h",
             rx_fill, out_valid, apb_pready, apb_pslverr, apb_prdata);
    if (unknown_cycles.num() == 0) begin
      $display("XPROP PASS");
    end else begin
      foreach (unknown_cycles[name]) begin
        $display("XPROP %s unknown in %0d of %0d samples", name, unknown_cycles[name], samples);
      end
      $display("XPROP FAIL");
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
