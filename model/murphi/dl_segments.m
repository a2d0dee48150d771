-- ==========================================================================
-- dl_segments.m    Delay-line segment states, aiding and replay start
-- ==========================================================================

-- ==========================================================================
-- Constants
-- ==========================================================================

const
  BREAK          : 0;    -- 0 correct, 1 to 6 break one rule (README)

  WORD_QUARTERS  : 4;    -- a quarter is 4 samples
  SEG_QUARTERS   : 11;   -- 2.75 words, 1,278.75 at full size
  MAX_WORDS      : 4;
  PASSES         : 4;
  BUFFER_WORDS   : 8;
  DEADLINE       : 5;    -- words written after the first word
  START_FRAMES   : 2;    -- start to first pair, from dl_slots.m
  GAP_SHORT      : 6;    -- frames between words, 52.1 cycles nominal
  GAP_LONG       : 7;

  RECORDS        : 4;
  SETS           : 2;
  TAGS           : 8;

-- ==========================================================================
-- Types
-- ==========================================================================

type
  record_t  : 0..RECORDS - 1;
  set_t     : 0..SETS - 1;
  tag_t     : 0..TAGS - 1;
  epoch_t   : 0..1;
  age_t     : 0..2;
  address_t : 0..BUFFER_WORDS - 1;
  word_t    : 0..MAX_WORDS - 1;
  quarter_t : 0..WORD_QUARTERS - 1;
  since_t   : 0..BUFFER_WORDS + MAX_WORDS;

  find_record_t : 0..RECORDS;   -- RECORDS when none
  find_set_t    : 0..SETS;      -- SETS when none

  state_t : enum { Free, Writing, Complete, Aided, Replaying };

  segment_t : record
    state    : state_t;
    tag      : tag_t;
    epoch    : epoch_t;
    age      : age_t;     -- restarts since written, checking only
    start    : quarter_t;
    base     : address_t;
    since    : since_t;
    contexts : boolean;
  end;

  aiding_t : record
    tag   : tag_t;
    epoch : epoch_t;
    age   : age_t;        -- restarts since sent, checking only
  end;

  word_owner_t : record
    owner    : record_t;
    index    : word_t;
    starter  : record_t;
  end;

-- ==========================================================================
-- State
-- ==========================================================================

var
  segment    : array [record_t] of segment_t;
  aiding     : array [set_t] of aiding_t;
  epoch      : epoch_t;

  -- writer
  write_ptr  : address_t;
  gap        : 0..GAP_LONG - 1;
  writing    : record_t;
  left       : 1..SEG_QUARTERS;
  word_index : word_t;
  next_tag   : tag_t;

  -- replay
  active     : record_t;
  active_set : set_t;
  lag        : 0..START_FRAMES;
  consumed   : 0..PASSES * SEG_QUARTERS;
  passes     : 0..PASSES;
  last_tag   : tag_t;

  -- buffer contents, checking only
  memory     : array [address_t] of word_owner_t;

-- ==========================================================================
-- Lookups
-- ==========================================================================

function deadline() : since_t;
begin
  if BREAK = 1 then return DEADLINE + 1; end;
  return DEADLINE;
end;

function pending(r : record_t) : boolean;
begin
  return segment[r].state = Writing | segment[r].state = Complete
       | segment[r].state = Aided;
end;

function oldest() : find_record_t;
var o : find_record_t;
begin
  o := RECORDS;
  for r : record_t do
    if pending(r) then
      if o = RECORDS then
        o := r;
      elsif segment[r].since > segment[o].since then
        o := r;
      end;
    end;
  end;
  return o;
end;

function set_of(tag : tag_t; e : epoch_t) : find_set_t;
var found : find_set_t;
begin
  found := SETS;
  for s : set_t do
    if !isundefined(aiding[s].tag) then
      if aiding[s].tag = tag & (aiding[s].epoch = e | BREAK = 3) then
        found := s;
      end;
    end;
  end;
  return found;
end;

function set_of_segment(r : record_t) : find_set_t;
begin
  return set_of(segment[r].tag, segment[r].epoch);
end;

-- ==========================================================================
-- Release
-- ==========================================================================

procedure release_set(r : record_t);
var s : find_set_t;
begin
  s := set_of_segment(r);
  if s != SETS then undefine aiding[s]; end;
end;

procedure release(r : record_t);
begin
  for a : address_t do
    if !isundefined(memory[a].owner) then
      if memory[a].owner = r then
        undefine memory[a].owner;
        undefine memory[a].index;
      end;
    end;
    if !isundefined(memory[a].starter) then
      if memory[a].starter = r then undefine memory[a].starter; end;
    end;
  end;
  undefine segment[r];
  segment[r].state := Free;
end;

-- ==========================================================================
-- Segment messages
-- ==========================================================================

procedure open_segment(var r : record_t; start : quarter_t);
begin
  undefine r;
  for f : record_t do
    if segment[f].state = Free then r := f; end;
  end;
  assert !isundefined(r) "segment table full";
  segment[r].state    := Writing;
  segment[r].tag      := next_tag;
  segment[r].epoch    := epoch;
  segment[r].age      := 0;
  segment[r].start    := start;
  segment[r].base     := write_ptr;
  segment[r].since    := 0;
  segment[r].contexts := false;
  if BREAK = 5 & start != 0 then
    segment[r].base := (write_ptr + 1) % BUFFER_WORDS;
  end;
  next_tag := (next_tag + 1) % TAGS;
end;

procedure last_word(r : record_t);
begin
  switch segment[r].state
  case Writing:
    if set_of_segment(r) = SETS then
      segment[r].state := Complete;
    else
      segment[r].state := Aided;
    end;
  else
    error "last word in an unexpected state";
  end;
end;

procedure resolve(r : record_t);
var expected : tag_t;
begin
  if isundefined(last_tag) then
    expected := 0;
  else
    expected := (last_tag + 1) % TAGS;
  end;
  assert segment[r].tag = expected "segment replayed twice or out of order";
  last_tag := segment[r].tag;
end;

procedure first_word_overwritten(r : record_t);
begin
  switch segment[r].state
  case Replaying:
  else
    error "segment overwritten before its replay";
  end;
end;

procedure deadline_passed(r : record_t);
begin
  switch segment[r].state
  case Complete, Aided:
    resolve(r);
    release_set(r);
    release(r);
  case Replaying:
  else
    error "deadline passed in an unexpected state";
  end;
end;

-- ==========================================================================
-- Writer
-- ==========================================================================

procedure write_word();
var next : record_t;
begin
  for r : record_t do
    if segment[r].state != Free & segment[r].since < BUFFER_WORDS + MAX_WORDS then
      segment[r].since := segment[r].since + 1;
      if segment[r].since = BUFFER_WORDS then
        first_word_overwritten(r);
      end;
    end;
  end;

  undefine memory[write_ptr];
  if isundefined(writing) then
    open_segment(writing, 0);
    left       := SEG_QUARTERS;
    word_index := 0;
  end;
  memory[write_ptr].owner := writing;
  memory[write_ptr].index := word_index;

  if left > WORD_QUARTERS then
    left       := left - WORD_QUARTERS;
    word_index := word_index + 1;
  else
    last_word(writing);
    if left = WORD_QUARTERS then
      undefine writing;
      undefine left;
      undefine word_index;
    else
      open_segment(next, left);
      memory[write_ptr].starter := next;
      writing    := next;
      left       := SEG_QUARTERS - (WORD_QUARTERS - left);
      word_index := 1;
    end;
  end;
  write_ptr := (write_ptr + 1) % BUFFER_WORDS;

  if BREAK != 2 then
    for r : record_t do
      if segment[r].state != Free then
        if segment[r].since > deadline() then deadline_passed(r); end;
      end;
    end;
  end;
end;

-- ==========================================================================
-- Replay read
-- ==========================================================================

procedure read_quarter();
var
  r     : record_t;
  pass  : 0..PASSES - 1;
  inner : 0..SEG_QUARTERS - 1;
  word  : word_t;
  a     : address_t;
begin
  r     := active;
  pass  := consumed / SEG_QUARTERS;
  inner := consumed % SEG_QUARTERS;
  word  := (segment[r].start + inner) / WORD_QUARTERS;
  a     := (segment[r].base + word) % BUFFER_WORDS;

  assert segment[r].state = Replaying & passes = pass "pass out of order";
  assert word <= segment[r].since "read of an unwritten word";
  assert segment[r].since < BUFFER_WORDS + word "read of an overwritten word";
  assert (!isundefined(memory[a].owner) & memory[a].owner = r
          & memory[a].index = word)
       | (word = 0 & !isundefined(memory[a].starter) & memory[a].starter = r)
         "read of another segment's data";

  consumed := consumed + 1;
  if inner = SEG_QUARTERS - 1 then passes := passes + 1; end;
end;

procedure replay_frame();
begin
  if lag > 0 then
    lag := lag - 1;
    return;
  end;
  for q : quarter_t do
    if consumed < PASSES * SEG_QUARTERS then read_quarter(); end;
  end;
  if consumed = PASSES * SEG_QUARTERS & BREAK != 6 then
    assert passes = PASSES "replay ended early";
    undefine aiding[active_set];
    release(active);
    undefine active;
    undefine active_set;
    undefine lag;
    undefine consumed;
    undefine passes;
  end;
end;

-- ==========================================================================
-- Frame of 8 core cycles
-- ==========================================================================

ruleset write : boolean do
  rule "frame"
    (write & gap >= GAP_SHORT - 1) | (!write & gap < GAP_LONG - 1)
  ==>
  begin
    if !isundefined(active) then replay_frame(); end;
    if write then
      write_word();
      gap := 0;
    else
      gap := gap + 1;
    end;
  end;
end;

-- ==========================================================================
-- Aiding from the host link
-- ==========================================================================

ruleset tag : tag_t; stale : boolean do
  rule "aiding"
  var
    e     : epoch_t;
    r     : record_t;
    s     : set_t;
  begin
    if stale then e := 1 - epoch; else e := epoch; end;

    -- pending and not held
    undefine r;
    for p : record_t do
      if segment[p].state = Writing | segment[p].state = Complete then
        if segment[p].tag = tag & (segment[p].epoch = e | BREAK = 3) then
          r := p;
        end;
      end;
    end;
    if isundefined(r) then return; end;
    if set_of(tag, e) != SETS then return; end;

    -- free set
    undefine s;
    for f : set_t do
      if isundefined(aiding[f].tag) then s := f; end;
    end;
    if isundefined(s) then return; end;

    aiding[s].tag   := tag;
    aiding[s].epoch := e;
    if stale then aiding[s].age := 1; else aiding[s].age := 0; end;

    switch segment[r].state
    case Writing:
    case Complete:
      segment[r].state := Aided;
    else
      error "aiding in an unexpected state";
    end;
  end;
end;

-- ==========================================================================
-- Pass-0 contexts and replay start
-- ==========================================================================

ruleset r : record_t do
  rule "contexts loaded"
    segment[r].state = Aided & !segment[r].contexts
    & (BREAK = 4 | r = oldest())
  ==>
  begin
    segment[r].contexts := true;
  end;

  rule "replay start"
    isundefined(active) & segment[r].state = Aided & segment[r].contexts
    & (BREAK = 4 | r = oldest())
    & (BREAK = 2 | segment[r].since <= deadline())
  ==>
  var s : find_set_t;
  begin
    s := set_of_segment(r);
    assert s != SETS "aided segment without aiding";
    assert aiding[s].tag = segment[r].tag & aiding[s].age = segment[r].age
           "aiding is not the segment's own";
    resolve(r);

    segment[r].state := Replaying;
    active     := r;
    active_set := s;
    lag        := START_FRAMES;
    consumed   := 0;
    passes     := 0;
  end;
end;

-- ==========================================================================
-- Sample-domain restart (rst_samp_n or watchdog)
-- ==========================================================================

rule "restart"
begin
  for r : record_t do
    switch segment[r].state
    case Writing, Complete, Aided:
      release_set(r);
      release(r);
    case Replaying:
      if segment[r].age < 2 then segment[r].age := segment[r].age + 1; end;
    else
    end;
  end;
  for s : set_t do
    if !isundefined(aiding[s].tag) then
      if isundefined(active_set) | s != active_set then
        undefine aiding[s];
      elsif aiding[s].age < 2 then
        aiding[s].age := aiding[s].age + 1;
      end;
    end;
  end;
  epoch    := 1 - epoch;
  next_tag := 0;
  gap      := 0;
  undefine writing;
  undefine left;
  undefine word_index;
  undefine last_tag;
end;

-- ==========================================================================
-- Reset
-- ==========================================================================

startstate "reset"
begin
  for r : record_t do
    undefine segment[r];
    segment[r].state := Free;
  end;
  undefine aiding;
  undefine memory;
  epoch     := 0;
  write_ptr := 0;
  gap       := 0;
  next_tag  := 0;
  undefine writing;
  undefine left;
  undefine word_index;
  undefine active;
  undefine active_set;
  undefine lag;
  undefine consumed;
  undefine passes;
  undefine last_tag;
end;

-- ==========================================================================
-- Progress
-- ==========================================================================

liveness "a replay can always start"
  !isundefined(active);

liveness "the replay path can always become free"
  isundefined(active);
