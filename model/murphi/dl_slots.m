-- ==========================================================================
-- dl_slots.m    Delay-line slot schedule and replay read pipeline
-- ==========================================================================

-- ==========================================================================
-- Constants
-- ==========================================================================

const
  BREAK          : 0;    -- 0 correct, 1 to 4 break one rule (README)

  FRAME          : 8;
  SLOT_READ      : 0;
  SLOT_AHEAD     : 2;
  SLOT_WRITE     : 4;

  WORD_PAIRS     : 8;
  SEG_PAIRS      : 30;   -- 3 words and 12 samples, 10,230 at full size
  PASSES         : 4;
  MAX_WORDS      : 5;

  BUFFER_WORDS   : 8;
  BANK_WORDS     : 2;
  PIPE_STAGES    : 3;
  SERIAL_WORDS   : 3;    -- behind the word being serialized
  PREFILL_WORDS  : 2;
  FIFO_WORDS     : 4;
  ARRIVAL_GAP    : 8;    -- at least one frame between FIFO words
  FIRST_PAIR_MAX : 11;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  frame_t    : 0..FRAME - 1;
  position_t : 0..3;
  pass_t     : 0..PASSES;
  word_t     : 0..MAX_WORDS - 1;
  pair_t     : 0..WORD_PAIRS;
  address_t  : 0..BUFFER_WORDS - 1;
  bank_t     : 0..BUFFER_WORDS / BANK_WORDS - 1;
  count_t    : 0..PASSES * SEG_PAIRS;

  word_id : record
    pass : 0..PASSES - 1;
    word : word_t;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  frame      : frame_t;

  -- replay control
  active     : boolean;
  position   : position_t;
  read_next  : word_id;
  read_done  : boolean;

  -- read pipeline and serializer
  pipe       : array [0..PIPE_STAGES - 1] of word_id;
  serial     : array [0..SERIAL_WORDS] of word_id;
  held       : 0..SERIAL_WORDS + 1;
  pair       : pair_t;
  arrive_next: word_id;
  emitting   : boolean;
  emitted    : count_t;
  waited     : 0..FIRST_PAIR_MAX + FRAME;

  -- writer
  fifo       : 0..FIFO_WORDS;
  gap        : 0..ARRIVAL_GAP - 1;
  write_ptr  : address_t;

-- ==========================================================================
-- Segment geometry
-- ==========================================================================

function start_pair(p : position_t) : pair_t;
begin
  return (p * SEG_PAIRS) % WORD_PAIRS;
end;

function pass_words(p : position_t) : 1..MAX_WORDS;
begin
  return (start_pair(p) + SEG_PAIRS + WORD_PAIRS - 1) / WORD_PAIRS;
end;

function first_pair(p : position_t; w : word_t) : pair_t;
begin
  if w = 0 then return start_pair(p); end;
  return 0;
end;

function end_pair(p : position_t; w : word_t) : pair_t;
begin
  if w = pass_words(p) - 1 then
    return (start_pair(p) + SEG_PAIRS - 1) % WORD_PAIRS + 1;
  end;
  return WORD_PAIRS;
end;

function bank(a : address_t) : bank_t;
begin
  return a / BANK_WORDS;
end;

-- ==========================================================================
-- Word sequence
-- ==========================================================================

procedure advance(var id : word_id; var finished : boolean; reading : boolean);
begin
  if id.word + 1 < pass_words(position) then
    id.word := id.word + 1;
  elsif id.pass + 1 < PASSES then
    id.pass := id.pass + 1;
    id.word := 0;
    if BREAK = 4 & reading & start_pair(position) != 0 then
      id.word := 1;
    end;
  else
    finished := true;
  end;
end;

function room_words() : 0..SERIAL_WORDS;
begin
  if BREAK = 5 then return 2; end;
  return SERIAL_WORDS;
end;

function capacity() : 0..SERIAL_WORDS + 1;
begin
  return room_words() + 1;
end;

function buffered() : 0..SERIAL_WORDS;
begin
  if held = 0 then return 0; end;
  return held - 1;
end;

function in_flight() : 0..PIPE_STAGES;
var n : 0..PIPE_STAGES;
begin
  n := 0;
  for s : 0..PIPE_STAGES - 1 do
    if !isundefined(pipe[s].pass) then n := n + 1; end;
  end;
  return n;
end;

-- ==========================================================================
-- Start of a replay
-- ==========================================================================

ruleset p : position_t do
  rule "replay start"
    !active
  ==>
  begin
    active         := true;
    position       := p;
    read_next.pass := 0;
    read_next.word := 0;
    read_done      := false;
    arrive_next    := read_next;
    held           := 0;
    emitting       := false;
    emitted        := 0;
    waited         := 0;
  end;
end;

-- ==========================================================================
-- One core cycle
-- ==========================================================================

ruleset arrive : boolean do
  rule "cycle"
    !arrive | gap = ARRIVAL_GAP - 1
  ==>
  var
    read        : boolean;
    read_addr   : address_t;
    write       : boolean;
    incoming    : word_id;
    ahead_room  : boolean;
    finished    : boolean;
  begin
    -- decisions on the registered state
    read := false;
    if active & !read_done then
      if frame = SLOT_READ then
        read := true;
      elsif frame = SLOT_AHEAD & BREAK != 1 then
        if BREAK = 3 then
          ahead_room := buffered() < room_words();
        else
          ahead_room := buffered() + in_flight() < room_words();
        end;
        read := ahead_room;
      end;
    end;
    if BREAK = 2 then
      write := fifo > 0;
    else
      write := frame = SLOT_WRITE & fifo > 0;
    end;

    -- bank access
    if read then
      read_addr := read_next.word % BUFFER_WORDS;
    end;
    if read & write then
      assert bank(read_addr) != bank(write_ptr) "bank read and write in one cycle";
    end;

    -- serializer output
    if active then
      if !emitting & held >= PREFILL_WORDS then
        emitting := true;
        pair     := first_pair(position, serial[0].word);
      end;
      if emitting then
        assert held > 0 "invalid pair inside a replay";
        pair    := pair + 1;
        emitted := emitted + 1;
        if pair = end_pair(position, serial[0].word) then
          for s := 0 to SERIAL_WORDS - 1 do
            serial[s] := serial[s + 1];
          end;
          undefine serial[SERIAL_WORDS];
          held := held - 1;
          if held > 0 then
            pair := first_pair(position, serial[0].word);
          else
            undefine pair;
          end;
        end;
      else
        assert waited < FIRST_PAIR_MAX | BREAK = 1 "first pair too late";
        waited := waited + 1;
      end;
    end;

    -- pipeline into the serializer
    incoming := pipe[PIPE_STAGES - 1];
    if !isundefined(incoming.pass) then
      assert incoming = arrive_next "word out of order";
      finished := false;
      advance(arrive_next, finished, false);
      assert held < capacity() "serializer buffer overflow";
      serial[held] := incoming;
      if held = 0 & emitting then
        pair := first_pair(position, incoming.word);
      end;
      held := held + 1;
    end;
    for s := 0 to PIPE_STAGES - 2 do
      pipe[PIPE_STAGES - 1 - s] := pipe[PIPE_STAGES - 2 - s];
    end;
    undefine pipe[0];
    if read then
      pipe[0] := read_next;
      advance(read_next, read_done, true);
      if read_done then undefine read_next; end;
    end;

    -- writer
    if write then
      fifo      := fifo - 1;
      write_ptr := (write_ptr + 1) % BUFFER_WORDS;
    end;
    if arrive then
      assert fifo < FIFO_WORDS "sample FIFO overflow";
      fifo := fifo + 1;
      gap  := 0;
    elsif gap < ARRIVAL_GAP - 1 then
      gap := gap + 1;
    end;

    -- end of the replay
    if active & emitted = PASSES * SEG_PAIRS then
      assert held = 0 & in_flight() = 0 & read_done "reads beyond the replay";
      active := false;
      undefine position;
      undefine read_next;
      undefine read_done;
      undefine arrive_next;
      undefine held;
      undefine pair;
      undefine emitting;
      undefine emitted;
      undefine waited;
    end;

    frame := (frame + 1) % FRAME;
  end;
end;

-- ==========================================================================
-- Reset
-- ==========================================================================

ruleset w : address_t do
  startstate "reset"
  begin
    frame     := 0;
    active    := false;
    fifo      := 0;
    gap       := ARRIVAL_GAP - 1;
    write_ptr := w;
    undefine position;
    undefine read_next;
    undefine read_done;
    for s : 0..PIPE_STAGES - 1 do undefine pipe[s]; end;
    for s : 0..SERIAL_WORDS do undefine serial[s]; end;
    undefine held;
    undefine pair;
    undefine arrive_next;
    undefine emitting;
    undefine emitted;
    undefine waited;
  end;
end;
