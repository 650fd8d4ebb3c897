// -----------------------------------------------------------------------------
// admission_tb.sv
// Admission at exactly the threshold behind a frame
// -----------------------------------------------------------------------------
module admission_tb #(
  parameter int FIFO_DEPTH = 10
);
  import ibuf_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  localparam realtime RX_PERIOD_NS = 1.28;
  localparam longint  RX_PERIOD_PS = 1280;
  localparam longint  RX_HALF_PS   = 640;
  localparam realtime MAC_SKEW_NS  = 0.05;

  // Every rx edge lies 270 mod g ps from a core edge, where g is the greatest
  // common divisor of both half periods: 10 ps at 1.0 ns, 30 ps at 0.8 ns.
  // read_period refuses a period that brings an rx edge within 10 ps of a
  // core edge, so that no sample races a change.
  localparam realtime RX_PHASE_NS    = 0.27;
  localparam longint  RX_PHASE_PS    = 270;
  localparam longint  EDGE_MARGIN_PS = 10;
  localparam longint  PERIOD_MIN_PS  = 600;
  localparam longint  PERIOD_MAX_PS  = 1200;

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

  function automatic void read_period();
    real period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("ERROR no core period: run the bench with +period_ns=<ns> (tb/unit/run_admission.sh)");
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

  always @(posedge core_clk) core_edges++;
  always @(posedge rx_clk) rx_edges++;

  // ===========================================================================
  // Design under test
  // ===========================================================================
  // The resets start high and fall at 0.2 ns, before the first clock edge
  logic                   core_rst_n = 1'b1;
  logic                   rx_rst_n   = 1'b1;

  logic [WORD_BITS-1:0]   rx_data    = '0;
  logic                   rx_valid   = 1'b0;
  logic                   rx_start   = 1'b0;
  logic                   rx_end     = 1'b0;
  logic [WBYTE_BITS-1:0]  rx_bytes   = '0;
  logic                   rx_error   = 1'b0;
  logic [1:0]             rx_fill;

  logic                   beat_valid;
  logic [BEAT_BITS-1:0]   beat_data;
  logic                   beat_start;
  logic                   beat_end;
  logic [BBYTE_BITS-1:0]  beat_bytes;
  logic                   beat_error;
  logic [SEQ_BITS-1:0]    beat_seq;
  logic [FREE_BITS-1:0]   region_free;

  // Fill thresholds above 256 are never reached, so rx_fill asks for no pause
  logic                   cfg_enable          = 1'b0;
  logic [FREE_BITS-1:0]   cfg_admit_threshold = FREE_BITS'(24);
  logic [FREE_BITS-1:0]   cfg_fill_threshold  = FREE_BITS'(300);

  logic [COUNT_BITS-1:0]  cnt_received;
  logic [COUNT_BITS-1:0]  cnt_admitted;
  logic [COUNT_BITS-1:0]  cnt_dropped;
  logic [COUNT_BITS-1:0]  cnt_runt;
  logic [COUNT_BITS-1:0]  cnt_truncated;
  logic [PORT_CHAINS-1:0] scan_out;

  ibuf_port #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) dut (
    .rx_clk              (rx_clk),
    .rx_rst_n            (rx_rst_n),
    .rx_data             (rx_data),
    .rx_valid            (rx_valid),
    .rx_start            (rx_start),
    .rx_end              (rx_end),
    .rx_bytes            (rx_bytes),
    .rx_error            (rx_error),
    .rx_fill             (rx_fill),
    .core_clk            (core_clk),
    .core_rst_n          (core_rst_n),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_start          (beat_start),
    .beat_end            (beat_end),
    .beat_bytes          (beat_bytes),
    .beat_error          (beat_error),
    .beat_seq            (beat_seq),
    .region_free         (region_free),
    .cfg_enable          (cfg_enable),
    .cfg_admit_threshold (cfg_admit_threshold),
    .cfg_fill_threshold1 (cfg_fill_threshold),
    .cfg_fill_threshold2 (cfg_fill_threshold),
    .cfg_fill_threshold3 (cfg_fill_threshold),
    .cnt_received        (cnt_received),
    .cnt_admitted        (cnt_admitted),
    .cnt_dropped         (cnt_dropped),
    .cnt_runt            (cnt_runt),
    .cnt_truncated       (cnt_truncated),
    .test_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             ('0),
    .scan_out            (scan_out)
  );

  // ===========================================================================
  // Model of the top
  // ===========================================================================
  // A beat sent at edge e is in the beat register from e + 1, and the
  // region_free register, which counts the beat register, shows it from
  // e + 2. Nothing drains, so region_free is the base less every beat taken
  // since the core reset.
  int   region_base = REGION_DEPTH;
  logic top_beat    = 1'b0;
  int   rows_taken  = 0;

  initial region_free = FREE_BITS'(REGION_DEPTH);

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      top_beat    <= 1'b0;
      rows_taken  <= 0;
      region_free <= FREE_BITS'(region_base);
    end else begin
      top_beat    <= beat_valid === 1'b1;
      rows_taken  <= rows_taken + int'(top_beat);
      region_free <= FREE_BITS'(region_base - rows_taken - int'(top_beat));
    end
  end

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
  // MAC
  // ===========================================================================
  typedef struct {
    bit           valid;
    logic [255:0] data;
    bit           start;
    bit           last;
  } mac_word_t;

  mac_word_t mac_queue [$];

  // Every word is full (rx_bytes 0 means 32)
  initial begin
    mac_word_t word;
    forever begin
      @(posedge rx_clk);
      #(MAC_SKEW_NS);
      if (rx_rst_n !== 1'b1 || mac_queue.size() == 0) begin
        rx_valid = 1'b0;
        rx_start = 1'b0;
        rx_end   = 1'b0;
      end else begin
        word     = mac_queue.pop_front();
        rx_valid = word.valid;
        rx_data  = word.data;
        rx_start = word.valid & word.start;
        rx_end   = word.valid & word.last;
      end
      rx_bytes = '0;
      rx_error = 1'b0;
    end
  end

  function automatic logic [255:0] word_data(int trial, int frame, int index);
    return {8{8'(8'hA0 + frame), 8'(index), 16'(trial)}};
  endfunction

  function automatic void queue_frame(int trial, int frame, int words);
    mac_word_t word;
    for (int index = 0; index < words; index++) begin
      word.valid = 1'b1;
      word.data  = word_data(trial, frame, index);
      word.start = index == 0;
      word.last  = index == words - 1;
      mac_queue.push_back(word);
    end
  endfunction

  function automatic void queue_idle(int cycles);
    mac_word_t word = '{valid: 1'b0, data: '0, start: 1'b0, last: 1'b0};
    repeat (cycles) mac_queue.push_back(word);
  endfunction

  // ===========================================================================
  // Trial state
  // ===========================================================================
  // Frame A is 0 and frame B is 1, which are also their sequence numbers
  // after the core reset that starts each trial
  localparam int B_WORDS = 2;

  bit     trial_on        = 1'b0;
  int     trial_index     = 0;
  int     a_words         = 0;
  int     a_beats         = 0;
  int     beats_seen      = 0;
  int     starts_read     = 0;
  bit     b_beat_seen     = 1'b0;
  longint a_last_edge     = -1;
  longint b_beat_edge     = -1;
  longint b_decision_edge = -1;
  bit     model_checked   = 1'b0;

  function automatic int beats_of(int words);
    return (words + 1) / 2;
  endfunction

  // Literals of unequal length in a conditional are padded as vectors
  function automatic string pick_text(bit condition, string when_set, string when_clear);
    if (condition) return when_set;
    return when_clear;
  endfunction

  // ===========================================================================
  // Beats and the model against the trial
  // ===========================================================================
  // The decision cycle of B is read at the packer's input word in dut
  // (word_valid, word_start), the cycle in which the core side reads the
  // start word. A rename there stops the build, which the run script reports
  // as no verdict.
  int         frame;
  int         index;
  int         words;
  bit         two_words;
  logic [5:0] bytes;
  int         expected_free;

  always @(negedge core_clk) begin
    if (trial_on && core_rst_n === 1'b1) begin

      // Start words read
      if (dut.word_valid === 1'b1 && dut.word_start === 1'b1) begin
        starts_read++;
        if (starts_read == 2) b_decision_edge = core_edges;
        if (starts_read > 2) fail("more than two start words read");
      end

      // Beats of A, then the one beat of B
      if (beat_valid === 1'b1) begin
        frame = (beats_seen < a_beats) ? 0 : 1;
        index = (frame == 0) ? beats_seen : beats_seen - a_beats;
        words = (frame == 0) ? a_words : B_WORDS;
        two_words = 2 * index + 1 < words;
        bytes = (2 * index + 2 >= words) ? 6'(32 * (words - 2 * index)) : 6'd0;
        if (frame == 1 && index > 0) begin
          fail($sformatf("beat %0d of frame B, which has one", index));
        end else if (beat_start !== (index == 0) || beat_end !== (2 * index + 2 >= words) || beat_error !== 1'b0
                     || beat_seq !== SEQ_BITS'(frame) || beat_bytes !== bytes) begin
          fail($sformatf("frame %s beat %0d: start %b, end %b, error %b, seq %0d, bytes %0d",
                         pick_text(frame == 1, "B", "A"), index, beat_start, beat_end, beat_error, beat_seq,
                         beat_bytes));
        end else if (beat_data[255:0] !== word_data(trial_index, frame, 2 * index)
                     || (two_words && beat_data[511:256] !== word_data(trial_index, frame, 2 * index + 1))) begin
          fail($sformatf("frame %s beat %0d: data not as sent", pick_text(frame == 1, "B", "A"), index));
        end
        if (frame == 0 && index == a_beats - 1) a_last_edge = core_edges;
        if (frame == 1) begin
          b_beat_seen = 1'b1;
          b_beat_edge = core_edges;
        end
        beats_seen++;
      end else if (beat_valid !== 1'b0) begin
        fail($sformatf("beat_valid is %b", beat_valid));
      end

      // The model: one row short of A's last beat at e + 1, all of A from
      // e + 2 until B's beat is counted
      if (a_last_edge >= 0 && core_edges > a_last_edge
          && (b_beat_edge < 0 || core_edges < b_beat_edge + 2)) begin
        expected_free = region_base - a_beats + int'(core_edges == a_last_edge + 1);
        if (int'(region_free) != expected_free) begin
          fail($sformatf("model: region_free %0d at edge e + %0d, expected %0d", region_free,
                         core_edges - a_last_edge, expected_free));
        end
        if (core_edges == a_last_edge + 2) model_checked = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Trials
  // ===========================================================================
  // The base of the model sets what B finds: exactly the threshold, one row
  // less, or one row more
  typedef enum int {
    EXACT = 0,
    BELOW = 1,
    ABOVE = 2
  } trial_class_t;

  localparam int CLASSES        = 3;
  localparam int CLASS_ROWS [3] = '{0, -1, 1};
  localparam int A_LENGTHS  [8] = '{2, 3, 4, 5, 16, 17, 47, 48};
  localparam int GAP_LAST       = 7;
  localparam int PHASE_LIMIT    = 25;
  localparam int OFFSETS        = 24;
  localparam int OFFSET_COVERED = 8;
  localparam int TRIAL_CYCLES   = 3000;
  localparam int RESET_CYCLES   = 16;
  localparam int RESET_RX_EDGES = 4;
  localparam int THRESHOLD_ROWS = 24;

  function automatic string class_name(int trial_class);
    case (trial_class)
      EXACT:   return "exact";
      BELOW:   return "below";
      default: return "above";
    endcase
  endfunction

  int     trials       [CLASSES] = '{default: 0};
  int     failures     [CLASSES] = '{default: 0};
  int     offset_count [CLASSES][2][OFFSETS];
  int     offset_fails [CLASSES][2][OFFSETS];
  int     phase_count  = 0;
  longint phase_period = 1;
  int     phase_edges  [$];

  // Launch edges of A's first word, one for each rx phase against core_clk
  // up to PHASE_LIMIT, as residues of the rx edge count
  function automatic void choose_phases();
    phase_period = core_period_ps / gcd(core_period_ps, RX_PERIOD_PS);
    phase_count  = (phase_period < PHASE_LIMIT) ? int'(phase_period) : PHASE_LIMIT;
    for (int step = 0; step < phase_count; step++) phase_edges.push_back(int'(step * phase_period / phase_count));
  endfunction

  // Time from the last core rising edge to rx rising edge k, in ps
  function automatic longint rx_phase_ps(longint rx_edge);
    longint offset = RX_PHASE_PS + rx_edge * RX_PERIOD_PS - core_period_ps / 2;
    return ((offset % core_period_ps) + core_period_ps) % core_period_ps;
  endfunction

  // A core reset of the minimum widths, released at a core negedge
  task automatic reset_core();
    longint rx_first;
    @(negedge core_clk);
    core_rst_n = 1'b0;
    cfg_enable = 1'b0;
    rx_first   = rx_edges;
    repeat (RESET_CYCLES) @(negedge core_clk);
    while (rx_edges - rx_first < RESET_RX_EDGES + 1) @(negedge core_clk);
    core_rst_n = 1'b1;
    rx_rst_n   = 1'b1;
  endtask

  // The enable rises after the release as a configuration transfer would
  // bring it, and A's first word waits until the core and rx sides run and
  // the enable has passed its two registers to the decision
  task automatic wake_port();
    longint rx_first = rx_edges;
    repeat (4) @(negedge core_clk);
    cfg_enable = 1'b1;
    repeat (6) @(negedge core_clk);
    while (rx_edges - rx_first < 6) @(negedge core_clk);
  endtask

  task automatic run_trial(trial_class_t trial_class, int words, int gap, int phase);
    longint launch;
    int     offset;
    bit     admitted;
    bit     by_beats;
    bit     expect_admit = trial_class != BELOW;

    trial_index++;
    test_name   = $sformatf("%s a_words %0d gap %0d", class_name(trial_class), words, gap);
    a_words     = words;
    a_beats     = beats_of(words);
    region_base = THRESHOLD_ROWS + a_beats + CLASS_ROWS[trial_class];
    reset_core();
    wake_port();

    beats_seen      = 0;
    starts_read     = 0;
    b_beat_seen     = 1'b0;
    a_last_edge     = -1;
    b_beat_edge     = -1;
    b_decision_edge = -1;
    model_checked   = 1'b0;
    trial_on        = 1'b1;

    // A's first word leaves at rx edge k with k mod phases = the residue.
    // The driver samples the queue MAC_SKEW_NS after the edge.
    do begin
      @(posedge rx_clk);
      #(0.001);
      launch = rx_edges - 1;
    end while (launch % phase_period != phase_edges[phase]);
    test_name = $sformatf("%s phase_ps %0d", test_name, rx_phase_ps(launch));
    queue_frame(trial_index, 0, words);
    queue_idle(gap);
    queue_frame(trial_index, 1, B_WORDS);

    // Both frames decided and counted, then time for B's beat to leave
    for (int cycle = 0; cycle < TRIAL_CYCLES; cycle++) begin
      @(negedge core_clk);
      if (mac_queue.size() == 0 && cnt_received === 32'd2 && cnt_admitted + cnt_dropped === 32'd2) break;
    end
    repeat (16) @(negedge core_clk);
    trial_on = 1'b0;

    // Outcome of A and B
    if (cnt_received !== 32'd2 || cnt_runt !== 32'd0 || cnt_truncated !== 32'd0) begin
      fail($sformatf("counters received %0d, runt %0d, truncated %0d, expected 2, 0, 0", cnt_received, cnt_runt,
                     cnt_truncated));
      return;
    end
    if (a_last_edge < 0 || beats_seen < a_beats) begin
      fail($sformatf("frame A of %0d words: %0d of %0d beats left", words, beats_seen, a_beats));
      return;
    end
    if (b_decision_edge < 0) begin
      fail("start word of B never read");
      return;
    end
    if (!model_checked) fail("model not checked at edge e + 2");

    admitted = cnt_admitted === 32'd2 && cnt_dropped === 32'd0;
    by_beats = b_beat_seen;
    if (admitted != by_beats || (!admitted && (cnt_admitted !== 32'd1 || cnt_dropped !== 32'd1))) begin
      fail($sformatf("admitted %0d, dropped %0d, and B's beat %s", cnt_admitted, cnt_dropped,
                     pick_text(by_beats, "left", "never left")));
    end

    offset = int'(b_decision_edge - a_last_edge);
    if (offset < 0 || offset >= OFFSETS) begin
      fail($sformatf("B decided %0d cycles after A's last beat, outside 0 to %0d", offset, OFFSETS - 1));
      return;
    end

    trials[trial_class]++;
    offset_count[trial_class][words % 2][offset]++;
    if (admitted != expect_admit) begin
      failures[trial_class]++;
      offset_fails[trial_class][words % 2][offset]++;
      errors++;
      $display("TRIAL FAIL %s offset %0d: B %s, region_free %0d", test_name, offset,
               pick_text(admitted, "admitted", "dropped"), region_base - a_beats);
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    int total;

    #(0.2);
    core_rst_n = 1'b0;
    rx_rst_n   = 1'b0;
    wait (core_period_ps > 0);
    choose_phases();

    for (int trial_class = 0; trial_class < CLASSES; trial_class++) begin
      foreach (A_LENGTHS[length]) begin
        for (int gap = 0; gap <= GAP_LAST; gap++) begin
          for (int phase = 0; phase < phase_count; phase++) begin
            run_trial(trial_class_t'(trial_class), A_LENGTHS[length], gap, phase);
          end
        end
      end
    end

    // B judged in every cycle from A's last beat on the pins to six cycles
    // after it reached region_free, for odd and even A, in every class
    test_name = "coverage";
    for (int trial_class = 0; trial_class < CLASSES; trial_class++) begin
      for (int parity = 0; parity < 2; parity++) begin
        for (int offset = 0; offset <= OFFSET_COVERED; offset++) begin
          if (offset_count[trial_class][parity][offset] == 0) begin
            fail($sformatf("%s: no trial with %s A decides B at offset %0d", class_name(trial_class),
                           pick_text(parity == 1, "odd", "even"), offset));
          end
        end
      end
    end

    test_name = "summary";
    $display("FIGURE core_period_ps %0d", core_period_ps);
    $display("FIGURE fifo_depth %0d", FIFO_DEPTH);
    $display("FIGURE rx_core_edge_margin_ps %0d", edge_margin_ps);
    $display("FIGURE rx_phases %0d", phase_count);
    for (int trial_class = 0; trial_class < CLASSES; trial_class++) begin
      $display("FIGURE class %s trials %0d failures %0d", class_name(trial_class), trials[trial_class],
               failures[trial_class]);
    end
    for (int trial_class = 0; trial_class < CLASSES; trial_class++) begin
      for (int offset = 0; offset < OFFSETS; offset++) begin
        total = offset_count[trial_class][0][offset] + offset_count[trial_class][1][offset];
        if (total > 0) begin
          $display("FIGURE offset %s %0d trials %0d (even A %0d, odd A %0d) failures %0d", class_name(trial_class),
                   offset, total, offset_count[trial_class][0][offset], offset_count[trial_class][1][offset],
                   offset_fails[trial_class][0][offset] + offset_fails[trial_class][1][offset]);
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
    #(5_000_000.0);
    $display("ERROR watchdog: %s still running at %0.1f ns", test_name, $realtime);
    $fatal(1);
  end

endmodule
