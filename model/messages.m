-- ----------------------------------------------------------------------
-- messages.m
-- Message model of quads, results and tile commands
-- ----------------------------------------------------------------------

-- ======================================================================
-- Sizes
-- ======================================================================

-- At three buffers a tile holds one quad, so that the check stays within
-- five minutes. Two quads of one tile meet alike at any buffer count.
const
  BUFFERS      : 2;
  TILES        : BUFFERS + 1;
  TILE_QUADS   : BUFFERS = 2 ? 2 : 1;
  WORDS        : 1;
  PIXELS       : 1;
  MASK_LIMIT   : 2 * PIXELS;
  QUEUE_DEPTH  : 1;
  FLIGHT_DEPTH : 2;
  PK_DEPTH     : 2;
  WRITE_DEPTH  : 2;
  CLEAR_VALUE  : 0;
  LOAD_VALUE   : 1;

-- Each flag brings back one rule that the specification replaced, so that
-- its counterexample can be shown again. The checked model has all of them
-- false. NARROW_BUFFER keeps one bit of the buffer number in the entries and
-- landed quads, as at two buffers, and needs three buffers to fail.
const
  PLAN_FINISH      : false;
  NO_CAND_MASK     : false;
  ENGINE_ANY_ORDER : false;
  NARROW_BUFFER    : false;

-- ======================================================================
-- Types
-- ======================================================================

type
  tile_t   : 0..TILES-1;
  count_t  : 0..TILES;
  buffer_t : 0..BUFFERS-1;
  word_t   : 0..WORDS-1;
  pointer_t: 0..WORDS;
  pixel_t  : 0..PIXELS-1;
  mask_t   : 0..3;
  value_t  : 0..1;
  entry_t  : 0..QUEUE_DEPTH-1;

  pixels_t : array [pixel_t] of boolean;
  data_t   : array [pixel_t] of value_t;

  quad_t : record
    tile   : tile_t;
    empty  : boolean;
    word   : word_t;
    alpha  : boolean;
    marked : boolean;
    last   : boolean;
    order  : boolean;
  end;

  pk_t : record
    order     : boolean;
    pass      : pixels_t;
    cand      : pixels_t;
    tentative : boolean;
    landed    : boolean;
    entry     : entry_t;
    buffer    : buffer_t;
    word      : word_t;
    value     : value_t;
    old       : data_t;
  end;

  entry_rec_t : record
    valid  : boolean;
    buffer : buffer_t;
    word   : word_t;
    cand   : pixels_t;
    value  : value_t;
    old    : data_t;
  end;

  write_t : record
    buffer : buffer_t;
    word   : word_t;
    data   : data_t;
    commit : boolean;
  end;

  due_t : record
    entry : entry_t;
    pass  : pixels_t;
    cand  : pixels_t;
  end;

  buffer_state_t : enum { EMPTY, PREPARING, READY, CLOSED, FINISHED, RELEASING };

  buffer_rec_t : record
    state     : buffer_state_t;
    tile      : tile_t;
    storing   : boolean;
    read_ptr  : pointer_t;
    prepare   : boolean;
    load      : boolean;
    write_ptr : pointer_t;
    next_tile : tile_t;
  end;

  command_t : enum { NO_COMMAND, CLEAR_BUFFER, LOAD_BUFFER, STORE_BUFFER, DISCARD_BUFFER };

var
  -- rasterizer
  raster_tile  : count_t;
  raster_quads : 0..TILE_QUADS;
  mark_used    : boolean;
  next_order   : boolean;

  -- quads accepted and not yet tested
  flight       : array [0..FLIGHT_DEPTH-1] of quad_t;
  flight_count : 0..FLIGHT_DEPTH;

  -- deferred queue and pass/kill FIFO
  entries      : array [entry_t] of entry_rec_t;
  head         : entry_t;
  tail         : entry_t;
  pending      : 0..QUEUE_DEPTH;
  pk           : array [0..PK_DEPTH-1] of pk_t;
  pk_count     : 0..PK_DEPTH;

  -- commit stage and store writes not yet taken
  commit       : write_t;
  commit_valid : boolean;
  writes       : array [0..WRITE_DEPTH-1] of write_t;
  write_count  : 0..WRITE_DEPTH;

  -- store and tile buffers
  store        : array [buffer_t] of array [word_t] of data_t;
  buffers      : array [buffer_t] of buffer_rec_t;
  prepared     : count_t;
  released     : count_t;

  -- tile memory engine
  command      : command_t;
  sent_prepare : count_t;
  sent_release : count_t;
  stored_tiles : count_t;

  -- combiner
  expect_order : boolean;
  expect_entry : entry_t;
  due          : array [0..QUEUE_DEPTH-1] of due_t;
  due_count    : 0..QUEUE_DEPTH;
  result_valid : boolean;
  result_entry : entry_t;
  result_kill  : pixels_t;
  result_keep  : pixels_t;

  -- sequential reference
  golden       : array [buffer_t] of array [word_t] of data_t;
  owed         : array [buffer_t] of array [word_t] of boolean;

-- ======================================================================
-- Helpers
-- ======================================================================

function any(m : pixels_t) : boolean;
begin
  return exists p : pixel_t do m[p] end;
end;

function bit(m : mask_t; p : pixel_t) : boolean;
begin
  return (m / (p = 0 ? 1 : 2)) % 2 = 1;
end;

function buffer_of(t : tile_t) : buffer_t;
begin
  return t % BUFFERS;
end;

function landed_exists() : boolean;
begin
  for i := 0 to PK_DEPTH - 1 do
    if i < pk_count then
      if pk[i].landed then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Hazard compare
function word_busy(b : buffer_t; w : word_t) : boolean;
begin
  for e : entry_t do
    if entries[e].valid & entries[e].buffer = b & entries[e].word = w then
      return true;
    end;
  end;
  for i := 0 to PK_DEPTH - 1 do
    if i < pk_count then
      if pk[i].landed & pk[i].buffer = b & pk[i].word = w then
        return true;
      end;
    end;
  end;
  return commit_valid & commit.buffer = b & commit.word = w;
end;

-- Latest value of a word, taking writes not yet in the macro first
function latest(b : buffer_t; w : word_t) : data_t;
var
  d : data_t;
begin
  d := store[b][w];
  for i := 0 to WRITE_DEPTH - 1 do
    if i < write_count then
      if writes[i].buffer = b & writes[i].word = w then
        d := writes[i].data;
      end;
    end;
  end;
  return d;
end;

function buffer_busy(b : buffer_t) : boolean;
begin
  for e : entry_t do
    if entries[e].valid & entries[e].buffer = b then
      return true;
    end;
  end;
  -- A test write is taken when its quad leaves TS, so even the finish rule
  -- without the commit terms waits for it.
  if PLAN_FINISH then
    for i := 0 to WRITE_DEPTH - 1 do
      if i < write_count then
        if writes[i].buffer = b & !writes[i].commit then
          return true;
        end;
      end;
    end;
    return false;
  end;
  for i := 0 to PK_DEPTH - 1 do
    if i < pk_count then
      if pk[i].landed & pk[i].buffer = b then
        return true;
      end;
    end;
  end;
  if commit_valid & commit.buffer = b then
    return true;
  end;
  for i := 0 to WRITE_DEPTH - 1 do
    if i < write_count then
      if writes[i].buffer = b then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure push_write(b : buffer_t; w : word_t; d : data_t; from_commit : boolean);
begin
  assert write_count < WRITE_DEPTH "store write queue overflow";
  writes[write_count].buffer := b;
  writes[write_count].word := w;
  writes[write_count].data := d;
  writes[write_count].commit := from_commit;
  write_count := write_count + 1;
end;

procedure allocate(var result_pk : pk_t; old : data_t);
begin
  entries[tail].valid := true;
  entries[tail].buffer := result_pk.buffer;
  entries[tail].word := result_pk.word;
  entries[tail].cand := result_pk.cand;
  entries[tail].value := result_pk.value;
  entries[tail].old := old;
  result_pk.entry := tail;
  result_pk.landed := false;
  undefine result_pk.buffer;
  undefine result_pk.word;
  undefine result_pk.value;
  undefine result_pk.old;
  tail := (tail + 1) % QUEUE_DEPTH;
  pending := pending + 1;
end;

function idle() : boolean;
begin
  return raster_tile = TILES & flight_count = 0 & pending = 0 & pk_count = 0
       & !commit_valid & write_count = 0 & due_count = 0 & !result_valid
       & released = TILES & command = NO_COMMAND
       & forall b : buffer_t do buffers[b].state = EMPTY end;
end;

-- ======================================================================
-- Reset
-- ======================================================================

procedure reset();
begin
  raster_tile := 0;
  raster_quads := 0;
  mark_used := false;
  next_order := false;
  undefine flight;
  flight_count := 0;
  undefine entries;
  for e : entry_t do
    entries[e].valid := false;
  end;
  head := 0;
  tail := 0;
  pending := 0;
  undefine pk;
  pk_count := 0;
  undefine commit;
  commit_valid := false;
  undefine writes;
  write_count := 0;
  undefine buffers;
  for b : buffer_t do
    buffers[b].state := EMPTY;
    buffers[b].storing := false;
    buffers[b].prepare := false;
    for w : word_t do
      for p : pixel_t do
        store[b][w][p] := 0;
        golden[b][w][p] := 0;
      end;
      owed[b][w] := false;
    end;
  end;
  prepared := 0;
  released := 0;
  command := NO_COMMAND;
  sent_prepare := 0;
  sent_release := 0;
  stored_tiles := 0;
  expect_order := false;
  expect_entry := 0;
  undefine due;
  due_count := 0;
  result_valid := false;
  undefine result_entry;
  undefine result_kill;
  undefine result_keep;
end;

startstate "reset"
  reset();
end;

-- ======================================================================
-- Rasterizer
-- ======================================================================

ruleset w : word_t; alpha : boolean; marked : boolean; last : boolean do
rule "quad"
  raster_tile < TILES & flight_count < FLIGHT_DEPTH & (!marked | !mark_used)
  & (last | raster_quads + 1 < TILE_QUADS)
==>
var
  q : quad_t;
begin
  q.tile := raster_tile;
  q.empty := false;
  q.word := w;
  q.alpha := alpha;
  q.marked := marked;
  q.last := last;
  q.order := next_order;
  flight[flight_count] := q;
  flight_count := flight_count + 1;
  next_order := !next_order;
  if marked then
    mark_used := true;
  end;
  if last then
    raster_tile := raster_tile + 1;
    raster_quads := 0;
    mark_used := false;
  else
    raster_quads := raster_quads + 1;
  end;
end;
end;

rule "empty quad closes the tile"
  raster_tile < TILES & flight_count < FLIGHT_DEPTH
==>
var
  q : quad_t;
begin
  undefine q;
  q.tile := raster_tile;
  q.empty := true;
  q.alpha := false;
  q.marked := false;
  q.last := true;
  q.order := next_order;
  flight[flight_count] := q;
  flight_count := flight_count + 1;
  next_order := !next_order;
  raster_tile := raster_tile + 1;
  raster_quads := 0;
  mark_used := false;
end;

-- ======================================================================
-- Test, in arrival order
-- ======================================================================

ruleset pass_mask : mask_t; cand_mask : mask_t do
rule "test"
  pass_mask < MASK_LIMIT & cand_mask < MASK_LIMIT
  & flight_count > 0 & pk_count < PK_DEPTH
  & buffers[buffer_of(flight[0].tile)].state = READY
  & buffers[buffer_of(flight[0].tile)].tile = flight[0].tile
  & (!flight[0].empty | (pass_mask = 0 & cand_mask = 0))
  & (flight[0].empty | !word_busy(buffer_of(flight[0].tile), flight[0].word))
  & (flight[0].empty | flight[0].alpha | cand_mask = 0 | write_count < WRITE_DEPTH)
==>
var
  q      : quad_t;
  b      : buffer_t;
  d      : data_t;
  result_pk : pk_t;
  cand   : pixels_t;
  wdata  : data_t;
begin
  q := flight[0];
  b := buffer_of(q.tile);
  for i := 0 to FLIGHT_DEPTH - 1 do
    if i + 1 < FLIGHT_DEPTH then
      flight[i] := flight[i + 1];
    end;
  end;
  undefine flight[FLIGHT_DEPTH - 1];
  flight_count := flight_count - 1;

  undefine result_pk;
  result_pk.order := q.order;
  for p : pixel_t do
    result_pk.pass[p] := bit(pass_mask, p);
    cand[p] := bit(cand_mask, p);
    result_pk.cand[p] := false;
  end;
  result_pk.tentative := false;
  result_pk.landed := false;

  if !q.empty then
    d := latest(b, q.word);
    assert !owed[b][q.word] "test of a word with a result still owed";
    for p : pixel_t do
      assert d[p] = golden[b][q.word][p] "test read a value that differs from sequential order";
    end;
    if !q.alpha then
      -- written pixels go to the store at once
      if any(cand) then
        for p : pixel_t do
          wdata[p] := cand[p] ? (q.marked ? 1 : 0) : d[p];
          if cand[p] then
            golden[b][q.word][p] := wdata[p];
          end;
        end;
        push_write(b, q.word, wdata, false);
      end;
    elsif any(cand) then
      result_pk.cand := cand;
      result_pk.tentative := true;
      result_pk.buffer := NARROW_BUFFER ? b % 2 : b;
      result_pk.word := q.word;
      result_pk.value := q.marked ? 1 : 0;
      owed[b][q.word] := true;
      result_pk.old := d;
      if !landed_exists() & pending < QUEUE_DEPTH then
        allocate(result_pk, d);
      else
        result_pk.landed := true;
      end;
    end;
  end;

  pk[pk_count] := result_pk;
  pk_count := pk_count + 1;

  if q.last then
    assert buffers[b].state = READY "last quad for a buffer that is not rendering";
    buffers[b].state := CLOSED;
  end;
end;
end;

-- ======================================================================
-- Landing and pass/kill output
-- ======================================================================

rule "landed quad takes an entry"
  landed_exists() & pending < QUEUE_DEPTH
==>
var
  slot : 0..PK_DEPTH-1;
  found : boolean;
begin
  found := false;
  for i := 0 to PK_DEPTH - 1 do
    if !found & i < pk_count then
      if pk[i].landed then
        slot := i;
        found := true;
      end;
    end;
  end;
  allocate(pk[slot], pk[slot].old);
end;

rule "pass/kill transfer"
  pk_count > 0 & !pk[0].landed & due_count < QUEUE_DEPTH
==>
var
  result_pk : pk_t;
begin
  result_pk := pk[0];
  for i := 0 to PK_DEPTH - 1 do
    if i + 1 < PK_DEPTH then
      pk[i] := pk[i + 1];
    end;
  end;
  undefine pk[PK_DEPTH - 1];
  pk_count := pk_count - 1;

  -- combiner's checks of what it receives
  if result_pk.order != expect_order then
    error "pass/kill out of quad order";
  end;
  expect_order := !expect_order;
  if result_pk.tentative then
    if !any(result_pk.cand) then
      error "result requested for a quad with no candidate";
    end;
    if result_pk.entry != expect_entry then
      error "pass/kill entry out of order";
    end;
    expect_entry := (expect_entry + 1) % QUEUE_DEPTH;
    due[due_count].entry := result_pk.entry;
    due[due_count].pass := result_pk.pass;
    due[due_count].cand := result_pk.cand;
    due_count := due_count + 1;
  elsif any(result_pk.cand) then
    error "candidates without an entry";
  end;
end;

-- ======================================================================
-- Combiner
-- ======================================================================

-- keep is the shader's alpha result for a pixel it evaluates
ruleset keep_mask : mask_t do
rule "combiner returns a result"
  keep_mask < MASK_LIMIT & due_count > 0 & !result_valid
  & forall p : pixel_t do !bit(keep_mask, p) | due[0].pass[p] | due[0].cand[p] end
==>
var
  evaluated : pixels_t;
  keep : pixels_t;
begin
  for p : pixel_t do
    keep[p] := bit(keep_mask, p);
  end;
  for p : pixel_t do
    if NO_CAND_MASK then
      evaluated[p] := due[0].pass[p];
    else
      evaluated[p] := due[0].pass[p] | due[0].cand[p];
    end;
    result_kill[p] := evaluated[p] ? !keep[p] : true;
  end;
  result_keep := keep;
  result_entry := due[0].entry;
  result_valid := true;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i + 1 < QUEUE_DEPTH then
      due[i] := due[i + 1];
    end;
  end;
  undefine due[QUEUE_DEPTH - 1];
  due_count := due_count - 1;
end;
end;

rule "result taken"
  result_valid & !commit_valid
==>
var
  e : entry_t;
  b : buffer_t;
  w : word_t;
  survive : pixels_t;
begin
  e := result_entry;
  if pending = 0 | e != head | !entries[e].valid then
    error "result for an entry that is not the oldest pending";
  end;
  b := entries[e].buffer;
  w := entries[e].word;
  for p : pixel_t do
    survive[p] := entries[e].cand[p] & !result_kill[p];
    if entries[e].cand[p] & result_keep[p] then
      golden[b][w][p] := entries[e].value;
    end;
  end;
  owed[b][w] := false;
  if any(survive) then
    commit_valid := true;
    commit.buffer := b;
    commit.word := w;
    for p : pixel_t do
      commit.data[p] := survive[p] ? entries[e].value : entries[e].old[p];
    end;
  end;
  undefine entries[e];
  entries[e].valid := false;
  head := (head + 1) % QUEUE_DEPTH;
  pending := pending - 1;
  result_valid := false;
  undefine result_entry;
  undefine result_kill;
  undefine result_keep;
end;

-- ======================================================================
-- Commit and store writes
-- ======================================================================

rule "commit issues its write"
  commit_valid & write_count < WRITE_DEPTH
==>
begin
  push_write(commit.buffer, commit.word, commit.data, true);
  undefine commit;
  commit_valid := false;
end;

rule "macro takes a write"
  write_count > 0
==>
var
  wr : write_t;
begin
  wr := writes[0];
  for i := 0 to WRITE_DEPTH - 1 do
    if i + 1 < WRITE_DEPTH then
      writes[i] := writes[i + 1];
    end;
  end;
  undefine writes[WRITE_DEPTH - 1];
  write_count := write_count - 1;
  if buffers[wr.buffer].state != READY & buffers[wr.buffer].state != CLOSED then
    error "store write to a buffer that the tile port owns";
  end;
  store[wr.buffer][wr.word] := wr.data;
end;

-- ======================================================================
-- Buffers and tile port
-- ======================================================================

ruleset b : buffer_t do

  rule "buffer finishes"
    buffers[b].state = CLOSED & !buffer_busy(b)
  ==>
  begin
    buffers[b].state := FINISHED;
  end;

  rule "store reads a word"
    buffers[b].state = RELEASING & buffers[b].storing & buffers[b].read_ptr < WORDS
  ==>
  var
    w : word_t;
  begin
    w := buffers[b].read_ptr;
    -- tile memory engine checks the beat
    if stored_tiles != buffers[b].tile then
      error "store beat for a tile out of order";
    end;
    for p : pixel_t do
      if store[b][w][p] != golden[b][w][p] then
        error "store word differs from sequential order";
      end;
    end;
    buffers[b].read_ptr := buffers[b].read_ptr + 1;
  end;

  rule "release completes"
    buffers[b].state = RELEASING & (!buffers[b].storing | buffers[b].read_ptr = WORDS)
  ==>
  begin
    stored_tiles := stored_tiles + 1;
    released := released + 1;
    buffers[b].storing := false;
    undefine buffers[b].read_ptr;
    if buffers[b].prepare then
      buffers[b].state := PREPARING;
    else
      buffers[b].state := EMPTY;
      undefine buffers[b].tile;
    end;
  end;

  -- prepare writes trail the store reads of the same buffer
  rule "prepare writes a word"
    (buffers[b].state = PREPARING | buffers[b].state = RELEASING) & buffers[b].prepare
    & buffers[b].write_ptr < WORDS
    & (buffers[b].state = PREPARING | !buffers[b].storing | buffers[b].write_ptr < buffers[b].read_ptr)
  ==>
  var
    w : word_t;
  begin
    w := buffers[b].write_ptr;
    for p : pixel_t do
      store[b][w][p] := buffers[b].load ? LOAD_VALUE : CLEAR_VALUE;
      golden[b][w][p] := store[b][w][p];
    end;
    buffers[b].write_ptr := buffers[b].write_ptr + 1;
  end;

  rule "prepare completes"
    buffers[b].state = PREPARING & buffers[b].write_ptr = WORDS
  ==>
  begin
    buffers[b].state := READY;
    buffers[b].tile := buffers[b].next_tile;
    buffers[b].prepare := false;
    undefine buffers[b].load;
    undefine buffers[b].write_ptr;
    undefine buffers[b].next_tile;
  end;

end;

-- commands that cannot apply yet stay in the port with tp_cmd_ready low
rule "tile command accepted"
  command != NO_COMMAND
  & (((command = CLEAR_BUFFER | command = LOAD_BUFFER)
      & (buffers[buffer_of(prepared)].state = EMPTY
         | (buffers[buffer_of(prepared)].state = RELEASING & !buffers[buffer_of(prepared)].prepare)))
   | ((command = STORE_BUFFER | command = DISCARD_BUFFER)
      & forall other : buffer_t do buffers[other].state != RELEASING end
      & buffers[buffer_of(released)].state = FINISHED
      & buffers[buffer_of(released)].tile = released))
==>
var
  b : buffer_t;
begin
  if command = CLEAR_BUFFER | command = LOAD_BUFFER then
    b := buffer_of(prepared);
    buffers[b].prepare := true;
    buffers[b].load := (command = LOAD_BUFFER);
    buffers[b].write_ptr := 0;
    buffers[b].next_tile := prepared;
    if buffers[b].state = EMPTY then
      buffers[b].state := PREPARING;
    end;
    prepared := prepared + 1;
  else
    b := buffer_of(released);
    buffers[b].state := RELEASING;
    buffers[b].storing := (command = STORE_BUFFER);
    buffers[b].read_ptr := 0;
  end;
  command := NO_COMMAND;
end;

-- ======================================================================
-- Tile memory engine
-- ======================================================================

ruleset op : command_t do
rule "engine sends a command"
  command = NO_COMMAND & op != NO_COMMAND
  & (((op = CLEAR_BUFFER | op = LOAD_BUFFER) & sent_prepare < TILES
      & (ENGINE_ANY_ORDER | sent_prepare < sent_release + BUFFERS))
   | ((op = STORE_BUFFER | op = DISCARD_BUFFER) & sent_release < sent_prepare))
==>
begin
  command := op;
  if op = CLEAR_BUFFER | op = LOAD_BUFFER then
    sent_prepare := sent_prepare + 1;
  else
    sent_release := sent_release + 1;
  end;
end;
end;

rule "all tiles stored"
  idle()
==>
begin
  reset();
end;

-- ======================================================================
-- Properties
-- ======================================================================

invariant "one pending entry per word"
  forall e1 : entry_t do forall e2 : entry_t do
    (e1 != e2 & entries[e1].valid & entries[e2].valid)
      -> (entries[e1].buffer != entries[e2].buffer | entries[e1].word != entries[e2].word)
  end end;

cover "landed quad"
  landed_exists();

cover "prepare overlaps a store"
  exists b : buffer_t do buffers[b].state = RELEASING & buffers[b].prepare & buffers[b].storing end;

cover "result for a depth-failed candidate"
  due_count > 0 & exists p : pixel_t do due[0].cand[p] & !due[0].pass[p] end;

cover "every buffer holds a tile"
  pending > 0 & forall b : buffer_t do buffers[b].state != EMPTY end;
