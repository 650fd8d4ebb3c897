// -----------------------------------------------------------------------------
// ibuf_read_buffer_reference.sv
// Read-ahead row slots, beat rebuild and read register
// -----------------------------------------------------------------------------
// Read buffer of release 2.1 at commit 8fd4a5d, kept as the cycle reference of the restructured unit
module ibuf_read_buffer_reference
  import ibuf_pkg::*;
#(
  parameter int READ_SLOTS = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // Row from the region macros, in the cycle after the read
  input  logic                            capture,
  input  logic [WORD_BITS-1:0]            row_low,
  input  logic [WORD_BITS-1:0]            row_high,
  input  logic [ROW_CONTROL_BITS-1:0]     row_control,

  // Slot state
  output logic                            room,
  output logic                            ready,
  output logic                            empty,
  output logic                            last,

  // Grants
  input  logic                            pop,
  input  logic                            bypass,
  input  logic [CTRL_BITS+BEAT_BITS-1:0]  bypass_beat,

  // Read register, {control, data}
  output logic                            read_valid,
  output logic [CTRL_BITS+BEAT_BITS-1:0]  read_beat
);

  localparam int STORE_BITS = CTRL_BITS + BEAT_BITS;
  localparam int SLOT_BITS  = (READ_SLOTS > 1) ? $clog2(READ_SLOTS) : 1;
  localparam int HELD_BITS  = $clog2(READ_SLOTS + 1);

  function automatic logic [SLOT_BITS-1:0] slot_after(logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(READ_SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Row slots
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0]                        tail_q;
  logic [HELD_BITS-1:0]                        held_q;
  logic [READ_SLOTS-1:0][WORD_BITS-1:0]        slot_low;
  logic [READ_SLOTS-1:0][WORD_BITS-1:0]        slot_high;
  logic [READ_SLOTS-1:0][ROW_CONTROL_BITS-1:0] slot_control;

  // Each slot takes the macro outputs straight, on its own clock gate
  for (genvar slot = 0; slot < READ_SLOTS; slot++) begin : g_slot
    logic                        slot_clk;
    logic [WORD_BITS-1:0]        low_q;
    logic [WORD_BITS-1:0]        high_q;
    logic [ROW_CONTROL_BITS-1:0] control_q;

    ibuf_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((capture & (tail_q == SLOT_BITS'(slot))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      low_q     <= row_low;
      high_q    <= row_high;
      control_q <= row_control;
    end

    assign slot_low[slot]     = low_q;
    assign slot_high[slot]    = high_q;
    assign slot_control[slot] = control_q;
  end

  // The row being captured already holds a slot
  assign room  = held_q < HELD_BITS'(capture ? READ_SLOTS - 1 : READ_SLOTS);
  assign empty = held_q == '0;

  // ---------------------------------------------------------------------------
  // Head beat
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0]         head_q;
  logic                         head_half_q;
  logic [2*READ_SLOTS-1:0]      position_q;
  logic [SLOT_BITS-1:0]         next_slot;
  logic [SLOT_BITS-1:0]         after_slot;
  logic [WORD_BITS-1:0]         first_word;
  logic [WORD_BITS-1:0]         second_word;
  logic [WORD_CONTROL_BITS-1:0] first_control;
  logic [WORD_CONTROL_BITS-1:0] second_control;
  logic [SEQ_BITS-1:0]          head_seq;
  logic                         head_high_empty;
  logic                         next_high_empty;
  logic                         one_word;

  assign next_slot  = slot_after(head_q);
  assign after_slot = slot_after(next_slot);

  // First word from the head slot's half, second from its half 1 or from the
  // next slot's half 0
  always_comb begin
    first_control   = '0;
    second_control  = '0;
    head_seq        = '0;
    head_high_empty = 1'b0;
    next_high_empty = 1'b0;
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      logic                         here;
      logic [WORD_CONTROL_BITS-1:0] low_control;
      logic [WORD_CONTROL_BITS-1:0] high_control;
      logic                         high_empty;

      here         = head_q == SLOT_BITS'(slot);
      low_control  = slot_control[slot][WORD_CONTROL_BITS-1:0];
      high_control = slot_control[slot][2*WORD_CONTROL_BITS-1:WORD_CONTROL_BITS];
      high_empty   = high_control[WORD_START] & high_control[WORD_END];

      if (here) begin
        first_control   = head_half_q ? high_control : low_control;
        head_seq        = slot_control[slot][ROW_CONTROL_BITS-1:2*WORD_CONTROL_BITS];
        head_high_empty = high_empty;
        if (!head_half_q) begin
          second_control = high_control;
        end
      end
      if (next_slot == SLOT_BITS'(slot)) begin
        next_high_empty = high_empty;
        if (head_half_q) begin
          second_control = low_control;
        end
      end
    end
  end

  // The words take their selects from a one-hot copy of the head position,
  // which keeps the 512 loads off the decode that the request waits for
  always_comb begin
    first_word  = '0;
    second_word = '0;
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      logic low_here;
      logic high_here;
      logic high_before;

      low_here    = position_q[2*slot];
      high_here   = position_q[2*slot+1];
      high_before = position_q[2*((slot + READ_SLOTS - 1) % READ_SLOTS)+1];

      first_word  = first_word  | ({WORD_BITS{low_here}} & slot_low[slot])
                                | ({WORD_BITS{high_here}} & slot_high[slot]);
      second_word = second_word | ({WORD_BITS{low_here}} & slot_high[slot])
                                | ({WORD_BITS{high_before}} & slot_low[slot]);
    end
  end

  // A complete beat is at the head when its first word is held and its second
  // word, if any, too
  assign one_word = first_control[WORD_END];
  assign ready    = (held_q != '0) & (one_word | !head_half_q | (held_q > HELD_BITS'(1)));

  // ---------------------------------------------------------------------------
  // Head advance
  // ---------------------------------------------------------------------------

  logic [SLOT_BITS-1:0]    head_next;
  logic                    head_half_next;
  logic [2*READ_SLOTS-1:0] position_next;
  logic [1:0]              freed;
  logic [HELD_BITS-1:0]    held_kept;
  logic [HELD_BITS-1:0]    held_popped;

  // An empty half 1, left by a flush, is stepped over
  always_comb begin
    head_next      = next_slot;
    head_half_next = 1'b0;
    freed          = 2'd1;
    if (!head_half_q & one_word & !head_high_empty) begin
      head_next      = head_q;
      head_half_next = 1'b1;
      freed          = 2'd0;
    end else if (head_half_q & !one_word & next_high_empty) begin
      head_next      = after_slot;
      freed          = 2'd2;
    end else if (head_half_q & !one_word) begin
      head_half_next = 1'b1;
    end
  end

  assign last = held_q == HELD_BITS'(freed);

  // Both counts are ready before the grant, which only picks one
  assign held_kept   = held_q + HELD_BITS'(capture);
  assign held_popped = held_kept - HELD_BITS'(freed);

  always_comb begin
    position_next = '0;
    position_next[2*head_next+head_half_next] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q      <= '0;
      head_half_q <= 1'b0;
      position_q  <= (2*READ_SLOTS)'(1);
      tail_q      <= '0;
      held_q      <= '0;
    end else begin
      if (pop) begin
        head_q      <= head_next;
        head_half_q <= head_half_next;
        position_q  <= position_next;
      end
      if (capture) begin
        tail_q <= slot_after(tail_q);
      end
      held_q <= pop ? held_popped : held_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat rebuild and staging register
  // ---------------------------------------------------------------------------

  logic                  beat_end;
  logic [BBYTE_BITS-1:0] beat_bytes;
  logic [SEQ_BITS-1:0]   beat_seq;
  logic [SEQ_BITS-1:0]   next_seq;
  logic [STORE_BITS-1:0] head_beat;
  logic                  staging_clk;
  logic                  staging_valid_q;
  logic [STORE_BITS-1:0] staging_q;

  // A start in half 1 belongs to the frame after the row's
  assign beat_end   = one_word | second_control[WORD_END];
  assign beat_bytes = one_word ? {first_control[WBYTE_BITS-1:0] == '0, first_control[WBYTE_BITS-1:0]}
                               : {second_control[WBYTE_BITS-1:0] != '0, second_control[WBYTE_BITS-1:0]};
  assign next_seq   = {head_seq[SEQ_BITS-1:8] + 8'(&head_seq[7:0]), head_seq[7:0] + 8'd1};
  assign beat_seq   = (head_half_q & first_control[WORD_START]) ? next_seq : head_seq;
  assign head_beat  = {beat_seq, first_control[WORD_ERROR], beat_bytes, beat_end, first_control[WORD_START],
                       second_word, first_word};

  // The staging register follows the head, and only its valid bit sees the grant
  ibuf_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (ready | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    staging_q <= head_beat;
  end

  // ---------------------------------------------------------------------------
  // Read register
  // ---------------------------------------------------------------------------

  logic                  bypass_q;
  logic                  read_clk;
  logic                  read_valid_q;
  logic [STORE_BITS-1:0] read_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid_q <= 1'b0;
      bypass_q        <= 1'b0;
      read_valid_q    <= 1'b0;
    end else begin
      staging_valid_q <= pop;
      bypass_q        <= bypass;
      read_valid_q    <= staging_valid_q | bypass_q;
    end
  end

  ibuf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (staging_valid_q | bypass_q | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= staging_valid_q ? staging_q : bypass_beat;
  end

  assign read_valid = read_valid_q;
  assign read_beat  = read_q;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The one-hot copy follows the head
  assert property (@(posedge clk) disable iff (!rst_n) position_q == (2*READ_SLOTS)'(1) << {head_q, head_half_q});

  // Read buffer never overruns
  assert property (@(posedge clk) disable iff (!rst_n) !(capture & (held_q == HELD_BITS'(READ_SLOTS))));

  // Only a complete beat is popped
  assert property (@(posedge clk) disable iff (!rst_n) !(pop & !ready));

  // Word order: a start in half 1 follows an end in half 0, and no beat has a
  // start in its second word
  assert property (@(posedge clk) disable iff (!rst_n)
    ready & head_half_q & first_control[WORD_START] |-> slot_control[head_q][WORD_END]);
  assert property (@(posedge clk) disable iff (!rst_n)
    ready & !one_word |-> !second_control[WORD_START]);

endmodule
