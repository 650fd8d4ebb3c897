// -----------------------------------------------------------------------------
// read_buffer_tb.sv
// Read buffer in lockstep with its release 2.1 reference
// -----------------------------------------------------------------------------

// The stimulus keeps to what the store can drive, so that no illegal input
// shows as a difference. Release 2.1's unit takes pop = grant & ready and
// bypass = grant & bypass_request, as its store made them.
module read_buffer_tb;
  import ibuf_pkg::*;

  localparam int      READ_SLOTS    = 4;
  localparam int      STORE_BITS    = CTRL_BITS + BEAT_BITS;
  localparam realtime PERIOD_NS     = 1.0;
  localparam int      RANDOM_CYCLES = 100_000;
  localparam int      BACKLOG_LIMIT = 64;
  localparam int      HELD_BITS     = $clog2(READ_SLOTS + 1);

  // ===========================================================================
  // Clock
  // ===========================================================================
  logic clk = 1'b0;

  always #(PERIOD_NS / 2) clk = ~clk;

  // ===========================================================================
  // Units
  // ===========================================================================
  logic                        rst_n          = 1'b0;
  logic                        capture        = 1'b0;
  logic [WORD_BITS-1:0]        row_low        = '0;
  logic [WORD_BITS-1:0]        row_high       = '0;
  logic [ROW_CONTROL_BITS-1:0] row_control    = '0;
  logic                        grant          = 1'b0;
  logic                        bypass_request = 1'b0;
  logic [STORE_BITS-1:0]       bypass_beat    = '0;

  logic                  room;
  logic                  ready;
  logic                  ready_kept;
  logic                  ready_granted;
  logic                  empty;
  logic                  last;
  logic                  read_valid;
  logic [STORE_BITS-1:0] read_beat;

  logic                  reference_room;
  logic                  reference_ready;
  logic                  reference_empty;
  logic                  reference_last;
  logic                  reference_read_valid;
  logic [STORE_BITS-1:0] reference_read_beat;

  ibuf_read_buffer #(
    .READ_SLOTS (READ_SLOTS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .capture        (capture),
    .row_low        (row_low),
    .row_high       (row_high),
    .row_control    (row_control),
    .room           (room),
    .ready          (ready),
    .ready_kept     (ready_kept),
    .ready_granted  (ready_granted),
    .empty          (empty),
    .last           (last),
    .grant          (grant),
    .bypass_request (bypass_request),
    .bypass_beat    (bypass_beat),
    .read_valid     (read_valid),
    .read_beat      (read_beat)
  );

  ibuf_read_buffer_reference #(
    .READ_SLOTS (READ_SLOTS)
  ) reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .capture     (capture),
    .row_low     (row_low),
    .row_high    (row_high),
    .row_control (row_control),
    .room        (reference_room),
    .ready       (reference_ready),
    .empty       (reference_empty),
    .last        (reference_last),
    .pop         (grant & reference_ready),
    .bypass      (grant & bypass_request),
    .bypass_beat (bypass_beat),
    .read_valid  (reference_read_valid),
    .read_beat   (reference_read_beat)
  );

  // ===========================================================================
  // Verdict bookkeeping
  // ===========================================================================
  string test_name     = "startup";
  int    errors        = 0;
  int    test_errors   = 0;
  int    tests_run     = 0;
  int    failed_tests  = 0;
  int    cycles        = 0;
  int    cycles_judged = 0;

  function automatic void fail(string message);
    errors++;
    test_errors++;
    if (test_errors <= 12) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycles, message);
    end
  endfunction

  function automatic void begin_test(string name);
    test_name   = name;
    test_errors = 0;
    tests_run++;
  endfunction

  function automatic void end_test();
    if (test_errors == 0) begin
      $display("TEST %-30s PASS", test_name);
    end else begin
      $display("TEST %-30s FAIL (%0d errors)", test_name, test_errors);
      failed_tests++;
    end
  endfunction

  // ===========================================================================
  // Random source
  // ===========================================================================
  // A generator of its own keeps the traffic the same on every simulator
  int unsigned     seed         = 1;
  longint unsigned random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic void seed_random(int unsigned value);
    random_state = (longint'(value) * 64'h2545_f491_4f6c_dd1d) ^ 64'h9e37_79b9_7f4a_7c15;
    if (random_state == 0) random_state = 64'h9e37_79b9_7f4a_7c15;
  endfunction

  function automatic longint unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % longint'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return pick(1, 100) <= percent;
  endfunction

  function automatic logic [WORD_BITS-1:0] random_word();
    logic [WORD_BITS-1:0] word;
    for (int part = 0; part < WORD_BITS / 64; part++) begin
      word[64*part+:64] = next_random();
    end
    return word;
  endfunction

  function automatic logic [STORE_BITS-1:0] random_beat();
    logic [STORE_BITS-1:0] beat;
    beat = STORE_BITS'({random_word(), random_word()});
    beat[STORE_BITS-1-:CTRL_BITS] = CTRL_BITS'(next_random());
    return beat;
  endfunction

  // ===========================================================================
  // Row stream
  // ===========================================================================
  // Frames of whole words, two words a row, as the write side forms them. A
  // frame that ends in half 0 may leave half 1 empty (a flush), and a frame
  // that starts in half 1 takes the row's sequence number plus one. Frames
  // have two words or more, because a word with both start and end reads as
  // an empty half.
  int                  frame_left    = 0;
  logic [SEQ_BITS-1:0] frame_number  = '0;
  int                  flush_percent = 30;

  function automatic int frame_words();
    case (pick(0, 3))
      0:       return 2;
      1:       return 3;
      2:       return pick(4, 6);
      default: return pick(7, 48);
    endcase
  endfunction

  function automatic logic [WORD_CONTROL_BITS-1:0] end_control();
    logic [WORD_CONTROL_BITS-1:0] control = '0;
    control[WORD_END]       = 1'b1;
    control[WORD_ERROR]     = chance(10);
    control[WBYTE_BITS-1:0] = WBYTE_BITS'(pick(0, 31));
    return control;
  endfunction

  // The next word of the stream; a closing word ends its frame
  function automatic logic [WORD_CONTROL_BITS-1:0] next_word(bit closing);
    logic [WORD_CONTROL_BITS-1:0] control = '0;
    if (frame_left == 0) begin
      frame_left   = frame_words();
      frame_number = frame_number + 1'b1;
      control[WORD_START] = 1'b1;
    end
    if (closing) frame_left = 1;
    frame_left--;
    if (frame_left == 0) begin
      control = control | end_control();
    end
    return control;
  endfunction

  // A closing row leaves no frame open, so that the buffer can drain
  function automatic logic [ROW_CONTROL_BITS-1:0] stream_row(bit closing);
    logic [WORD_CONTROL_BITS-1:0] low;
    logic [WORD_CONTROL_BITS-1:0] high;
    logic [SEQ_BITS-1:0]          row_seq;

    low     = next_word(1'b0);
    row_seq = frame_number;
    if (low[WORD_END] && (closing || chance(flush_percent))) begin
      high = EMPTY_HALF;
    end else begin
      high = next_word(closing);
    end
    return {row_seq, high, low};
  endfunction

  // ===========================================================================
  // Store around the buffer
  // ===========================================================================
  // Rows come from the stream, or from the directed queue while it holds any.
  // Every beat that does not bypass becomes one row of backlog, which the
  // write side moves into the region.
  typedef struct {
    logic [WORD_BITS-1:0]        low;
    logic [WORD_BITS-1:0]        high;
    logic [ROW_CONTROL_BITS-1:0] control;
  } row_t;

  row_t directed_rows [$];
  row_t issued_row;
  bit   in_flight     = 1'b0;
  int   region_rows   = 0;
  int   backlog       = 0;
  bit   beat_valid_q  = 1'b0;
  bit   stored_q      = 1'b0;
  bit   hold_stored_q = 1'b0;

  // ready_kept or ready_granted of the cycle before, against the reference's ready
  bit expected_valid = 1'b0;
  bit expected_ready = 1'b0;
  bit grant_before   = 1'b0;

  function automatic row_t make_row(logic [WORD_CONTROL_BITS-1:0] low, logic [WORD_CONTROL_BITS-1:0] high,
                                    logic [SEQ_BITS-1:0] row_seq);
    row_t row;
    row.low     = random_word();
    row.high    = random_word();
    row.control = {row_seq, high, low};
    return row;
  endfunction

  function automatic void clear_store();
    directed_rows.delete();
    in_flight      = 1'b0;
    region_rows    = 0;
    backlog        = 0;
    beat_valid_q   = 1'b0;
    stored_q       = 1'b0;
    hold_stored_q  = 1'b0;
    expected_valid = 1'b0;
    frame_left     = 0;
  endfunction

  // ===========================================================================
  // Pop cases, from the reference's head
  // ===========================================================================
  typedef enum int {
    STEP_TWO_END,
    STEP_TWO_OPEN,
    STEP_MORE,
    SKIP_TWO,
    SKIP_MORE,
    STAY_ONE,
    STAY_MORE,
    FLUSHED,
    CASES
  } pop_case_t;

  int pops          = 0;
  int bypass_grants = 0;
  int resets        = 0;
  int last_case     = CASES;
  int cases [CASES] = '{default: 0};

  function automatic string case_name(int index);
    case (index)
      STEP_TWO_END:  return "step_two_held_next_end";
      STEP_TWO_OPEN: return "step_two_held_next_open";
      STEP_MORE:     return "step_three_held";
      SKIP_TWO:      return "skip_two_held";
      SKIP_MORE:     return "skip_three_held";
      STAY_ONE:      return "stay_one_held";
      STAY_MORE:     return "stay_two_held";
      FLUSHED:       return "flushed_half";
      default:       return "none";
    endcase
  endfunction

  // The head moving into half 1 of the next slot is a step, over an empty
  // half 1 a skip, and into its own half 1 a stay. Counts are those of the
  // pop's cycle, the row captured in it included.
  function automatic int pop_case();
    logic [HELD_BITS-1:0] held_kept;
    bit next_end;

    held_kept = reference.held_kept;
    next_end  = reference.slot_control[reference.next_slot][WORD_CONTROL_BITS+WORD_END];
    if (reference.head_half_q && !reference.one_word) begin
      if (reference.next_high_empty) return (held_kept == 2) ? SKIP_TWO : SKIP_MORE;
      if (held_kept > 2) return STEP_MORE;
      return next_end ? STEP_TWO_END : STEP_TWO_OPEN;
    end
    if (!reference.head_half_q && reference.one_word) begin
      if (reference.head_high_empty) return FLUSHED;
      return (held_kept == 1) ? STAY_ONE : STAY_MORE;
    end
    return CASES;
  endfunction

  // ===========================================================================
  // Comparison
  // ===========================================================================
  function automatic void compare();
    cycles_judged++;
    if (room !== reference_room) fail($sformatf("room %b, reference %b", room, reference_room));
    if (ready !== reference_ready) fail($sformatf("ready %b, reference %b", ready, reference_ready));
    if (dut.ready_q !== reference_ready) fail($sformatf("ready_q %b, reference ready %b", dut.ready_q, reference_ready));
    if (empty !== reference_empty) fail($sformatf("empty %b, reference %b", empty, reference_empty));
    if (last !== reference_last) fail($sformatf("last %b, reference %b", last, reference_last));
    if (read_valid !== reference_read_valid) begin
      fail($sformatf("read_valid %b, reference %b", read_valid, reference_read_valid));
    end
    if (reference_read_valid && read_beat !== reference_read_beat) begin
      fail($sformatf("read_beat control %h, reference %h", read_beat[STORE_BITS-1-:CTRL_BITS],
                     reference_read_beat[STORE_BITS-1-:CTRL_BITS]));
    end
    if (expected_valid && expected_ready !== reference_ready) begin
      fail($sformatf("ready_%s of the cycle before %b, reference ready %b",
                     grant_before ? "granted" : "kept", expected_ready, reference_ready));
    end
  endfunction

  // ===========================================================================
  // One cycle
  // ===========================================================================
  // Inputs change at the falling edge, the issue and grant once room and
  // ready have settled, and outputs are judged a quarter cycle later
  task automatic step(bit allow_read, bit allow_grant, bit beat_arrives, bit allow_write);
    bit issue;
    bit popped;
    bit held_before;
    bit idle;
    bit last_beat;
    bit stored_kept;
    bit stored_granted;
    bit hold_next;

    @(negedge clk);
    cycles++;
    capture        = in_flight;
    row_low        = issued_row.low;
    row_high       = issued_row.high;
    row_control    = issued_row.control;
    bypass_beat    = random_beat();
    bypass_request = beat_valid_q & !stored_q;
    #(PERIOD_NS / 8);

    issue  = allow_read && region_rows > 0 && reference_room === 1'b1;
    grant  = allow_grant && (reference_ready === 1'b1 || bypass_request);
    popped = grant && reference_ready === 1'b1;
    #(PERIOD_NS / 8);

    compare();
    last_case = popped ? pop_case() : CASES;
    if (popped) pops++;
    if (last_case != CASES) cases[last_case]++;
    if (grant && bypass_request) bypass_grants++;
    expected_valid = 1'b1;
    expected_ready = grant ? ready_granted : ready_kept;
    grant_before   = grant;

    // Stored while anything of the port is held before the buffer
    held_before    = hold_stored_q || backlog > 0 || region_rows > 0 || in_flight;
    idle           = !held_before && reference_empty;
    last_beat      = !held_before && reference_last;
    stored_kept    = beat_valid_q || !idle;
    stored_granted = (beat_valid_q && stored_q) || !(idle || (last_beat && reference_ready));
    hold_next      = grant ? (beat_valid_q && stored_q) : beat_valid_q;

    backlog += int'(hold_stored_q);
    if (allow_write && backlog > 0 && directed_rows.size() == 0) begin
      backlog--;
      region_rows++;
    end
    if (issue) begin
      region_rows--;
      if (directed_rows.size() > 0) begin
        issued_row = directed_rows.pop_front();
      end else begin
        issued_row.low     = random_word();
        issued_row.high    = random_word();
        issued_row.control = stream_row(region_rows == 0 && backlog == 0 && !hold_next);
      end
    end
    in_flight     = issue;
    stored_q      = grant ? stored_granted : stored_kept;
    hold_stored_q = hold_next;
    beat_valid_q  = beat_arrives && backlog < BACKLOG_LIMIT;
  endtask

  // The store's reset clears the region and every row on its way
  task automatic reset_units(int length = 4);
    @(negedge clk);
    rst_n          = 1'b0;
    capture        = 1'b0;
    grant          = 1'b0;
    bypass_request = 1'b0;
    clear_store();
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
    resets++;
  endtask

  // ===========================================================================
  // Directed: the head into half 1 of the next slot
  // ===========================================================================
  // Row Z holds frame E's first beat, row A E's last word in half 0 and frame
  // F's first word in half 1, row B F's second word in half 0 and, in half 1,
  // one of: F's last word, the start of frame G, F's third word of four, or
  // an empty half. Z and A's half 0 are popped one at a time, and the pop of
  // F's first beat then moves the head into B's half 1 (or past it) with A
  // and B alone held, or with a third row C captured in the same cycle. C
  // ends what B leaves open. Every slot takes A in turn.
  localparam int NEXT_END   = 0;
  localparam int NEXT_START = 1;
  localparam int NEXT_MORE  = 2;
  localparam int NEXT_EMPTY = 3;

  function automatic logic [WORD_CONTROL_BITS-1:0] start_control();
    logic [WORD_CONTROL_BITS-1:0] control = '0;
    control[WORD_START] = 1'b1;
    return control;
  endfunction

  task automatic drain(string where);
    for (int cycle = 0; cycle < 200; cycle++) begin
      if (reference_empty === 1'b1 && !capture && region_rows == 0 && !in_flight && directed_rows.size() == 0) return;
      step(1'b1, 1'b1, 1'b0, 1'b1);
    end
    fail($sformatf("%s: the buffer did not drain in 200 cycles", where));
  endtask

  task automatic queue_row(logic [WORD_CONTROL_BITS-1:0] low, logic [WORD_CONTROL_BITS-1:0] high,
                           bit issue = 1'b1);
    frame_number = frame_number + 1'b1;
    directed_rows.push_back(make_row(low, high, frame_number));
    if (issue) region_rows++;
  endtask

  task automatic pop(string where, string what);
    step(1'b0, 1'b1, 1'b0, 1'b0);
    if (!grant) fail($sformatf("%s: no pop of %s", where, what));
  endtask

  task automatic next_half(int slot, int next, bit third_row, int gap);
    logic [WORD_CONTROL_BITS-1:0] b_low;
    logic [WORD_CONTROL_BITS-1:0] b_high;
    bit                           needs_third;
    bit                           expect_ready;
    int                           expect_case;
    string                        where;

    where = $sformatf("head slot %0d, next half %0d, third row %0d, gap %0d", slot, next, third_row, gap);

    // Z one slot before A
    reset_units();
    for (int row = 0; row < (slot + READ_SLOTS - 1) % READ_SLOTS; row++) queue_row(start_control(), end_control());
    drain($sformatf("%s, lead rows", where));

    b_low       = (next == NEXT_END || next == NEXT_MORE) ? '0 : end_control();
    needs_third = next == NEXT_START || next == NEXT_MORE;
    case (next)
      NEXT_END:   b_high = end_control();
      NEXT_START: b_high = start_control();
      NEXT_MORE:  b_high = '0;
      default:    b_high = EMPTY_HALF;
    endcase

    // Z, A and B captured, no grant
    queue_row(start_control(), '0);
    queue_row(end_control(), start_control());
    queue_row(b_low, b_high);
    for (int cycle = 0; cycle < 7; cycle++) step(1'b1, 1'b0, 1'b0, 1'b0);
    if (reference.held_q !== HELD_BITS'(3) || reference_ready !== 1'b1) begin
      fail($sformatf("%s: reference holds %0d slots, ready %b, before the pops", where, reference.held_q,
                     reference_ready));
    end
    if (third_row || needs_third) begin
      if (needs_third) queue_row(end_control(), EMPTY_HALF, 1'b0);
      else queue_row(start_control(), end_control(), 1'b0);
    end

    // Z's beat, A's half 0, then F's first beat. With third_row, C is issued
    // in the cycle before F's pop, so that it is captured in the pop's cycle.
    pop(where, "Z");
    pop(where, "A's half 0");
    if (last_case != STAY_MORE) fail($sformatf("%s: A's half 0 popped as %s", where, case_name(last_case)));
    for (int cycle = 0; cycle < gap; cycle++) begin
      if (third_row && cycle == gap - 1) region_rows++;
      step(third_row && cycle == gap - 1, 1'b0, 1'b0, 1'b0);
    end
    pop(where, "F's first beat");

    case (next)
      NEXT_END:   expect_case = third_row ? STEP_MORE : STEP_TWO_END;
      NEXT_EMPTY: expect_case = third_row ? SKIP_MORE : SKIP_TWO;
      default:    expect_case = third_row ? STEP_MORE : STEP_TWO_OPEN;
    endcase
    if (last_case != expect_case) begin
      fail($sformatf("%s: F's first beat popped as %s, not %s", where, case_name(last_case), case_name(expect_case)));
    end

    // The head's beat is ready once it is held whole
    expect_ready = next == NEXT_END || third_row;
    step(1'b0, 1'b0, 1'b0, 1'b0);
    if (reference_ready !== expect_ready || ready !== expect_ready) begin
      fail($sformatf("%s: ready %b, reference %b after the pop, %b expected", where, ready, reference_ready,
                     expect_ready));
    end
    for (int cycle = 0; cycle < 3; cycle++) step(1'b0, 1'b0, 1'b0, 1'b0);

    // The rest of the rows, then the buffer empties
    if (!third_row && needs_third) region_rows++;
    drain(where);
  endtask

  task automatic directed_next_half();
    begin_test("head_into_next_half");
    for (int index = 0; index < CASES; index++) cases[index] = 0;
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      for (int next = NEXT_END; next <= NEXT_EMPTY; next++) begin
        for (int gap = 0; gap <= 3; gap++) next_half(slot, next, 1'b0, gap);
        for (int gap = 1; gap <= 3; gap++) next_half(slot, next, 1'b1, gap);
      end
    end

    for (int index = STEP_TWO_END; index <= SKIP_MORE; index++) begin
      $display("FIGURE directed_%s %0d", case_name(index), cases[index]);
    end
    end_test();
  endtask

  // ===========================================================================
  // Random traffic
  // ===========================================================================
  // Phases of a few hundred to a few thousand cycles, each with its own rates
  // of reads, grants, beat arrivals and region writes, some of them starting
  // with a reset
  task automatic random_traffic(int length);
    int start;
    int read_percent;
    int grant_percent;
    int beat_percent;
    int write_percent;
    int phase_length;

    begin_test("random_traffic");
    for (int index = 0; index < CASES; index++) cases[index] = 0;
    start = cycles;
    while (cycles - start < length) begin
      if (chance(5)) reset_units(pick(1, 4));
      read_percent  = chance(50) ? 100 : pick(5, 100);
      grant_percent = chance(30) ? 100 : pick(5, 100);
      beat_percent  = pick(0, 4) == 0 ? 0 : pick(2, 90);
      write_percent = chance(50) ? 100 : pick(5, 100);
      flush_percent = pick(0, 60);
      phase_length  = pick(100, 3000);
      repeat (phase_length) begin
        step(chance(read_percent), chance(grant_percent), chance(beat_percent), chance(write_percent));
      end
    end

    for (int index = 0; index < CASES; index++) begin
      $display("FIGURE random_%s %0d", case_name(index), cases[index]);
      if (cases[index] == 0) fail($sformatf("case %s never reached", case_name(index)));
    end
    end_test();
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    issued_row = make_row('0, '0, '0);
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    frame_number = SEQ_BITS'(next_random());

    reset_units();
    directed_next_half();
    random_traffic(RANDOM_CYCLES);

    test_name = "summary";
    if (cycles_judged < RANDOM_CYCLES) fail($sformatf("only %0d cycles judged", cycles_judged));
    if (bypass_grants == 0) fail("no bypass granted");

    $display("FIGURE seed %0d", seed);
    $display("FIGURE tests %0d", tests_run);
    $display("FIGURE tests_failed %0d", failed_tests);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE cycles_judged %0d", cycles_judged);
    $display("FIGURE pops %0d", pops);
    $display("FIGURE bypass_grants %0d", bypass_grants);
    $display("FIGURE resets %0d", resets);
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
    #(PERIOD_NS * 2_000_000);
    $display("ERROR watchdog: test %s still running at cycle %0d", test_name, cycles);
    $fatal(1);
  end

endmodule
