-- ----------------------------------------------------------------------
-- pipeline.m
-- Cycle model of hazard, test, landing and commit
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  WORDS       : 3;
  HOLD_DEPTH  : 2;
  QUEUE_DEPTH : 2;
  FIFO_DEPTH  : 4;
  PATIENCE    : 1;
  WRITE_SLOTS : 1;
  TILE_QUADS  : 4;
  SCAN_DISTANCE : 1;

-- Each flag brings back one rule that the specification replaced, so that
-- its counterexample can be shown again. The checked model has all of them
-- false.
const
  PLAN_FINISH       : false;
  NO_LANDING        : false;
  NO_COMMIT_COMPARE : false;
  NO_FLIGHT_COMPARE : false;
  NO_READ_MERGE     : false;
  CR_NEEDS_PK       : false;
  NO_LATE_HIT       : false;
  NO_HOLD_CLAIM     : false;
  HOLD_WRITES_STORE : false;
  HOLD_IGNORES_NEXT : false;
  PLACE_KEEPS_KILLED : false;

-- ======================================================================
-- Types
-- ======================================================================

type
  word_t   : scalarset(WORDS);
  pixel_t  : 0..1;
  value_t  : 0..1;
  entry_t  : 0..QUEUE_DEPTH-1;
  hold_t   : 0..HOLD_DEPTH-1;
  slot_t   : 0..FIFO_DEPTH-1;
  write_t  : 0..WRITE_SLOTS-1;

  pixels_t : array [pixel_t] of boolean;
  data_t   : array [pixel_t] of value_t;

  -- order alternates from quad to quad, and at most one quad of a tile is
  -- marked and writes 1 where all others write 0
  quad_t : record
    word     : word_t;
    coverage : pixels_t;
    alpha    : boolean;
    marked   : boolean;
    order    : boolean;
    last     : boolean;
  end;

  -- hold is defined in TS only
  stage_t : record
    valid : boolean;
    quad  : quad_t;
    data  : data_t;
    write : pixels_t;
    hold  : boolean;
  end;

  -- a position past the head without valid is a hole left by the scan, and
  -- only alpha entries carry a combiner number. An entry that neither
  -- awaits nor is resolved is a held write.
  entry_rec_t : record
    valid    : boolean;
    awaits   : boolean;
    resolved : boolean;
    number : entry_t;
    word   : word_t;
    cand  : pixels_t;
    value : value_t;
    old   : data_t;
  end;

  pk_t : record
    order     : boolean;
    tentative : boolean;
    landed    : boolean;
    number    : entry_t;
    word      : word_t;
    cand      : pixels_t;
    value     : value_t;
    old       : data_t;
  end;

  commit_t : record
    valid : boolean;
    word  : word_t;
    data  : data_t;
    wait  : 0..PATIENCE;
  end;

  state_t : record
    -- input and hold queue
    closed      : boolean;
    mark_used   : boolean;
    sent_quads  : 0..TILE_QUADS;
    next_order  : boolean;
    hold        : array [hold_t] of quad_t;
    hold_count  : 0..HOLD_DEPTH;
    hr_valid    : boolean;
    hr_stall    : boolean;

    -- read, RD and TS
    reading     : stage_t;
    rd          : stage_t;
    ts          : stage_t;
    last_left   : boolean;

    -- tag array and deferred queue, positions from head to tail
    entries     : array [entry_t] of entry_rec_t;
    head        : entry_t;
    tail        : entry_t;
    pending     : 0..QUEUE_DEPTH;
    next_number : entry_t;
    first_number : entry_t;

    -- pass/kill FIFO with landing slots
    fifo        : array [slot_t] of pk_t;
    fifo_count  : 0..FIFO_DEPTH;

    -- commit write slots, oldest first, and store
    commit      : array [write_t] of commit_t;
    commit_count : 0..WRITE_SLOTS;
    store       : array [word_t] of data_t;
    finished    : boolean;

    -- combiner
    expect_order : boolean;
    expect_number : entry_t;
    due          : 0..QUEUE_DEPTH;
    due_number   : entry_t;
    cr_valid     : boolean;
    cr_number    : entry_t;
    cr_kill      : pixels_t;
    lost_used    : boolean;

    -- sequential reference
    golden      : array [word_t] of data_t;
    owed        : array [word_t] of boolean;
  end;

var
  s : state_t;

-- ======================================================================
-- Helpers
-- ======================================================================

function value_of(marked : boolean) : value_t;
begin
  return marked ? 1 : 0;
end;

function any(m : pixels_t) : boolean;
begin
  return m[0] | m[1];
end;

function alpha_on(q : quad_t; w : word_t) : boolean;
begin
  return q.alpha & any(q.coverage) & q.word = w;
end;

function landed_exists() : boolean;
begin
  for i : slot_t do
    if i < s.fifo_count then
      if s.fifo[i].landed then
        return true;
      end;
    end;
  end;
  return false;
end;

function oldest_landed() : slot_t;
begin
  for i : slot_t do
    if i < s.fifo_count then
      if s.fifo[i].landed then
        return i;
      end;
    end;
  end;
  error "no landed quad";
end;

function landed_count() : 0..FIFO_DEPTH;
var
  count : 0..FIFO_DEPTH;
begin
  count := 0;
  for i : slot_t do
    if i < s.fifo_count then
      if s.fifo[i].landed then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- A commit slot still has to write the word
function commit_on(w : word_t) : boolean;
begin
  for i : write_t do
    if i < s.commit_count then
      if s.commit[i].word = w then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The oldest slot has waited long enough to pass the read
function urgent() : boolean;
begin
  return s.commit_count > 0 & s.commit[0].wait = PATIENCE;
end;

-- An immediate quad in TS that writes, holding its write or not
function ts_forwards() : boolean;
begin
  return s.ts.valid & !s.ts.quad.alpha & any(s.ts.write);
end;

function ts_holds() : boolean;
begin
  return ts_forwards() & s.ts.hold;
end;

-- Hazard compare
function word_busy(w : word_t) : boolean;
begin
  for e : entry_t do
    if s.entries[e].valid & s.entries[e].word = w then
      return true;
    end;
  end;
  if commit_on(w) & !NO_COMMIT_COMPARE then
    return true;
  end;
  for i : slot_t do
    if i < s.fifo_count then
      if s.fifo[i].landed & s.fifo[i].word = w then
        return true;
      end;
    end;
  end;
  -- a holding quad has landed by the time it is in TS
  if ts_holds() & s.ts.quad.word = w & !NO_HOLD_CLAIM then
    return true;
  end;
  if NO_FLIGHT_COMPARE then
    return false;
  end;
  if s.hr_valid then
    if alpha_on(s.hold[0], w) then
      return true;
    end;
  end;
  if s.reading.valid & alpha_on(s.reading.quad, w) then
    return true;
  end;
  if s.rd.valid & alpha_on(s.rd.quad, w) then
    return true;
  end;
  if s.ts.valid & alpha_on(s.ts.quad, w) then
    return true;
  end;
  return false;
end;

function pending_on(w : word_t) : boolean;
begin
  for e : entry_t do
    if s.entries[e].valid & s.entries[e].word = w then
      return true;
    end;
  end;
  for i : slot_t do
    if i < s.fifo_count then
      if s.fifo[i].landed & s.fifo[i].word = w then
        return true;
      end;
    end;
  end;
  return false;
end;

function hz_index() : 0..1;
begin
  return s.hr_valid ? 1 : 0;
end;

function hz_valid() : boolean;
begin
  return s.hold_count > hz_index();
end;

function hz_hit() : boolean;
var
  q : quad_t;
begin
  if !hz_valid() then
    return false;
  end;
  q := s.hold[hz_index()];
  return any(q.coverage) & word_busy(q.word);
end;

function ts_writes() : boolean;
begin
  return ts_forwards() & (!s.ts.hold | HOLD_WRITES_STORE);
end;

-- HR quad on the word of a holding quad in TS goes back to HZ
function late_hit() : boolean;
begin
  return !NO_LATE_HIT & s.hr_valid & ts_holds() & any(s.hold[0].coverage)
       & s.hold[0].word = s.ts.quad.word;
end;

function hr_stalled() : boolean;
begin
  return s.hr_stall | late_hit();
end;

function ts_word() : data_t;
var
  d : data_t;
begin
  for p : pixel_t do
    d[p] := s.ts.write[p] ? value_of(s.ts.quad.marked) : s.ts.data[p];
  end;
  return d;
end;

function merge_ts(w : word_t; d : data_t) : data_t;
begin
  if ts_forwards() & s.ts.quad.word = w then
    return ts_word();
  end;
  return d;
end;

-- Read issue of HR
function hr_issue() : boolean;
var
  past_read : 0..3;
  q : quad_t;
begin
  if !s.hr_valid | hr_stalled() then
    return false;
  end;
  past_read := (s.reading.valid ? 1 : 0) + (s.rd.valid ? 1 : 0) + (s.ts.valid ? 1 : 0);
  if s.fifo_count + past_read + 1 > FIFO_DEPTH then
    return false;
  end;
  q := s.hold[0];
  if !any(q.coverage) then
    return true;
  end;
  if ts_writes() then
    return false;
  end;
  if urgent() then
    return false;
  end;
  -- the waiting write takes the bank that the holding quad left
  if ts_holds() & s.commit_count > 0 then
    return false;
  end;
  return true;
end;

-- The front slot writes unless the test write or the test read has its bank
function commit_go(front : write_t) : boolean;
begin
  if front >= s.commit_count then
    return false;
  end;
  if ts_holds() then
    return true;
  end;
  if ts_writes() then
    return false;
  end;
  if hr_issue() & any(s.hold[0].coverage) then
    return false;
  end;
  return true;
end;

function ts_tentative() : boolean;
begin
  return s.ts.valid & s.ts.quad.alpha & any(s.ts.write);
end;

-- Tentative and holding quads take a queue position
function ts_needs_entry() : boolean;
begin
  return ts_tentative() | ts_holds();
end;

-- Decided in RD, while a write slot holds a write or the queue holds a
-- position, whose write is due first, with a position free after the
-- landed quads. The design's due bank of the head, registered from the
-- head or its successor, always belongs to such a position. A quad in
-- read or HR on the same word would write the store ahead of the held
-- write, so the quad in RD then writes at once.
function rd_holds() : boolean;
var
  w : word_t;
begin
  if !s.rd.valid | s.rd.quad.alpha | !any(s.rd.quad.coverage) | (s.commit_count = 0 & s.pending = 0) then
    return false;
  end;
  if s.pending + landed_count() >= QUEUE_DEPTH then
    return false;
  end;
  if HOLD_IGNORES_NEXT then
    return true;
  end;
  w := s.rd.quad.word;
  if s.reading.valid & any(s.reading.quad.coverage) & s.reading.quad.word = w then
    return false;
  end;
  if s.hr_valid & any(s.hold[0].coverage) & s.hold[0].word = w then
    return false;
  end;
  return true;
end;

function head_entry() : boolean;
begin
  return s.pending > 0 & s.entries[s.head].valid;
end;

function head_hole() : boolean;
begin
  return s.pending > 0 & !s.entries[s.head].valid;
end;

function held_release() : boolean;
begin
  return head_entry() & !s.entries[s.head].awaits & s.commit_count < WRITE_SLOTS;
end;

-- Write of a held or resolved entry, its candidates new and the rest old
procedure push_entry(var n : state_t; e : entry_t);
begin
  if any(s.entries[e].cand) then
    n.commit[n.commit_count].valid := true;
    n.commit[n.commit_count].word := s.entries[e].word;
    n.commit[n.commit_count].wait := 0;
    for p : pixel_t do
      n.commit[n.commit_count].data[p] := s.entries[e].cand[p] ? s.entries[e].value : s.entries[e].old[p];
    end;
    n.commit_count := n.commit_count + 1;
  end;
end;

-- Oldest held or resolved entry at least SCAN_DISTANCE positions past the head
function scan_found() : boolean;
var
  e : entry_t;
begin
  for k : entry_t do
    if k >= SCAN_DISTANCE & k < s.pending then
      e := (s.head + k) % QUEUE_DEPTH;
      if s.entries[e].valid & !s.entries[e].awaits then
        return true;
      end;
    end;
  end;
  return false;
end;

function scan_entry() : entry_t;
var
  e : entry_t;
begin
  for k : entry_t do
    if k >= SCAN_DISTANCE & k < s.pending then
      e := (s.head + k) % QUEUE_DEPTH;
      if s.entries[e].valid & !s.entries[e].awaits then
        return e;
      end;
    end;
  end;
  error "no held write to scan";
end;

function numbered(number : entry_t) : entry_t;
begin
  for e : entry_t do
    if s.entries[e].valid & s.entries[e].awaits then
      if s.entries[e].number = number then
        return e;
      end;
    end;
  end;
  error "no pending entry with the combiner's number";
end;

-- TS takes an entry directly only when no landed quad is older
function ts_direct() : boolean;
begin
  return ts_needs_entry() & !landed_exists() & s.pending < QUEUE_DEPTH;
end;

function pk_valid() : boolean;
begin
  if s.fifo_count > 0 then
    return !s.fifo[0].landed;
  end;
  return s.ts.valid & (!ts_needs_entry() | ts_direct());
end;

-- Oldest installed entry that awaits its result
function place_found() : boolean;
var
  e : entry_t;
begin
  for k : entry_t do
    if k < s.pending then
      e := (s.head + k) % QUEUE_DEPTH;
      if s.entries[e].valid & s.entries[e].awaits then
        return true;
      end;
    end;
  end;
  return false;
end;

function place_entry() : entry_t;
var
  e : entry_t;
begin
  for k : entry_t do
    if k < s.pending then
      e := (s.head + k) % QUEUE_DEPTH;
      if s.entries[e].valid & s.entries[e].awaits then
        return e;
      end;
    end;
  end;
  error "no entry awaits a result";
end;

function result_usable() : boolean;
begin
  return s.cr_valid & (!CR_NEEDS_PK | s.fifo_count = 0);
end;

-- The head takes a result for its own entry when a write slot is free
function head_resolves() : boolean;
begin
  return result_usable() & head_entry() & s.entries[s.head].awaits
       & s.cr_number = s.first_number & s.commit_count < WRITE_SLOTS;
end;

-- A result for a younger entry releases an awaiting head as fully killed
function head_skips() : boolean;
begin
  return result_usable() & head_entry() & s.entries[s.head].awaits
       & s.cr_number != s.first_number;
end;

-- Otherwise the result is applied in place to the oldest awaiting entry,
-- or that entry is resolved as fully killed for a younger result
function result_placed() : boolean;
begin
  return result_usable() & !head_resolves() & !head_skips() & place_found();
end;

function cr_taken() : boolean;
begin
  return head_resolves() | (result_placed() & s.cr_number = s.first_number);
end;

function busy() : boolean;
begin
  if s.pending > 0 | landed_exists() then
    return true;
  end;
  return !PLAN_FINISH & s.commit_count > 0;
end;

function drained() : boolean;
begin
  return s.hold_count = 0 & !s.hr_valid & !s.reading.valid & !s.rd.valid
       & !s.ts.valid & s.fifo_count = 0 & s.pending = 0 & s.commit_count = 0
       & !s.cr_valid & s.due = 0;
end;

-- ======================================================================
-- Reset
-- ======================================================================

procedure clear_stage(var st : stage_t);
begin
  undefine st;
  st.valid := false;
end;

procedure reset();
begin
  undefine s;
  s.closed := false;
  s.mark_used := false;
  s.sent_quads := 0;
  s.next_order := false;
  s.hold_count := 0;
  s.hr_valid := false;
  s.hr_stall := false;
  clear_stage(s.reading);
  clear_stage(s.rd);
  clear_stage(s.ts);
  s.last_left := false;
  for e : entry_t do
    s.entries[e].valid := false;
  end;
  s.head := 0;
  s.tail := 0;
  s.pending := 0;
  s.next_number := 0;
  s.first_number := 0;
  s.fifo_count := 0;
  undefine s.commit;
  s.commit_count := 0;
  for w : word_t do
    for p : pixel_t do
      s.store[w][p] := 0;
      s.golden[w][p] := 0;
    end;
    s.owed[w] := false;
  end;
  s.finished := false;
  s.expect_order := false;
  s.expect_number := 0;
  s.due := 0;
  s.due_number := 0;
  s.cr_valid := false;
  s.lost_used := false;
end;

startstate "reset"
  reset();
end;

-- ======================================================================
-- Clock
-- ======================================================================

procedure clock(arrive : boolean; arrival : quad_t; test : pixels_t;
                present : boolean; lose : boolean; kill : pixels_t; pk_ready : boolean; front : write_t;
                scan : boolean);
var
  n       : state_t;
  issue   : boolean;
  replay  : boolean;
  hit     : boolean;
  go      : boolean;
  q       : quad_t;
  w       : word_t;
  d       : data_t;
  from_ts : pk_t;
  out     : pk_t;
  slot    : slot_t;
  sent    : boolean;
  e       : entry_t;
  hold    : boolean;
begin
  n := s;
  issue := hr_issue();
  replay := s.hr_valid & hr_stalled();
  hit := hz_hit();
  go := commit_go(front);

  -- store writes
  if ts_writes() then
    w := s.ts.quad.word;
    assert !pending_on(w) "test write to a word with a pending entry";
    assert !commit_on(w) "test write to a word the commit has still to write";
    n.store[w] := ts_word();
  end;
  assert !(ts_writes() & go) "two writes on the single-port bank in one clock";

  -- the slots behind a written one move up, and a new oldest starts its wait
  if go then
    w := s.commit[front].word;
    assert !pending_on(w) "commit write to a word in another footprint";
    n.store[w] := s.commit[front].data;
    for i : write_t do
      if i >= front & i + 1 < WRITE_SLOTS then
        n.commit[i] := s.commit[i + 1];
      end;
    end;
    undefine n.commit[WRITE_SLOTS - 1];
    n.commit_count := s.commit_count - 1;
    if front = 0 & n.commit_count > 0 then
      n.commit[0].wait := 0;
    end;
  elsif s.commit_count > 0 & s.commit[0].wait < PATIENCE then
    n.commit[0].wait := s.commit[0].wait + 1;
  end;

  -- oldest landed quad takes a free entry
  if landed_exists() & s.pending < QUEUE_DEPTH then
    slot := oldest_landed();
    e := s.tail;
    n.entries[e].valid := true;
    n.entries[e].awaits := s.fifo[slot].tentative;
    n.entries[e].resolved := false;
    if s.fifo[slot].tentative then
      n.entries[e].number := s.fifo[slot].number;
    end;
    n.entries[e].word := s.fifo[slot].word;
    n.entries[e].cand := s.fifo[slot].cand;
    n.entries[e].value := s.fifo[slot].value;
    n.entries[e].old := s.fifo[slot].old;
    n.tail := (s.tail + 1) % QUEUE_DEPTH;
    n.pending := s.pending + 1;
    n.fifo[slot].landed := false;
    undefine n.fifo[slot].word;
    undefine n.fifo[slot].cand;
    undefine n.fifo[slot].value;
    undefine n.fifo[slot].old;
  end;

  -- TS result, taking an entry directly or landing
  undefine from_ts;
  if s.ts.valid then
    from_ts.order := s.ts.quad.order;
    from_ts.tentative := ts_tentative();
    from_ts.landed := false;
    if ts_tentative() then
      from_ts.number := s.next_number;
      n.next_number := (s.next_number + 1) % QUEUE_DEPTH;
    end;
    if ts_direct() then
      e := s.tail;
      n.entries[e].valid := true;
      n.entries[e].awaits := ts_tentative();
      n.entries[e].resolved := false;
      if ts_tentative() then
        n.entries[e].number := s.next_number;
      end;
      n.entries[e].word := s.ts.quad.word;
      n.entries[e].cand := s.ts.write;
      n.entries[e].value := value_of(s.ts.quad.marked);
      n.entries[e].old := s.ts.data;
      n.tail := (s.tail + 1) % QUEUE_DEPTH;
      n.pending := s.pending + 1;
    elsif ts_needs_entry() then
      assert !NO_LANDING "alpha quad left TS with no free entry";
      from_ts.landed := true;
      from_ts.word := s.ts.quad.word;
      from_ts.cand := s.ts.write;
      from_ts.value := value_of(s.ts.quad.marked);
      from_ts.old := s.ts.data;
    end;
    if s.ts.quad.last then
      n.last_left := true;
    end;
  end;

  -- pass/kill transfer, from the FIFO head or straight from TS
  sent := false;
  if pk_ready then
    if s.fifo_count > 0 then
      out := n.fifo[0];
      for i : slot_t do
        if i + 1 < FIFO_DEPTH then
          n.fifo[i] := n.fifo[i + 1];
        end;
      end;
      undefine n.fifo[FIFO_DEPTH - 1];
      n.fifo_count := s.fifo_count - 1;
    else
      out := from_ts;
      sent := true;
    end;
    assert out.order = s.expect_order "pass/kill out of quad order";
    n.expect_order := !s.expect_order;
    if out.tentative then
      assert !out.landed & out.number = s.expect_number "entry out of order";
      n.expect_number := (s.expect_number + 1) % QUEUE_DEPTH;
      n.due := s.due + 1;
    end;
  end;
  if s.ts.valid & !sent then
    assert n.fifo_count < FIFO_DEPTH "pass/kill FIFO overflow";
    n.fifo[n.fifo_count] := from_ts;
    n.fifo_count := n.fifo_count + 1;
  end;

  -- commit head, one position per clock
  if head_resolves() then
    e := s.head;
    assert s.entries[e].number = s.cr_number "result for an entry that is not the oldest";
    n.first_number := (s.first_number + 1) % QUEUE_DEPTH;
    w := s.entries[e].word;
    for p : pixel_t do
      if s.entries[e].cand[p] & !s.cr_kill[p] then
        n.golden[w][p] := s.entries[e].value;
      end;
    end;
    n.owed[w] := false;
    if (s.entries[e].cand[0] & !s.cr_kill[0]) | (s.entries[e].cand[1] & !s.cr_kill[1]) then
      n.commit[n.commit_count].valid := true;
      n.commit[n.commit_count].word := w;
      n.commit[n.commit_count].wait := 0;
      for p : pixel_t do
        n.commit[n.commit_count].data[p] := (s.entries[e].cand[p] & !s.cr_kill[p]) ? s.entries[e].value : s.entries[e].old[p];
      end;
      n.commit_count := n.commit_count + 1;
    end;
    undefine n.entries[e];
    n.entries[e].valid := false;
    n.head := (s.head + 1) % QUEUE_DEPTH;
    n.pending := n.pending - 1;
    n.cr_valid := false;
    undefine n.cr_number;
    undefine n.cr_kill;
  elsif head_skips() then
    e := s.head;
    n.first_number := (s.first_number + 1) % QUEUE_DEPTH;
    n.owed[s.entries[e].word] := false;
    undefine n.entries[e];
    n.entries[e].valid := false;
    n.head := (s.head + 1) % QUEUE_DEPTH;
    n.pending := n.pending - 1;
  elsif held_release() then
    e := s.head;
    push_entry(n, e);
    undefine n.entries[e];
    n.entries[e].valid := false;
    n.head := (s.head + 1) % QUEUE_DEPTH;
    n.pending := n.pending - 1;
  elsif head_hole() then
    n.head := (s.head + 1) % QUEUE_DEPTH;
    n.pending := n.pending - 1;
  end;

  -- result applied in place, or the oldest awaiting entry resolved as
  -- fully killed ahead of a younger result
  if result_placed() then
    e := place_entry();
    assert s.entries[e].number = s.first_number "result placed on an entry that is not the oldest";
    w := s.entries[e].word;
    n.first_number := (s.first_number + 1) % QUEUE_DEPTH;
    n.owed[w] := false;
    n.entries[e].awaits := false;
    n.entries[e].resolved := true;
    undefine n.entries[e].number;
    if s.cr_number = s.first_number then
      for p : pixel_t do
        if s.entries[e].cand[p] & !s.cr_kill[p] then
          n.golden[w][p] := s.entries[e].value;
        end;
        if !PLACE_KEEPS_KILLED then
          n.entries[e].cand[p] := s.entries[e].cand[p] & !s.cr_kill[p];
        end;
      end;
      n.cr_valid := false;
      undefine n.cr_number;
      undefine n.cr_kill;
    else
      for p : pixel_t do
        n.entries[e].cand[p] := false;
      end;
    end;
  end;

  -- held or resolved write sent ahead by the scan, leaving a hole
  if scan & scan_found() & n.commit_count < WRITE_SLOTS then
    e := scan_entry();
    push_entry(n, e);
    undefine n.entries[e];
    n.entries[e].valid := false;
  end;

  -- combiner result offered
  if present then
    n.cr_valid := true;
    n.cr_number := s.due_number;
    n.cr_kill := kill;
    n.due_number := (s.due_number + 1) % QUEUE_DEPTH;
    n.due := n.due - 1;
  end;

  -- a lost result, so that the next one names a younger entry
  if lose then
    n.due_number := (s.due_number + 1) % QUEUE_DEPTH;
    n.due := n.due - 1;
    n.lost_used := true;
  end;

  -- RD to TS: tests, the hold decision, and the check that the read saw
  -- every older write
  if s.rd.valid then
    q := s.rd.quad;
    hold := rd_holds() & any(q.coverage) & any(test);
    if any(q.coverage) then
      d := NO_READ_MERGE ? s.rd.data : merge_ts(q.word, s.rd.data);
      assert !s.owed[q.word] "test read a word with a result still owed";
      for p : pixel_t do
        assert d[p] = s.golden[q.word][p] "test read a stale value";
      end;
      if q.alpha then
        if any(test) then
          n.owed[q.word] := true;
        end;
      else
        for p : pixel_t do
          if test[p] then
            n.golden[q.word][p] := value_of(q.marked);
          end;
        end;
      end;
    end;
    clear_stage(n.ts);
    n.ts.valid := true;
    n.ts.quad := q;
    n.ts.write := test;
    if any(q.coverage) then
      n.ts.data := d;
    end;
    if !q.alpha & any(test) then
      n.ts.hold := hold;
    end;
  else
    clear_stage(n.ts);
  end;

  -- read to RD, merging the TS write
  if s.reading.valid then
    n.rd := s.reading;
    if any(s.reading.quad.coverage) & !NO_READ_MERGE then
      n.rd.data := merge_ts(s.reading.quad.word, s.reading.data);
    end;
  else
    clear_stage(n.rd);
  end;

  -- HR read issue
  if issue then
    q := s.hold[0];
    clear_stage(n.reading);
    n.reading.valid := true;
    n.reading.quad := q;
    if any(q.coverage) then
      n.reading.data := s.store[q.word];
    end;
  else
    clear_stage(n.reading);
  end;

  -- hold queue, HZ and HR
  if replay then
    n.hr_valid := false;
    n.hr_stall := false;
  elsif issue then
    for i : hold_t do
      if i + 1 < HOLD_DEPTH then
        n.hold[i] := s.hold[i + 1];
      end;
    end;
    undefine n.hold[HOLD_DEPTH - 1];
    n.hold_count := s.hold_count - 1;
    n.hr_valid := hz_valid();
    n.hr_stall := hz_valid() & hit;
  elsif !s.hr_valid & hz_valid() then
    n.hr_valid := true;
    n.hr_stall := hit;
  end;
  if !n.hr_valid then
    n.hr_stall := false;
  end;

  -- quad input
  if arrive then
    q := arrival;
    q.order := s.next_order;
    n.hold[n.hold_count] := q;
    n.hold_count := n.hold_count + 1;
    n.next_order := !s.next_order;
    if q.last then
      n.closed := true;
    end;
    if q.marked then
      n.mark_used := true;
    end;
    if !q.last then
      n.sent_quads := s.sent_quads + 1;
    end;
  end;

  s := n;

  -- tile finish, then the tile port's store must see sequential data
  if s.last_left & !s.finished & !busy() & (PLAN_FINISH | s.commit_count = 0) then
    for w2 : word_t do
      for p : pixel_t do
        assert s.store[w2][p] = s.golden[w2][p] "tile finished with a store word that differs from sequential order";
      end;
    end;
    s.finished := true;
  end;
  if s.finished & drained() then
    reset();
  end;
end;

-- Environment choices of one clock, legal for the state
function choices_ok(test0 : boolean; test1 : boolean; result : 0..5; pk_ready : boolean;
                    front : write_t; scan : boolean) : boolean;
var
  kill0 : boolean;
  kill1 : boolean;
begin
  -- any waiting slot may write first, except that an urgent oldest one goes first
  if (s.commit_count = 0 & front > 0) | (s.commit_count > 0 & front >= s.commit_count) then
    return false;
  end;
  if urgent() & front > 0 then
    return false;
  end;
  -- the scan sends only when it finds a write and a slot is free, and may
  -- wait, as at the speed grade, where it yields the read of the queue
  if scan & !(scan_found() & s.commit_count < WRITE_SLOTS) then
    return false;
  end;
  if s.rd.valid then
    if (test0 & !s.rd.quad.coverage[0]) | (test1 & !s.rd.quad.coverage[1]) then
      return false;
    end;
  elsif test0 | test1 then
    return false;
  end;
  -- at most one result of a tile is lost, and never the last one owed
  if result = 5 then
    if s.lost_used | s.due < 2 then
      return false;
    end;
  elsif result > 0 then
    if s.due = 0 | (s.cr_valid & !cr_taken()) then
      return false;
    end;
    kill0 := (result - 1) % 2 = 1;
    kill1 := (result - 1) >= 2;
    if (kill0 & !s.entries[numbered(s.due_number)].cand[0]) | (kill1 & !s.entries[numbered(s.due_number)].cand[1]) then
      return false;
    end;
  end;
  if pk_ready then
    -- the combiner takes no pass/kill while it offers a result
    if s.cr_valid | !pk_valid() then
      return false;
    end;
  end;
  return true;
end;

procedure step(arrive : boolean; arrival : quad_t; test0 : boolean; test1 : boolean;
               result : 0..5; pk_ready : boolean; front : write_t; scan : boolean);
var
  test : pixels_t;
  kill : pixels_t;
begin
  test[0] := test0;
  test[1] := test1;
  kill[0] := result > 0 & result < 5 & (result - 1) % 2 = 1;
  kill[1] := result > 0 & result < 5 & (result - 1) >= 2;
  clock(arrive, arrival, test, result > 0 & result < 5, result = 5, kill, pk_ready, front, scan);
end;

ruleset test0 : boolean; test1 : boolean; result : 0..5; pk_ready : boolean; front : write_t;
        scan : boolean do

  rule "idle input"
    choices_ok(test0, test1, result, pk_ready, front, scan)
  ==>
  var
    q : quad_t;
  begin
    undefine q;
    step(false, q, test0, test1, result, pk_ready, front, scan);
  end;

  rule "tile closed by an empty quad"
    !s.closed & s.hold_count < HOLD_DEPTH & choices_ok(test0, test1, result, pk_ready, front, scan)
  ==>
  var
    q : quad_t;
  begin
    undefine q;
    q.coverage[0] := false;
    q.coverage[1] := false;
    q.alpha := false;
    q.marked := false;
    q.last := true;
    step(true, q, test0, test1, result, pk_ready, front, scan);
  end;

  -- Coverage is full because the test outcome already picks any subset of
  -- the word's pixels, and hazards and reads are per word.
  ruleset w : word_t; alpha : boolean; marked : boolean do
  rule "quad"
    (!marked | !s.mark_used) & !s.closed & s.hold_count < HOLD_DEPTH
    & s.sent_quads < TILE_QUADS
    & choices_ok(test0, test1, result, pk_ready, front, scan)
  ==>
  var
    q : quad_t;
  begin
    undefine q;
    q.word := w;
    q.coverage[0] := true;
    q.coverage[1] := true;
    q.alpha := alpha;
    q.marked := marked;
    q.last := false;
    step(true, q, test0, test1, result, pk_ready, front, scan);
  end;
  end;

end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "hold queue within its depth"
  s.hold_count <= HOLD_DEPTH;

invariant "one pending entry per word"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & s.entries[e1].valid & s.entries[e2].valid) -> s.entries[e1].word != s.entries[e2].word
  end end;

cover "quad replayed"
  s.hr_valid & s.hr_stall;

cover "read merges the TS write"
  s.reading.valid & any(s.reading.quad.coverage) & ts_writes() & s.reading.quad.word = s.ts.quad.word;

cover "RD merges the TS write"
  s.rd.valid & any(s.rd.quad.coverage) & ts_writes() & s.rd.quad.word = s.ts.quad.word;

cover "landed quad behind a full queue"
  landed_exists() & s.pending = QUEUE_DEPTH;

cover "pass/kill FIFO full"
  s.fifo_count = FIFO_DEPTH;

cover "commit past its patience"
  urgent();

cover "write slots full"
  s.commit_count = WRITE_SLOTS;

cover "result beside a waiting commit"
  s.cr_valid & s.commit_count > 0;


cover "write held"
  ts_holds();

cover "late hit"
  late_hit();

cover "held write at the head"
  held_release();

cover "held write sent ahead by the scan"
  scan_found() & s.commit_count < WRITE_SLOTS;

cover "head passes a hole"
  head_hole();

cover "result applied in place"
  result_placed() & s.cr_number = s.first_number;

cover "head resolved as fully killed"
  head_skips();

-- With one write slot the scan has no second free slot, and a lost result
-- that leaves an older entry to resolve in place needs more entries than
-- these sizes have, so those two cases are left to the bench (round_trip,
-- result_errors).

cover "resolved write at the head"
  held_release() & s.entries[s.head].resolved;
