// -----------------------------------------------------------------------------
// close_tb.sv
// Closing beat of a frame cut by an rx reset
// -----------------------------------------------------------------------------

// Port 1 is kept stored behind a backlog while ports 0, 2 and 3 run at line
// rate. Its pending word holds frame N-1's last word when rx_rst_n1 falls
// between frame N's first and second words, either while the first word
// waits at the FIFO (mode 0) or just after it is admitted (mode 1). The
// closing beat must carry two words, so that the first word is never stored
// alone with start set, and frame N+1 must take sequence number N+1.
//
// The checks read the packer's input word in dut.u_port1 and the beat, hold
// and pending registers of dut.u_store1. A rename stops the build, which the
// run script reports as no verdict.
module close_tb;
  import ibuf_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  localparam realtime RX_PERIOD_NS = 1.28;
  localparam longint  RX_HALF_PS   = 640;
  localparam realtime MAC_SKEW_NS  = 0.05;
  localparam realtime PCLK_HALF_NS = 5.0;
  localparam realtime APB_SKEW_NS  = 1.0;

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
      $display("ERROR no core period: run the bench with +period_ns=<ns> (tb/unit/run_close.sh)");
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
    #(2.33);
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

  logic [255:0]     rx_data  [PORTS];
  logic [PORTS-1:0] rx_valid = '0;
  logic [PORTS-1:0] rx_start = '0;
  logic [PORTS-1:0] rx_end   = '0;
  logic [4:0]       rx_bytes [PORTS];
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
  // MACs
  // ===========================================================================
  typedef struct {
    bit           valid;
    logic [255:0] data;
    bit           start;
    bit           last;
    logic [4:0]   bytes;
  } mac_word_t;

  mac_word_t mac_queue [PORTS][$];

  // A MAC in reset sends nothing, and the words still queued for it are the
  // rest of the frame that the reset cut
  for (genvar n = 0; n < PORTS; n++) begin : mac
    mac_word_t word;
    initial begin
      rx_data[n]  = '0;
      rx_bytes[n] = '0;
      forever begin
        @(posedge rx_clk[n]);
        #(MAC_SKEW_NS);
        if (rx_rst_n[n] !== 1'b1 || mac_queue[n].size() == 0) begin
          rx_valid[n] = 1'b0;
          rx_start[n] = 1'b0;
          rx_end[n]   = 1'b0;
          rx_error[n] = 1'b0;
        end else begin
          word        = mac_queue[n].pop_front();
          rx_valid[n] = word.valid;
          rx_data[n]  = word.data;
          rx_start[n] = word.valid & word.start;
          rx_end[n]   = word.valid & word.last;
          rx_bytes[n] = word.bytes;
          rx_error[n] = 1'b0;
        end
      end
    end
  end

  // ===========================================================================
  // Frames and the expected output
  // ===========================================================================
  typedef struct {
    logic [255:0] low;
    logic [255:0] high;
    bit           two_words;
    bit           start;
    bit           last;
    bit           error;
    logic [5:0]   bytes;
    int           seq;
  } beat_t;

  beat_t expected     [PORTS][$];
  int    next_seq     [PORTS] = '{default: 0};
  int    admitted     [PORTS] = '{default: 0};
  int    beats_out    [PORTS] = '{default: 0};
  bit    p_full       [PORTS] = '{default: 1'b0};

  function automatic logic [255:0] word_data(int n, int seq, int index);
    return {8{8'(8'hA0 + n), 8'(index), 16'(seq)}};
  endfunction

  function automatic int frame_words(int length);
    return (length + 31) / 32;
  endfunction

  // Words of one frame, then the idle rx cycles that keep the MAC at line
  // rate: a frame of B bytes starts (B + 20) x 0.04 ns after the one before
  function automatic void queue_frame(int n, int seq, int length);
    int        words = frame_words(length);
    int        slots = int'($ceil((length + 20) * 0.04 / RX_PERIOD_NS));
    mac_word_t word;
    for (int index = 0; index < words; index++) begin
      word.valid = 1'b1;
      word.data  = word_data(n, seq, index);
      word.start = index == 0;
      word.last  = index == words - 1;
      word.bytes = (index == words - 1) ? 5'(length % 32) : 5'd0;
      mac_queue[n].push_back(word);
    end
    word = '{valid: 1'b0, data: '0, start: 1'b0, last: 1'b0, bytes: '0};
    for (int index = words; index < slots || index == words; index++) mac_queue[n].push_back(word);
  endfunction

  function automatic void expect_frame(int n, int seq, int length);
    int    words = frame_words(length);
    int    beats = (words + 1) / 2;
    beat_t beat;
    for (int index = 0; index < beats; index++) begin
      beat.low       = word_data(n, seq, 2 * index);
      beat.two_words = 2 * index + 1 < words;
      beat.high      = beat.two_words ? word_data(n, seq, 2 * index + 1) : '0;
      beat.start     = index == 0;
      beat.last      = index == beats - 1;
      beat.error     = 1'b0;
      beat.bytes     = (index == beats - 1) ? 6'(length % 64) : 6'd0;
      beat.seq       = seq;
      expected[n].push_back(beat);
    end
  endfunction

  // A whole frame, admitted with the next number. P of a stored port changes
  // with every one-word beat, the last beat of an odd-word frame.
  function automatic int send_frame(int n, int length);
    int seq = next_seq[n];
    queue_frame(n, seq, length);
    expect_frame(n, seq, length);
    next_seq[n]++;
    admitted[n]++;
    if (frame_words(length) % 2 == 1) p_full[n] = !p_full[n];
    return seq;
  endfunction

  // Rows that the partition's admission sees taken
  function automatic int taken_rows(int n);
    case (n)
      0:       return REGION_DEPTH - int'(dut.u_port0.region_free);
      1:       return REGION_DEPTH - int'(dut.u_port1.region_free);
      2:       return REGION_DEPTH - int'(dut.u_port2.region_free);
      default: return REGION_DEPTH - int'(dut.u_port3.region_free);
    endcase
  endfunction

  // ===========================================================================
  // Output against the frames sent
  // ===========================================================================
  int    out_n;
  beat_t out_beat;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && out_valid === 1'b1) begin
      out_n = int'(out_port);
      beats_out[out_n]++;
      if (expected[out_n].size() == 0) begin
        fail($sformatf("port %0d: beat with start %b, end %b, error %b, seq %0d and none expected", out_n,
                       out_start, out_end, out_error, out_seq));
      end else begin
        out_beat = expected[out_n].pop_front();
        if (out_start !== out_beat.start || out_end !== out_beat.last || out_error !== out_beat.error
            || out_seq !== 16'(out_beat.seq)) begin
          fail($sformatf("port %0d: beat with start %b, end %b, error %b, seq %0d, expected %b, %b, %b, %0d", out_n,
                         out_start, out_end, out_error, out_seq, out_beat.start, out_beat.last, out_beat.error,
                         out_beat.seq));
        end else if (!out_beat.error && (out_bytes !== out_beat.bytes || out_data[255:0] !== out_beat.low
                                         || (out_beat.two_words && out_data[511:256] !== out_beat.high))) begin
          fail($sformatf("port %0d: beat of seq %0d with bytes %0d or data not as sent (bytes %0d expected)", out_n,
                         out_seq, out_bytes, out_beat.bytes));
        end
      end
    end else if (core_rst_n === 1'b1 && out_valid !== 1'b0) begin
      fail($sformatf("out_valid is %b", out_valid));
    end
  end

  // ===========================================================================
  // The closing beat, port 1
  // ===========================================================================
  // Armed by a round with what the beat must carry. Stage 1 is the cycle in
  // which the partition shows the beat, stage 2 the one in which the top's
  // beat register holds it, stage 3 the hold register, stage 4 the cycle
  // after it joined P.
  bit           close_armed    = 1'b0;
  int           close_stage    = 0;
  int           close_seq      = 0;
  logic [255:0] close_word     = '0;
  logic [255:0] close_p_data   = '0;
  int           close_p_bytes  = 0;
  int           closes_seen    = 0;
  int           closes_checked = 0;
  int           close_bytes    = 0;
  int           close_rows     = 0;
  bit           next_armed     = 1'b0;
  int           next_checked   = 0;
  int           bytes_from_end = 0;
  logic         input_end      = 1'b0;
  logic [4:0]   input_bytes    = '0;

  function automatic void check_beat_register();
    if (dut.u_store1.beat_valid_q !== 1'b1) begin
      fail("closing beat not in the top's beat register one cycle after the partition sent it");
    end
    if (dut.u_store1.stored_q !== 1'b1) begin
      fail("port 1 not stored when its closing beat reached the top: it would bypass");
    end
  endfunction

  function automatic void check_hold_register();
    logic [7:0] control = dut.u_store1.pending_control_q;
    close_rows = int'(dut.u_store1.occupancy);
    if (dut.u_store1.hold_stored_q !== 1'b1) fail("closing beat not taken into the hold register as a stored beat");
    if (dut.u_store1.hold_one_word_q !== 1'b0) fail("closing beat stored as a beat of one word");
    if (dut.u_store1.pending_valid_q !== 1'b1) begin
      fail("P empty when the closing beat reached the hold register");
    end else begin
      if (control[WORD_START] !== 1'b0 || control[WORD_END] !== 1'b1 || control[WORD_ERROR] !== 1'b0
          || control[4:0] !== 5'(close_p_bytes)) begin
        fail($sformatf("P control %b when the closing beat arrived, frame N-1's last word expected", control));
      end
      if (dut.u_store1.pending_seq_q !== 16'(close_seq - 1) || dut.u_store1.pending_data_q !== close_p_data) begin
        fail($sformatf("P holds seq %0d and not frame N-1's (%0d) last word", dut.u_store1.pending_seq_q,
                       close_seq - 1));
      end
    end
    if (close_rows == 0) fail("port 1 has no rows in its region behind the closing beat");
  endfunction

  // The row {P, W} is formed, and P keeps the beat's second word
  function automatic void check_after();
    logic [7:0] control = dut.u_store1.pending_control_q;
    if (dut.u_store1.pending_valid_q !== 1'b1) begin
      fail("P empty after the closing beat: it did not leave its second word there");
    end else if (control[WORD_START] !== 1'b0 || control[WORD_END] !== 1'b1 || control[WORD_ERROR] !== 1'b1
                 || dut.u_store1.pending_seq_q !== 16'(close_seq)) begin
      fail($sformatf("P holds control %b, seq %0d after the closing beat, expected end and error of seq %0d",
                     control, dut.u_store1.pending_seq_q, close_seq));
    end
  endfunction

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      case (close_stage)
        1: begin check_beat_register(); close_stage = 2; end
        2: begin check_hold_register(); close_stage = 3; end
        3: begin check_after(); closes_checked++; close_stage = 0; end
        default: ;
      endcase

      if (dut.u_port1.beat_valid === 1'b1 && dut.u_port1.beat_error === 1'b1) begin
        closes_seen++;
        close_bytes = int'(dut.u_port1.beat_bytes);
        if (!close_armed) begin
          fail("port 1 sent an error beat outside a round");
        end else begin
          close_armed = 1'b0;
          next_armed  = 1'b1;
          close_stage = 1;
          if (dut.u_port1.beat_start !== 1'b1 || dut.u_port1.beat_end !== 1'b1) begin
            fail($sformatf("closing beat with start %b and end %b, both expected", dut.u_port1.beat_start,
                           dut.u_port1.beat_end));
          end
          // Bytes 0 (64) or 33 to 63 make two words, 1 to 32 one word. The
          // packer takes a closing beat's byte field from the word at its
          // input in that cycle, which it discards: bytes 0 unless that word
          // has end set (frame N's second word as its last, or a stale FIFO
          // entry), and then {1, bytes}, still two words. Bytes of an error
          // beat are not defined at the output (interface, section 5.3).
          if (close_bytes >= 1 && close_bytes <= 32) begin
            fail($sformatf("closing beat carries %0d bytes, one word; two words expected", close_bytes));
          end else if (input_end !== 1'b1 && close_bytes != 0) begin
            fail($sformatf("closing beat carries %0d bytes, bytes 0 expected", close_bytes));
          end else if (input_end === 1'b1 && close_bytes != 0) begin
            bytes_from_end++;
            $display("NOTE closing beat with %0d bytes, two words: the discarded word at the packer had end, %0d bytes",
                     close_bytes, input_bytes);
          end
          if (dut.u_port1.beat_seq !== 16'(close_seq)) begin
            fail($sformatf("closing beat with seq %0d, expected %0d", dut.u_port1.beat_seq, close_seq));
          end
          if (dut.u_port1.beat_data[255:0] !== close_word) fail("closing beat does not carry W as its word 0");
        end
      end else if (next_armed && dut.u_port1.beat_valid === 1'b1 && dut.u_port1.beat_start === 1'b1) begin
        next_armed = 1'b0;
        next_checked++;
        if (dut.u_port1.beat_seq !== 16'(close_seq + 1)) begin
          fail($sformatf("frame N+1 sent with seq %0d, expected %0d", dut.u_port1.beat_seq, close_seq + 1));
        end
      end

      // The packer's input, for the beat it sends in the next cycle
      input_end   = dut.u_port1.word_end;
      input_bytes = dut.u_port1.word_bytes;
    end
  end

  // ===========================================================================
  // APB
  // ===========================================================================
  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata);
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = address;
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_penable = 1'b1;
    for (int waits = 0; waits < 40; waits++) begin
      @(negedge pclk);
      if (apb_pready === 1'b1) break;
    end
    rdata = apb_prdata;
    @(posedge pclk);
    #(APB_SKEW_NS);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ===========================================================================
  // Traffic of ports 0, 2 and 3
  // ===========================================================================
  // 1,536-byte frames at line rate, each port 0.38 beats a ns against the
  // output's one beat a core cycle shared four ways. A port pauses above 100
  // taken rows, so no frame is ever dropped.
  bit traffic_on = 1'b0;

  for (genvar n = 0; n < PORTS; n++) begin : traffic
    if (n != 1) begin : on
      initial begin
        forever begin
          @(posedge rx_clk[n]);
          if (traffic_on && mac_queue[n].size() < 8) begin
            if (taken_rows(n) < 100) begin
              void'(send_frame(n, 1536));
            end else begin
              mac_word_t idle = '{valid: 1'b0, data: '0, start: 1'b0, last: 1'b0, bytes: '0};
              repeat (20) mac_queue[n].push_back(idle);
            end
          end
        end
      end
    end
  end

  // ===========================================================================
  // Rounds
  // ===========================================================================
  typedef struct {
    int mode;
    int tail [$];
    int length;
  } round_t;

  int rounds_hit   = 0;
  int retries      = 0;
  int truncated    = 0;
  int worst_rows   = 1000;

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_rx1(int edges);
    repeat (edges) @(posedge rx_clk[1]);
  endtask

  // Port 1 drained: no beat in the partition's path, nothing stored, P empty
  task automatic drain_port1();
    for (int cycle = 0; cycle < 20000; cycle++) begin
      @(negedge core_clk);
      if (mac_queue[1].size() == 0 && expected[1].size() == 0 && dut.u_store1.stored_q === 1'b0
          && dut.u_store1.pending_valid_q === 1'b0 && taken_rows(1) == 0) begin
        p_full[1] = 1'b0;
        return;
      end
    end
    fail("port 1 does not drain");
  endtask

  task automatic backlog_port1(int rows);
    for (int frame = 0; frame < 200; frame++) begin
      while (mac_queue[1].size() > 4) @(posedge rx_clk[1]);
      if (taken_rows(1) >= rows && dut.u_store1.stored_q === 1'b1) return;
      void'(send_frame(1, 1536));
    end
    fail($sformatf("port 1 never reaches %0d taken rows", rows));
  endtask

  // One round. Returns 0 when the rx reset fell as the mode asks, and 1 when
  // the second word of frame N was readable too early (mode 1), in which case
  // frame N went through whole.
  task automatic run_round(int index, round_t round, int shift, output bit missed);
    int           seq;
    int           last_length;
    logic [255:0] first;
    bit           dropped;
    mac_word_t    idle = '{valid: 1'b0, data: '0, start: 1'b0, last: 1'b0, bytes: '0};

    test_name = $sformatf("round_%0d", index);
    missed    = 1'b0;
    drain_port1();
    backlog_port1(40);
    while (mac_queue[1].size() > 0) @(posedge rx_clk[1]);
    repeat (shift) mac_queue[1].push_back(idle);

    // Frames up to N-1; P must then hold N-1's last word
    foreach (round.tail[i]) begin
      last_length = round.tail[i];
      void'(send_frame(1, round.tail[i]));
    end
    if (!p_full[1]) begin
      fail("round set up with P empty after frame N-1 (an even number of odd-word frames)");
      return;
    end

    // Frame N, whole at the MAC; what the reset cuts is dropped from its queue
    seq   = next_seq[1];
    first = word_data(1, seq, 0);
    queue_frame(1, seq, round.length);

    dropped = 1'b0;
    for (int cycle = 0; cycle < 4000 && !dropped && !missed; cycle++) begin
      @(negedge core_clk);
      if (dut.u_port1.word_valid === 1'b1 && dut.u_port1.word_start === 1'b1 && dut.u_port1.word_data === first) begin
        if (round.mode == 0) begin
          dropped = 1'b1;
        end else begin
          // W is taken at the next edge; look one cycle later
          @(negedge core_clk);
          if (dut.u_port1.word_valid === 1'b1) begin
            missed = 1'b1;
          end else begin
            dropped = 1'b1;
          end
        end
      end
    end

    if (missed) begin
      // Frame N goes through whole
      expect_frame(1, seq, round.length);
      next_seq[1]++;
      admitted[1]++;
      if (frame_words(round.length) % 2 == 1) p_full[1] = !p_full[1];
      retries++;
      return;
    end
    if (!dropped) begin
      fail("W of frame N never reached the packer");
      return;
    end

    // rx_rst_n1 falls here, a core negedge, at least 10 ps from every rx edge
    close_seq     = seq;
    close_word    = first;
    close_p_data  = word_data(1, seq - 1, frame_words(last_length) - 1);
    close_p_bytes = last_length % 32;
    close_armed   = 1'b1;
    rx_rst_n[1]   = 1'b0;
    mac_queue[1].delete();
    if (taken_rows(1) < worst_rows) worst_rows = taken_rows(1);

    // The closing beat at the output: start, end and error with seq N
    begin
      beat_t beat;
      beat.low       = first;
      beat.high      = '0;
      beat.two_words = 1'b1;
      beat.start     = 1'b1;
      beat.last      = 1'b1;
      beat.error     = 1'b1;
      beat.bytes     = '0;
      beat.seq       = seq;
      expected[1].push_back(beat);
    end
    next_seq[1]++;
    admitted[1]++;
    truncated++;

    // Eight rx cycles low, more than four rx and four core cycles
    wait_rx1(8);
    @(negedge core_clk);
    rx_rst_n[1] = 1'b1;
    wait_rx1(8);
    if (close_armed) fail("no closing beat from port 1");

    // Frame N+1 and one more
    void'(send_frame(1, 64));
    void'(send_frame(1, 200));
    rounds_hit++;
    $display("FIGURE round_%0d_mode%0d_shift%0d_frame_bytes %0d closing_bytes %0d region_rows %0d", index,
             round.mode, shift, round.length, close_bytes, close_rows);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  round_t rounds [$];

  initial begin
    logic [31:0] status;
    round_t      round;

    // Rounds: mode, frames up to N-1, length of frame N
    round.mode = 0; round.tail = '{96};           round.length = 1000; rounds.push_back(round);
    round.mode = 0; round.tail = '{1536, 80};     round.length = 1536; rounds.push_back(round);
    round.mode = 0; round.tail = '{65, 64, 64};   round.length = 300;  rounds.push_back(round);
    round.mode = 0; round.tail = '{200};          round.length = 40;   rounds.push_back(round);
    round.mode = 1; round.tail = '{80};           round.length = 1000; rounds.push_back(round);
    round.mode = 1; round.tail = '{33, 160};      round.length = 512;  rounds.push_back(round);
    round.mode = 1; round.tail = '{1536, 1500};   round.length = 96;   rounds.push_back(round);

    // Resets, released at a core negedge
    #(0.2);
    preset_n   = 1'b0;
    core_rst_n = 1'b0;
    rx_rst_n   = '0;
    wait (core_period_ps > 0);
    repeat (40) @(negedge core_clk);
    wait_core(1);
    preset_n   = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n   = '1;

    // CORE_READY: the defaults (every port enabled, ADMIT 24) are applied
    test_name = "configuration";
    status    = '0;
    for (int poll = 0; poll < 50 && status[1:0] != 2'b01; poll++) apb_read(12'h004, status);
    if (status[1:0] != 2'b01) fail($sformatf("STATUS stays %h", status));

    traffic_on = 1'b1;
    foreach (rounds[index]) begin
      bit missed;
      missed = 1'b1;
      for (int shift = 0; shift < 5 && missed; shift++) run_round(index, rounds[index], shift, missed);
      if (missed) fail("mode 1: the second word was readable in every phase tried");
    end

    // Drain everything
    test_name  = "drain";
    traffic_on = 1'b0;
    for (int cycle = 0; cycle < 40000; cycle++) begin
      bit empty;
      empty = 1'b1;
      @(negedge core_clk);
      for (int n = 0; n < PORTS; n++) empty &= mac_queue[n].size() == 0 && expected[n].size() == 0;
      if (empty) break;
    end
    wait_core(200);
    for (int n = 0; n < PORTS; n++) begin
      if (mac_queue[n].size() != 0 || expected[n].size() != 0) begin
        fail($sformatf("port %0d: %0d beats never left", n, expected[n].size()));
      end
    end
    if (close_stage != 0 || closes_checked != rounds_hit || next_checked != rounds_hit) begin
      fail($sformatf("%0d closing beats checked through the store and %0d next frames, %0d rounds", closes_checked,
                     next_checked, rounds_hit));
    end

    // Counters of the partitions and the regions
    test_name = "counters";
    check_counters(0, dut.u_port0.cnt_received, dut.u_port0.cnt_admitted, dut.u_port0.cnt_dropped,
                   dut.u_port0.cnt_runt, dut.u_port0.cnt_truncated, dut.u_store0.overflow_count);
    check_counters(1, dut.u_port1.cnt_received, dut.u_port1.cnt_admitted, dut.u_port1.cnt_dropped,
                   dut.u_port1.cnt_runt, dut.u_port1.cnt_truncated, dut.u_store1.overflow_count);
    check_counters(2, dut.u_port2.cnt_received, dut.u_port2.cnt_admitted, dut.u_port2.cnt_dropped,
                   dut.u_port2.cnt_runt, dut.u_port2.cnt_truncated, dut.u_store2.overflow_count);
    check_counters(3, dut.u_port3.cnt_received, dut.u_port3.cnt_admitted, dut.u_port3.cnt_dropped,
                   dut.u_port3.cnt_runt, dut.u_port3.cnt_truncated, dut.u_store3.overflow_count);

    test_name = "summary";
    if (rounds_hit != rounds.size()) fail($sformatf("%0d of %0d rounds reached the case", rounds_hit, rounds.size()));
    $display("FIGURE core_period_ps %0d", core_period_ps);
    $display("FIGURE rx_core_edge_margin_ps %0d", edge_margin_ps);
    $display("FIGURE rounds %0d", rounds_hit);
    $display("FIGURE mode1_retries %0d", retries);
    $display("FIGURE closing_beats_seen %0d", closes_seen);
    $display("FIGURE closing_beats_checked %0d", closes_checked);
    $display("FIGURE next_frames_checked %0d", next_checked);
    $display("FIGURE fewest_taken_rows_at_reset %0d", worst_rows);
    $display("FIGURE closing_beats_with_bytes_from_an_end_word %0d", bytes_from_end);
    for (int n = 0; n < PORTS; n++) $display("FIGURE port%0d_beats_out %0d frames %0d", n, beats_out[n], admitted[n]);
    $display("FIGURE errors %0d", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  function automatic void check_counters(int n, logic [31:0] received, logic [31:0] admitted_count,
                                         logic [31:0] dropped, logic [31:0] runt, logic [31:0] truncated_count,
                                         logic [31:0] overflow);
    int expect_truncated = (n == 1) ? truncated : 0;
    $display("FIGURE port%0d_counters received %0d admitted %0d dropped %0d runt %0d truncated %0d overflow %0d", n,
             received, admitted_count, dropped, runt, truncated_count, overflow);
    if (received !== 32'(admitted[n]) || admitted_count !== 32'(admitted[n]) || dropped !== 32'd0 || runt !== 32'd0
        || truncated_count !== 32'(expect_truncated) || overflow !== 32'd0) begin
      fail($sformatf("port %0d counters: %0d frames admitted and %0d truncated expected, none dropped", n,
                     admitted[n], expect_truncated));
    end
  endfunction

  // A hung run ends with no verdict
  initial begin
    #(400_000.0);
    $display("ERROR watchdog: %s still running at %0.1f ns", test_name, $realtime);
    $fatal(1);
  end

endmodule
