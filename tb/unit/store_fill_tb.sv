// -----------------------------------------------------------------------------
// store_fill_tb.sv
// Store controller filled to 256 rows and past
// -----------------------------------------------------------------------------

// One ibuf_store with the arbiter's request register for its port, and no
// admission in front of it. The bench reads only the store's ports.
module store_fill_tb;
  import ibuf_pkg::*;

  localparam int STORE_BITS = CTRL_BITS + BEAT_BITS;
  localparam int READ_SLOTS = 4;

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
      $display("ERROR no core period: run the bench with +period_ns=<ns> (tb/unit/run_store_fill.sh)");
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

  ibuf_store #(
    .READ_SLOTS (READ_SLOTS)
  ) dut (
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

  // Request register of the port, as the arbiter keeps it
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
  string  test_name = "startup";
  int     errors    = 0;
  longint cycle     = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %s cycle %0d, %0.3f ns: %s", test_name, cycle, $realtime, message);
    end
  endfunction

  // ===========================================================================
  // Beats and frames
  // ===========================================================================
  typedef struct {
    logic [STORE_BITS-1:0] fields;
    bit                    one_word;
    int                    id;
  } beat_t;

  function automatic logic [STORE_BITS-1:0] pack_beat(logic [BEAT_BITS-1:0] data, logic start, logic last,
                                                      logic [BBYTE_BITS-1:0] bytes, logic error,
                                                      logic [SEQ_BITS-1:0] seq);
    return {seq, error, bytes, last, start, data};
  endfunction

  function automatic string beat_text(logic [STORE_BITS-1:0] fields);
    return $sformatf("seq %0d error %b bytes %0d end %b start %b data %h..", fields[STORE_BITS-1-:SEQ_BITS],
                     fields[BEAT_BITS+8], fields[BEAT_BITS+2+:BBYTE_BITS], fields[BEAT_BITS+1], fields[BEAT_BITS],
                     fields[31:0]);
  endfunction

  // Sequence numbers start close to the wrap, so that a start in half 1
  // soon needs seq + 1 across 65,535
  beat_t               to_send [$];
  int                  beat_ids  = 0;
  logic [SEQ_BITS-1:0] frame_seq = 16'hFFF0;

  // A frame of an odd number of words ends with a one-word beat, so the
  // smallest is three words. The partition never sends a one-word frame.
  task automatic send_frame(int words);
    int beats = (words + 1) / 2;
    if (words < 2 || words > 2 * MAX_FRAME_BEATS) begin
      fail($sformatf("bench asked for a frame of %0d words", words));
      return;
    end
    frame_seq = frame_seq + 1'b1;
    for (int index = 0; index < beats; index++) begin
      beat_t                 beat;
      logic [BEAT_BITS-1:0]  data;
      logic                  last  = index == beats - 1;
      logic [BBYTE_BITS-1:0] bytes = '0;
      logic                  error = 1'b0;

      for (int k = 0; k < BEAT_BITS / 32; k++) data[32*k+:32] = $urandom;
      if (last && words % 2 == 1) begin
        bytes = BBYTE_BITS'($urandom_range(32, 1));
      end else if (last) begin
        int extra = $urandom_range(31, 0);
        bytes = extra == 0 ? '0 : BBYTE_BITS'(32 + extra);
      end
      if (last) error = $urandom_range(9, 0) == 0;
      beat.fields   = pack_beat(data, index == 0, last, bytes, error, frame_seq);
      beat.one_word = last && words % 2 == 1;
      beat.id       = beat_ids++;
      to_send.push_back(beat);
    end
  endtask

  function automatic int random_frame_words();
    int beats = $urandom_range(MAX_FRAME_BEATS, 1);
    return beats == 1 ? 2 : 2 * beats - int'($urandom_range(1, 0));
  endfunction

  // ===========================================================================
  // Row model
  // ===========================================================================
  // Rows are counted as the table of the write side forms them. With no
  // grants the read side takes the first READ_SLOTS rows into the read
  // buffer, and every later row stays in the region. A row formed while the
  // region holds REGION_DEPTH rows is dropped, and the beats with a word in
  // it are no longer expected.
  int rows_stored       = 0;
  bit pending           = 1'b0;
  int pending_id        = -1;
  int flushes           = 0;
  int rows_dropped      = 0;
  bit lost [int];

  beat_t  outstanding [$];
  beat_t  granted     [$];
  longint granted_at  [$];

  function automatic int region_rows();
    return rows_stored > READ_SLOTS ? rows_stored - READ_SLOTS : 0;
  endfunction

  function automatic void lose(int id);
    lost[id] = 1'b1;
    for (int index = outstanding.size() - 1; index >= 0; index--) begin
      if (outstanding[index].id == id) outstanding.delete(index);
    end
  endfunction

  function automatic void form_row(int first_id, int second_id);
    if (region_rows() == REGION_DEPTH) begin
      rows_dropped++;
      lose(first_id);
      lose(second_id);
    end else begin
      rows_stored++;
    end
  endfunction

  function automatic void store_beat(beat_t beat);
    if (pending) begin
      form_row(pending_id, beat.id);
      pending    = !beat.one_word;
      pending_id = beat.id;
    end else if (!beat.one_word) begin
      form_row(beat.id, beat.id);
    end else begin
      pending    = 1'b1;
      pending_id = beat.id;
    end
  endfunction

  // P is written alone once the beats stop and the region holds no unread row
  function automatic void settle_model();
    if (pending && region_rows() == 0) begin
      rows_stored++;
      pending = 1'b0;
      flushes++;
    end
  endfunction

  // ===========================================================================
  // Scoreboard
  // ===========================================================================
  // Every check is made at the falling edge. A beat granted in cycle c is
  // seen in the read register in cycle c + 2.
  beat_t  driven;
  bit     driven_valid  = 1'b0;
  int     grant_percent = 0;

  longint beats_sent     = 0;
  longint beats_read     = 0;
  int     full_fills     = 0;
  int     pending_fills  = 0;
  int     overflow_tails = 0;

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

  function automatic void check_status();
    if (request_q === 1'b1 && outstanding.size() == 0) fail("request with no beat held");
    if (request_q !== 1'b0 && request_q !== 1'b1) fail($sformatf("request is %b", request_q));
    if (!(occupancy <= FREE_BITS'(REGION_DEPTH))) fail($sformatf("occupancy reads %0d", occupancy));
    if (!(region_free <= FREE_BITS'(REGION_DEPTH))) fail($sformatf("region_free reads %0d", region_free));
    if (!(overflow_count <= COUNT_BITS'(rows_dropped))) begin
      fail($sformatf("overflow count reads %0d with %0d rows written into a full region", overflow_count,
                     rows_dropped));
    end
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (driven_valid && !lost.exists(driven.id)) outstanding.push_back(driven);

    if (rst_n) begin
      check_read();
      check_status();

      // Grant
      grant_enable = $urandom_range(99, 0) < grant_percent;
      if (request_q === 1'b1 && grant_enable && outstanding.size() > 0) begin
        granted.push_back(outstanding.pop_front());
        granted_at.push_back(cycle);
      end
    end else begin
      grant_enable = 1'b0;
    end

    // Next beat
    driven_valid = rst_n && to_send.size() > 0;
    beat_valid   = driven_valid;
    if (driven_valid) begin
      driven = to_send.pop_front();
      {beat_seq, beat_error, beat_bytes, beat_end, beat_start, beat_data} = driven.fields;
      store_beat(driven);
      beats_sent++;
    end else begin
      for (int k = 0; k < BEAT_BITS / 32; k++) beat_data[32*k+:32] = $urandom;
      {beat_start, beat_end, beat_error} = 3'($urandom);
      beat_bytes = BBYTE_BITS'($urandom);
    end
  end

  // ===========================================================================
  // Phases
  // ===========================================================================
  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_CYCLES  = 4000;

  // Beats go out one per cycle, so the hold register is busy and no flush
  // can split a burst. The checks follow once the store is still.
  task automatic settle();
    while (to_send.size() > 0 || driven_valid) @(negedge clk);
    repeat (SETTLE_CYCLES) @(negedge clk);
    settle_model();
    check_still(region_rows(), pending);
  endtask

  task automatic check_still(int rows, bit word_pending);
    int free = REGION_DEPTH - rows - int'(word_pending);
    if (free < 0) free = 0;
    if (occupancy !== FREE_BITS'(rows)) begin
      fail($sformatf("occupancy reads %0d with %0d rows in the region", occupancy, rows));
    end
    if (region_free !== FREE_BITS'(free)) begin
      fail($sformatf("region_free reads %0d with %0d rows in the region and %0d word pending, %0d expected",
                     region_free, rows, word_pending, free));
    end
    if (overflow_count !== COUNT_BITS'(rows_dropped)) begin
      fail($sformatf("overflow count reads %0d, %0d expected", overflow_count, rows_dropped));
    end
  endtask

  // Words up to a given number of stored rows, ending on a one-word beat in
  // P when word_pending is set. The last frame takes the parity, and the
  // frames before it split the rest without leaving a single word.
  task automatic fill_to(int rows, bit word_pending);
    int words = 2 * (rows - rows_stored) - int'(pending) + int'(word_pending);
    int last;

    while (words > 4 * MAX_FRAME_BEATS + 2) begin
      int frame_words = random_frame_words();
      send_frame(frame_words);
      words -= frame_words;
    end
    last = word_pending ? 2 * int'($urandom_range(12, 1)) + 1 : int'($urandom_range(MAX_FRAME_BEATS, 2));
    words -= last;
    while (words > 0) begin
      int frame_words = words;
      if (words > 2 * MAX_FRAME_BEATS) frame_words = $urandom_range(2 * MAX_FRAME_BEATS, MAX_FRAME_BEATS);
      if (words - frame_words == 1) frame_words--;
      send_frame(frame_words);
      words -= frame_words;
    end
    send_frame(last);
    settle();
  endtask

  // Small frames that each leave a one-word beat in P while the region is
  // empty, so that P is flushed as a half row. A flush from READ_SLOTS rows
  // stays in the region, and into_region makes the last burst end there.
  task automatic flush_bursts(int count, bit into_region);
    for (int burst = 0; burst < count && rows_stored < READ_SLOTS; burst++) begin
      int rows = $urandom_range(READ_SLOTS - rows_stored, 1);
      if (into_region && burst == count - 1) rows = READ_SLOTS - rows_stored;
      send_frame(2 * rows + 1);
      settle();
    end
  endtask

  // Grants until every expected beat is read, then an empty store
  task automatic drain(int percent);
    grant_percent = percent;
    for (int k = 0; k < DRAIN_CYCLES && (outstanding.size() > 0 || granted.size() > 0); k++) @(negedge clk);
    repeat (SETTLE_CYCLES) @(negedge clk);
    grant_percent = 0;
    if (outstanding.size() > 0 || granted.size() > 0) begin
      fail($sformatf("%0d beats never granted and %0d never read after the drain", outstanding.size(),
                     granted.size()));
      outstanding.delete();
      granted.delete();
      granted_at.delete();
    end
    rows_stored = 0;
    pending     = 1'b0;
    check_still(0, 1'b0);
  endtask

  // ===========================================================================
  // Overflow
  // ===========================================================================
  // The store's assertion on a write into a full region fails on every
  // dropped row here. Verilator applies $assertoff to every assertion
  // whatever scope is named, so that one assertion is excused by the run
  // script instead, at its own line and only inside the windows printed
  // below. Every other assertion stays on.
  typedef enum int {NONE, WHOLE_FRAMES, AFTER_PENDING, TAIL_KEPT} overflow_t;

  task automatic overflow(overflow_t kind);
    longint from_ps = longint'($realtime * 1000.0);
    int     dropped = rows_dropped;

    if (region_rows() != REGION_DEPTH) fail($sformatf("overflow from %0d rows, not a full region", region_rows()));
    case (kind)
      // Frames of whole rows with P empty are lost whole
      WHOLE_FRAMES: begin
        send_frame(2 * int'($urandom_range(MAX_FRAME_BEATS, 1)));
        send_frame(2 * int'($urandom_range(MAX_FRAME_BEATS, 1)));
      end

      // The one-word beat in P goes with the first row formed, and an odd
      // frame leaves P empty again
      AFTER_PENDING: begin
        if (!pending) fail("overflow after a pending word with P empty");
        send_frame(2 * int'($urandom_range(MAX_FRAME_BEATS - 1, 1)) + 1);
      end

      // The frame's last one-word beat is left in P, never written into the
      // full region, and read back after the drain without the rest of its
      // frame
      TAIL_KEPT: begin
        if (pending) fail("overflow with a kept tail from a pending word");
        send_frame(2 * int'($urandom_range(MAX_FRAME_BEATS - 1, 1)) + 1);
        overflow_tails++;
      end

      default: ;
    endcase
    settle();
    if (rows_dropped == dropped) fail("no row was offered to the full region");
    $display("FIGURE overflow_window_ps %0d %0d", from_ps, longint'($realtime * 1000.0));
  endtask

  // ===========================================================================
  // Rounds
  // ===========================================================================
  // A round fills an empty store to REGION_DEPTH rows in the region with no
  // grants, after optional flushes, and ends either on a whole row or with
  // a word in P. A step stops one row short and adds a frame of one beat.
  task automatic round(string name, int flush_count, bit flush_into_region, bit word_pending, bit step,
                       overflow_t kind, int percent);
    int full_rows = REGION_DEPTH + READ_SLOTS;

    test_name = {name, "_fill"};
    flush_bursts(flush_count, flush_into_region);
    if (step) begin
      fill_to(full_rows - 1, word_pending);
      send_frame(2);
      settle();
    end else begin
      fill_to(full_rows, word_pending);
    end

    test_name = {name, "_full"};
    if (region_rows() != REGION_DEPTH) fail($sformatf("bench filled %0d rows, not a full region", region_rows()));
    if (occupancy !== FREE_BITS'(REGION_DEPTH)) fail($sformatf("occupancy reads %0d in a full region", occupancy));
    if (region_free !== '0) fail($sformatf("region_free reads %0d in a full region", region_free));
    full_fills++;
    if (pending) pending_fills++;

    if (kind != NONE) begin
      test_name = {name, "_overflow"};
      overflow(kind);
    end

    test_name = {name, "_drain"};
    drain(percent);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  localparam int RESET_CYCLES  = 4;
  localparam int RANDOM_ROUNDS = 12;

  initial begin
    wait (core_period_ps > 0);
    test_name = "reset";
    repeat (RESET_CYCLES) @(negedge clk);
    #(core_period_ns / 4);
    rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge clk);
    check_still(0, 1'b0);

    // Directed rounds
    round("whole_rows",      0, 1'b0, 1'b0, 1'b1, WHOLE_FRAMES,  100);
    round("one_word_in_p",   0, 1'b0, 1'b1, 1'b0, AFTER_PENDING, 100);
    round("flush_in_region", 1, 1'b1, 1'b0, 1'b0, TAIL_KEPT,     70);
    round("flushes_then_p",  3, 1'b0, 1'b1, 1'b0, NONE,          50);
    round("half_beat_in_p",  0, 1'b0, 1'b1, 1'b1, NONE,          100);
    round("no_overflow",     0, 1'b0, 1'b0, 1'b0, NONE,          100);

    // Random rounds
    for (int index = 0; index < RANDOM_ROUNDS; index++) begin
      bit        word_pending;
      bit        step;
      overflow_t kind;

      word_pending = $urandom_range(1, 0);
      step         = $urandom_range(1, 0);
      kind         = NONE;
      case ($urandom_range(2, 0))
        1: kind = word_pending ? (step ? NONE : AFTER_PENDING) : WHOLE_FRAMES;
        2: kind = word_pending ? NONE : TAIL_KEPT;
        default: ;
      endcase
      round($sformatf("random%0d", index), $urandom_range(3, 0), $urandom_range(1, 0), word_pending, step, kind,
            $urandom_range(100, 30));
    end

    // Summary
    test_name = "summary";
    $display("FIGURE core_period_ps %0d", core_period_ps);
    $display("FIGURE cycles %0d beats_sent %0d beats_read %0d", cycle, beats_sent, beats_read);
    $display("FIGURE full_fills %0d pending_fills %0d flushes %0d", full_fills, pending_fills, flushes);
    $display("FIGURE rows_dropped %0d overflow_count %0d overflow_tails %0d", rows_dropped, overflow_count,
             overflow_tails);
    if (full_fills != 6 + RANDOM_ROUNDS || pending_fills < 3 || flushes < 2 || rows_dropped < 5
        || overflow_tails < 1) begin
      fail("too few full regions, flushes or dropped rows");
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
