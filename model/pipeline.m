-- ----------------------------------------------------------------------
-- pipeline.m
-- Cycle model of hazard, test, landing and commit
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

const
  WORDS       : 3;
  HOLD_DEPTH  : 3;
  QUEUE_DEPTH : 2;
  FIFO_DEPTH  : 4;
  PATIENCE    : 2;
  WRITE_SLOTS : 2;
  TILE_QUADS  : 4;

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

  stage_t : record
    valid : boolean;
    quad  : quad_t;
    data  : data_t;
    write : pixels_t;
  end;

  entry_rec_t : record
    valid : boolean;
    word  : word_t;
    cand  : pixels_t;
    value : value_t;
    old   : data_t;
  end;

  pk_t : record
    order     : boolean;
    tentative : boolean;
    landed    : boolean;
    entry     : entry_t;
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

    -- tag array and deferred queue
    entries     : array [entry_t] of entry_rec_t;
    head        : entry_t;
    tail        : entry_t;
    pending     : 0..QUEUE_DEPTH;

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
    expect_entry : entry_t;
    due          : 0..QUEUE_DEPTH;
    due_entry    : entry_t;
    cr_valid     : boolean;
    cr_entry     : entry_t;
    cr_kill      : pixels_t;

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
  return s.ts.valid & !s.ts.quad.alpha & any(s.ts.write);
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
  if ts_writes() & s.ts.quad.word = w then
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
  if !s.hr_valid | s.hr_stall then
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
  return true;
end;

-- The front slot writes unless the test write or the test read has its bank
function commit_go(front : write_t) : boolean;
begin
  if front >= s.commit_count then
    return false;
  end;
  if ts_writes() then
    return false;
  end;
  if hr_issue() & any(s.hold[0].coverage) then
    return false;
  end;
  return true;
end;

function ts_needs_entry() : boolean;
begin
  return s.ts.valid & s.ts.quad.alpha & any(s.ts.write);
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

function cr_ready() : boolean;
begin
  return s.commit_count < WRITE_SLOTS & (!CR_NEEDS_PK | s.fifo_count = 0);
end;

function cr_taken() : boolean;
begin
  return s.cr_valid & cr_ready();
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
  s.expect_entry := 0;
  s.due := 0;
  s.due_entry := 0;
  s.cr_valid := false;
end;

startstate "reset"
  reset();
end;

-- ======================================================================
-- Clock
-- ======================================================================

procedure clock(arrive : boolean; arrival : quad_t; test : pixels_t;
                present : boolean; kill : pixels_t; pk_ready : boolean; front : write_t);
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
begin
  n := s;
  issue := hr_issue();
  replay := s.hr_valid & s.hr_stall;
  hit := hz_hit();
  go := commit_go(front);

  -- store writes
  if ts_writes() then
    w := s.ts.quad.word;
    assert !pending_on(w) "test write to a word with a pending entry";
    assert !commit_on(w) "test write to a word the commit has still to write";
    n.store[w] := ts_word();
  end;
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
    n.entries[e].word := s.fifo[slot].word;
    n.entries[e].cand := s.fifo[slot].cand;
    n.entries[e].value := s.fifo[slot].value;
    n.entries[e].old := s.fifo[slot].old;
    n.tail := (s.tail + 1) % QUEUE_DEPTH;
    n.pending := s.pending + 1;
    n.fifo[slot].landed := false;
    n.fifo[slot].entry := e;
    undefine n.fifo[slot].word;
    undefine n.fifo[slot].cand;
    undefine n.fifo[slot].value;
    undefine n.fifo[slot].old;
  end;

  -- TS result, taking an entry directly or landing
  undefine from_ts;
  if s.ts.valid then
    from_ts.order := s.ts.quad.order;
    from_ts.tentative := ts_needs_entry();
    from_ts.landed := false;
    if ts_direct() then
      e := s.tail;
      n.entries[e].valid := true;
      n.entries[e].word := s.ts.quad.word;
      n.entries[e].cand := s.ts.write;
      n.entries[e].value := value_of(s.ts.quad.marked);
      n.entries[e].old := s.ts.data;
      n.tail := (s.tail + 1) % QUEUE_DEPTH;
      n.pending := s.pending + 1;
      from_ts.entry := e;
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
      assert !out.landed & out.entry = s.expect_entry "entry out of order";
      n.expect_entry := (s.expect_entry + 1) % QUEUE_DEPTH;
      n.due := s.due + 1;
    end;
  end;
  if s.ts.valid & !sent then
    assert n.fifo_count < FIFO_DEPTH "pass/kill FIFO overflow";
    n.fifo[n.fifo_count] := from_ts;
    n.fifo_count := n.fifo_count + 1;
  end;

  -- combiner result
  if cr_taken() then
    e := s.cr_entry;
    assert s.pending > 0 & e = s.head & s.entries[e].valid "result for an entry that is not the oldest";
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
    undefine n.cr_entry;
    undefine n.cr_kill;
  end;
  if present then
    n.cr_valid := true;
    n.cr_entry := s.due_entry;
    n.cr_kill := kill;
    n.due_entry := (s.due_entry + 1) % QUEUE_DEPTH;
    n.due := n.due - 1;
  end;

  -- RD to TS: tests, and the check that the read saw every older write
  if s.rd.valid then
    q := s.rd.quad;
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
function choices_ok(test0 : boolean; test1 : boolean; result : 0..4; pk_ready : boolean;
                    front : write_t) : boolean;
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
  if s.rd.valid then
    if (test0 & !s.rd.quad.coverage[0]) | (test1 & !s.rd.quad.coverage[1]) then
      return false;
    end;
  elsif test0 | test1 then
    return false;
  end;
  if result > 0 then
    if s.due = 0 | (s.cr_valid & !cr_taken()) then
      return false;
    end;
    kill0 := (result - 1) % 2 = 1;
    kill1 := (result - 1) >= 2;
    if (kill0 & !s.entries[s.due_entry].cand[0]) | (kill1 & !s.entries[s.due_entry].cand[1]) then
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
               result : 0..4; pk_ready : boolean; front : write_t);
var
  test : pixels_t;
  kill : pixels_t;
begin
  test[0] := test0;
  test[1] := test1;
  kill[0] := result > 0 & (result - 1) % 2 = 1;
  kill[1] := result > 0 & (result - 1) >= 2;
  clock(arrive, arrival, test, result > 0, kill, pk_ready, front);
end;

ruleset test0 : boolean; test1 : boolean; result : 0..4; pk_ready : boolean; front : write_t do

  rule "idle input"
    choices_ok(test0, test1, result, pk_ready, front)
  ==>
  var
    q : quad_t;
  begin
    undefine q;
    step(false, q, test0, test1, result, pk_ready, front);
  end;

  rule "tile closed by an empty quad"
    !s.closed & s.hold_count < HOLD_DEPTH & choices_ok(test0, test1, result, pk_ready, front)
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
    step(true, q, test0, test1, result, pk_ready, front);
  end;

  -- Coverage is full because the test outcome already picks any subset of
  -- the word's pixels, and hazards and reads are per word.
  ruleset w : word_t; alpha : boolean; marked : boolean do
  rule "quad"
    (!marked | !s.mark_used) & !s.closed & s.hold_count < HOLD_DEPTH
    & s.sent_quads < TILE_QUADS
    & choices_ok(test0, test1, result, pk_ready, front)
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
    step(true, q, test0, test1, result, pk_ready, front);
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

cover "two commits wait"
  s.commit_count = WRITE_SLOTS;

cover "result beside a waiting commit"
  s.cr_valid & s.commit_count > 0;

