-- -----------------------------------------------------------------------------
-- store.m
-- Word-packed store path, cycle by cycle
-- -----------------------------------------------------------------------------

const
  PORTS           : 2;

  -- Run settings
  RIVAL           : 0;
  REGION_ROWS     : 4;
  QUEUE_ENTRIES   : 2;
  READ_SLOTS      : 4;
  STORED_KEEPS    : 1;
  ARRIVAL_CREDIT  : 0;
  OUTPUT_FORM     : 0;
  COVER_FORCED    : 0;

  -- RIVAL 1 replaces port 1 by a rival that may request in any cycle, and 2
  -- by one that requests in every cycle.
  --
  -- STORED_KEEPS 1 keeps a port stored when a beat arrives at the edge at
  -- which its stored words run out.
  --
  -- ARRIVAL_CREDIT is in fifths of a word, 0 for no limit. Each cycle earns
  -- four fifths up to the credit, and each word offered spends five.
  --
  -- A head beat is ripe when its rows were written to the region READY_AGE
  -- or more edges earlier. OUTPUT_FORM 1 requires a stored request from every
  -- ripe port and, with two real ports, a grant in every cycle in which both
  -- are ripe.
  --
  -- COVER_FORCED 1 requires a state in which a write is forced.

  -- Admission threshold in rows, the most beats of one frame
  FRAME_ROWS      : 2;
  READY_AGE       : 2;

  -- Words of one port at most: region, queue, P, hold and beat registers,
  -- read in flight, read buffer, staging and read registers
  WORD_LIMIT      : 2 * (REGION_ROWS + QUEUE_ENTRIES + READ_SLOTS) + 11;
  FRAME_LIMIT     : WORD_LIMIT / 2 + 2;

  PROGRESS_CYCLES : 12;

  -- Word kinds
  FIRST_START     : 0;
  FIRST           : 1;
  SECOND          : 2;
  SECOND_END      : 3;
  ONLY_END        : 4;
  KINDS           : 5;

type
  port_t    : 0 .. PORTS - 1;
  place_t   : 0 .. WORD_LIMIT - 1;
  frame_t   : 0 .. FRAME_LIMIT - 1;
  size_t    : 1 .. 2;

  -- A row read in half keeps the number of a frame that may have left
  row_seq_t : -1 .. FRAME_LIMIT - 1;

  -- A word is its place in its port's word order times KINDS plus its kind,
  -- and a frame is its place among the port's held frames. Place 0 is the
  -- next due at the output, and places drop as beats of the port leave.
  -- A word is one scalar rather than a record because every record level
  -- nested in an array made the generated verifier far slower to compile.
  word_t : 0 .. WORD_LIMIT * KINDS - 1;

  beat_t : record
    valid       : boolean;
    place       : place_t;
    size        : size_t;
    frame_start : boolean;
    frame_end   : boolean;
    seq         : frame_t;
  end;

  hold_kind_t : enum { hold_empty, hold_bypass, hold_store };

  hold_t : record
    kind : hold_kind_t;
    beat : beat_t;
  end;

  pending_t : record
    valid : boolean;
    word  : word_t;
    seq   : frame_t;
  end;

  -- Half 1 is empty after a flush
  row_t : record
    low  : word_t;
    high : word_t;
    full : boolean;
    seq  : row_seq_t;
    age  : 0 .. (OUTPUT_FORM > 0 ? READY_AGE : 0);
  end;

  queue_t : record
    count : 0 .. QUEUE_ENTRIES;
    entry : array [0 .. QUEUE_ENTRIES - 1] of row_t;
  end;

  region_t : record
    count : 0 .. REGION_ROWS;
    entry : array [0 .. REGION_ROWS - 1] of row_t;
  end;

  flight_t : record
    valid : boolean;
    row   : row_t;
  end;

  -- Slot 0 is the head, and its half 0 is gone when taken is set
  buffer_t : record
    count : 0 .. READ_SLOTS;
    taken : boolean;
    slot  : array [0 .. READ_SLOTS - 1] of row_t;
  end;

  offer_t : enum { none, whole, head, tail_one, tail_two };

  port_state_t : record
    beat       : beat_t;
    hold       : hold_t;
    pending    : pending_t;
    queue      : queue_t;
    region     : region_t;
    flight     : flight_t;
    buffer     : buffer_t;
    staging    : beat_t;
    read_reg   : beat_t;
    stored     : boolean;
    held       : 0 .. WORD_LIMIT;
    next_frame : frame_t;
    open       : boolean;
    credit     : 0 .. ARRIVAL_CREDIT;
  end;

  ports_t  : array [port_t] of port_state_t;
  offers_t : array [port_t] of offer_t;

var
  port    : ports_t;
  pointer : port_t;

-- -----------------------------------------------------------------------------
-- Words
-- -----------------------------------------------------------------------------

function word(place : place_t; kind : 0 .. KINDS - 1) : word_t;
begin
  return place * KINDS + kind;
end;

function place_of(word : word_t) : place_t;
begin
  return word / KINDS;
end;

function kind_of(word : word_t) : 0 .. KINDS - 1;
begin
  return word % KINDS;
end;

function starts(word : word_t) : boolean;
begin
  return kind_of(word) = FIRST_START;
end;

function ends(word : word_t) : boolean;
begin
  return kind_of(word) = SECOND_END | kind_of(word) = ONLY_END;
end;

function beat_word(beat : beat_t; number : 0 .. 1) : word_t;
begin
  if beat.size = 1 then
    return word(beat.place, ONLY_END);
  elsif number = 0 & beat.frame_start then
    return word(beat.place, FIRST_START);
  elsif number = 0 then
    return word(beat.place, FIRST);
  elsif beat.frame_end then
    return word(beat.place + 1, SECOND_END);
  else
    return word(beat.place + 1, SECOND);
  end;
end;

-- -----------------------------------------------------------------------------
-- Idle fields
-- -----------------------------------------------------------------------------

procedure clear_beat(var beat : beat_t);
begin
  undefine beat;
  beat.valid := false;
end;

procedure clear_hold(var hold : hold_t);
begin
  undefine hold.beat;
  hold.kind := hold_empty;
end;

procedure clear_pending(var pending : pending_t);
begin
  undefine pending;
  pending.valid := false;
end;

procedure clear_flight(var flight : flight_t);
begin
  undefine flight.row;
  flight.valid := false;
end;

procedure clear_tails(var state : port_state_t);
begin
  for i : 0 .. QUEUE_ENTRIES - 1 do
    if i >= state.queue.count then
      undefine state.queue.entry[i];
    end;
  end;
  for i : 0 .. REGION_ROWS - 1 do
    if i >= state.region.count then
      undefine state.region.entry[i];
    end;
  end;
  for i : 0 .. READ_SLOTS - 1 do
    if i >= state.buffer.count then
      undefine state.buffer.slot[i];
    end;
  end;
  if state.buffer.count = 0 then
    state.buffer.taken := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Read buffer
-- -----------------------------------------------------------------------------

function buffer_words(var buffer : buffer_t) : 0 .. 2 * READ_SLOTS;
var
  words : 0 .. 2 * READ_SLOTS;
begin
  words := 0;
  for i : 0 .. READ_SLOTS - 1 do
    if i < buffer.count then
      words := words + (buffer.slot[i].full ? 2 : 1);
    end;
  end;
  return words - (buffer.taken ? 1 : 0);
end;

-- Head word (index 0) or the word after it (index 1)
function buffer_word(var buffer : buffer_t; index : 0 .. 1) : word_t;
begin
  if index = 0 then
    return buffer.taken ? buffer.slot[0].high : buffer.slot[0].low;
  end;
  if !buffer.taken & buffer.slot[0].full then
    return buffer.slot[0].high;
  end;
  return buffer.slot[1].low;
end;

function complete(var buffer : buffer_t) : boolean;
var
  words : 0 .. 2 * READ_SLOTS;
begin
  words := buffer_words(buffer);
  if words = 0 then
    return false;
  end;
  return words >= 2 | ends(buffer_word(buffer, 0));
end;

procedure take_word(var buffer : buffer_t);
begin
  if !buffer.taken & buffer.slot[0].full then
    buffer.taken := true;
    undefine buffer.slot[0].low;
  else
    for i : 0 .. READ_SLOTS - 2 do
      buffer.slot[i] := buffer.slot[i + 1];
    end;
    undefine buffer.slot[READ_SLOTS - 1];
    buffer.count := buffer.count - 1;
    buffer.taken := false;
  end;
end;

-- Beat rebuilt at the head, checked against the words it takes
procedure rebuild(var buffer : buffer_t; var beat : beat_t);
var
  first : word_t;
  last  : word_t;
begin
  first := buffer_word(buffer, 0);
  beat.valid := true;
  beat.place := place_of(first);
  beat.frame_start := starts(first);
  beat.seq := buffer.slot[0].seq + (starts(first) & buffer.taken ? 1 : 0);
  if ends(first) then
    beat.size := 1;
    last := first;
    assert kind_of(first) = ONLY_END "one-word beat rebuilt from a two-word beat";
  else
    beat.size := 2;
    last := buffer_word(buffer, 1);
    assert (kind_of(first) = FIRST_START | kind_of(first) = FIRST)
         & (kind_of(last) = SECOND | kind_of(last) = SECOND_END)
         & place_of(last) = place_of(first) + 1 "two-word beat rebuilt across a beat boundary";
  end;
  beat.frame_end := ends(last);
  for i : 1 .. 2 do
    if i <= beat.size then
      take_word(buffer);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Admission and arrivals
-- -----------------------------------------------------------------------------

-- Rows claimed as region_free counts them
function claimed(var state : port_state_t) : 0 .. REGION_ROWS + QUEUE_ENTRIES + 3;
begin
  return state.region.count + state.queue.count
       + (state.pending.valid ? 1 : 0)
       + (state.hold.kind = hold_store ? 1 : 0)
       + (state.beat.valid ? 1 : 0);
end;

function offer_size(offer : offer_t) : 0 .. 2;
begin
  switch offer
  case none:     return 0;
  case tail_one: return 1;
  else           return 2;
  end;
end;

function allowed(var state : port_state_t; offer : offer_t) : boolean;
begin
  if offer = none then
    return true;
  end;
  if ARRIVAL_CREDIT > 0 & state.credit < 5 * offer_size(offer) then
    return false;
  end;

  -- A two-word beat needs two packer reads after the previous beat
  if offer_size(offer) = 2 & state.beat.valid then
    return false;
  end;
  if offer = whole | offer = head then
    return !state.open & claimed(state) + FRAME_ROWS <= REGION_ROWS;
  end;
  return state.open;
end;

-- -----------------------------------------------------------------------------
-- Places
-- -----------------------------------------------------------------------------

procedure shift_word(var word : word_t; words : size_t);
begin
  word := word - words * KINDS;
end;

procedure shift_beat(var beat : beat_t; words : size_t; frames : 0 .. 1);
begin
  if beat.valid then
    beat.place := beat.place - words;
    beat.seq := beat.seq - frames;
  end;
end;

procedure shift_row(var row : row_t; words : size_t; frames : 0 .. 1);
begin
  if !isundefined(row.low) then
    shift_word(row.low, words);
  end;
  if row.full then
    shift_word(row.high, words);
  end;
  row.seq := row.seq - frames;
end;

procedure shift_port(var state : port_state_t; words : size_t; frames : 0 .. 1);
begin
  shift_beat(state.beat, words, frames);
  if state.hold.kind != hold_empty then
    shift_beat(state.hold.beat, words, frames);
  end;
  if state.pending.valid then
    shift_word(state.pending.word, words);
    state.pending.seq := state.pending.seq - frames;
  end;
  for i : 0 .. QUEUE_ENTRIES - 1 do
    if i < state.queue.count then
      shift_row(state.queue.entry[i], words, frames);
    end;
  end;
  for i : 0 .. REGION_ROWS - 1 do
    if i < state.region.count then
      shift_row(state.region.entry[i], words, frames);
    end;
  end;
  if state.flight.valid then
    shift_row(state.flight.row, words, frames);
  end;
  for i : 0 .. READ_SLOTS - 1 do
    if i < state.buffer.count then
      shift_row(state.buffer.slot[i], words, frames);
    end;
  end;
  shift_beat(state.staging, words, frames);
  shift_beat(state.read_reg, words, frames);
  state.held := state.held - words;
  state.next_frame := state.next_frame - frames;
end;

-- -----------------------------------------------------------------------------
-- Flags
-- -----------------------------------------------------------------------------

function stored_words(var state : port_state_t) : boolean;
begin
  return state.hold.kind = hold_store
       | state.pending.valid
       | state.queue.count > 0
       | state.region.count > 0
       | state.flight.valid
       | state.buffer.count > 0;
end;

-- Read side rows in order: buffer slots, read in flight, region
function side_rows(var state : port_state_t) : 0 .. READ_SLOTS + REGION_ROWS + 1;
begin
  return state.buffer.count + (state.flight.valid ? 1 : 0) + state.region.count;
end;

function side_row(var state : port_state_t; index : 0 .. READ_SLOTS + REGION_ROWS) : row_t;
begin
  if index < state.buffer.count then
    return state.buffer.slot[index];
  end;
  if state.flight.valid & index = state.buffer.count then
    return state.flight.row;
  end;
  return state.region.entry[index - state.buffer.count - (state.flight.valid ? 1 : 0)];
end;

-- Head beat of the read side complete and in rows of READY_AGE edges or more
function ripe(var state : port_state_t) : boolean;
var
  rows  : 0 .. READ_SLOTS + REGION_ROWS + 1;
  row   : row_t;
  first : word_t;
begin
  rows := side_rows(state);
  if rows = 0 then
    return false;
  end;
  row := side_row(state, 0);
  if row.age < READY_AGE then
    return false;
  end;
  first := state.buffer.count > 0 & state.buffer.taken ? row.high : row.low;
  if ends(first) | (row.full & !(state.buffer.count > 0 & state.buffer.taken)) then
    return true;
  end;
  if rows < 2 then
    return false;
  end;
  row := side_row(state, 1);
  return row.age >= READY_AGE;
end;

-- -----------------------------------------------------------------------------
-- One core cycle and the edge that ends it
-- -----------------------------------------------------------------------------

procedure cycle(var ports : ports_t; var turn : port_t; offers : offers_t; rival : boolean;
                check_output : boolean);
var
  current        : port_state_t;
  bypass_request : array [port_t] of boolean;
  stored_request : array [port_t] of boolean;
  granted        : boolean;
  winner         : port_t;
  candidate      : port_t;
  fresh          : boolean;
  beat           : beat_t;
  row            : row_t;
  written        : row_t;
  formed         : boolean;
  forced         : boolean;
  read           : boolean;
  write_queue    : boolean;
  write_row      : boolean;
  flush          : boolean;
  loaded         : 0 .. PORTS;
  out_port       : port_t;
  out_beat       : beat_t;
  size           : 0 .. 2;
begin
  -- Requests from registered state
  for p : port_t do
    if RIVAL > 0 & p = 1 then
      bypass_request[p] := false;
      stored_request[p] := rival;
    else
      bypass_request[p] := ports[p].beat.valid & !ports[p].stored;
      stored_request[p] := complete(ports[p].buffer);
    end;
    assert !(bypass_request[p] & stored_request[p]) "bypass and stored request from one port";
    if check_output & OUTPUT_FORM = 1 & (RIVAL = 0 | p = 0) then
      assert !ripe(ports[p]) | stored_request[p] "ripe port without a stored request";
    end;
  end;

  -- Round-robin arbiter
  granted := false;
  undefine winner;
  for i : 0 .. PORTS - 1 do
    candidate := (turn + i) % PORTS;
    if !granted & (bypass_request[candidate] | stored_request[candidate]) then
      granted := true;
      winner := candidate;
    end;
  end;
  if granted then
    turn := (winner + 1) % PORTS;
  end;
  if check_output & OUTPUT_FORM = 1 & RIVAL = 0 then
    assert !(ripe(ports[0]) & ripe(ports[1])) | granted "output idle with two ripe ports";
  end;

  -- Read registers before the edge
  loaded := 0;
  undefine out_port;
  undefine out_beat;
  for p : port_t do
    if ports[p].read_reg.valid then
      loaded := loaded + 1;
      out_port := p;
      out_beat := ports[p].read_reg;
    end;
  end;
  assert loaded <= 1 "two read registers loaded at one edge";

  for p : port_t do
    current := ports[p];

    -- Row forming from the hold register and P
    formed := false;
    undefine row;
    if current.hold.kind = hold_store then
      beat := current.hold.beat;
      if current.pending.valid then
        formed := true;
        row.low := current.pending.word;
        row.high := beat_word(beat, 0);
        row.full := true;
        row.seq := current.pending.seq;
        row.age := 0;
        if beat.size = 2 then
          ports[p].pending.valid := true;
          ports[p].pending.word := beat_word(beat, 1);
          ports[p].pending.seq := beat.seq;
        else
          clear_pending(ports[p].pending);
        end;
      elsif beat.size = 2 then
        formed := true;
        row.low := beat_word(beat, 0);
        row.high := beat_word(beat, 1);
        row.full := true;
        row.seq := beat.seq;
        row.age := 0;
      else
        ports[p].pending.valid := true;
        ports[p].pending.word := beat_word(beat, 0);
        ports[p].pending.seq := beat.seq;
      end;
    end;

    -- Macro operation
    forced := formed & current.queue.count = QUEUE_ENTRIES;
    read := current.region.count > 0
          & current.buffer.count + (current.flight.valid ? 1 : 0) < READ_SLOTS
          & !forced;
    write_queue := forced | (!read & current.queue.count > 0);
    write_row := !read & !write_queue & formed;
    flush := !read & current.pending.valid & current.hold.kind != hold_store
           & current.queue.count = 0 & current.region.count = 0;
    assert !(read & (write_queue | write_row | flush)) "two macro operations in one cycle";
    undefine written;
    if write_queue then
      written := current.queue.entry[0];
    elsif write_row then
      written := row;
    elsif flush then
      written.low := current.pending.word;
      written.full := false;
      written.seq := current.pending.seq;
      written.age := 0;
      clear_pending(ports[p].pending);
    end;

    -- Region, oldest row first
    if read then
      ports[p].flight.valid := true;
      ports[p].flight.row := current.region.entry[0];
      for i : 0 .. REGION_ROWS - 2 do
        ports[p].region.entry[i] := current.region.entry[i + 1];
      end;
      ports[p].region.count := current.region.count - 1;
    else
      clear_flight(ports[p].flight);
    end;
    if write_queue | write_row | flush then
      assert ports[p].region.count < REGION_ROWS "write into a full region";
      ports[p].region.entry[ports[p].region.count] := written;
      ports[p].region.count := ports[p].region.count + 1;
    end;

    -- Write queue
    if write_queue then
      for i : 0 .. QUEUE_ENTRIES - 1 do
        if i + 1 < QUEUE_ENTRIES then
          ports[p].queue.entry[i] := current.queue.entry[i + 1];
        end;
      end;
      ports[p].queue.count := current.queue.count - 1;
    end;
    if formed & !write_row then
      assert ports[p].queue.count < QUEUE_ENTRIES "write queue overrun";
      ports[p].queue.entry[ports[p].queue.count] := row;
      ports[p].queue.count := ports[p].queue.count + 1;
    end;

    -- Read buffer, the grant pops the head beat and the read in flight lands.
    -- A grant to the rival pops nothing.
    if granted & winner = p & stored_request[p] & (RIVAL = 0 | p = 0) then
      rebuild(ports[p].buffer, ports[p].staging);
    else
      clear_beat(ports[p].staging);
    end;
    if current.flight.valid then
      assert ports[p].buffer.count < READ_SLOTS "read buffer overrun";
      ports[p].buffer.slot[ports[p].buffer.count] := current.flight.row;
      ports[p].buffer.count := ports[p].buffer.count + 1;
    end;

    -- Read register from staging or from a bypass beat in hold
    assert !(current.staging.valid & current.hold.kind = hold_bypass)
           "stored and bypass beat reach one read register together";
    if current.staging.valid then
      ports[p].read_reg := current.staging;
    elsif current.hold.kind = hold_bypass then
      ports[p].read_reg := current.hold.beat;
    else
      clear_beat(ports[p].read_reg);
    end;

    -- Hold register takes the beat register
    if current.beat.valid then
      ports[p].hold.beat := current.beat;
      if granted & winner = p & bypass_request[p] then
        ports[p].hold.kind := hold_bypass;
      else
        ports[p].hold.kind := hold_store;
      end;
    else
      clear_hold(ports[p].hold);
    end;

    -- Beat register takes the partition beat
    size := offer_size(offers[p]);
    if size > 0 then
      assert current.held + size <= WORD_LIMIT "held words beyond the model";
      ports[p].beat.valid := true;
      ports[p].beat.place := current.held;
      ports[p].beat.size := size;
      ports[p].beat.frame_start := offers[p] = whole | offers[p] = head;
      ports[p].beat.frame_end := offers[p] != head;
      ports[p].beat.seq := current.next_frame;
      ports[p].held := current.held + size;
      ports[p].open := offers[p] = head;
      if offers[p] != head then
        assert current.next_frame < FRAME_LIMIT - 1 "held frames beyond the model";
        ports[p].next_frame := current.next_frame + 1;
      end;
    else
      clear_beat(ports[p].beat);
    end;

    -- Arrival pace
    if ARRIVAL_CREDIT > 0 then
      if current.credit + 4 - 5 * size > ARRIVAL_CREDIT then
        ports[p].credit := ARRIVAL_CREDIT;
      else
        ports[p].credit := current.credit + 4 - 5 * size;
      end;
    end;

    -- Stored flag, updated with the grant
    ports[p].stored := stored_words(ports[p])
                    | (STORED_KEEPS = 1 & ports[p].beat.valid & current.stored);

    -- Age of the read side rows
    fresh := write_queue | write_row | flush;
    if OUTPUT_FORM > 0 then
      for i : 0 .. REGION_ROWS - 1 do
        if i < ports[p].region.count - (fresh ? 1 : 0) & ports[p].region.entry[i].age < READY_AGE then
          ports[p].region.entry[i].age := ports[p].region.entry[i].age + 1;
        end;
      end;
      if ports[p].flight.valid & ports[p].flight.row.age < READY_AGE then
        ports[p].flight.row.age := ports[p].flight.row.age + 1;
      end;
      for i : 0 .. READ_SLOTS - 1 do
        if i < ports[p].buffer.count & ports[p].buffer.slot[i].age < READY_AGE then
          ports[p].buffer.slot[i].age := ports[p].buffer.slot[i].age + 1;
        end;
      end;
    end;

    clear_tails(ports[p]);
  end;

  -- Output register takes the one loaded read register
  if loaded = 1 then
    assert out_beat.place = 0 & out_beat.seq = 0 "beat out of order, lost or repeated";
    shift_port(ports[out_port], out_beat.size, out_beat.frame_end ? 1 : 0);
  end;
end;

-- -----------------------------------------------------------------------------
-- Order check
-- -----------------------------------------------------------------------------

-- Each held word of a port takes the next place, read register first and beat
-- register last, and a frame count follows the frame ends.
function check_word(word : word_t; var place : 0 .. WORD_LIMIT; var frame : 0 .. FRAME_LIMIT) : boolean;
begin
  if place_of(word) != place then
    return false;
  end;
  place := place + 1;
  if ends(word) then
    frame := frame + 1;
  end;
  return true;
end;

function check_beat(beat : beat_t; var place : 0 .. WORD_LIMIT; var frame : 0 .. FRAME_LIMIT) : boolean;
begin
  if beat.place != place | beat.seq != frame then
    return false;
  end;
  place := place + beat.size;
  if beat.frame_end then
    frame := frame + 1;
  end;
  return true;
end;

function check_row(row : row_t; var place : 0 .. WORD_LIMIT; var frame : 0 .. FRAME_LIMIT) : boolean;
begin
  if row.seq != frame then return false; end;
  if !check_word(row.low, place, frame) then return false; end;
  if row.full then
    if !check_word(row.high, place, frame) then return false; end;
  end;
  return true;
end;

function in_order(var state : port_state_t) : boolean;
var
  place : 0 .. WORD_LIMIT;
  frame : 0 .. FRAME_LIMIT;
begin
  place := 0;
  frame := 0;
  if state.read_reg.valid then
    if !check_beat(state.read_reg, place, frame) then return false; end;
  end;
  if state.staging.valid then
    if !check_beat(state.staging, place, frame) then return false; end;
  end;
  if state.hold.kind = hold_bypass then
    if !check_beat(state.hold.beat, place, frame) then return false; end;
  end;
  if state.buffer.taken & (state.buffer.count = 0 | !state.buffer.slot[0].full) then
    return false;
  end;
  for i : 0 .. READ_SLOTS - 1 do
    if i < state.buffer.count then
      if i = 0 & state.buffer.taken then
        if state.buffer.slot[0].seq + (starts(state.buffer.slot[0].high) ? 1 : 0) != frame then
          return false;
        end;
        if !check_word(state.buffer.slot[0].high, place, frame) then return false; end;
      else
        if !check_row(state.buffer.slot[i], place, frame) then return false; end;
      end;
    end;
  end;
  if state.flight.valid then
    if !check_row(state.flight.row, place, frame) then return false; end;
  end;
  for i : 0 .. REGION_ROWS - 1 do
    if i < state.region.count then
      if !check_row(state.region.entry[i], place, frame) then return false; end;
    end;
  end;
  for i : 0 .. QUEUE_ENTRIES - 1 do
    if i < state.queue.count then
      if !state.queue.entry[i].full then return false; end;
      if !check_row(state.queue.entry[i], place, frame) then return false; end;
    end;
  end;
  if state.pending.valid then
    if state.pending.seq != frame then return false; end;
    if !check_word(state.pending.word, place, frame) then return false; end;
  end;
  if state.hold.kind = hold_store then
    if !check_beat(state.hold.beat, place, frame) then return false; end;
  end;
  if state.beat.valid then
    if !check_beat(state.beat, place, frame) then return false; end;
  end;
  return place = state.held & frame = state.next_frame;
end;

-- Without further arrivals, and with the rival requesting in every cycle, a
-- word of some port leaves within PROGRESS_CYCLES. The quiet cycle is itself
-- a rule, so every held word leaves.
function progresses(var start : ports_t; turn : port_t) : boolean;
var
  copy  : ports_t;
  order : port_t;
  quiet : offers_t;
  held  : 0 .. PORTS * WORD_LIMIT;
  steps : 0 .. PROGRESS_CYCLES;
begin
  copy := start;
  order := turn;
  held := start[0].held + start[1].held;
  for p : port_t do
    quiet[p] := none;
  end;
  steps := 0;
  while held != 0 & copy[0].held + copy[1].held = held & steps < PROGRESS_CYCLES do
    cycle(copy, order, quiet, true, false);
    steps := steps + 1;
  end;
  return held = 0 | copy[0].held + copy[1].held < held;
end;

-- -----------------------------------------------------------------------------
-- Reset and cycle rule
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  undefine port;
  for p : port_t do
    clear_beat(port[p].beat);
    clear_hold(port[p].hold);
    clear_pending(port[p].pending);
    port[p].queue.count := 0;
    port[p].region.count := 0;
    clear_flight(port[p].flight);
    port[p].buffer.count := 0;
    port[p].buffer.taken := false;
    clear_beat(port[p].staging);
    clear_beat(port[p].read_reg);
    port[p].stored := false;
    port[p].held := 0;
    port[p].next_frame := 0;
    port[p].open := false;
    port[p].credit := ARRIVAL_CREDIT;
  end;
  pointer := 0;
end;

ruleset offer0 : offer_t; offer1 : offer_t; rival : boolean do
  rule "cycle"
    allowed(port[0], offer0) & allowed(port[1], offer1)
    & (RIVAL = 0 ? !rival : offer1 = none & (rival | RIVAL = 1))
  ==>
  var
    offers : offers_t;
  begin
    offers[0] := offer0;
    offers[1] := offer1;
    cycle(port, pointer, offers, rival, true);
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "per-port order, nothing lost or repeated"
  forall p : port_t do in_order(port[p]) end;

invariant "stored flag covers every stored word"
  forall p : port_t do
    (stored_words(port[p]) -> port[p].stored)
    & (port[p].stored -> stored_words(port[p]) | port[p].beat.valid)
  end;

invariant "claimed rows never pass the region"
  forall p : port_t do claimed(port[p]) <= REGION_ROWS end;

invariant "quiet ports drain"
  progresses(port, pointer);

cover "forced write"
  COVER_FORCED = 0 | exists p : port_t do
    port[p].hold.kind = hold_store
    & (port[p].pending.valid | port[p].hold.beat.size = 2)
    & port[p].queue.count = QUEUE_ENTRIES
  end;
