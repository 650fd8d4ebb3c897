// -----------------------------------------------------------------------------
// store_grant_tb.sv
// Store controller requests, grants and reset
// -----------------------------------------------------------------------------

// One ibuf_store with the arbiter's request register for its port. The
// bench reads queue_count_q only to place a reset while rows wait in the
// write queue. A rename stops the build, which the run script reports as no
// verdict.
module store_grant_tb;
  import ibuf_pkg::*;

  localparam int STORE_BITS = CTRL_BITS + BEAT_BITS;

  // ===========================================================================
  // Clock
  // ===========================================================================
  localparam longint PERIOD_MIN_PS = 600;
  localparam longint PERIOD_MAX_PS = 1200;

  realtime core_period_ns = 0.0;
  longint  core_period_ps = 0;

  logic clk = 1'b0;

  function automatic void read_period();
    real period_ps;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      $display("ERROR no core period: run the bench with +period_ns=<ns> (tb/unit/run_store_grant.sh)");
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
    core_period_ns = core_period_ps / 1000.0;
    $display("core period %0.3f ns", core_period_ns);
  endfunction

  initial begin
    read_period();
    forever #(core_period_ns / 2) clk = ~clk;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic                  rst_n      = 1'b0;
  logic                  beat_valid = 1'b0;
  logic [BEAT_BITS-1:0]  beat_data  = '0;
  logic                  beat_start = 1'b0;
  logic                  beat_end   = 1'b0;
  logic [BBYTE_BITS-1:0] beat_bytes = '0;
  logic                  beat_error = 1'b0;
  logic [SEQ_BITS-1:0]   beat_seq   = '0;
  logic [FREE_BITS-1:0]  region_free;
  logic                  request_kept;
  logic                  request_granted;
  logic                  grant;
  logic                  read_valid;
  logic [STORE_BITS-1:0] read_beat;
  logic [COUNT_BITS-1:0] overflow_count;
  logic [FREE_BITS-1:0]  occupancy;

  ibuf_store dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_start      (beat_start),
    .beat_end        (beat_end),
    .beat_bytes      (beat_bytes),
    .beat_error      (beat_error),
    .beat_seq        (beat_seq),
    .region_free     (region_free),
    .request_kept    (request_kept),
    .request_granted (request_granted),
    .grant           (grant),
    .read_valid      (read_valid),
    .read_beat       (read_beat),
    .overflow_count  (overflow_count),
    .occupancy       (occupancy)
  );

  // Request register of the port, as the arbiter keeps it. The other ports
  // are represented by grant_enable, which withholds the grant in the cycles
  // they win.
  logic request_q;
  logic grant_enable = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else begin
      request_q <= grant ? request_granted : request_kept;
    end
  end

  assign grant = request_q & grant_enable;

  // ===========================================================================
  // Verdict bookkeeping
  // ===========================================================================
  string test_name = "startup";
  int    errors    = 0;
  longint cycle    = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, message);
    end
  endfunction

  // ===========================================================================
  // Beats
  // ===========================================================================
  typedef struct {
    logic [STORE_BITS-1:0] fields;
    bit                    one_word;
    longint                entered;
  } beat_t;

  function automatic logic [STORE_BITS-1:0] pack_beat(logic [BEAT_BITS-1:0] data, logic start, logic last,
                                                      logic [BBYTE_BITS-1:0] bytes, logic error,
                                                      logic [SEQ_BITS-1:0] seq);
    return {seq, error, bytes, last, start, data};
  endfunction

  function automatic bit is_one_word(logic last, logic [BBYTE_BITS-1:0] bytes);
    return last && bytes != '0 && bytes <= BBYTE_BITS'(WORD_BITS / 8);
  endfunction

  // Frames of 1 to 6 beats, numbered consecutively. A frame of one beat has
  // two words, as the partition never sends a one-word frame.
  int                  frame_beats = 0;
  int                  frame_sent  = 0;
  logic [SEQ_BITS-1:0] frame_seq   = '0;

  function automatic beat_t next_beat();
    beat_t                 beat;
    logic [BEAT_BITS-1:0]  data;
    logic                  start;
    logic                  last;
    logic [BBYTE_BITS-1:0] bytes;
    logic                  error;

    if (frame_sent == frame_beats) begin
      frame_beats = $urandom_range(6, 1);
      frame_sent  = 0;
      frame_seq   = frame_seq + 1'b1;
    end
    for (int k = 0; k < BEAT_BITS / 32; k++) data[32*k+:32] = $urandom;
    start = frame_sent == 0;
    last  = frame_sent == frame_beats - 1;
    bytes = '0;
    error = 1'b0;
    if (last) begin
      bytes = BBYTE_BITS'($urandom_range(63, 0));
      if (frame_beats == 1 && is_one_word(1'b1, bytes)) bytes = BBYTE_BITS'(bytes + 6'd32);
      error = $urandom_range(9, 0) == 0;
    end
    frame_sent++;
    beat.fields   = pack_beat(data, start, last, bytes, error, frame_seq);
    beat.one_word = is_one_word(last, bytes);
    beat.entered  = -1;
    return beat;
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  // Every check is made at the falling edge, on the values of the cycle. A
  // beat driven in cycle c sits in the beat register in cycle c + 1, and a
  // beat granted in cycle c reaches the read register at the second edge
  // after the grant, so it is seen in cycle c + 2 whichever path it took.
  localparam int BACKLOG_MAX = 16;

  beat_t  outstanding [$];
  beat_t  granted     [$];
  longint granted_at  [$];
  beat_t  driven;
  bit     driven_valid = 1'b0;

  int     beat_percent  = 0;
  int     grant_percent = 0;
  bit     traffic       = 1'b0;

  longint beats_sent          = 0;
  longint beats_read          = 0;
  longint bypass_grants       = 0;
  longint stored_grants       = 0;
  longint drains              = 0;
  longint drains_with_arrival = 0;
  longint empty_port_beats    = 0;
  longint queue_busy_cycles   = 0;

  function automatic string beat_text(logic [STORE_BITS-1:0] fields);
    return $sformatf("seq %0d error %b bytes %0d end %b start %b data %h..", fields[STORE_BITS-1-:SEQ_BITS],
                     fields[BEAT_BITS+8], fields[BEAT_BITS+2+:BBYTE_BITS], fields[BEAT_BITS+1], fields[BEAT_BITS],
                     fields[31:0]);
  endfunction

  function automatic void check_read();
    if (granted.size() > 0 && granted_at[0] == cycle - 2) begin
      beat_t                 expected = granted.pop_front();
      logic [STORE_BITS-1:0] mask     = '1;
      void'(granted_at.pop_front());
      if (expected.one_word) mask[BEAT_BITS-1:WORD_BITS] = '0;
      if (read_valid !== 1'b1) begin
        fail($sformatf("no beat in the read register two edges after its grant, %s expected",
                       beat_text(expected.fields)));
      end else if ((read_beat & mask) !== (expected.fields & mask)) begin
        fail($sformatf("read register holds %s, %s expected", beat_text(read_beat), beat_text(expected.fields)));
      end
      beats_read++;
    end else if (read_valid !== 1'b0) begin
      fail($sformatf("read register holds %s with no grant two edges before", beat_text(read_beat)));
    end
  endfunction

  // A beat that finds every earlier beat of the port granted finds the port
  // not stored, so the arbiter sees its bypass request in the cycle after the
  // beat register is loaded
  function automatic void check_request(bit beat_in_register);
    if (beat_in_register && outstanding.size() == 1) begin
      empty_port_beats++;
      if (request_q !== 1'b1) begin
        fail($sformatf("no request for a beat in the beat register of an empty port, %s",
                       beat_text(outstanding[0].fields)));
      end
    end
    if (request_q === 1'b1 && outstanding.size() == 0) fail("request with no beat held");
    if (request_q !== 1'b0 && request_q !== 1'b1) fail($sformatf("request is %b", request_q));
  endfunction

  function automatic void drive_beat();
    driven_valid = traffic && outstanding.size() < BACKLOG_MAX && $urandom_range(99, 0) < beat_percent;
    beat_valid   = driven_valid;
    if (driven_valid) begin
      driven = next_beat();
      {beat_seq, beat_error, beat_bytes, beat_end, beat_start, beat_data} = driven.fields;
      beats_sent++;
    end else begin
      for (int k = 0; k < BEAT_BITS / 32; k++) beat_data[32*k+:32] = $urandom;
      {beat_start, beat_end, beat_error} = 3'($urandom);
      beat_bytes = BBYTE_BITS'($urandom);
    end
  endfunction

  always @(negedge clk) begin
    bit    beat_in_register;
    bit    drained;
    beat_t popped;

    cycle++;
    beat_in_register = 1'b0;
    if (driven_valid) begin
      driven.entered = cycle;
      outstanding.push_back(driven);
      beat_in_register = 1'b1;
    end
    if (dut.queue_count_q != '0) queue_busy_cycles++;

    if (rst_n) begin
      check_read();
      check_request(beat_in_register);

      // Grant
      grant_enable = $urandom_range(99, 0) < grant_percent;
      drained = 1'b0;
      if (request_q === 1'b1 && grant_enable && outstanding.size() > 0) begin
        popped = outstanding.pop_front();
        granted.push_back(popped);
        granted_at.push_back(cycle);
        if (popped.entered == cycle) begin
          bypass_grants++;
        end else begin
          stored_grants++;
          drained = outstanding.size() == 0;
        end
      end
    end else begin
      grant_enable = 1'b0;
      drained      = 1'b0;
    end

    drive_beat();
    if (drained) begin
      drains++;
      if (driven_valid) drains_with_arrival++;
    end
  end

  // ===========================================================================
  // Reset with rows in the write queue
  // ===========================================================================
  // Every stored word is lost with the core reset. Afterwards the store
  // holds nothing: no read, no request, the whole region free and an
  // occupancy of 0, until the next beat arrives. The reset changes a
  // quarter period after the falling edge, clear of the scoreboard's
  // process at that edge.
  localparam int RESET_CYCLES = 4;
  localparam int QUIET_CYCLES = 40;

  int resets_with_queue = 0;

  task automatic reset_store();
    @(negedge clk);
    #(core_period_ns / 4);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    #(core_period_ns / 4);
    outstanding.delete();
    granted.delete();
    granted_at.delete();
    frame_sent  = 0;
    frame_beats = 0;
    frame_seq   = '1;
    rst_n = 1'b1;
  endtask

  task automatic check_quiet();
    repeat (QUIET_CYCLES) begin
      @(posedge clk);
      #(core_period_ns / 4);
      if (region_free !== FREE_BITS'(REGION_DEPTH)) begin
        fail($sformatf("region_free reads %0d after the reset with nothing stored", region_free));
      end
      if (occupancy !== '0) fail($sformatf("occupancy reads %0d after the reset with nothing stored", occupancy));
      if (overflow_count !== '0) fail($sformatf("overflow count reads %0d after the reset", overflow_count));
    end
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  // Phases alternate between building a backlog (many beats, few grants) and
  // draining it while beats keep arriving, so that the last stored beat is
  // often granted in the cycle in which a new beat arrives
  localparam int KINDS         = 5;
  localparam int PHASES        = 1000;
  localparam int PHASE_CYCLES  = 40;
  localparam int DRAIN_CYCLES  = 3000;
  localparam int RESET_PHASES  = 6;

  localparam int BEAT_PERCENT  [KINDS] = '{80, 15, 40, 50, 30};
  localparam int GRANT_PERCENT [KINDS] = '{20, 100, 50, 70, 40};

  initial begin
    wait (core_period_ps > 0);
    test_name = "reset";
    repeat (RESET_CYCLES) @(negedge clk);
    #(core_period_ns / 4);
    rst_n = 1'b1;
    check_quiet();

    // Random traffic with a reset every PHASES / RESET_PHASES phases, each
    // placed when rows wait in the write queue
    test_name = "traffic";
    traffic   = 1'b1;
    for (int phase = 0; phase < PHASES; phase++) begin
      beat_percent  = BEAT_PERCENT[phase % KINDS];
      grant_percent = GRANT_PERCENT[phase % KINDS];
      repeat (PHASE_CYCLES) @(negedge clk);
      if (phase % (PHASES / RESET_PHASES) == PHASES / RESET_PHASES - 1) begin
        test_name = "reset_with_queue";
        beat_percent  = 90;
        grant_percent = 60;
        for (int wait_cycles = 0; wait_cycles < 2000 && dut.queue_count_q == '0; wait_cycles++) @(negedge clk);
        if (dut.queue_count_q != '0) resets_with_queue++;
        traffic = 1'b0;
        reset_store();
        check_quiet();
        traffic   = 1'b1;
        test_name = "traffic";
      end
    end

    // Drain
    test_name     = "drain";
    traffic       = 1'b0;
    grant_percent = 100;
    for (int k = 0; k < DRAIN_CYCLES && (outstanding.size() > 0 || granted.size() > 0); k++) @(negedge clk);
    repeat (4) @(negedge clk);
    if (outstanding.size() > 0 || granted.size() > 0) begin
      fail($sformatf("%0d beats never granted and %0d never read after the drain", outstanding.size(),
                     granted.size()));
    end

    // Summary
    test_name = "summary";
    $display("FIGURE core_period_ps %0d", core_period_ps);
    $display("FIGURE cycles %0d beats_sent %0d beats_read %0d", cycle, beats_sent, beats_read);
    $display("FIGURE bypass_grants %0d stored_grants %0d", bypass_grants, stored_grants);
    $display("FIGURE drains %0d drains_with_arrival %0d empty_port_beats %0d", drains, drains_with_arrival,
             empty_port_beats);
    $display("FIGURE queue_busy_cycles %0d resets_with_queue %0d", queue_busy_cycles, resets_with_queue);
    if (drains_with_arrival < 50) fail($sformatf("only %0d drains met an arriving beat", drains_with_arrival));
    if (bypass_grants < 500 || stored_grants < 5000) fail("too few bypass or stored grants");
    if (resets_with_queue < RESET_PHASES) fail($sformatf("only %0d resets met a queued row", resets_with_queue));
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
