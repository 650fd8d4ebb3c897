// -----------------------------------------------------------------------------
// ibuf_store.sv
// Store controller and region of one port
// -----------------------------------------------------------------------------
module ibuf_store
  import ibuf_pkg::*;
#(
  parameter int QUEUE_ENTRIES = 2,
  parameter int READ_SLOTS    = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Beat from the partition
  input  logic                            beat_valid,
  input  logic [BEAT_BITS-1:0]            beat_data,
  input  logic                            beat_start,
  input  logic                            beat_end,
  input  logic [BBYTE_BITS-1:0]           beat_bytes,
  input  logic                            beat_error,
  input  logic [SEQ_BITS-1:0]             beat_seq,
  output logic [FREE_BITS-1:0]            region_free,

  // Arbitration, with the request for the next cycle under both grant
  // outcomes
  output logic                            request_kept,
  output logic                            request_granted,
  input  logic                            grant,

  // Read register, {control, data}
  output logic                            read_valid,
  output logic [CTRL_BITS+BEAT_BITS-1:0]  read_beat,

  // Status for the counter read, in rows
  output logic [COUNT_BITS-1:0]           overflow_count,
  output logic [FREE_BITS-1:0]            occupancy
);

  localparam int STORE_BITS   = CTRL_BITS + BEAT_BITS;
  localparam int INDEX_BITS   = (QUEUE_ENTRIES > 1) ? $clog2(QUEUE_ENTRIES) : 1;
  localparam int QUEUE_BITS   = $clog2(QUEUE_ENTRIES + 1);
  localparam int OUTSIDE_BITS = $clog2(QUEUE_ENTRIES + 4);

  // ---------------------------------------------------------------------------
  // Beat register and hold register
  // ---------------------------------------------------------------------------

  logic                  beat_clk;
  logic                  hold_clk;
  logic [STORE_BITS-1:0] incoming;
  logic                  beat_valid_q;
  logic [STORE_BITS-1:0] beat_q;
  logic                  beat_one_word;
  logic                  hold_stored_q;
  logic [STORE_BITS-1:0] hold_q;
  logic                  hold_one_word_q;

  assign incoming = {beat_seq, beat_error, beat_bytes, beat_end, beat_start, beat_data};

  // One word exactly when an end beat carries 1 to 32 bytes. The flag moves
  // with the hold register, so the macro cycle choice needs no decode.
  assign beat_one_word = beat_q[BEAT_BITS+1] & (beat_q[BEAT_BITS+2+:BBYTE_BITS] != '0)
                       & (beat_q[BEAT_BITS+2+:BBYTE_BITS] <= BBYTE_BITS'(WORD_BITS / 8));

  ibuf_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (beat_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  ibuf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (beat_valid_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= incoming;
  end

  always_ff @(posedge hold_clk) begin
    hold_q          <= beat_q;
    hold_one_word_q <= beat_one_word;
  end

  // ---------------------------------------------------------------------------
  // Requests
  // ---------------------------------------------------------------------------

  // The request register sits in the arbiter. Every register here that the
  // grant moves takes its value for both outcomes from registered state, and
  // the grant only picks one at the flop.
  logic stored_q;
  logic stored_request;
  logic bypass_request;
  logic bypass_grant;
  logic beat_stored_kept;
  logic beat_stored_granted;

  assign bypass_request = beat_valid_q & !stored_q;

  assign bypass_grant = grant & bypass_request;

  // A beat that is not sent on goes on to the hold register as a stored beat
  assign beat_stored_kept    = beat_valid_q;
  assign beat_stored_granted = beat_valid_q & stored_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q  <= 1'b0;
      hold_stored_q <= 1'b0;
    end else begin
      beat_valid_q  <= beat_valid;
      hold_stored_q <= grant ? beat_stored_granted : beat_stored_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Stored beat as words
  // ---------------------------------------------------------------------------

  logic [WORD_BITS-1:0]         hold_low;
  logic [WORD_BITS-1:0]         hold_high;
  logic                         hold_start;
  logic                         hold_end;
  logic [BBYTE_BITS-1:0]        hold_bytes;
  logic                         hold_error;
  logic [SEQ_BITS-1:0]          hold_seq;
  logic [WORD_CONTROL_BITS-1:0] first_control;
  logic [WORD_CONTROL_BITS-1:0] second_control;

  assign {hold_seq, hold_error, hold_bytes, hold_end, hold_start, hold_high, hold_low} = hold_q;

  assign first_control  = {hold_start, hold_one_word_q, hold_error, hold_one_word_q ? hold_bytes[WBYTE_BITS-1:0] : '0};
  assign second_control = {1'b0, hold_end, hold_error, hold_bytes[WBYTE_BITS-1:0]};

  // ---------------------------------------------------------------------------
  // Pending word and row forming
  // ---------------------------------------------------------------------------

  logic                         pending_valid_q;
  logic [WORD_BITS-1:0]         pending_data_q;
  logic [WORD_CONTROL_BITS-1:0] pending_control_q;
  logic [SEQ_BITS-1:0]          pending_seq_q;
  logic                         pending_load;
  logic                         pending_clk;
  logic                         queue_empty;
  logic                         region_empty;
  logic                         row_formed;
  logic                         flush;
  logic [ROW_BITS-1:0]          formed_row;

  // The pending word goes first, then the stored beat's words
  assign row_formed = hold_stored_q & (pending_valid_q | !hold_one_word_q);
  assign flush      = pending_valid_q & !hold_stored_q & queue_empty & region_empty;

  always_comb begin
    if (pending_valid_q) begin
      formed_row = {pending_seq_q, hold_stored_q ? first_control : EMPTY_HALF, pending_control_q, hold_low, pending_data_q};
    end else begin
      formed_row = {hold_seq, second_control, first_control, hold_high, hold_low};
    end
  end

  // The last word of a stored beat stays behind when it has no partner
  assign pending_load = hold_stored_q & (pending_valid_q ^ hold_one_word_q);

  ibuf_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_load | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_data_q    <= pending_valid_q ? hold_high : hold_low;
    pending_control_q <= pending_valid_q ? second_control : first_control;
    pending_seq_q     <= hold_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid_q <= 1'b0;
    end else if (hold_stored_q) begin
      pending_valid_q <= pending_valid_q ^ hold_one_word_q;
    end else if (flush) begin
      pending_valid_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro cycle, from registered state only
  // ---------------------------------------------------------------------------

  logic [QUEUE_BITS-1:0] queue_count_q;
  logic [ADDR_BITS:0]    write_pointer_q;
  logic [ADDR_BITS:0]    read_pointer_q;
  logic [FREE_BITS-1:0]  region_rows;
  logic [FREE_BITS-1:0]  region_room_q;
  logic                  read_in_flight_q;
  logic                  queue_full;
  logic                  force_write;
  logic                  slot_room;
  logic                  read_issue;
  logic                  write;
  logic                  region_full;
  logic                  write_store;
  logic                  write_drop;
  logic [ROW_BITS-1:0]   queue_head;
  logic [ROW_BITS-1:0]   write_row;

  assign queue_empty  = queue_count_q == '0;
  assign queue_full   = queue_count_q == QUEUE_BITS'(QUEUE_ENTRIES);
  // The room register holds 256 less the rows in the region, so an empty
  // region is its top bit alone
  assign region_empty = region_room_q[FREE_BITS-1];
  assign region_full  = region_room_q == '0;

  // A row formed into a full queue pushes the oldest row out in this cycle
  assign force_write = queue_full & row_formed;

  // The slot check counts the read in flight and ignores this cycle's pop
  assign read_issue = !region_empty & slot_room & !force_write;

  assign write       = (!queue_empty | row_formed | flush) & !read_issue;
  assign write_store = write & !region_full;
  assign write_drop  = write & region_full;
  assign write_row   = queue_head | ({ROW_BITS{queue_empty}} & formed_row);

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------

  logic [INDEX_BITS-1:0]                  queue_head_q;
  logic [INDEX_BITS-1:0]                  queue_tail_q;
  logic                                   queue_push;
  logic                                   queue_pop;
  logic [QUEUE_ENTRIES-1:0][ROW_BITS-1:0] queue_q;

  assign queue_push = row_formed & !(write & queue_empty);
  assign queue_pop  = write & !queue_empty;

  // Write data as one AND-OR over the queue entries and the formed row
  always_comb begin
    queue_head = '0;
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      queue_head = queue_head | ({ROW_BITS{!queue_empty & (queue_head_q == INDEX_BITS'(entry))}} & queue_q[entry]);
    end
  end

  // The tail entry loads every formed row and counts it only when pushed, so
  // its enable is early. A full queue always pops the same entry.
  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_queue
    logic                entry_clk;
    logic [ROW_BITS-1:0] row_q;

    ibuf_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((row_formed & (queue_tail_q == INDEX_BITS'(entry))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      row_q <= formed_row;
    end

    assign queue_q[entry] = row_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_pop) begin
        queue_head_q <= (queue_head_q == INDEX_BITS'(QUEUE_ENTRIES - 1)) ? '0 : queue_head_q + 1'b1;
      end
      if (queue_push) begin
        queue_tail_q <= (queue_tail_q == INDEX_BITS'(QUEUE_ENTRIES - 1)) ? '0 : queue_tail_q + 1'b1;
      end
      queue_count_q <= queue_count_q + QUEUE_BITS'(queue_push) - QUEUE_BITS'(queue_pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Region pointers and rows
  // ---------------------------------------------------------------------------

  // The pointers carry a wrap bit, and the rows in the region are their
  // difference, so the macro cycle choice only steps two pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q  <= '0;
      read_pointer_q   <= '0;
      read_in_flight_q <= 1'b0;
    end else begin
      if (write_store) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (read_issue) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      read_in_flight_q <= read_issue;
    end
  end

  assign region_rows = write_pointer_q - read_pointer_q;

  // The rows left in the macros are kept in a register of their own, stepped
  // with the pointers, so that neither the free figure nor the macro cycle
  // choice waits for a pointer difference
  logic [FREE_BITS-1:0] room_up;
  logic [FREE_BITS-1:0] room_down;

  assign room_up   = region_room_q + 1'b1;
  assign room_down = region_room_q - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_room_q <= FREE_BITS'(REGION_DEPTH);
    end else if (read_issue) begin
      region_room_q <= room_up;
    end else if (write_store) begin
      region_room_q <= room_down;
    end
  end

  assign occupancy = region_rows;

  // ---------------------------------------------------------------------------
  // Region macros
  // ---------------------------------------------------------------------------

  logic                        macro_enable;
  logic [ADDR_BITS-1:0]        macro_address;
  logic [WORD_BITS-1:0]        read_low;
  logic [WORD_BITS-1:0]        read_high;
  logic [ROW_CONTROL_BITS-1:0] read_control;

  assign macro_enable  = read_issue | write_store;
  assign macro_address = read_issue ? read_pointer_q[ADDR_BITS-1:0] : write_pointer_q[ADDR_BITS-1:0];

  ibuf_sram_beat u_sram_low (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_store),
    .address    (macro_address),
    .write_data (write_row[WORD_BITS-1:0]),
    .read_data  (read_low)
  );

  ibuf_sram_beat u_sram_high (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_store),
    .address    (macro_address),
    .write_data (write_row[2*WORD_BITS-1:WORD_BITS]),
    .read_data  (read_high)
  );

  ibuf_sram_ctrl u_sram_ctrl (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (write_store),
    .address    (macro_address),
    .write_data (write_row[ROW_BITS-1:2*WORD_BITS]),
    .read_data  (read_control)
  );

  // ---------------------------------------------------------------------------
  // Read buffer, staging and read register
  // ---------------------------------------------------------------------------

  logic buffer_empty;
  logic buffer_last;
  logic stored_request_kept;
  logic stored_request_granted;

  ibuf_read_buffer #(
    .READ_SLOTS (READ_SLOTS)
  ) u_read_buffer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .capture        (read_in_flight_q),
    .row_low        (read_low),
    .row_high       (read_high),
    .row_control    (read_control),
    .room           (slot_room),
    .ready          (stored_request),
    .ready_kept     (stored_request_kept),
    .ready_granted  (stored_request_granted),
    .empty          (buffer_empty),
    .last           (buffer_last),
    .grant          (grant),
    .bypass_request (bypass_request),
    .bypass_beat    (hold_q),
    .read_valid     (read_valid),
    .read_beat      (read_beat)
  );

  // ---------------------------------------------------------------------------
  // Stored flag
  // ---------------------------------------------------------------------------

  logic held_before_buffer;
  logic idle;
  logic last_beat;
  logic stored_kept;
  logic stored_granted;

  // Stored while any word of this port is in the hold register, P, the
  // queue, the region, a read in flight or the read buffer
  assign held_before_buffer = hold_stored_q | pending_valid_q | !queue_empty | !region_empty | read_in_flight_q;
  assign idle               = !held_before_buffer & buffer_empty;
  assign last_beat          = !held_before_buffer & buffer_last;
  assign stored_kept        = beat_stored_kept | !idle;
  assign stored_granted     = beat_stored_granted | !(idle | (last_beat & stored_request));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_q <= 1'b0;
    end else begin
      stored_q <= grant ? stored_granted : stored_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Next request
  // ---------------------------------------------------------------------------

  // The next bypass request takes the partition's beat valid straight, as
  // the beat register will
  logic request;

  assign request         = bypass_request | stored_request;
  assign request_kept    = (beat_valid & !stored_kept) | stored_request_kept;
  assign request_granted = (beat_valid & !stored_granted) | stored_request_granted;

  // ---------------------------------------------------------------------------
  // Free rows for admission
  // ---------------------------------------------------------------------------

  // P, the stored beat and the beat register count one row each. The beat
  // register counts even when it will bypass, which keeps the figure one
  // cycle ahead of the grant and never too high.
  logic [OUTSIDE_BITS-1:0] outside;
  logic [FREE_BITS:0]      room_left;
  logic [FREE_BITS-1:0]    region_free_q;

  assign outside   = OUTSIDE_BITS'(queue_count_q) + OUTSIDE_BITS'(pending_valid_q)
                   + OUTSIDE_BITS'(hold_stored_q) + OUTSIDE_BITS'(beat_valid_q);
  assign room_left = {1'b0, region_room_q} - (FREE_BITS+1)'(outside);

  // Held at 0 once the rows outside pass the room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_free_q <= FREE_BITS'(REGION_DEPTH);
    end else if (room_left[FREE_BITS]) begin
      region_free_q <= '0;
    end else begin
      region_free_q <= room_left[FREE_BITS-1:0];
    end
  end

  assign region_free = region_free_q;

  // ---------------------------------------------------------------------------
  // Overflow counter
  // ---------------------------------------------------------------------------

  // The drop is registered first to keep it off the carry chain, and the
  // count is clocked only on a drop
  logic                  write_drop_q;
  logic                  overflow_clk;
  logic [COUNT_BITS-1:0] overflow_q;
  logic [COUNT_BITS-1:0] overflow_next;
  logic [2:0]            byte_full;
  logic [3:0]            byte_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_drop_q <= 1'b0;
    end else begin
      write_drop_q <= write_drop;
    end
  end

  ibuf_clock_gate u_overflow_gate (
    .clk         (clk),
    .enable      (write_drop_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (overflow_clk)
  );

  // Each byte takes its carry from the full bytes below it, so the increment
  // is no 32-bit ripple chain
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      byte_full[index] = &overflow_q[8*index+:8];
    end
    byte_carry = {&byte_full[2:0], &byte_full[1:0], byte_full[0], 1'b1};
    for (int index = 0; index < 4; index++) begin
      overflow_next[8*index+:8] = overflow_q[8*index+:8] + 8'(byte_carry[index]);
    end
  end

  always_ff @(posedge overflow_clk) begin
    if (!rst_n) begin
      overflow_q <= '0;
    end else begin
      overflow_q <= overflow_next;
    end
  end

  assign overflow_count = overflow_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Room register follows the pointers
  assert property (@(posedge clk) disable iff (!rst_n) region_room_q == FREE_BITS'(REGION_DEPTH) - region_rows);
  assert property (@(posedge clk) disable iff (!rst_n) region_empty == (write_pointer_q == read_pointer_q));
  assert property (@(posedge clk) disable iff (!rst_n)
    region_full == ((write_pointer_q[ADDR_BITS-1:0] == read_pointer_q[ADDR_BITS-1:0])
                    & (write_pointer_q[ADDR_BITS] != read_pointer_q[ADDR_BITS])));

  // No write into a full region
  assert property (@(posedge clk) disable iff (!rst_n) !(write & region_full));

  // The arbiter's request register matches this port's registered state
  assert property (@(posedge clk) disable iff (!rst_n)
    $past(rst_n) |-> request == $past(grant ? request_granted : request_kept));

  // Only a requesting port is granted
  assert property (@(posedge clk) disable iff (!rst_n) !(grant & !request));

  // Per-port order, no bypass while the port holds words
  assert property (@(posedge clk) disable iff (!rst_n) !(bypass_grant & !idle));

  // Stored flag matches what the port holds
  assert property (@(posedge clk) disable iff (!rst_n) stored_q == !idle);

  // No word carries both start and end, which mark an empty half
  assert property (@(posedge clk) disable iff (!rst_n) !(hold_stored_q & hold_start & hold_one_word_q));

  // Queue never overruns
  assert property (@(posedge clk) disable iff (!rst_n) !(queue_push & !queue_pop & queue_full));

  // A flush finds the macros free
  assert property (@(posedge clk) disable iff (!rst_n) flush |-> write & queue_empty);

endmodule
