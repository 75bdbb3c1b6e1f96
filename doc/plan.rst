=================
DWU Specification
=================

1. Design
=========

The DWU is the early depth and stencil test and deferred depth write unit of
one shader core. The GPU has twelve shader cores, and each holds one DWU. The
block takes one 2x2 quad per clock from the rasterizer, tests its four pixels
against a D24S8 tile buffer held in on-chip SRAM, sends the pass/kill mask to
the fragment combiner and writes depth and stencil back to the buffer.

Quads of an alpha-tested state can still be discarded by the shader. They pass
tentatively, and their writes wait in a deferred queue of 128 entries until
the combiner returns the alpha result. A later quad that touches a store word
held by a pending entry waits in an eight-quad hold queue, in arrival order,
until the entry is written or dropped. Quads of other states write at once.

A tile is 32x32 pixels, or 16x16 quads, and a pixel is 32 bits with depth in
bits 23:0 and stencil in bits 31:24. Two tile buffers are held in eight
single-port macros. One buffer is rendered while the tile memory engine
clears, loads or stores the other through a 128-bit tile port. Registers and
event counters are reached over a register ring that runs on a separate
100 MHz clock.

The block is built on ASAP7 at 1.0 GHz. Setup is signed off at SS (0.63 V,
100 C), and hold at SS and FF (Requirements, Targets). The ports and
registers are specified in the Interface Specification, and the chip-level
view in the Integration Notes.

The derivative ``dwu_q256`` is the same block with a deferred queue of 256
entries in eight queue macros. It is described in Section 14, and every
other section holds for it unless Section 14 says otherwise.

1.1 Units
---------

Each unit in the table below is a module of its own file. Macros, clock gates
and synchronizers are reached only through the wrappers.

===================  ======================================  ===============================================
Unit                 Module                                  Contents
===================  ======================================  ===============================================
Input                ``dwu_input``                           ``qi_`` port register, state lookup
Hold queue           ``dwu_hold_queue``                      eight quads in flops, in order
Hazard               ``dwu_hazard``                          tag array, compare, registered stall, allocation
Test pipeline        ``dwu_test_pipe``, ``dwu_test_lane``    forwarding, four lanes of depth and stencil test
Store                ``dwu_store``                           eight store macros, bank arbitration
Deferred queue       ``dwu_defer_queue``                     four queue macros, head and tail pointers
Commit               ``dwu_commit``                          ``cr_`` port register, entry check, blind write
Pass/kill            ``dwu_pass_kill``                       pass/kill FIFO with landing slots
Tile port            ``dwu_tile_port``                       command sequencing, clear, load, store, discard
Ring slave           ``dwu_ring``                            ring node and registers, in ``rg_clk``
Configuration        ``dwu_config``                          core copies of ring registers, receiver
Counters             ``dwu_counters``                        event counters and snapshot, in ``clk``
Wrappers             ``dwu_sram_sp``, ``dwu_sram_2p``        store and queue macros
Wrappers             ``dwu_clock_gate``, ``dwu_sync``        clock gate, two-flop synchronizer
Wrappers             ``dwu_reset_sync``                      reset synchronizer with test bypass
===================  ======================================  ===============================================

2. Levels, Clocks, Modes and Names
==================================

The block is one flat level. No partition is hardened, because the block is
small enough for the router to handle whole and the tag compare must reach
the store pipeline within one clock. The names in the table below are used by
the locked sign-off limits and are fixed.

=========================  ===============================================  ===================================
Item                       Name                                             Value
=========================  ===============================================  ===================================
Frozen block level         ``dwu``, top module ``dwu``                      configuration ``signoff/dwu.toml``
Kit-update ECO level       ``dwu_eco``                                      configuration ``signoff/dwu_eco.toml``
Derivative level           ``dwu_q256``, top module ``dwu_q256``            configuration ``signoff/dwu_q256.toml``
Core clock                 ``clk``                                          1.0 GHz
Core reset                 ``rst_n``                                        active low
Ring clock                 ``rg_clk``                                       100 MHz, asynchronous to ``clk``
Ring reset                 ``rg_rst_n``                                     active low
Modes                      ``func``, ``shift``                              shift runs both clocks at 100 MHz
Scan                       ``scan_en``, ``test_mode``, ``scan_in[11:0]``,   12 chains
                           ``scan_out[11:0]``
=========================  ===============================================  ===================================

In shift mode ``test_mode`` bypasses both reset synchronizers and ``scan_en``
opens every clock gate. The RTL leaves ``scan_in`` unconnected and ties
``scan_out`` to zero. Scan insertion replaces the flops and stitches the
chains by location.

3. Pipeline
===========

3.1 Stages
----------

A quad taken at clock edge 0 passes the stages in the table below. Without
contention its pass/kill transfer is at edge 6, which sets the latency given
in the Interface Specification, Section 5.

====  ==========  ====================================================================
Edge  Stage       Work in the clock that follows the edge
====  ==========  ====================================================================
0     IN          Quad registered and its state looked up.
1     HZ          Covered words compared with the tags, the landed quads, the commit
                  stage and the alpha-tested quads in flight, reduced to one bit.
2     HR          Stall registered. On a hit the HR and HZ quads are dropped and the
                  stalled quad enters HZ again in the next clock, with all quads
                  behind it replayed from the hold queue. Otherwise bank arbitration
                  and read address.
3     read        Macro data, merged with the write of the TS quad.
4     RD          Depth and stencil tests and stencil ops in four lanes, on data
                  merged again with the write of the TS quad. An immediate quad
                  chooses whether it holds its write (Section 3.5).
5     TS          Pass/kill in the FIFO, entry allocated or quad landed. Store write
                  of an immediate quad that does not hold, and entry install,
                  driven.
6                 Pass/kill transfer. Store write and entry install taken by the
                  macros.
====  ==========  ====================================================================

The store read is taken at edge 3 and the test write at edge 6. The distance
is odd, so in a stream of alternating parity a write and a later read fall on
opposite banks. The two quads behind a writer read before its write is taken,
and they receive its data by forwarding at the read data and in RD. Both
merges take the whole store word written by the TS quad, also when that quad
holds its write. No other source is needed, because a read that meets the TS
write on its bank waits, and the third quad behind a writer therefore reads
after the write. A holding quad sends that third quad back to HZ instead
(Section 3.5). Every address
compare in the pipeline includes the buffer bit, so quads of two tiles do not
interact.

3.2 Read Issue
--------------

HR issues a quad's read when all of the following hold:

* no hazard is registered for the quad,
* the pass/kill FIFO has room for every quad past its read, this one included,
* the quad's tile buffer is prepared,
* its bank is free in that clock.

Within one clock a bank serves the test write first, then the test read, then
the write of the front write slot (Section 3.4). A read that meets a write on
its bank waits one clock. The front slot passes the read when the TS quad
holds its write on the same bank, because it then takes the place of that
write (Section 3.5). Once the oldest write slot has waited 32 clocks, it
becomes the front slot and takes the next slot of its bank before any read,
so the slots always progress.

A quad that waits in HR for its bank, for FIFO room or for its buffer keeps
its registered stall bit and is not compared again. A new hazard could only
come from the quads ahead of it, and those were in its compare, except a
quad that chose in RD to hold its write. While such a quad is in TS, an HR
quad that covers one of its words is sent back to HZ as on a hit, and the
holding quad's landing slot stops it there.

3.3 Pass/Kill FIFO and Landing Slots
------------------------------------

The pass/kill FIFO has four slots and is loaded at edge 5, and its first slot
drives the ``pk_`` port. HR issues a read only when the FIFO count, plus the
quads in read and RD, plus the issuing quad is at most four. A quad past its
read therefore never stops, a test write is taken three clocks after its
read whatever ``pk_ready`` does, and no quad is lost. An answer that enters
an empty FIFO at edge 5 can transfer at edge 6.

Every tentative quad, and every immediate quad that holds its write, enters
a landing slot beside its FIFO slot, with its tag and its 256 bits of entry
data. Entries are allocated strictly in order, at most one per clock. A
holding quad takes an entry but no entry number. Entry numbers on
``pk_entry`` count the tentative quads alone, and the commit stage counts
the pending tentative entries to check the numbers of results (Section 3.4). A quad that enters TS takes the next free entry at that
edge only if no older quad is waiting for one. Otherwise it lands and waits,
even if an entry is free, and the oldest landed quad takes the next entry.
The tag and data are installed in the tag array and the queue macros in the
clock after the allocation, and the landing slot stays in the hazard compare
until then. A landed tentative quad's pass/kill transfer waits until it holds an entry,
since ``pk_entry`` must name it. A holding quad's transfer does not wait, and
it chooses to hold only while an entry is free for it after every landed
quad that waits, so it never waits for an entry. The FIFO has room for every
quad past its read, so landing needs no reservation counter.

Two pending entries never share a store word, because the hazard holds the
second quad. Holding quads take entries as well, so quads land once the
queue is full, with 128 pending entries on distinct words or with fewer
beside held writes. A test of the landing slots must fill the queue in one of
these ways.

3.4 Commit
----------

The commit stage takes the queue entries in order from the head and
prefetches the head entry's data from the queue macros. A tentative entry
at the head waits for its result. A result for it is applied in the clock in
which it is on the ``cr_`` pins, if no earlier result is held, the head data
are ready and a write slot can take it. Otherwise it is registered, and in
the next clock it is applied at the head if it still can be, or else in
place, to the oldest tentative entry wherever that stands. In place the
entry's candidate mask loses the killed pixels and the entry becomes a
resolved write, which leaves like a held write. A result for a younger entry
first resolves the older tentative entries in place as fully killed, one per
clock. When a write leaves, each pixel of the footprint takes the new value
if it is a candidate that was not killed, and the test-time value otherwise.
A word with no surviving candidate is skipped. The other words are written
whole, both words of a quad in one access to its bank. A held or resolved
write at the head goes to a write slot once its data are ready and a slot can
take it, and the entry is then freed. Each unwritten word stays in the hazard
compare until the edge at which the macro takes its write.

Held writes need no result, so the commit stage also sends them ahead of the
head. In a clock in which the head does not read the queue macros, the
oldest held or resolved write at least three entries past the head is read,
and in the next clock it enters the second free write slot, beside the
head's own write to the first, unless its bank already has two writes in the
slots or fewer than three slots are free. Its entry is then a hole, which the head passes in one clock. The
entry's valid bit falls two clocks after the write enters its slot, and it
is kept out of the search until then. The head moves one entry per clock,
so it cannot reach the entry first. The head data stay in a register after
the clock that follows their read, since the search reads the queue macros in
between.

Applied results and held writes wait in eight write slots until their bank
is free. The slots hold distinct words, so their writes may be taken in any
order, and they are ranked by the age of their quads. A write from the head
is older than every scanned write whose entry the head has not reached, and
scanned writes rank by their distance from the head. In each clock one front
slot asks for its bank. It is chosen at the
edge before, from registers, and its buffer, address and words are held in
flops of their own. The quad in RD is the TS quad of the next clock. An
alpha-tested one, or one that holds its write, leaves its bank free for a
slot, and in a stream of alternating parity the next read takes the other
bank of that buffer. The front slot is therefore the oldest slot on that free
bank, else the oldest on a bank that neither
the next test write nor the next read is expected to take, else the oldest
slot.

The head's write is due before any write behind it. The commit stage
registers the store bank of the head entry, or on a release that of the next
entry unless the scan is sending it. While the head's write is due on a bank,
a scanned write whose entry the head has not reached does not become the
front slot on that bank. When the bank left free is the due one and every
slot waits for a bank expected to be busy, the head's write becomes the front
slot in the clock in which it enters its slot, so it takes the bank one clock
after its result. The oldest slot, once it has waited 32 clocks, is chosen
whatever its bank (Section 3.2). The clocks in which it is held back by a due
write on its bank are not counted, since the due write is older. The event
counter of committed words counts the writes of applied results alone.

A write leaves the head only while a write slot is free. It also waits while
five slots hold writes to its bank and HR holds a quad on that bank. A result
never waits for a slot, because it is applied in place. The result port
holds a result that waits and one more behind it, and ``cr_ready`` falls
only when both are held (Interface Specification, Section 6). A result waits
only while it resolves skipped entries, one clock each, and while the oldest
tentative entry is not yet installed, which it is two clocks after its
allocation at most.

3.5 Write Hold
--------------

An immediate quad that writes the store holds its write when, in its RD
clock, a write slot holds a write to its bank or the head's write is due on
its bank (Section 3.4), and the queue has an entry free for it after the
landed quads that wait. The choice is made in RD from registers, so it comes
one clock after the slot was filled, and the due bank lets it come before the
head's result. A
holding quad does not write the store in TS. In that clock the front slot,
chosen on the holding quad's bank because that quad leaves the bank free,
takes the bank in its place and passes the test read if the read is on the
same bank. The holding quad's answer is not tentative and transfers like any
other. Its write lands with the whole store words of its test, as new values
with the written pixels as candidates, takes the next queue entry and stays
in the hazard compare from landing until the macro takes it.

The two quads behind a holding quad read before its write would have been
taken and receive its data by forwarding (Section 3.1). The third quad,
which would read at the edge of that write, compared with the holding quad
in RD before the choice was known, so while the holding quad is in TS an HR
quad on one of its words is sent back to HZ. Later quads compare with its
landing slot, its tag and its write slot.

The rule writes the oldest writes first. A bank serves one read and one write
per quad of a stream of alternating parity, so when alpha-tested and
immediate quads mix, the commits of one round trip and the immediate writes
of the next arrive together for one write slot per clock. The commits go to
the store as they come, and the immediate writes wait in the queue, whose
entries are free because the commits leave them. The waiting writes of both
kinds never exceed the entries of one round trip, and each is written before a
stream that covers the tile comes back to its word (Section 10.4).

4. Memories
===========

4.1 Depth and Stencil Store
---------------------------

The store holds two tile buffers of four fakeram7_128x64 macros each
(16.72 x 21.6 um, single port, no write mask). The mapping of a quad at
(qx, qy) is given in the table below.

======================  ============================================================
Item                    Mapping
======================  ============================================================
Buffer                  tile n uses buffer n mod 2
Bank                    qx[0] XOR qy[0]
Word address            {qy[3:0], qx[3:1]}, seven bits, 128 quads per bank
Low macro of a bank     pixels 0 and 1, quad bits 63:0
High macro of a bank    pixels 2 and 3, quad bits 127:64
Access                  one per bank per clock, both macros with their own ce and we
======================  ============================================================

Neighbours in x or in y have opposite parity and fall on opposite banks. A
store word holds two pixels and is always written whole.

4.2 Deferred Queue
------------------

The deferred queue has 128 entries of 256 bits in four fakeregfile_128x64
macros (8.36 x 33.6 um, one write and one read port, bit mask tied to all
ones). Entry e uses word e[6:0] of all four macros, as the table below shows.

=====  ===============================================
Macro  Contents of word e
=====  ===============================================
0      new value of pixels 0 and 1
1      new value of pixels 2 and 3
2      test-time value of pixels 0 and 1
3      test-time value of pixels 2 and 3
=====  ===============================================

The new value of a pixel that is not a candidate is not used. Entries are
taken in order by tentative quads and by immediate quads that hold their
write, so a tentative quad's entry number counts only the tentative quads
and differs from its queue entry once a quad has held its write. An entry is
written in the clock after its allocation and read by the commit prefetch
or the held-write search only after that write has been taken, so a read and
a write of one word at one edge do not occur.

4.3 Queue Depth
---------------

The queue depth is 128, which the requirements accept (Requirements,
Function). At this depth the four queue macros give each entry 256 bits,
enough for the new and the test-time value of all four pixels. A commit is
then always a blind write, and no store word is read at commit.

At 256 entries an entry has only 128 bits. A word that the combiner split,
with one candidate killed and the other kept, then had to be read at commit
before it was written. Such a quad took three accesses on its bank (test
read, commit read and commit write) against two slots per bank in two clocks,
so a stream in which every quad had a split word ran at two thirds of a quad
per clock. That cost is gone at 128 entries, and every kill pattern sustains
one quad per clock. The price is a round trip limit of 127 clocks instead of
255 (Section 10.5).

4.4 Tag Array
-------------

The tag array holds one tag of 16 bits per entry in flops, with the fields in
the table below. The footprint, the words that hold a candidate, is derived
from the candidate mask.

=================  ====  ================================================
Field              Bits  Meaning
=================  ====  ================================================
valid              1     entry installed and pending
buffer             1     tile buffer of the quad
quad address       8     qy, qx
candidate mask     4     pixels whose writes depend on the result, or the
                         written pixels of a held write
awaits             1     tentative entry that waits for its result
resolved           1     tentative entry whose result was applied in place
=================  ====  ================================================

The valid bits run on the free clock. The other fields of an entry sit behind
one clock gate, which opens on install, when a result is applied to the entry
in place, and during core reset so that the gated flops also see reset.

5. Ordering Rules
=================

The rules below are the protocol of the hazard, store and commit units. The
term candidate and the result semantics are defined in the Interface
Specification, Sections 4 and 6. The rules were model-checked, and the
points of Section 3 that the models settled are listed in Protocol Models,
Section 4.

1. Quads are tested and answered in arrival order, and each quad taken gives
   one pass/kill transfer. A quad that is not alpha-tested writes at edge 6
   every word that holds a written pixel, or holds that write in the queue
   while a write slot waits on its bank (Section 3.5). The word is written
   whole, and the other pixel keeps its current value.
2. An alpha-tested quad with at least one candidate takes an entry when it
   enters TS, or lands until one is free. Its pass/kill transfer is tentative
   and names the entry. An alpha-tested quad with no candidate is answered
   with ``pk_tentative`` low, and no result is due for it.
3. Hazards are judged per store word and per buffer. The HZ quad hits when a
   word that it covers is in the footprint of a pending or landed entry or
   of a held write, is held unwritten by the commit stage, or is covered by
   an alpha-tested quad in HR, read or RD. An HR quad on a word of a holding
   quad in TS is sent back to HZ. On a hit it replays with all quads behind
   it and is
   compared again until the hit clears. A quad that touches only the other
   pixel of a word in a footprint therefore waits as well.
4. A commit writes each word of the footprint that holds a surviving
   candidate, with each pixel chosen by its candidate and kill bits from the
   entry's new and test-time values. A word with no surviving candidate is
   skipped. No other quad can write a word of a pending footprint, so the
   test-time values are still current at commit.
5. The commit prefetches the head entry's data. An entry is freed in the
   clock its write leaves for a write slot, at the earliest the clock of the
   result transfer, and can be allocated again at the edge that ends that
   clock, so an entry lives one clock longer than the round trip. The commit stage
   keeps the tag of each word it has still to write, and HZ compares that tag
   until the macro takes the write. A held quad reads no earlier than two
   clocks after that write.
6. A result names its entry. A result for the oldest pending entry resolves
   it. A result for a younger pending entry first resolves the older pending
   entries as fully killed and sets a sticky error bit. A result that names
   no pending entry is dropped and sets another sticky error bit.
   ``cr_ready`` does not depend on ``pk_ready``.
7. A buffer finishes when its last quad has left TS, no entry or landed quad
   of that buffer is pending, the commit stage holds no unwritten word of
   that buffer and its last write has been taken by the macro. Quads of the
   next tile proceed on the other buffer once it is prepared, while the old
   tile's entries commit.

Rule 7 makes a store read every surviving write of its tile. Without its
last two conditions a late commit could follow the store's read of its word,
or land on a buffer that had been cleared for the next tile.

6. Tile Buffers
===============

Tile n is rendered on buffer n mod 2. Clear and load prepare buffers in
prepare order, and store and discard release them in tile order, so a release
always takes the older tile's buffer after that buffer has finished. The
first quad of a tile waits at HR until its buffer is prepared.

A prepare is accepted while the same buffer's store runs. The store reads in
beat order, word-major and bank-minor, and each clear or load write trails
the store's read of the same beat by one clock on the opposite bank. A swap
therefore takes about the round trip plus 265 clocks instead of the round
trip plus 512 clocks of a store and a prepare in series.

The tile port touches only a buffer that no tile is rendering, and in one
clock its read and write go to different banks. It does not share a bank with
the test pipeline or the commit stage.

7. Clocks, Resets and Crossings
===============================

7.1 Clocks
----------

``clk`` enters at the south edge near the middle and feeds one tree for the
registers, the clock gates and all twelve macros. ``rg_clk`` enters at the
south edge and has a small tree of its own for the ring slave. Insertion
delay is at most 350 ps from the block clock pin and skew at most 80 ps at
every corner, before and after the ECO (Requirements, Targets). The tag
fields of an entry change only on allocation, so each entry's flops sit
behind one clock gate.

7.2 Resets
----------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain (``dwu_reset_sync``). The logic behind it uses
synchronous reset, because no ASAP7 scan flop has an asynchronous reset. Every
port valid and ready is also ANDed with the raw reset input of its domain, so
it falls at the assertion of the reset and no transfer is taken while the
logic behind the port is in reset.

A core reset alone clears the pipeline, hold queue, tags, landed quads,
commit stage, counters and sticky errors, and marks both buffers empty. The
core copies of the ring registers take their reset values, and the core
raises ``config_needed``. ``qi_ready`` and ``tp_cmd_ready`` stay low until the
core holds every core register again. A ring reset alone returns the ring
registers to their reset values and clears the dirty bits. It passes no update
to the core, which keeps its last copies. The port-level behaviour of each
reset is given in the Interface Specification, Section 10.

7.3 Register Crossing
---------------------

The ring registers live in ``rg_clk``, and the core uses copies of the 18
core registers (CONTROL, CLEAR_VALUE and the eight STATE_DEPTH and eight
STATE_STENCIL registers). The signals that cross between ``dwu_ring`` and
``dwu_config`` are listed in the table below.

==========================  =========  ============================================
Signal                      Direction  Crossing
==========================  =========  ============================================
update_req_toggle           to core    toggle, two-flop synchronizer
update_valid, update_index  to core    held with the request, qualified
update_data                 to core    held with the request, qualified
update_ack_toggle           to ring    toggle, two-flop synchronizer
config_needed               to ring    level, two-flop synchronizer
core_in_reset               to ring    level, two-flop synchronizer
command_req_toggle          to core    toggle, two-flop synchronizer
command_code, command_data  to core    held with the request, qualified
command_ack_toggle          to ring    toggle, two-flop synchronizer
snapshot counters, errors   to ring    held until the next snapshot, qualified
==========================  =========  ============================================

The ring keeps a dirty bit per core register, set by a write and cleared when
that register's update is sent. An update carries the register's value at
the time it is sent. One update is in flight at a time. The update index
numbers the core registers as CONTROL (0), CLEAR_VALUE (1),
STATE_DEPTH[0..7] (2 to 9) and STATE_STENCIL[0..7] (10 to 17). Outside a
resend round, dirty registers are sent in rotating order, starting after the
index sent last, so a register that is written again and again cannot hold
back the others.

The core holds ``config_needed`` high from its reset until it has received
every core register, which it records in an 18-bit map. The ring slave starts
a resend round of all core registers when it sees the level high three
``rg_clk`` periods after the last update of the previous round was
acknowledged, or three periods after its own reset. The wait lets the level
fall through the synchronizer after the last register of a round. Ring
writes do not delay a round, and the registers of an open round are sent
in index order ahead of every other dirty register. A register written
before its round update is sent crosses once, with its last value, and one
written after it crosses again once the round has been sent. Rounds repeat
while the level is high, so registers dropped during a core reset are sent
again. This recovers from either reset alone, from a ring reset during a
resend, and from ``rst_n`` released long before ``rg_rst_n``.

An update takes about four ``rg_clk`` periods, so a round takes about 72
periods. After ``rst_n`` is released the core needs 18 updates, the rest of
the round then open and the registers of the next round that it missed,
with one wait of three periods between the two rounds. It therefore holds
every core register about 80 ``rg_clk`` periods after the release, whatever
the ring traffic.

The held payload has a valid bit that a ring reset clears together with the
request toggle. A core that sees the request toggle differ from its
acknowledge with the valid bit low realigns its acknowledge without loading.
The command payload works the same way, with code 0 meaning no command.
A ring reset changes the held payload at an ``rg_clk`` edge, at least one
``rg_clk`` period after the request edge. The core has taken the payload by
then, because its synchronizer and capture take at most four ``clk``
periods. A core that is in reset at that moment gets every register again
from the resend that follows its reset.

8. Floorplan and Power
======================

The outline is a rectangle 1.5 times as wide as it is high, sized so that
the standard cells and macros fill 54% of the core at the first synthesis.
Data flows from west to east. Quads enter and pass/kill results leave at the
west edge, results from the combiner enter at the north edge, the tile port
sits at the east edge, and clocks, resets, ring and scan sit at the south
edge.

The eight store macros stand in the east half as two columns of four, one
column per tile buffer, with a channel between the columns. Each macro's pin
edge faces west, so the west column's pins face the test pipeline and the
east column's pins face the channel. The store's multiplexers and the tile
port logic stand in that channel. The macros obstruct M1 to M4 only, so the
128-bit tile port data cross the east column to the east pins on M5 to M7.
The four queue macros stand in a row at the north edge near the commit unit,
as two pairs mirrored about a shared pin channel. The input, hold queue and
tag array sit west of centre, with the tag array as a compact block between
the hazard register and the test pipeline. Port registers stand within a few
microns of their pins. Keep-outs around the macros and soft blockages in the
channels keep logic away from the macro pin access.

Signals route on M1 to M7. The power grid uses M1 and M2 rails, M5 and M6
straps, and M8 and M9 straps, which carry the supply pins. Static IR drop is
at most 2.5% per rail, taken with 2.0 mW per store macro and 3.0 mW per queue
macro at 1 GHz (Requirements, Targets).

8.1 Pin Order
-------------

Every signal pin has a fixed place, given by the pin order file
``flow/dwu_pins.txt``, which ``flow/pin_order.py`` writes. A row names the
edge, the order along it, the port bit, the layer and the distance of the
pin's centre from the previous pin's centre, or from the south or west end of
the edge for the first pin. West and east pins are counted from the south,
and north and south pins from the west. Bus bits run LSB first along the
edge. The floorplan places each pin exactly there and stops if a port is
missing from the file or the file names a port that the netlist lacks. The
layout check holds the placed pins to the file in edge, order, layer and
centre, within 10 nm. The neighbours line up with this order, and the
kit-update ECO keeps it.

Pins sit on the M4 tracks of the west and east edges and on the M5 tracks of
the north and south edges, at least 4.32 um (twice the core margin) from
each corner. North and south pins skip the tracks under the M5 strap pairs,
so that each pin's wire enters the core on its own track. Every pin is
24 nm wide and 84 nm long, the least that its layer allows.

The table below gives the groups of each edge in order along it. The pitch
is the step within a group, and a north or south pin that skips a strap
takes a longer one.

=====  ============================================================  ================  ==========
Edge   Group                                                         Centres (um)      Pitch (um)
=====  ============================================================  ================  ==========
West   ``qi_valid``, ``qi_ready``, ``qi_last``, ``qi_state``,        8.03 to 48.68     0.336
       ``qi_cov``, ``qi_addr``, ``qi_sref``, ``qi_depth``
West   ``pk_valid``, ``pk_ready``, ``pk_tentative``, ``pk_entry``,   50.51 to 57.85    0.432
       ``pk_cand``, ``pk_pass``
North  ``cr_entry``, ``cr_valid``, ``cr_ready``, ``cr_kill``         42.01 to 48.92    0.576
East   ``tp_ld_data``, ``tp_ld_valid``, ``tp_ld_ready``              10.04 to 53.39    0.336
East   ``tp_cmd_valid``, ``tp_cmd_ready``, ``tp_cmd_op``             54.44 to 55.45    0.336
East   ``tp_st_valid``, ``tp_st_ready``, ``tp_st_data``              56.41 to 99.76    0.336
South  ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``         62.17 to 74.41    0.480
South  ``clk``                                                       79.50
South  ``rst_n``                                                     83.77
South  ``rg_in_`` valid, write, ack, node, addr, data                88.04 to 108.83   0.432
South  ``rg_rst_n``, ``rg_clk``                                      109.02, 109.45    0.432
South  ``rg_out_`` valid, write, ack, node, addr, data               111.04 to 131.72  0.432
=====  ============================================================  ================  ==========

Quads enter at the south of the west edge, beside the tag array and the hold
queue, which take the address and coverage. The depth bits follow toward
the middle of the edge, where the hold queue and the test pipeline take
them. Pass/kill results leave just above the quads, level with the pass/kill
FIFO, which stands between the test stage and the entry logic of the commit.

The combiner result enters between the two queue pairs. Its entry bits
select the read address of all four queue macros within the clock, so they
stand midway between the address pins of the two pairs. The kill bits stand
east of them, toward the commit stage.

The load and store links of the tile port each take half of the east edge
along the store columns, the load link below. Their handshakes meet the
command link in the middle, so the tile port control that joins them stays
compact.

The core clock stands in the middle of the south edge as the root of the
tree that reaches all twelve macros. The core reset stands beside it, and no
other pin is within 4 um of either. Scan sits west of them. The register
ring sits east of them, under the store columns and beside the core copies
of its registers, with its own clock and reset between its in and out
packets.

9. Kit-Update ECO
=================

9.1 Withdrawn Cells
-------------------

After ``dwu`` signs off, the kit update is taken by an ECO on its routed
database, and the result signs off as ``dwu_eco`` with the same limits. The
update withdraws every sub-unit-drive cell (xp names) in all Vts, all SLVT
flops, latches and clock gates, the full-adder and majority cells, and every
complex gate with three transistors in series in either network. The last
class includes AO211, AO221 and AO222, whose three-high stack is in the
pull-up. Wire capacitance rises 10% on M1 to M3 and 6% on M4 to M7, in both
the layer RC and the extraction rules. The mean wire RC that placement and
global routing estimate with rises by 7.9%, the mean rise of M2 to M7.

The kit-update script derives the withdrawn list from the Liberty functions
of the installed kit at build time, not from cell names. A cell is a complex
gate when its function is unate and has at least two prime implicants and
two prime implicates, and its stack height is the size of the largest of
them. Majority is recognized from the truth table, so an inverted majority
or the carry of a full adder is caught under any name. Cells without logic
(fillers, taps, decaps) are left out. Deriving the list from the functions
follows the practice of taking the Liberty library as the description of the
cells and limiting cells by the number of transistors in series
(Combinational Block Generation for Library Validation Benchmark Circuit,
Sections 1 and 3.1). The list is then held to the kit's cell names by a
second, name-based rule, so that a family missing from either rule shows as
an incomplete list (Benchmark Circuits Improve the Quality of a Standard Cell
Library, Section 2, error groups 1 and 2). The kit gives 401 withdrawn cells.

9.2 Replacements
----------------

Each withdrawn cell gets one replacement, written by the same script. A
family that still has a legal drive of the same function and Vt takes its
smallest legal drive, which has the same pins (OAI22xp33 becomes OAI22x1).
An SLVT sequential cell would take its LVT twin of the same drive, but the
frozen design holds none. The other 292 withdrawn cells, which have no legal
drive in their family, become small networks of legal cells, listed by family
in ``scripts/remap.txt`` (an OAI221 becomes an OA21 driving an OAI21, a full
adder an XOR2, an XNOR2 and an AOI22). The script proves every network
against the Liberty function of each cell it replaces over all input
combinations before it writes the table, because a wrong network is a
functional error that neither placement nor timing would show (Benchmark
Circuits Improve the Quality of a Standard Cell Library, Section 2, error
group 3). Every cell of a network takes the Vt of the cell it replaces.

9.3 Method
----------

The census of the signed-off database (run R07) found 16,922 withdrawn
instances. Of these, 12,375 are swapped in place and 4,547 are remapped into
10,063 cells. The cell area grows by 1,059 um2 and the utilization at the
frozen outline from 58.6% to 65.3%. Sink pin load rises 44% over all nets
and 30% on the tag compare's address fanout, while wire load rises 7.6%, and
the macro buses and clock trees rise only by their wire. No flop or clock
gate changes.

These figures decide the method:

1. The replacement is done in place on the routed database, one instance at
   a time, rather than by synthesis again. The netlist outside the replaced
   cells, the scan chains and every register name stay as they are, and the
   ECO netlist is proved equal to the frozen synthesized netlist and to the
   RTL.
2. The new cells are legalized with the macros, taps and pins fixed. The
   utilization after the update leaves room for that without moving the
   outline, and a legalization moves cells by a few microns only.
3. Every signal and clock wire is removed and the block is routed again with
   the scaled layer RC, because legalization moves about 15,000 cells and the
   remaps change 5,500 nets, so few wires would survive.
4. Setup and hold are repaired in both modes at SS and FF, first on global
   routes and then on the scaled extraction of the detailed routes, with
   every withdrawn cell on the dont-use list. Hold keeps a margin of 8 ps,
   twice that of the frozen flow, because the fast corner had only 6.1 ps in
   run R05. The buffer that a data input port meets in the frozen layout is
   kept untouched through these repairs, so that every port still meets a
   buffer.
5. The clock tree is not built again. Its load rises by wire only (2.2%), so
   its buffers are only legalized, and the clock report measures insertion
   delay and skew with the scaled rules afterwards.

The ECO is scripted in ``eco/`` as the stages swap, place, route, repair and
finish, each saving its database under ``build/dwu_eco``. The frozen flow,
constraints and RTL are not changed for it, and ``make`` rebuilds the frozen
database before the ECO starts from it. No RTL or test change is needed, so
``eco/`` holds no patch.

10. Sizes and Margins
=====================

Figures marked as estimates rest on per-cell areas and typical-only macro
views. They stand until the first synthesis and the first placed timing
replace them (Section 11).

10.1 Pins per Edge
------------------

The signal pins per edge follow from the port widths of the Interface
Specification, Section 2, as the table below shows. The edge lengths come
from the outline estimate of Section 10.3.

=====  ==========================================  ====  ========  =============  ==========
Edge   Ports                                       Pins  Length    Layer, pitch   Tracks/pin
=====  ==========================================  ====  ========  =============  ==========
West   ``qi_`` (122), ``pk_`` (18)                 140   108 um    M4, 0.048 um   16
North  ``cr_`` (13)                                13    163 um    M5, 0.048 um   260
East   ``tp_`` (264)                               264   108 um    M4, 0.048 um   8.5
South  clocks, resets, test (6), scan (24),        124   163 um    M5, 0.048 um   27
       ``rg_`` (94)
=====  ==========================================  ====  ========  =============  ==========

The block has 541 signal pins. The east edge is the densest, with one pin per
8.5 M4 tracks when its pins spread over the whole edge, or one per 6.8 tracks
if they stay within the 86 um of the store columns. Both leave room for
routing between the pins.

10.2 Macro Area
---------------

The table below gives the macro area from the LEF sizes.

=================================  =====  ===============  ==========
Macro                              Count  Size             Area
=================================  =====  ===============  ==========
fakeram7_128x64 (store)            8      16.72 x 21.6 um  2,889 um2
fakeregfile_128x64 (queue)         4      8.36 x 33.6 um   1,124 um2
Total                              12                      4,013 um2
=================================  =====  ===============  ==========

10.3 Cell Count and Outline (Estimate)
--------------------------------------

The cell count in the table below is an estimate. It takes the tag array at
128 entries, and the pass/kill FIFO with four landing slots of 256 data bits
each.

=========================================  ======  ==============
Part                                       Flops   Cells (est.)
=========================================  ======  ==============
Tag array and compare, 128 entries         2,050   7,000
Pass/kill FIFO and landing slots           1,150   2,700
Input, hold queue, pipeline, forwarding    2,800   10,000
Commit, store control, tile port           1,200   4,500
Ring, registers, counters, crossings       1,200   3,200
Clock tree, repair, scan, taps                     10,000
Total                                      8,400   37,400
=========================================  ======  ==============

At about 0.08 um2 per logic cell and 0.38 um2 per scan flop the cells take
about 5,500 um2, and the macros 4,013 um2. At 54% the core is about
17,600 um2, which at 1.5:1 is about 163 x 108 um. These figures are
estimates.

The estimate is well below the 50,000 instances of the requirements
(Requirements, Function). The depth is fixed at 128 by the blind-write commit
of Section 4.3, since a deeper queue brings back the split-word read, so the
count is not raised towards that figure.

The two store columns are 86.4 um high, within the 108 um core height with
room for the south pins and the north row of queue macros. The queue row is
4 x 8.36 um wide plus its channel, and 33.6 um high.

10.4 Bank Slots per Quad
------------------------

Each bank serves one access per clock, so two banks give two slots per clock.
In an all-alpha-tested stream of alternating parity each quad costs a test
read and at most one commit write on its own bank. At one quad per clock each
bank sees one read and one write in two clocks, which uses both of its slots.
A stream that is not alpha-tested costs the same, with the test write in
place of the commit write. One quad per clock is therefore the bank limit and
is met with no slot to spare. A stream that stays on one bank gets half a
quad per clock. The former split-word read (Section 4.3) would add a third
access and bring the rate to two thirds of a quad per clock.

A stream that mixes the two kinds costs the same accesses, but its writes
arrive unevenly. The commit of an alpha-tested quad comes a round trip after
its test, so where alpha-tested quads are followed by immediate ones, a
commit and an immediate quad's test write meet on one bank for about one
round trip, with one write slot for both. The write hold of Section 3.5
gives the slot to the older write, the commit, and keeps the younger one in
the queue. The queue entries that the commits leave hold those writes, so the
writes waiting and the results still to come never exceed the entries of one
round trip and a few clocks. A held write drains in order as alpha-tested
quads leave their banks free again, and each is written within 256 clocks
of its test, before a stream that covers the tile comes back to its word.
The table below gives the bench's mixed streams (round_trip run).

============================================  ============  ============
Mixed stream, quads per kiloclock             ``dwu``       ``dwu_q256``
============================================  ============  ============
Kinds at random per quad, round trip 20       1000          1000
Kinds in blocks of 32, round trip 20          1000          1000
Layers of 256 quads, round trip 20            1000          1000
Kinds at random per quad, 127 / 249 clocks    1000          1000
Kinds in blocks of 32, 127 / 249 clocks       1000          1000
Layers of 256 quads, 127 / 249 clocks         1000          1000
Without alpha-tested quads, both trips        1000          1000
============================================  ============  ============

At 256 entries and 249 clocks a commit must take its bank within one or two
clocks of its result to keep the overdraw bound of Section 14.5. The write
slots therefore rank writes by the age of their quads, an immediate quad on
the bank of the head's due write holds its write, and the head's write takes
the free bank in the clock after its result (Sections 3.4 and 3.5). The same
streams, generated again with a second seed, hold one quad per clock at
every round trip from 20 to 249 clocks at 256 entries and from 20 to 127
clocks at 128 entries (run R53).

A stream that stays on one bank runs at half a quad per clock whatever its
kinds, and its commits wait for that bank. A holding quad's write then takes
the read's slot, as its test write would have, and the oldest write slot
takes a read slot once it has waited 32 clocks (Section 3.2). A result does
not wait for the slots, since it is applied in place (Section 3.4). Its wait
for ``cr_ready`` is at most one clock for each entry that it resolves as
skipped, plus two clocks while the oldest tentative entry is installed, for
any stream. In the bench's one-bank streams no result waited.

10.5 Entry Lifetime and Round Trip
----------------------------------

The round trip is counted in clocks from the pass/kill transfer of a
tentative quad to the result transfer that names its entry. Without
contention the entry is allocated at edge 5, one clock before the pass/kill
transfer. It is freed by its result in the clock of the result transfer and
allocated again at the edge of that transfer. An entry therefore lives the
round trip plus one clock. At one allocation per clock the queue needs round
trip + 1 entries, so 128 entries sustain one quad per clock up to a round
trip of 127 clocks. The round_trip bench run measures the rate at that round
trip. At an even round trip a commit write meets a test read on its bank and
waits one clock in its write slot, while the entry is freed as at an odd
round trip (Section 14.5).

10.6 Tile Change
----------------

The buffer of tile n-1 finishes about one round trip after its last quad, and
its store and the overlapped prepare for tile n+1 then take about 265 clocks.
Meanwhile tile n is rendered. Tile n+1 starts without a stall when tile n
holds at least round trip + 265 quads, or + 266 at an even round trip, which
is 392 quads at a round trip of 127. A tile of 256 quads (no overdraw) then waits about 136 clocks at its
start. Two tile buffers are the stated memories, so the rate of one quad per
clock is met within a tile and across tile changes with enough overdraw. The
workload run therefore uses tiles of at least that size.

10.7 Hazard Compare at SS (Estimate)
------------------------------------

The hazard compare is the longest planned path. From the HZ register, nine
address bits (buffer and quad address) and two word bits fan out to the 128
tags, the four landing slots, the two commit write slots and the alpha-tested
quads in HR, read and RD. The table below counts its logic levels.

=========================================  ======  ===============
Step                                       Levels  Estimate at SS
=========================================  ======  ===============
Fanout of 11 bits to about 140 compares    3       135 ps
Compare of 9 address and 2 word bits       3       135 ps
OR of about 140 hits into one bit          4       180 ps
Total                                      10      450 ps
=========================================  ======  ===============

The clock gives 1000 ps less 30 ps of uncertainty, about 60 ps of flop
clock-to-output and 30 ps of setup, and 5% OCV on the path, which leaves
about 860 ps. The compare therefore has about 400 ps of margin, which covers
the ECO's loss of small drives and the 10% rise in lower-layer wire
capacitance. These figures are estimates at about 45 ps per level.

10.8 Store Read at SS (Estimate)
--------------------------------

The macro views are typical only. The kit's LVT cells slow by about 1.4
times from TT to SS, so the store read is budgeted at about 305 ps instead of
the 218 ps of the view. The read data are merged with the forwarded writes and
registered before the test, which leaves more than 400 ps for the merge and
the wire from the store columns. The placed timing at SS must be within
50 ps of the period before routing starts. SLVT is used only where a path
needs it, at most 32% of instances, and flops and clock gates use LVT.

11. Size and Outline
====================

The first synthesis (run R01) and the first placement (run R02) replace the
estimates of Section 10. The outline joins the sign-off limits at RTL freeze.

The table below gives both sets of figures.

==========================================  ==================  ===================
Figure                                      Estimate            Measured
==========================================  ==================  ===================
Synthesized cells                           37,400              27,873 (R01)
Placed instances, before the clock tree     none                36,051 (R02)
Flops                                       8,400               7,857 (R01)
Standard-cell area, synthesized             5,500 um2           3,974 um2 (R01)
Macro area                                  4,013 um2           4,013 um2
Core outline at 1.5:1                       163 x 108 um        154.3 x 102.9 um
Utilization after placement                 54%                 57.0% (R02)
Queue depth                                 128                 128
SLVT share of instances                     at most 32%         3.1% (R02)
Setup WNS at SS, placed, ideal clocks       at least -50 ps     +57.9 ps (R02)
==========================================  ==================  ===================

The queue depth is not raised toward the planned 50,000 instances. Only a
depth of 128 gives each entry the 256 bits that hold new and test-time values
of four pixels in the four queue macros, and that is what keeps split kills at
one quad per clock. The planned size of the block is therefore about 36,000
instances before the clock tree, and the sign-off ceiling of 100,000 cells is
far from binding. The derivative of Section 14 takes the depth to 256 with
eight queue macros, which again give each entry 256 bits.

12. RTL Freeze
==============

The RTL is frozen at commit 7b35d3c. The first complete sign-off run on the
routed layout of that RTL passed the bench, coverage (100% of lines, 99.7%
of branches), mutants, gate-level simulation, equivalence with the RTL and
the synthesized netlist, crossings, structure, power, IR drop and slack in
both modes at SS, TT and FF, so no report called for another RTL change.
The last change before the freeze kept waiting ring commands in the order
written (commit 0720caa).

From the freeze on, the outline stays at 154.710 x 103.140 um of core, and
an RTL change needs a reason from a report, a review finding or a failing
test, recorded with the change.

13. Release 1.0
===============

Release 1.0 is commit 8b39351. One ``make signoff`` with the release bars
on a clean checkout of it, with an empty build folder, rebuilt both levels
to GDS and their hand-off views, and the sign-off command gave SIGNOFF PASS
at ``dwu`` and at ``dwu_eco`` with every own check passing (run R10). The
RTL is that of the freeze, and the ECO needed no patch.

14. Derivative dwu_q256
=======================

14.1 Design
-----------

``dwu_q256`` is the DWU with the deferred queue at the planned depth of 256
entries (Requirements, Function). It has the function, ports, clocks, modes
and targets of the DWU. Only the entry fields of the pass/kill output and the
combiner result grow, to eight bits. One quad per clock is then sustained on
an all-alpha-tested stream up to a round trip of 255 clocks instead of 127
(Section 14.5).

The derivative is built from its RTL on the updated kit of Section 9. No
withdrawn cell is used from synthesis on, and the layer RC and the extraction
rules carry the raised wire capacitance at every step, so no ECO is needed.
It is signed off at its own level with the limits of the DWU. The levels
``dwu`` and ``dwu_eco`` still build the netlists and databases of release 1.0.

14.2 Level and Queue Depth
--------------------------

The queue depth is the compile-time define ``DWU_QUEUE_ENTRIES``, 128 unless
set. Each level's design description sets it, as the table below shows.

============  ===============================  =======  ============  ==========================
Level         Design description               Entries  Top module    Configuration
============  ===============================  =======  ============  ==========================
``dwu``       ``design.json``                  128      ``dwu``       ``signoff/dwu.toml``
``dwu_eco``   ECO of the ``dwu`` database      128      ``dwu``       ``signoff/dwu_eco.toml``
``dwu_q256``  ``designs/dwu_q256.json``        256      ``dwu_q256``  ``signoff/dwu_q256.toml``
============  ===============================  =======  ============  ==========================

The module ``dwu_q256`` is a thin top with the ports of ``dwu``, except that
``pk_entry`` and ``cr_entry`` are eight bits wide. It holds ``dwu`` as
``u_dwu`` and adds no logic. Every width that follows from the depth (entry
numbers, head and tail pointers, occupancy count) is derived from the
define, so that at 128 the RTL elaborates to that of release 1.0. The
derivative builds in ``build/dwu_q256`` and places its pins from
``flow/dwu_q256_pins.txt``.

14.3 Queue Memories and Bank Mapping
------------------------------------

The store is unchanged (Section 4.1). The queue has eight fakeregfile_128x64
macros in two banks of four, mapped as the table below shows.

====================  ==========================================================
Item                  Mapping
====================  ==========================================================
Bank of entry e       e[7]
Row of entry e        e[6:0]
Macros of a bank      the four words of Section 4.2, new and test-time values
Install               write port of the four macros of the entry's bank
Head prefetch         read port of the four macros of the head's bank
Read data             taken from the bank that was read, selected by a flop
                      loaded with the read
====================  ==========================================================

An entry again holds 256 bits, the new and the test-time value of all four
pixels, so every commit remains a blind write (Section 4.3). In each clock
the install writes one bank and the prefetch reads one bank, on separate
ports, so they never conflict, also when both fall on one bank. The
prefetch that follows a release of entry 127 or 255 reads the other bank in
the same clock, because the bank follows bit 7 of the read address.

14.4 Entry Fields, Occupancy and Skipped Entries
------------------------------------------------

The table below gives the widths that change with the depth.

==============================  ====================  ================
Field                           ``dwu``, ``dwu_eco``  ``dwu_q256``
==============================  ====================  ================
``pk_entry``, ``cr_entry``      7 bits                8 bits
Head and tail pointers          7 bits                8 bits
Occupancy count                 8 bits, 0 to 128      9 bits, 0 to 256
Pending compare                 8 bits                9 bits
==============================  ====================  ================

A result is pending when ``cr_entry`` minus the head, modulo the depth and
widened by one bit, is less than the occupancy count. An eight-bit count
would read a full queue of 256 entries as empty. A result that arrived while
every entry was pending would then be dropped as stray, and its entry would
stay pending until a core reset (DWU Design Review, DQ-5).

A result for the head is applied in the clock of its transfer, as in
Section 3.4, and this in-order path carries only the compare of ``cr_entry``
with the head. A result that names a younger pending entry is an error case
(Section 5, rule 6). It may take one more clock before its first skipped
entry is resolved, so that the skip-ahead logic stays off the in-order path.
Skipped entries then resolve one per clock, up to 255 of them.

14.5 Round Trip and Overdraw Bounds
-----------------------------------

The bounds below are exact for an all-alpha-tested stream of alternating
parity at one quad per clock, whose every result transfers RT clocks after
its pass/kill transfer (RT is the round trip of Section 10.5). N is the
queue depth, and T is the distance in quads at which the stream comes back
to a store word.

Quad k is taken at edge k. It enters HZ at edge k+1, reads at edge k+3, takes
its entry at edge k+5 and transfers its pass/kill at edge k+6, so its result
transfers at edge R = k+6+RT. A result for the head that finds a write slot
free is applied at edge R and its entry is granted again at that edge.
The commit write then asks for its bank in the clock after R, in which the
HR quad is quad k+4+RT. With alternating parity that quad reads the same
bank when RT is even, and the read goes first (Section 3.2). The write waits
one clock in its write slot, and the next result is applied at its transfer
beside it. When RT is odd, the write is taken at once. With d = 0 for an odd
and d = 1 for an even RT, the entry of quad k is freed at edge R, its tag
valid bit falls at edge R+1, and the macro takes its commit write at edge
R+d+1.

Queue bound. Quad k+N takes the entry of quad k at edge k+N+5, so the rate
holds while k+6+RT is at most k+N+5, that is RT+1 at most N. An entry lives
RT+1 clocks at every round trip. At N = 256 this allows every RT up to 255,
so one quad per clock holds up to a round trip of N-1 = 255 clocks. The bound
applies to a stream that comes back to no store word before that word's
commit write is taken.

Overdraw bound. A tile has 256 quad addresses, so fully covered overdraw of
one tile comes back to every word after T = 256 quads. Quad k+T enters HZ at
edge k+T+1, and rule 3 and rule 5 hold it while the entry of quad k is valid
or its commit write has not been taken. It passes HZ without a replay when
k+7+RT+d is at most k+T+1, that is RT at most T-6-d. That allows every odd
RT up to 249 and every even RT up to 248, so fully covered overdraw of one
tile holds one quad per clock up to a round trip of T-7 = 249 clocks. The
bound follows from the hazard rule and the tile size, not from the queue
depth.

The table below works the quads k and k+256 through both sides of the
overdraw bound, with E the edge at which quad k is taken.

=======  ================================================  ================================================
Edge     RT = 249                                          RT = 250
=======  ================================================  ================================================
E        quad k taken                                      quad k taken
E+1      HZ                                                HZ
E+2      HR, read issued                                   HR, read issued
E+5      entry allocated, enters TS                        entry allocated, enters TS
E+6      pass/kill transfer                                pass/kill transfer
E+255    result transfer, entry freed and granted again    \-
E+256    commit write taken, quad k+253 read the other     result transfer, entry freed and granted
         bank, tag valid bit falls, quad k+256 taken       again, quad k+256 taken, write refused
                                                           for the read of quad k+254
E+257    quad k+256 enters HZ, no hit                      tag valid bit falls, quad k+256 enters HZ
                                                           and hits the write slot's claim
E+258    quad k+256 in HR, read issued                     commit write taken, stall registered,
                                                           quad k+256 replays
E+259    read taken, three clocks after the write          quad k+256 enters HZ again, no hit
E+260    \-                                                HR, read issued
E+261    \-                                                read taken, two clocks later than at RT = 249
=======  ================================================  ================================================

At RT = 250 the word is written at edge R+2 and held in the hazard compare
by the write slot's claim after the tag's valid bit has fallen.

The same derivation at the release 1.0 depth gives a queue bound of 127
clocks, and an overdraw bound of T-7 clocks for a stream that comes back to
its words after T quads.

Tile change. Two tile buffers exist, and a swap costs about the round trip
plus 265 clocks (Section 6). Tile n+1 starts without a stall when tile n
holds at least RT+265 quads, or RT+266 at an even RT, because the macro
takes the tile's last commit write a clock later there. That is 514 quads at a round trip of 249 and
520 at 255. A tile of 256 quads without overdraw therefore waits about
RT+9 clocks at its start (Section 10.6). The 265 clocks are the figure of
release 1.0, since the store and the tile port do not change.

14.6 Floorplan
--------------

The core is a rectangle 1.5 times as wide as it is high, sized at the first
synthesis of ``dwu_q256`` so that cells and macros fill 54% of it
(Section 14.8). Data flows from west to east, and the pin groups keep their
edges and their order along each edge (Section 8.1).

The eight store macros stand in the east as two columns of four, pins facing
west, as in Section 8. The eight queue macros stand west of the store columns
as two rows of two back-to-back pairs. Bank 0 lies against the north edge and
bank 1 directly south of it, with pin channels of at least 17.5 um beside
the pairs as in release 1.0. Each row is then 2 x 16.9 um of pairs and
three 17.5 um channels, about 86 um wide and 33.6 um high. One row of four
pairs would leave channels of about 8 um at this width and put 24 mW of
queue macros into one band of the release 1.0 height (DWU Design Review,
DQ-2 and DQ-3).

The combiner result pins stand on the north edge over the channel between
the bank 0 pairs, and the commit stage stands below them in that channel.
The tag array is one compact block between the hazard register and the test
pipeline. Port registers stand within a few microns of their pins. The
derivative has its own pin order, with two more pins than ``dwu`` (the
eighth bit of ``pk_entry`` and of ``cr_entry``).

14.7 Budgets at SS (Estimate)
-----------------------------

The updated kit keeps no four-input NAND or NOR at a legal drive, so the
widest gate of the hazard compare has three inputs. The table below counts
the levels of the compare at 256 entries.

==========================================  ======
Step                                        Levels
==========================================  ======
Fanout of 11 bits to about 265 compares     4
XNOR, then AND of 11 bits                   4
OR of about 265 hits into one bit           6
Total                                       14
==========================================  ======

At about 45 ps per level and 15% for the kit update the compare takes about
725 ps. The clock leaves 1000 ps less 30 ps of uncertainty, about 60 ps of
clock-to-output, about 30 ps of setup and 5% OCV on the path, about 845 ps,
so the margin is about 120 ps.

The budgets of the other paths and of the clock and supply are given in the
table below.

=============================  ==============================================  ===================
Item                           Budget                                          Limit
=============================  ==============================================  ===================
In-order result path           ``cr_entry`` to head compare and release, with  clock period
                               no entry decode or bank select of 256 entries
Clock tree to 16 macros        about 280 ps insertion, about 52 ps skew        350 ps, 80 ps
IR drop at the queue band      estimated at the band before the grid is drawn  2.5% per rail
=============================  ==============================================  ===================

The worst setup path of the ECO level runs from ``cr_entry`` to the head
pointer at +26.6 ps (R09). At 256 entries the entry decode gains a bit and a
bank select, on cells that the kit update has slowed, so the in-order path is
planned first and kept free of the full entry decode. The clock estimate
scales the insertion delay of 232 ps and the skew of 44 ps at SS (R10) by the
wider core and one more buffer level. The queue band carries 24 mW of the
specification's macro estimate over about 86 x 71 um, against 12 mW over
about 86 x 34 um in release 1.0, whose worst drop of 1.76% is at a queue
macro (R10), so the band's density stays close to that of release 1.0.
Before the grid was drawn, the drop at the queue band was estimated from that
of release 1.0, 12.3 mV at a queue macro that draws 8.5 mW, since the drop
is local to each macro's supply point below the M9 straps and the band keeps
its density. The estimate was about 1.8% at a queue macro of bank 0. The
sign-off check measured 1.99% on VSS at queue macro 2 of bank 0 (R13).

14.8 Size and Outline (Estimate)
--------------------------------

The count below scales the synthesis of release 1.0 (28,154 cells and 7,858
flops, R10). Each further entry adds about 54 cells: 14 tag flops, a clock
gate, about 20 cells of compare and reduction, and about 19 cells of the
head-tag multiplexer and the entry decodes. Synthesis on the updated kit
then adds about 20%, as the kit update added 19% to the placed instances of
release 1.0 (R06 to R09) and about 20% to its cell area (R07). The table
below gives the estimate.

=========================================  ==================
Figure                                     Estimate
=========================================  ==================
Synthesized cells                          about 42,000
Flops                                      about 9,650
Standard-cell area, synthesized            about 5,700 um2
Macro area (8 x 361 + 8 x 281 um2)         5,136 um2
Core at 54%                                about 20,100 um2
Core outline at 1.5:1                      about 174 x 116 um
=========================================  ==================

The first synthesis of ``dwu_q256`` on the updated kit (R11) replaces these
estimates. The table below sets them side by side. The area of the
standard cells is taken with every flop at the area of its scan twin, as the
floorplan counts it, and the macro area is that of the abstracts.

=========================================  ==================  ==================
Figure                                     Estimate            R11, first RTL
=========================================  ==================  ==================
Synthesized cells                          about 42,000        38,708
Flops                                      about 9,650         9,665
Clock gates                                256                 256
Standard-cell area, synthesized            about 5,700 um2     5,951 um2
Standard-cell area, flops as scan twins                        6,656 um2
Macro area (8 x 361 + 8 x 281 um2)         5,136 um2           5,136 um2
Core at 54%                                about 20,100 um2    21,852 um2
Core outline at 1.5:1                      about 174 x 116 um  181.062 x 120.690 um
=========================================  ==================  ==================

The cell count came out 8% under the estimate and the area 4% over it,
because the tag compare maps to fewer and larger cells than the scaling of
release 1.0 assumed. The outline is sized from the first RTL, as for release
1.0, and the core of 181.062 x 120.690 um is kept for every later change of
the RTL. The RTL that followed (R11, second synthesis) has 38,944 cells and
9,717 flops in the same core.

14.9 RTL Freeze of dwu_q256
---------------------------

The RTL of ``dwu_q256`` is frozen at commit 3c713ef, the last change of the
RTL, which copied the hazard compare key and registered the head's
successor. The first complete sign-off run on the routed layout of that RTL
(R12) passed the bench, coverage (100% of lines, 99.7% of branches), mutants,
gate-level simulation, equivalence, crossings, structure, power, IR drop and
slack in both modes at SS, TT and FF, so no report called for another RTL
change.

From the freeze on, the derivative keeps the core of 181.062 x 120.690 um
that its first synthesis set (R11), inside a die of 185.382 x 125.010 um
(23,175 um2), which its sign-off configuration holds as a goal. An RTL change
at this level needs a reason from a report, a review finding or a failing
test, recorded with the change.

14.10 Results
-------------

The worst setup path of ``dwu_q256`` runs from ``cr_entry`` through the
compare with the head to the read address of a queue macro, and every other
path has at least +26 ps at SS (R13). The flow repeats exactly, so the
+7.5 ps of that path holds for every rebuild of the same commit, but the
margin is thin.

15. Release 1.1
===============

Release 1.1 is commit caabadf. One ``make signoff`` with the release bars on
a clean checkout of it, with an empty build folder, built ``dwu``,
``dwu_eco`` and ``dwu_q256`` to GDS and their hand-off views, and the
sign-off command gave SIGNOFF PASS at all three levels with every own check
passing (run R14). The netlists and databases of ``dwu`` and ``dwu_eco``
are those of release 1.0, byte for byte, and the ``dwu`` netlist is proved
equal to the RTL of release 1.0. The RTL of ``dwu_q256`` is that of its
freeze (Section 14.9).

16. Functional ECO dwu_q256_eco
===============================

16.1 Design
-----------

``dwu_q256_eco`` is ``dwu_q256`` with two changes made on its routed and
signed-off database of release 1.1: the identifier register reports the
queue depth (Interface Specification, Section 8.3), and spare-cell clusters
stand over the core for later fixes in metal. The placement, clock tree,
pins and wires of release 1.1 are kept, and only the patch, the spare cells
and the nets that they touch change. The views keep the cell name
``dwu_q256``, so the ECO replaces the derivative in the chip as ``dwu_eco``
replaces ``dwu``.

The released levels stay as released. Their RTL, bench, model, constraints
and scripts are not changed, and make still builds their netlists and
databases of release 1.1 byte for byte. The change of the new level is a set
of patches in ``eco/dwu_q256_eco`` (RTL, bench and model), which make
applies without fuzz to a copy of the sources in ``build/dwu_q256_eco/src``.
The level's design description, ``designs/dwu_q256_eco.json``, names that
copy. Nothing of the new level is written under ``build/dwu_q256``.

16.2 Identifier
---------------

The identifier takes the queue depth in bits 7:4 as 128 << value, so the
derivative reads 0x44570110 and a 128-entry build of the same RTL would
read the released 0x44570100. Only bit 4 of ``rg_out_data`` changes, in a
ring read of address 0x00. The bench and the model compute the value from
their own depth in the same way. No mutant of the sign-off draw touches the
identifier, which its own bench bad case covers (``make eco-bench-bad``).

16.3 ECO Method
---------------

The ECO is scripted as the stages in the table below. Each stage reads the
database of the one before it and saves its own under
``build/dwu_q256_eco``, and each runs at a fixed 8 layout threads, so the
ECO repeats exactly.

==========  =====================================================================
Stage       Work
==========  =====================================================================
synthesis   the patched copy, with the settings of ``dwu_q256``: the ECO's
            reference netlist
compare     the reference against the derivative's synthesized netlist,
            register by register
patch       the smallest set of cells that makes the start database compute the
            reference at the changed registers, placed with every start cell
            locked, and the gates that it leaves dead removed
spares      the spare-cell clusters (Section 16.5), with every start cell locked
route       global and detailed routing of the touched nets only
repair      setup by threshold swaps in place, hold by new buffers in free
            sites, touched nets routed again
finish      fill, final database, netlist and GDS
==========  =====================================================================

No tool computes a functional patch. The compare stage proves the two
synthesized netlists equal at every compare point once the data inputs of
the declared registers are cut, and different at each declared register
(``eco/dwu_q256_eco/changed_registers.txt``). The patch stage simulates the
start netlist and the reference on the same random words, with registers,
macros and ports as shared leaves, since registers keep their names through
layout while gates and nets do not. It tries two patches for each changed
register and keeps the smaller: one two-input gate that joins the register's
present data net with an existing net, and a copy of the reference's cone
cut at the nets that the start netlist already computes. Sign-off's
equivalence check then proves the result equal to the reference. The
compare runs once with the declared registers cut and once for each
declared register, because the equivalence checker names only the first
difference that it finds.

16.4 Frozen Rules
-----------------

The sign-off configuration of the level keeps, from the finished database
of ``dwu_q256``, the ports, pin shapes, pin order, outline, clock tree and
placement. Its exceptions name the gates that the patch removes, by their
full names, and the spare flops by their prefix ``spare_flop_``, since the
clock-tree comparison counts them as new sinks. New cells are named nowhere,
because neither comparison sees them. The identifier patch leaves no gate
dead, so only the spare flops are excepted. No start cell moves: a timing fix
changes a cell's threshold voltage within its footprint, and new buffers go
into free sites. The macros keep their released places, which the project's
macro check compares with the start database.

16.5 Spare Cells
----------------

The spare cells stand in 35 clusters on a grid of 7 columns by 5 rows over
the core, about 25.9 um by 24.1 um apart, so that every site of the rows lies
within about 20 um of a cluster's centre. A grid point that falls on a macro
or its halo moves to the nearest rows, by 10.3 um at most. Each cluster
holds the 13 cells in the table below, which serve the fixes that a metal
change most often needs. The kit has no two-input multiplexer in any
threshold voltage, so an AO22 and one of the inverters stand in for one.

================================  =======================  =====
Kind                              Cell                     Count
================================  =======================  =====
inverter                          INVx1_ASAP7_75t_R        2
inverter                          INVx2_ASAP7_75t_R        1
buffer                            BUFx2_ASAP7_75t_R        1
buffer                            BUFx4_ASAP7_75t_R        1
NAND                              NAND2x1_ASAP7_75t_R      1
NOR                               NOR2x1_ASAP7_75t_R       1
AND-OR-invert                     AOI21x1_ASAP7_75t_R      1
OR-AND-invert                     OAI21x1_ASAP7_75t_R      1
AND-OR                            AO22x1_ASAP7_75t_R       1
flop, asynchronous set and reset  DFFASRHQNx1_ASAP7_75t_L  1
tie low                           TIELOx1_ASAP7_75t_R      1
tie high                          TIEHIx1_ASAP7_75t_R      1
================================  =======================  =====

That is 455 cells, 0.96% of the 47,151 instances of the start database.
The gates and ties are RVT, because a spare only leaks until a fix takes it,
and the flop is LVT like every other flop of the block. No cell is withdrawn
by the kit update. Every input is tied to the cluster's own tie cells, low
but for the flop's set input, so the flop is held in reset with its clock
low; outputs are open, and every spare is marked dont_touch. The spare flops
join no scan chain and no clock tree. Cells are named
``spare_x<column>y<row>_<kind><n>`` and the flops
``spare_flop_x<column>y<row>``. The clusters are legalized into free sites
while every start cell is locked, so no start cell moves. The spare-cell
check measures the count, the mix, the ties and the greatest distance from
any site of the rows to a cluster on the routed database, and fails on a
copy without one cluster.

16.6 Repair
-----------

Release 1.1 holds the setup-critical path and the least hold slack at the
same pins, the read addresses of the queue macros, which the combiner's
``cr_entry`` reaches through the compare with the head and a hold buffer.
The repair stage therefore works in two steps on the extracted routed
database at SS and FF, with every start cell in its place:

1. Hold is repaired with new buffers at the ends that miss a margin of
   8 ps, the margin of the kit-update ECO, since rerouting and extraction
   move hold at the queue macros by a few picoseconds. Padding every end
   near the margin instead took about a thousand buffers in a trial.
2. Setup is repaired by threshold swaps within each cell's footprint along
   the paths under 20 ps at SS, RVT to LVT and LVT to SLVT. A swap stays
   only if it gains setup through the cell and leaves the hold of the paths
   through it above 8 ps, or above what they had.

New buffers are legalized into free sites with every start cell locked, and
only the nets whose pins changed are routed again.

16.7 Metal-Only Stage
---------------------

A later logic fix uses the spare cells through the metal-only stage,
``eco/dwu_q256_eco/metal.tcl``. It reads a database and a patch description,
one line for each spare pin that joins a net (``join INSTANCE/PIN NET``) or
leaves one (``leave INSTANCE/PIN``), moves those pins, takes them off their
tie cells, and routes only the nets whose pins changed. No cell is added,
moved, removed or resized, and fill stays, so only wires and vias change.
The stage writes the DEF, the netlist without fill and taps, and the GDS.

The stage is tried on a scratch copy of the final ``dwu_q256_eco`` database
with the patch description ``eco/dwu_q256_eco/metal_trial.txt``, which
routes the data input of the ring register ``state_stencil[0][11]`` through
the two INVx1 spares of cluster x7y1 and changes no function. The trial has
its own sign-off configuration, ``signoff/dwu_q256_eco_metal.toml``, whose
frozen rules start from the final ``dwu_q256_eco`` database and keep the
base layers, with no exception. ``make metal-trial LEVEL=dwu_q256_eco`` runs
the frozen, equivalence, routing, DRC, LVS and slack checks on it, and
``make metal-trial-bad LEVEL=dwu_q256_eco`` runs them on a trial that also
moves a spare cell, which must fail in frozen. The trial is not released.

16.8 Results and Limits
-----------------------

The repair stage gained 20 ps on the worst path of ``dwu_q256``
(Section 14.10) by threshold swaps in place. The worst setup path of the
level now runs from ``cr_entry`` to the head's successor register, with
+28.0 ps at SS (R16).

The spare-cell check measures the distance from a site to each cluster's
centre, not to the cluster's nearest cell. The metal trial (R17) depends on
the names of one net and one register in the final database.

17. Release 1.2
===============

Release 1.2 is commit ef82c9a. One ``make signoff`` with the release bars on
a clean checkout of it, with an empty build folder, built ``dwu``,
``dwu_eco``, ``dwu_q256`` and ``dwu_q256_eco`` to GDS and their hand-off
views, and the sign-off command gave SIGNOFF PASS at all four levels with
every own check passing (run R18). The netlists and databases of ``dwu``,
``dwu_eco`` and ``dwu_q256`` are those of release 1.1, byte for byte, and
the ECO built the final database of R16 again, byte for byte.

18. Speed Grade dwu_q256_1g2
============================

18.1 Design
-----------

``dwu_q256_1g2`` is the function of ``dwu_q256_eco`` closed at a core clock
of 1.2 GHz, for a GPU part whose shader core runs at that clock and needs
4.8 Gpixel/s from the DWU at one quad per clock. It has the 256-entry queue,
the identifier 0x44570110, the ports and the ring slave of ``dwu_q256_eco``,
and is built again from its RTL on the updated kit of Section 9. The outline,
the pins and the pin order are those of ``dwu_q256``, so the part's floorplan
takes the grade where it takes ``dwu_q256``, and the views keep the cell name
``dwu_q256``.

The level is built from a copy of the sources in ``build/dwu_q256_1g2/src``.
Make applies the identifier patches of ``eco/dwu_q256_eco`` to it, and then
the grade's own RTL patches in ``grade/dwu_q256_1g2``, each without fuzz.
The design description ``designs/dwu_q256_1g2.json`` names that copy, and
the bench, its case files and the identifier's bench patch are those of
``dwu_q256_eco``. The released levels keep their RTL, constraints, scripts
and settings, and build the netlists and databases of release 1.2 byte for
byte. Every setting that the grade needs is an entry of its own in the
level tables of ``flow/settings.tcl`` or a rule of its own level in the
Makefile.

18.2 Clocks and Budgets
-----------------------

Every target of the requirements holds with the core clock at 833 ps. The
neighbour budgets stay the times that the requirements give, because the
neighbours' launch and the flight across the shader core do not shrink with
the core period. The table below gives the targets that change or bind
hardest, and the time that each budget leaves inside the block.

===============================  ==============  ================  ==================
Target                           1.0 GHz         ``dwu_q256_1g2``  Left in the block
===============================  ==============  ================  ==================
Core clock period                1000 ps         833 ps
Uncertainty, setup and hold      30 and 8 ps     30 and 8 ps
Quad input, in                   400 ps          400 ps            403 ps
Combiner result, in              550 ps          550 ps            253 ps
Tile port, in and out            450 ps          450 ps            353 ps
Pass/kill out, ``pk_ready`` in   500 ps          500 ps            303 ps
Ring and shift ports             4 ns            4 ns              at 100 MHz
Insertion delay and skew of clk  350 and 80 ps   350 and 80 ps
Port registers' clock arrival    50 ps           41 ps             of the mean
SLVT share                       32%             32%               no SLVT sequential
Macro power for IR drop          2.0 and 3.0 mW  2.4 and 3.6 mW    store and queue
Static IR drop                   2.5%            2.5%              per rail
===============================  ==============  ================  ==================

The ring clock, the scan shift mode at 100 MHz on 12 chains, the modes and
the resets are those of ``dwu_q256``. The functional constraints of the
grade are ``constraints/dwu_q256_1g2_func.sdc``, which differ from those of
the released levels in the clock period and the asynchronous bounds of
Section 18.3. Shift mode keeps ``constraints/dwu_shift.sdc``.

18.3 Asynchronous Bounds
------------------------

Each asynchronous bound (``set_max_delay -ignore_clock_latency``) is set
again from the faster clock, as the table below gives.

========================================  =======  =========================================================
Path                                      Bound    Reason
========================================  =======  =========================================================
``rg_clk`` to ``clk`` registers           833 ps   the two-stage synchronizer loads the held data one core
                                                   period after the toggle arrives, so data and toggle must
                                                   arrive within one core period
``clk`` to ``rg_clk`` registers           833 ps   the snapshot and the resend request are held until the
                                                   ring has taken them, and are bounded as the other way
``scan_in`` and ``scan_out`` ports        833 ps   idle in functional mode, bounded to one core period
``rst_n`` assertion                       833 ps   see below
========================================  =======  =========================================================

The assertion of ``rst_n`` lowers every port valid and ready at once, and
reaches the core registers through the asynchronous clear of the reset
synchronizer (Section 7.2). A neighbour samples a handshake at the edges of
its own clock, which the shared insertion figure aligns with the block's.
The bound makes every effect of the assertion, on the core registers and on
each handshake as the neighbour's register sees it, complete within one core
period, so that from the second core edge after the assertion the block's
logic and its neighbours agree that it is in reset, as at the 1.0 GHz
levels. A longer figure would let a neighbour take a transfer at that edge
from a block whose logic has already been reset, so the bound stays at one
core period. For ``rst_n`` to ``cr_ready`` the bound less the output delay
of 550 ps leaves 283 ps for about 160 um from the south edge to the north
edge. The path therefore runs as a buffered trunk, whose buffers the
placement repair sets between the pins and whose wires the timing-driven
router takes to the upper signal layers, as Section 18.7 gives.

18.4 RTL Changes
----------------

At 1.0 GHz the worst path of ``dwu_q256``, from ``cr_entry`` through the
compare with the head to the read address of a queue macro, had +5.7 ps at
SS, with every cell SLVT. At 833 ps with the same 550 ps of input delay it
would end near -160 ps, and the kill bits and ``pk_ready`` reached several
hundred flops through the merge and the pass/kill FIFO. The RTL changes below
take these paths apart. Each is a patch in ``grade/dwu_q256_1g2``. Every
change but the read rule of Section 18.4.7 keeps every port of the block
cycle for cycle as in ``dwu_q256_eco``, and the read rule keeps the function,
the round trip of 255 clocks, the latency of 6 clocks, every rate goal and
the valid/ready protocol. The table below lists the patches.

=====================  ==================  ==============================================================
Patch                  Unit                Change
=====================  ==================  ==============================================================
``commit.patch``       ``dwu_commit``      head prefetch from flops, write stage with the whole entry and
                                           the survivor mask, merge after the stage, slot valid bits set
                                           through one flop, entry counts one step late, slot order from
                                           the head of the last clock, queue read from flops
``pass_kill.patch``    ``dwu_pass_kill``   FIFO next state for both outcomes of ``pk_ready`` and of a head
                                           release, landing pointer one clock late
``hazard.patch``       ``dwu_hazard``      head, successor and tail pointers one clock late, full flag out,
                                           head view in flops, results applied to the tags one clock
                                           late, searches from a one-hot head
``top.patch``          ``dwu``             full flag and head release to the pass/kill FIFO in place of
                                           the grant
=====================  ==================  ==============================================================

18.4.1 Head Prefetch
^^^^^^^^^^^^^^^^^^^^

The commit reads the head entry once it is installed and, in the clock of a
release, the next entry, and it keeps the head's data in 256 flops after the
clock that follows their read, because the scan reads the queue in the
clocks that the head leaves free (Section 3.4). In ``dwu_q256_eco`` a direct
release chooses the read, so the read address and read enables of the queue
macros follow ``cr_entry`` within the clock. In the grade they come from
flops only: the releases known from flops (the skip, resolve, held-release
and hole terms of Section 3.4) choose first, and a contested read goes to
the head's successor whether or not the result comes (Section 18.4.7). The
flag ``loaded`` keeps its equation, so a result is applied directly in the
same clocks as before. A read that neither the head nor the scan takes in
the next clock is not used. An entry is read only while its valid bit is
set, and its install writes the data at or before the edge that sets the
bit, so the data read are those written. The entry is freed in the same
clock as before, and its lifetime stays the round trip plus one clock
(Section 10.5).

18.4.2 Merge After the Write Stage
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In ``dwu_q256_eco`` the kill bits select each pixel's new or test-time value
before the write stage, so ``cr_kill`` reaches 128 data flops of each slot.
In the grade a slot holds the whole entry (256 bits) and the four survivor
bits, and the merge follows the stage. The slot's valid bit, buffer,
address and words are loaded in the same clocks and with the same values as
before, and the store sees the same write data in the same clock, so the
claims that the hazard compare reads are unchanged. ``cr_kill`` now reaches
only the survivor and word flops and the push of the slot.

18.4.3 Pass/Kill FIFO
^^^^^^^^^^^^^^^^^^^^^

The next state of the answer FIFO (slots, count and ``pk_valid``) is formed
twice, once for a transfer and once without, and ``pk_ready`` with the head's
ready bit only selects between them. The ready bits, ``pk_valid`` and the
registered grant are formed once more for each outcome of a head release,
from ``alloc_request`` and the hazard unit's full flag, since a full queue
grants only with a release. The release selects last, so it passes one
multiplexer to these flops. The function is that of ``dwu_q256_eco``.

18.4.4 Pointers One Clock Late
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A release of the head and an allocation grant follow ``cr_entry`` within the
clock. In ``dwu_q256_eco`` they advance the head pointer, its successor, the
tail pointer and the landing allocation pointer at the edge that ends the
clock. In the grade each of these pointers is held as two flops, its value
before the last step and the value one entry or slot on, and the release or
grant of the last clock, registered in one flop, selects between them. In
every clock the selected value equals the pointer of ``dwu_q256_eco``: at
reset both are 0 (the successor 1), a clock without a step keeps the value,
and a clock with a step selects the value one on, while both flops load from
the selected value and its successor. The pointer flops therefore load from
flops, and ``cr_entry`` reaches only the single flop of each step, the full
flag, the ready bits of the answer FIFO and the commit's own flags.

18.4.5 Slot Valid Bits
^^^^^^^^^^^^^^^^^^^^^^

A push sets the valid bit of the first free write slot. In the grade the
push is registered in one flop (``pushed``), beside the slot that it fills
(``slot_pushed``), and the valid bits are the kept bits (``slot_kept``) and
that slot while ``pushed`` is set. The valid bits equal those of
``dwu_q256_eco`` in every clock, and the direct release drives two flops of
the write slots (``pushed`` and ``front_valid``) in place of nine.

18.4.6 Write Hold
^^^^^^^^^^^^^^^^^

The write hold of Section 29 brings its own late paths, and the grade times
them apart. The front write slot is chosen for both values of the RD quad's
bank term, which comes from the lanes, and that term selects last. A free
landing slot loads the result fields in every clock, so that a landing
drives only its valid bit and the tail pointer, and an assertion checks that
no quad lands on a full ring. With no slot waiting, whether the head can push
is judged with the room taken as given, which is exact because a free slot
is then certain, and an assertion compares it with the full term. The scan's
merge moves after the write stage with the others.

18.4.7 Commit Order and Read Rule
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The commit order of Section 30 brought the combiner result pins back onto
the queue read address and onto searches over all 256 entries: at 833 ps
the grade missed setup by 205.6 ps at global route (run R53). The grade takes
these paths apart as follows.

* The tags of the head, its successor and the entry after it are seen
  through flops loaded one clock ahead, and a release on the ``cr_`` pins
  only chooses between two such views. The updates of the last edge to these
  entries (an install, a result applied in place, a release, a scanned
  write) are applied after the flops from registers of their own. Only the
  entry two past the successor is read from the tag array, from a pointer
  flop of its own.
* A result applied in place reaches its entry's tag one clock late, from
  registers. The hazard compare takes the pending change: that entry alone
  is judged apart and hits only on a word that keeps a candidate. The head
  view and the searches take it too.
* The scan and the in-place search start from flops. The head before the
  last release is kept as one bit per entry, each search leaves out the
  entries that either possible head leaves out, and the release chooses
  last between the two results.
* The write slots' order and due-bank tests compare with the head of the
  last clock and whether it moved, the slot counts of each bank come from
  flops, and the entry counts are held as the value before the last step
  and the value one on.
* The queue read address and enables come from flops. Where the head
  awaits its result with its successor installed and the scan has found a
  held write, the read is contested: the grade reads the successor whether
  or not the result comes, and the scan reads in a later clock.
  ``dwu_q256_eco`` gives that read to the scan when no result releases the
  head.

The read rule is the grade's own. With the choice on the ``cr_`` pins, the
path from ``cr_valid`` to a queue macro's read address had at most 155 ps at
SS for setup and needed at least 83 ps at FF for the macro's 50 ps hold
under the minimum budget of 0 ps, and its cells are 2.5 to 2.8 times slower
at SS than at FF; after the repair stage it missed setup by 33.4 ps and hold
by 15.5 ps (run R55). Under the read rule a held write that the scan has
found can be written later than in ``dwu_q256_eco``, so the grade's ports
can differ from those of ``dwu_q256_eco`` in the clocks after such a wait.
The answers and the stored values are those of the function, which the bench
checks, and every rate goal holds (run R55). On streams whose immediate quads
come back to their words within the round trip, which stall at any level
under the hazard rule, held writes wait longer at the grade, and the grade
runs slower than ``dwu_q256_eco``: one such stream at 249 clocks, with the
kinds drawn per quad and 16 immediate words per bank, ran at 241 against 634
quads per kiloclock (run R55). The lockstep check compares the
grade with a copy of ``dwu_q256_eco`` that has this read rule alone
(``grade/dwu_q256_1g2/reference/read_rule.patch``), and the pipeline model
lets the scan wait in any clock (Protocol Models, Section 3).

18.5 Synthesis Budgets
----------------------

Synthesis sees the clock ideal and the wires estimated. It counts a port
delay on a real clock from the clock's source, so that an input gains the
depth of the tree that it estimates, about 180 ps here, and an output loses
it; the functional constraints count from the registers' mean arrival, which
synthesis does not know. The grade is therefore synthesized with a second
SDC, ``constraints/dwu_q256_1g2_synth.sdc``, read after the functional
constraints, which gives every port budget again on a virtual clock of
833 ps, from which synthesis counts at the registers' edge. The combiner
result inputs are timed there 50 ps later than their budget of 550 ps: the
derates take about 30 ps between the late arrival at the port's reference
register and the early arrival at the capturing register or macro, and the
wires from the north pins about 20 ps. Layout and sign-off keep the budgets
of the requirements. With the margin on the real clock, as before run R55,
the combiner result paths started 451.5 ps after the registers' edge in
synthesis, and the tile port's load handshake was mapped as a ripple of
eight OR2 cells.

The low-power and three-buffer levels are synthesized with
``constraints/dwu_q256_lp_synth.sdc`` (Section 30.2), which times the
combiner result inputs at 630 ps on the real clock. Synthesis starts their
paths about 450 ps after the registers' edge, about 100 ps earlier than the
layout. Those levels give SIGNOFF PASS as built (run R54), and their SDC is
left as it is.
A margin of 120 ps mapped the compare into a longer chain, which missed by
58.8 ps at global route, so the margin stays at 80 ps.

18.6 Clock Tree and Late Input Registers
----------------------------------------

The tree of ``clk`` is built as at ``dwu_q256`` (Section 14.6), with the
macro clock pins on the register tree. The registers that a combiner result
reaches within the clock (the release and grant flops of Section 18.4) stand
on early leaves of the tree, while the port budgets count from the mean
arrival of the clock at the registers. Behind the tree, in up to three
rounds, each such register that misses setup at SS and stands no more than
45 ps after the mean arrival gets one more leaf buffer (BUFx4, LVT) on its
own net, which moves it by about 30 ps. The repair stage on the routed
database swaps such a buffer to its RVT twin, in the same footprint and
without new wire, where a register still lacks 10 ps of setup, if the
register gains setup, stays within 75 ps of the mean arrival in the flow's
estimate and the hold of its neighbours on the buffer stays above the
margin.

The registers behind two buffers stand about 60 ps after the mean, beyond
the sign-off bar of 5% of the period (41.65 ps) for port registers. They
are clocked apart on purpose, for the input budget of the ``cr_`` pins, so the
grade's sign-off configuration lists every register behind these buffers as
an offset register, and the bar holds the other port registers. Their paths
onward had at least 28 ps of setup before the move, and the inputs' hold at
FF is repaired as for every register.

``dwu_q256`` and ``dwu_q256_lp`` take the same buffers with a band of 45 ps
instead of 75 ps (Section 29.2), so that their registers stay within the
50 ps of the mean arrival that port registers may keep at 1.0 GHz, and they
list no offset register.

18.7 Floorplan, Power Grid and Spare Cells
------------------------------------------

The grade keeps the outline, the macro places and orientations, the pin
channels and the pin order of ``dwu_q256`` (Sections 14.6 and 8.1). No late
path called for a macro move: the paths that remained after the RTL changes
run from the north pins into the commit stage, which stands in the pin
channel between the queue pairs below those pins.

At 1.2 GHz each queue macro draws about 10.2 mW (the estimate of 3.6 mW
and its Liberty power on the workload), against 8.5 mW at 1.0 GHz, and the
block's power rises by about the same fifth. The drop at the queue band is
local to each macro's supply path below the M9 straps, so it scales with the
macro's current, and the 1.99% of ``dwu_q256`` (VSS, queue macro 2) becomes
about 2.4% with the grid of ``dwu_q256``. Most of that drop lies in the V4
arrays to the macros' M4 bars, the M5 straps and the stacks to M8, because
the core grid crosses each queue macro with only one or two M5 pairs. The
grade therefore draws three M5 pairs over each queue macro at a pitch of
2.7 um, half the core pitch, centred on the macro and found from its outline,
in place of the core grid's pairs there. They take V4 arrays down to the
macro's bars and the five-row stacks of the core grid up to M8, and the core
grid's M6 straps are taken off the macros. M8 and M9, and with them the
supply pins, are those of ``dwu_q256``. The table below gives the drop of
trial routes of the grade with each grid, on the specification's macro
estimates.

=========================================  ===============================
Grid over the queue macros                 Worst static drop
=========================================  ===============================
Core grid, one or two M5 pairs a macro     2.38% (VSS, queue macro 2)
Two M5 pairs a macro at 5.4 um             2.01% (VSS, queue macro 0)
Three M5 pairs a macro at 2.7 um           1.28% (VDD, queue macro 1)
=========================================  ===============================

The grid takes 0.8% of the M5 tracks and frees 2.3% of the M6 tracks over
the macros, and the pin channel keeps its M6 between 51.0 and 61.9 um.

The spare cells take the cell mix of the plan of ``dwu_q256_eco`` (Section
16.5) on a grid of eight columns by five rows, 40 clusters of 13 cells, 520
cells (``grade/dwu_q256_1g2/spares.txt``). With the seven columns of that
plan a site at the north edge, between the clusters that stand off their
points beside the queue macros, lay 21.15 um from either at 80% placed
utilization (run R55). A stage of their own, ``flow/spares.tcl``, places
them between the clock tree and routing, in the free sites nearest each grid
point, and no other cell moves. Every input is tied to the cluster's own
tie cells, every output is open, and the flop is held in reset with its
clock pin low. The spares and their tie nets are dont_touch and the spares
are fixed in place, so the later repairs place their cells around them. The
spares come after scan stitching and the clock tree, so no spare flop is in
a chain or on the tree. The spare-cell check measures the count, the mix,
the ties and the greatest distance from any site to a cluster centre on the
finished database.

The ``rst_n`` trunk runs from the port buffer at the south edge to the
handshake gates of the west, north and east ports. The table below gives, on
the finished database of R32, the slack of the 833 ps bound to each
handshake and the routed length of the nets of that path, which the
timing-driven and resistance-aware router put on the upper signal layers
(``make trunk-report LEVEL=dwu_q256_1g2``).

================  ========  =========  ========  =====
Handshake         Slack     M2 and M3  M4 to M7  Upper
================  ========  =========  ========  =====
``qi_ready``      200.1 ps  25.1 um    133.2 um  84%
``pk_valid``      132.1 ps  12.3 um    144.6 um  92%
``cr_ready``      82.1 ps   12.5 um    150.7 um  92%
``tp_cmd_ready``  146.0 ps  9.6 um     182.7 um  95%
``tp_ld_ready``   119.5 ps  10.6 um    185.1 um  95%
``tp_st_valid``   140.5 ps  8.9 um     183.4 um  95%
================  ========  =========  ========  =====

18.8 Repair on the Routed Database
----------------------------------

The grade has a layout stage between routing and fill, ``flow/repair.tcl``,
which every 256-entry level laid out from its RTL shares. It reads the routed database, extracts it with the
scaled rules at SS and FF, and repairs on the extracted wires: slew and
load, setup with a margin of 10 ps (pins may be swapped and cones rebuilt
here), hold at FF in both modes with the margin of 4 ps and the write guard
of the queue macros, the late input registers of Section 18.6, and slew and
load once more after the hold buffers. Cells move only where a new or
resized cell needs room, and only the nets whose pins changed are routed
again. Fill, the final database, the netlist and the GDS then follow from
the repaired database. The spare cells stay as placed (Section 18.7).

18.9 Census and Results
-----------------------

The census of the DWU 1.2 GHz plan, Section 4, counts the endpoints under
0 ps and under -42 ps (5% of the period) at SS, by the start and end unit of
their worst path, on the placed database with ideal clocks and on the
clock-tree database, both with estimated wires and with scan flops, clock
gates, 5% OCV and uncertainty in (``make path-census LEVEL=dwu_q256_1g2``,
with ``CENSUS_STAGE=cts`` after the tree). The table below follows it
through the RTL changes (R19 to R23) and the closure (R24 to R32). Runs R25
to R29 have the placed netlist of R23.

======  =====================  ==============  =====================  ==============
Run     Placed, < 0 / < -42    Placed, worst   Tree, < 0 / < -42      Tree, worst
======  =====================  ==============  =====================  ==============
R19     326 / 69               -62.2 ps        444 / 242              -81.7 ps
R20     40 / 2                 -49.8 ps        64 / 35                -66.3 ps
R21     58 / 24                -68.8 ps        81 / 37                -99.8 ps
R23     8 / 0                  -19.3 ps        15 / 0                 -38.7 ps
R25     8 / 0                  -19.3 ps        9 / 0                  -13.6 ps
R27     12 / 1                 -42.5 ps        35 / 1                 -53.0 ps
R30     7 / 0                  -18.4 ps        31 / 0                 -27.5 ps
R31     0 / 0                  +4.5 ps         5 / 0                  -2.4 ps
R32     9 / 0                  -8.0 ps         32 / 0                 -13.3 ps
======  =====================  ==============  =====================  ==============

R19 is the RTL of ``dwu_q256_eco``, whose combiner-port classes held 433 of
the 444 endpoints under 0 ps after the tree: the queue read address from
``cr_entry`` (65, all under -42 ps), the merge from ``cr_kill`` (260) and
the pass/kill FIFO from ``pk_ready`` (68). From R23 on, every class is
within 5% of the period at placement, and what remains after the tree are
the grant and release flops behind ``cr_entry`` and the FIFO behind
``pk_ready``, which the clock-tree stage, the repair stage and the synthesis
margin close.

The sign-off command passed the finished database of R32 with SIGNOFF PASS
(``signoff run signoff/dwu_q256_1g2.toml --record``). The table below gives
its main figures and the own checks of the level on the same database.

=========================================  ===================================
Figure                                     R32
=========================================  ===================================
Setup slack, SS / TT / FF                  +9.7 / +75.4 / +109.6 ps
Hold slack, both modes, SS / TT / FF       +27.5 / +15.2 / +8.4 ps
Port registers' clock arrival, worst       36.9 ps from the mean (bar 41.65)
Insertion delay / skew of clk at SS        263.3 / 50.8 ps
Static IR drop, worst rail                 1.28% (9.0 mV, VDD, queue macro 1)
Power on the workload at 1.2 GHz           148.5 mW
Placed instances                           49,961
Utilization                                60.2%
SLVT share of instances                    8.2%, no SLVT sequential
Spare cells                                455, every site within 18.2 um
Router violations, DRC, LVS                0, 0, 0
=========================================  ===================================

The worst setup path at SS runs from ``cr_entry`` through the entry compare
and the grant into the ``pk_valid`` flop. Its margin rests on the synthesis
margin of Section 18.5 and on the extra leaf buffers of Section 18.6.

With the write hold and the commit order (Sections 29 and 30) and the
changes of Sections 18.4.7 and 18.5 the grade gave SIGNOFF PASS again in run
R56, on a clean clone of commit 251c546. The table below gives its main
figures, and every own check of the level passed on the same database.

=========================================  ===================================
Figure                                     R56
=========================================  ===================================
Setup slack, SS / TT / FF                  +2.3 / +76.3 / +113.3 ps
Hold slack, both modes, SS / TT / FF       +27.3 / +16.1 / +8.6 ps
Port registers' clock arrival, worst       7.7 ps from the mean, 25 listed
Insertion delay / skew of clk at SS        291.1 / 65.6 ps
Static IR drop, worst rail                 1.28% (9.0 mV, VDD, queue macro 1)
Power on the workload at 1.2 GHz           155.1 mW
Placed instances                           87,370
Utilization                                79.9%
SLVT share of instances                    9.2%, no SLVT sequential
Spare cells                                520, every site within 19.0 um
Router violations, DRC, LVS                0, 0, 0
=========================================  ===================================

The worst setup path at SS now runs from ``cr_entry`` through the entry
compare into the pass/kill FIFO's head flag, a listed offset register.

18.10 RTL Freeze of dwu_q256_1g2
--------------------------------

The grade's RTL is frozen at commit 52cdc13, the last change of its patches
in ``grade/dwu_q256_1g2``. Every later change of the grade was in synthesis,
layout or power grid, and the sign-off run of R32 passed the bench, the
coverage (100% of lines, 99.7% of branches) and the mutants (30 of 30, 17 of
20 control) on that RTL. A later RTL change at this level needs a reason
from a report, a review finding or a failing test, recorded with the
change. The patches changed after the freeze to carry the commit stage's
eight write slots (Section 26), and then by Sections 18.4.3 and 18.4.5,
because the direct release then missed setup at SS. They changed again to
carry the write hold and the commit order (Sections 29 and 30), and by
Section 18.4.7 at commit f0464a3, because the grade then missed setup by
205.6 ps at global route (run R53).

19. Release 1.3
===============

Release 1.3 is commit 9625d73. One ``make signoff`` with the release bars on
a clean checkout of it, with an empty build folder, built ``dwu``,
``dwu_eco``, ``dwu_q256``, ``dwu_q256_eco`` and ``dwu_q256_1g2`` to GDS and
their hand-off views, and the sign-off command gave SIGNOFF PASS at all five
levels with every own check passing (run R33). The netlists and databases of
the four released levels are those of release 1.2, byte for byte, and the
speed grade built the netlist and final database of R32 again, byte for
byte. The RTL of ``dwu_q256_1g2`` is that of its freeze (Section 18.10).

20. Low-Power Derivative dwu_q256_lp
====================================

20.1 Design
-----------

``dwu_q256_lp`` is the function of ``dwu_q256_eco`` at 1.0 GHz with the
clocks of its sixteen macros gated by bank and port. It has the 256-entry
queue, the identifier 0x44570110, the ports, the ring slave, the outline,
the pins, the pin order, the macro places and the power grid of
``dwu_q256``, and the spare-cell plan of ``dwu_q256_eco``, so the chip takes
it where it takes ``dwu_q256``, and its views keep the cell name
``dwu_q256``. Every target of Section 14 holds, and the workload power is
held to at most 100 mW, against 123.2 mW at ``dwu_q256_eco`` (run R16).

The level is built from a copy of the sources in ``build/dwu_q256_lp/src``.
Make applies the identifier patches of ``eco/dwu_q256_eco`` and then the
level's own patches in ``lowpower/dwu_q256_lp``, each without fuzz. The
bench, its case files and the identifier's bench patch are those of
``dwu_q256_eco``. The released levels keep their RTL, constraints, scripts
and settings, and every setting of the new level is an entry of its own in
the level tables of ``flow/settings.tcl`` or a rule of its level in the
Makefile.

20.2 Where the Power Goes
-------------------------

The sign-off run of ``dwu_q256_eco`` in release 1.3 (R33, the database of
R16) is split by group and by unit below, from its instance table
(``make power-split LEVEL=dwu_q256_eco``, run R34). Cells with names made
by synthesis are given the unit that their output cone reaches first, or
the unit of their fan-in. The clock network is every cell that only drives
nets reached from ``clk`` or ``rg_clk`` through buffers, inverters and
clock gates. The group totals equal the run's own figures.

==================  ========  ==========  =======  =============  ==========
Unit                Macros    Sequential  Clock    Combinational  Total (mW)
==================  ========  ==========  =======  =============  ==========
``u_defer_queue``   68.120    0.001       0        0.453          68.574
``u_store``         38.652    0.007       0        0.507          39.166
``u_hold_queue``    0         2.125       0        0.527          2.652
``u_pass_kill``     0         1.540       0        0.513          2.053
``u_hazard``        0         0.759       0.107    0.790          1.656
``u_tile_port``     0         1.098       0        0.120          1.218
``u_test_pipe``     0         0.909       0        0.218          1.127
``u_commit``        0         0.476       0        0.273          0.749
``u_config``        0         0.415       0        0              0.415
``u_ring``          0         0.056       0        0.002          0.058
clock tree          0         0           4.261    0              4.261
other units         \-        \-          \-       \-             1.262
Total               106.773   8.440       4.368    3.610          123.190
==================  ========  ==========  =======  =============  ==========

Leakage is 2.124 mW over all groups. Of the macros' 106.8 mW, 40 mW is the
specification's estimate (8 x 2.0 mW for the store, 8 x 3.0 mW for the
queue), and nearly all of the rest is clock energy in the macros' typical
Liberty views: each clock pin takes 1.345 pJ on every rising edge, 2.69 mW
at 1 GHz, whether the macro is accessed or not. The 24 clock pins (one per
store macro, ``wclk`` and ``rclk`` per queue macro) take 64.6 mW. No wide
register group reaches a share worth a gate of its own: the largest, the
hold queue's slots and HZ and HR registers, is 2.1 mW of sequential power,
and the tag array's registers already stand behind 256 gates. Only the
macro clocks are gated.

20.3 Measured Accesses and Duty
-------------------------------

The access rules of Sections 4.1, 4.2 and 6 allow all eight store clock
pins in one clock: the tile port overlaps a store beat on one bank of its
buffer with a clear beat on the other, while the rendering buffer reads one
bank and writes the other. The queue needs its install bank's write pins
and the prefetch bank's read pins, and both read banks where the head may
cross from entry 127 or 255. So in a clock of full traffic only the idle
queue bank is sure to stop, which alone leaves about 101.7 mW. The goal
therefore rests on the duty of the gates over the workload.

A module bound into the RTL of ``dwu_q256_eco`` records in every clock of
the bench's workload run which store bank and which queue bank and port
is accessed, and the value of each planned enable (Section 20.5), and a
script gives the duty over the whole run (7,706 clocks) and over the
bench's steady window (1,736 to 3,783 ns, 2,047 clocks), from the
``steady_start_ns`` and ``steady_end_ns`` figures of the same run
(``make gate-duty LEVEL=dwu_q256_eco``, run R34). The power column is the
enable duty times the gate's clock pins times 2.69 mW.

===================  ====  =============  ============  =======  ================  ===============  ==========
Gate                 Pins  Run, accessed  Run, enabled  Run, mW  Steady, accessed  Steady, enabled  Steady, mW
===================  ====  =============  ============  =======  ================  ===============  ==========
Store bank 0         2     40.1%          43.4%         2.34     60.4%             60.4%            3.25
Store bank 1         2     40.0%          40.0%         2.15     60.8%             60.8%            3.27
Store bank 2         2     40.5%          40.5%         2.18     61.6%             61.6%            3.31
Store bank 3         2     40.2%          40.2%         2.16     61.6%             61.6%            3.31
Queue write, bank 0  4     28.7%          28.7%         3.08     50.0%             50.0%            5.38
Queue write, bank 1  4     28.2%          28.2%         3.04     44.8%             44.8%            4.82
Queue read, bank 0   4     28.7%          31.4%         3.38     45.8%             48.1%            5.18
Queue read, bank 1   4     28.2%          30.9%         3.33     49.3%             51.9%            5.58
All gates            24                                 21.66                                       34.11
===================  ====  =============  ============  =======  ================  ===============  ==========

No access met a closed enable, in the workload run or in the other eleven
runs of the bench (``make gate-duty-runs``). The workload run has no
immediate store write, so that term of the store enable is judged only in
the other runs. The overlapped swap, with all eight store pins running,
takes 848 clocks of the whole run and 432 of the steady window, and in each
of them all four banks are accessed. The head may cross a queue bank in 38
clocks of the run. The worst 100 clocks (2,291 to 2,390) run 15.7 pins on
average, 42.2 mW. An enable for the queue read that also waits for a result
on the pins would save 0.4 mW over the run, and is not used (Section 20.5).

20.4 Expected Power
-------------------

With every macro on the free clock the 24 pins take 64.56 mW. Under the
planned enables they take 21.66 mW over the whole run and 34.11 mW over the
steady window, which saves 42.90 and 30.45 mW. The same analysis as
sign-off's, run by the project over the steady window of ``dwu_q256_eco``
(the steady-window power, ``signoff/dwu_q256_eco_steady.toml`` with only the
power check, run R34), gives 126.47 mW there, against 123.19 mW over the
whole run. The expected power of ``dwu_q256_lp`` is therefore about 80 mW on
the sign-off figure and about 96 mW over the steady window, before the
eight gates, their 24 pin buffers and the enable logic, which add well under
1 mW. The goal of 100 mW is within reach on the whole run without further
levers, and the steady window keeps about 4 mW of margin. These figures
rest on the macros' typical-only views and the specification's macro
estimates, so they are estimates.

The sign-off command's power analysis needs routed wires, so the project
estimates the power of a placed or clock-tree database with its own
analysis (``make place-power LEVEL=dwu_q256_lp``). The workload run dumps
the block's activity, the registers, clock gates and macro pins take it by
their RTL names, the gated macro clocks keep their gates' activity through
the tree, and the macro estimates are added. It was written after the
first full layout, and on that layout's databases it gives 78.7 mW placed
with ideal clocks and 82.9 mW after the tree (R37), beside 80.2 mW at
sign-off. The macros agree within 0.01 mW, the placed figure lacks the
clock tree's 4.2 mW, and both take about 2.6 mW more in the data paths,
whose activity is propagated through the logic rather than simulated.

20.5 Gate Map and Enable Rules
------------------------------

Each macro bank and port has one ``dwu_clock_gate`` (the kit's ICG, which
latches its enable while the clock is low). The store has one gate per
bank of two macros, and the queue one per port of each bank of four. Every
gate takes ``scan_en`` on its test enable, like the tag array's gates, so
shift mode clocks every macro as before. The table gives the gates and
their enables, with ``bank_of`` and the bank index of Section 4.1 and bit 7
of an entry as the queue bank.

=============================================  =======================  ==========================================================
Gate                                           Clocks                   Enable
=============================================  =======================  ==========================================================
``u_store.g_bank_gate[b].u_gate``              store macros 2b, 2b+1    tile read of bank b, or tile write of bank b, or a quad
                                                                        in HR with words on bank b, or a test write to bank b,
                                                                        or a commit request for bank b
``u_defer_queue.g_port_gate[b].u_write_gate``  ``wclk`` of 4b to 4b+3   an install to bank b
``u_defer_queue.g_port_gate[b].u_read_gate``   ``rclk`` of 4b to 4b+3   the head in bank b installed and not yet read, or the
                                                                        successor in bank b installed while the head is read,
                                                                        a result is held or the head is a hole, or the entry
                                                                        in bank b that the held-write scan has found
=============================================  =======================  ==========================================================

Each enable must hold in every clock in which the next edge accesses one of
the gate's macros, because a macro's state changes only at an edge with ce,
``wen`` or ``ren`` high, and the gate passes every such edge. The gated
level then matches ``dwu_q256_eco`` at every port in every clock: an edge
without an access leaves a macro's array and output register unchanged,
whether it arrives or not. The read data that the store and the queue
select by their registered bank of the last read is therefore held, while
the clock of that bank is stopped, exactly as before. The arguments follow.

- Store, tile port. The tile port's read and write requests, buffer, bank
  and address are registers (Section 6), and a tile port bank's ce is
  exactly their decode, so the enable terms equal the accesses.
- Store, test read. The test read is issued late in the clock by the issue
  decision (Section 3.2), which waits on the hazard compare and the bank
  conflict. Issue implies a quad in HR, so the enable takes HR's valid
  bit, its words and its bank from the HR registers, a superset.
- Store, test and commit writes. The test write comes from the TS
  registers and is exact. The commit write is granted late, after the
  test read and test write, so the enable takes the commit stage's request
  and its bank from the write stage registers, a superset of the grant.
- Queue write. The install is the landing slot at the head of the slot
  queue, from the pass/kill registers, known one clock ahead, and the
  enable is exactly its bank.
- Queue read. The prefetch reads the head when it is installed and not
  loaded, or the successor on a release. A release needs the head loaded
  (direct release from the pins, resolution of a held result, a held write
  at the head), a held result (skip) or a hole at the head (a held write
  that the scan has already sent), which the head passes without a read.
  In other clocks the queue reads the entry that the held-write scan has
  found, whose flag and index are registers. The enable therefore takes
  the head and successor pointers, their valid bits, the loaded,
  held-result and hole flags and the scan's entry, and not the result pins,
  whose entry compare decides the release late in the clock. The queue's
  read enable of each bank takes that release as its last choice and stays
  within the gate's enable. Where the head stands at entry 127 or 255, its
  successor lies in the other bank, and both read gates open.

Every term comes from registers through a bank compare and a few gates, so
it settles early in the clock, well ahead of the latch closing at the
gate's clock pin. The macros' own ce, ``wen`` and ``ren`` still select each
access. In core reset every term is low, as are the accesses, so the macros'
clocks stop, and the first access after reset meets a gate opened by the
same registers.

20.6 Clock Tree of the Gated Macros
-----------------------------------

Each macro clock pin takes 25 fF, and the pins of a queue bank span about
51 um, so a gate cannot drive its pins directly: hung on a leaf of the tree
as an ICGx4, it put the queue read pins at 408 ps at SS, 170 ps after the
registers, and the hold repair then delayed the entry compare that the head
registers share. The tree stage therefore handles the eight gates itself,
as a setting of this level only (``flow/settings.tcl``, ``flow/cts.tcl``).
Before the tree is built, each gate is taken off ``clk``, sized to ICGx4 and
placed at the middle of its macros' clock pins. After the tree, each gated
pin gets a BUFx12f of its own at the pin, and the gate takes the net one
level above the nearest leaf buffer, so that the gate and the pin buffer
stand in for the two levels that a register sees. A gate whose macros then
arrive more than 10 ps after the registers' mean moves one level further up,
at most twice. Every gated pin is a sink of ``clk`` for the insertion and
skew limits, and the gates' enables are ordinary setup and hold checks at
the gates, with no exception.

Three store gates and all four queue gates moved up one level. After the
tree the gated pins arrive at 220 to 241 ps at SS, against a mean of 237 ps
(R35). The ``cr_entry`` path to a queue read address, which ends on the
gated read pins, and the read data, which start there, keep about the
balance of ``dwu_q256``.

Since the write hold (Section 29.2) a move is kept only where it brings the
gate's macros nearer the mean, as at the compact and three-buffer levels.

20.7 Results
------------

The first full layout of the level passed the sign-off command with SIGNOFF
PASS (R35, ``signoff run signoff/dwu_q256_lp.toml --record``), the power goal
included, and every own check of the level passed on the same database. The
table below gives its main figures beside those of ``dwu_q256_eco`` (R16).

=========================================  ===========================  ===========================
Figure                                     ``dwu_q256_eco`` (R16)       ``dwu_q256_lp`` (R35)
=========================================  ===========================  ===========================
Power on the workload, whole run           123.2 mW                     80.2 mW
Power over the steady window (own run)     126.5 mW                     95.9 mW (R36)
Setup slack, SS / TT / FF                  +28.0 / +122.0 / +173.2 ps   +25.9 / +121.6 / +169.6 ps
Hold slack, both modes, SS / TT / FF       +24.5 / +13.8 / +7.6 ps      +20.0 / +13.3 / +7.4 ps
Insertion delay / skew of clk at SS        258 / 48 ps                  240 / 33 ps
Static IR drop, worst rail                 1.99%                        1.12% (VSS, queue macro 2)
Placed instances                           47,612                       47,627
Utilization                                58.4%                        58.5%
SLVT share of instances                    4.6%                         5.8%, no SLVT sequential
Spare cells                                455, within 17.9 um          455, within 17.8 um
Coverage, lines / branches                 100% / 99.7%                 100% / 99.7%
Mutants caught, all / control              30 of 30 / 17 of 20          29 of 30 / 16 of 20
Router violations, DRC, LVS                0, 0, 0                      0, 0, 0
=========================================  ===========================  ===========================

The worst setup path at SS runs from ``cr_entry[3]`` through the compare with
the head to the read enable of queue macro 3, on a gated read pin, as
planned in Section 20.6. The whole-run power of 80.2 mW is within 0.2 mW of
the estimate of Section 20.4, and the steady-window power of 95.9 mW, from
the project's own run of the same analysis (``make steady-power``, R36),
within 0.2 mW of its estimate. The gated macros take 63.9 mW in place of
106.8 mW, the 40 mW of estimates included, and the eight gates and their 24
pin buffers take 0.17 mW.

20.8 RTL Freeze of dwu_q256_lp
------------------------------

The level's RTL is frozen at commit 0b97ef5, which added its patch in
``lowpower/dwu_q256_lp``. The first full layout on that RTL (R35) passed the
bench, the coverage and the mutants, and every later change of the level
was in the clock tree stage, checks or documents. A later RTL change at this
level needs a reason from a report, a review finding or a failing test,
recorded with the change.

21. Release 1.4
===============

Release 1.4 is commit 9775f12. One ``make signoff`` with the release bars on
a clean checkout of it, with an empty build folder, built ``dwu``,
``dwu_eco``, ``dwu_q256``, ``dwu_q256_eco``, ``dwu_q256_1g2`` and
``dwu_q256_lp`` to GDS and their hand-off views, and the sign-off command
gave SIGNOFF PASS at all six levels with every own check passing (run R38).
The netlists and final databases of the five levels of release 1.3 are
those of R33, byte for byte. Every recorded figure of ``dwu_q256_lp`` came
out equal to that of its first sign-off (R35), and its RTL is that of its
freeze (Section 20.8).

One build change followed the release: each content stamp is written
through a temporary file of its own process, since two parallel CI jobs
that rewrote one stamp at once failed a clean-clone CI run. The stamps'
contents are unchanged; on R38's build folder the changed Makefile redid no
stage of any of the six levels.

22. Compact Derivative dwu_q256_compact
=======================================

``dwu_q256_compact`` is ``dwu_q256_lp`` in a smaller outline. It has the
same function and RTL at 1.0 GHz, and its pins stand on the same edges, in
the same order and on the same layers, in a core of 165.24 x 110.16 um
instead of 181.062 x 120.690 um. The area is recovered in the layout only.

22.1 Starting Point
-------------------

The starting point was measured on the released databases of
``dwu_q256_lp`` from release run R38, whose figures equal those of R35
(``make region-report``, run R39). The report finds the store columns and
the queue rows from the placed macros and divides the core into the regions
of Section 14.6. Free area is a region's area less the macros and their
2.0 um halos, and cell area counts the standard cells with the taps and
without fillers. The table gives the density at placement and on the
finished database.

=====================================  =========================  ========  ======  ========
Region                                 Size                       Free um2  Placed  Finished
=====================================  =========================  ========  ======  ========
(a) Tag array, below the queue band    112.6 x 51.3 um            5,642.4   53.7%   57.9%
(b) Beside the queue rows              30.6, 17.5 and 30.6 um     4,767.5   50.6%   53.0%
                                       wide, 69.4 um high
(c) Between and east of the store      15.0 and 20.0 um wide,     2,697.0   32.3%   35.0%
                                       92.9 um high
(d) Below the store columns            68.5 x 27.8 um             1,824.1   47.6%   49.9%
Whole core                             181.062 x 120.690 um       14,931.1  48.1%   51.2%
=====================================  =========================  ========  ======  ========

The soft blockage between the store columns (1,024.7 um2) counts as free
in region (c). Without it the core's cells fill 55.0% at the end. The tag
array region holds 3,264.5 um2 of cells on the finished database, 1,715.9
um2 of them in ``u_hazard``.

A trial global route on each database, kept in memory only, found no
overflow. On the placed database the tag array region uses 19.5% of the
tracks that blockages leave, against 18.1% over the core. Its busiest
layer is M4 at 31.3% (26.4% over the core), and after the tree and at the
end the region uses 20.3% and 20.4%.

The worst classes of path at SS are given below, on placement estimates
before routing and on extracted wires at the end. Every other class keeps
more than 30 ps at each stage.

==================================  =============  =========  =============
Class                               Placed         Tree       Finished
==================================  =============  =========  =============
``cr_entry`` to ``u_defer_queue``   +52.9 ps       -0.5 ps    +13.5 ps
``cr_entry`` to ``u_hazard``        +54.7 ps       +4.7 ps    +18.2 ps
``cr_entry`` to ``u_pass_kill``     +63.4 ps       +6.8 ps    +19.9 ps
``u_ring`` to ``u_config``          over +147 ps   +2.7 ps    +142.6 ps
``u_config`` to ``u_config``        over +147 ps   +14.8 ps   over +156 ps
==================================  =============  =========  =============

A figure given as "over" is that of the first class that the report leaves
out of its 20 worst. The two ``u_config`` classes are thin only after the
tree, behind the chains of hold buffers that the tree stage adds.

The cell area of the finished database by unit is given below. Cells that
synthesis named take the unit of their output cone or fan-in, as in the
power split of Section 20.2, and the cells that the layout added stand
apart. The other units are ``u_config``, ``u_defer_queue``, ``u_store``,
``u_input`` and the two reset synchronizers.

======================================  ======  =======  =====
Group                                   Cells   um2      Share
======================================  ======  =======  =====
``u_hazard``                            10,054  2,118.4  27.7%
``u_hold_queue``                        5,786   1,007.3  13.2%
``u_pass_kill``                         4,968   798.3    10.4%
``u_tile_port``                         3,553   580.9    7.6%
``u_commit``                            3,911   560.5    7.3%
``u_test_pipe``                         2,245   372.8    4.9%
``u_ring``                              2,280   335.3    4.4%
``u_counters``                          1,727   313.2    4.1%
Other units                             5,116   658.7    8.6%
Repair, hold, clock and port buffers    7,527   726.1    9.5%
Spare cells                             455     46.4     0.6%
Taps                                    4,284   124.9    1.6%
Other layout cells                      5       2.3      0.0%
Total                                   51,911  7,645.0  100%
======================================  ======  =======  =====

At 165.24 x 110.16 um the core is 18,203 um2. The macros and their halos
keep out the same 6,921 um2, and with the soft blockage about 10,260 um2
remain for the cells, so the 7,645 um2 of R35 would fill about 75% on
average, against 55.0% here. The tag array region becomes 96.8 x 40.8 um,
a third smaller, with about 3,810 um2 free. The cells that R35 placed
there would fill it to about 86%, the region below the store (68.5 x
17.3 um) to about 83% and the sides of the queue rows to about 69%. Part of
the tag array must therefore stand beside the queue rows, and the tag
array's density and the ``cr_entry`` paths are the first figures by which
the floorplan of the level is judged. Routing is not expected to limit the
region, since at 1.5 times the cell density its demand would still be near
30% of its resource (estimate).

22.2 Outline and Utilization
----------------------------

The requirements size the outline at 54% utilization at the first
synthesis, and the released levels keep that outline. The compact level
departs from it, which is its purpose (DWU Design Review, DC-1). Its core is
sized from the placed cells and macros of ``dwu_q256_lp``, 0.585 x 21,852 =
12,783 um2, of which the macros take 5,136 um2. At 70% that is 18,262 um2,
and the nearest 1.5:1 outline in whole rows of 0.27 um and sites of
0.054 um is 408 rows by 3,060 sites (DC-4). The table gives the outline.

===========================  ================================  ==================
Item                         Value                             ``dwu_q256_lp``
===========================  ================================  ==================
Core                         165.24 x 110.16 um, 18,202.8 um2  181.062 x 120.690
Die, 2.16 um margin          169.56 x 114.48 um, 19,411.2 um2  23,175 um2
Synthesized basis            6,711.8 um2 of cells, flops as    the same
                             scan twins, and 5,136.4 um2 of
                             macros, 11,848.2 um2
Start                        65.1%, held at 65% +/- 1 point    54.2%
Ceiling on placed            74%                               65%
utilization
===========================  ================================  ==================

One more row would give a die of 19,500.4 um2 or more, over the goal of
19,500 um2. The ceiling allows the finished cells of ``dwu_q256_lp``
(70.2% of this core) and about 5% more cell area for the repairs at the
higher density. The layout check holds the placed database to the start
and the ceiling, and its bad case fails a 70% start and a 60% ceiling.

22.3 Floorplan
--------------

The arrangement of ``dwu_q256`` (Section 14.6) fits the smaller core, and
data still flows from west to east. The store columns keep their 20 um east
channel, the 15 um channel between them and the stack gap of 8 rows, so
they span 68.5 x 92.9 um against the north edge, as before. The two queue
rows keep their pairs and the 17.5 um pin channel, which leaves 22.7 um of
logic on each side (at least 14 um are needed, and the floorplan stage
stops below that). One queue row of four pairs is no option (DC-5). The
regions then compare as follows.

================================  ======================  ======================
Region                            ``dwu_q256_lp``         ``dwu_q256_compact``
================================  ======================  ======================
Span west of the store            112.6 um                96.8 um
Below the queue band (tag array)  112.6 x 51.3 um         96.8 x 40.8 um
Below the store columns           68.5 x 27.8 um          68.5 x 17.3 um
Free area for cells               14,931 um2              11,283 um2
================================  ======================  ======================

Free area is the core less the macros and their 2 um halos, with the soft
blockage between the store columns (1,025 um2) counted as free. The
combiner result pins stand on the north edge over the pin channel of bank
0, centred at x = 50.534 um, with the commit stage below them. The
placer's target density is 0.80 at this level, against 0.60, because the
cells fill about 75% of the area left to the global placer. The layout was
judged at placement and global route with the density, the congestion and
the late endpoints by region (``make region-report``), and the first
attempt needed no change of the floorplan (R40).

22.4 Pins, Grid and Spare Cells
-------------------------------

The pins keep the edges, order and layers of ``dwu_q256``. Their places are
written for the outline by ``flow/pin_order.py`` into
``flow/dwu_q256_compact_pins.txt``, with the groups moved by the outline's
change as in Section 14.6: the tile port starts 17.05 um from the south end
of the east edge, and its 264 pins at 0.336 um end at 106.8 um of 114.5 um.
The pin check compares names, directions, edges, order, layers and shapes
with ``dwu_q256``, not places or the die area, and fails two exchanged pins.

The grid is that of ``dwu_q256`` with the grade's queue-band grid, three M5
supply pairs at 2.7 um pitch over each queue macro (Section 18), from the
first layout (DC-3). The estimate was about 1.6%, 1.35 times the 1.12% of
``dwu_q256_lp`` for the placeable area and 1.45 times below the queue band.
The IR check by group adds the cells of the tag-array region, found from
the macros of the finished DEF, as a group of its own.

The spare cells follow the plan of ``dwu_q256_eco``, 35 clusters of 13
cells on a 7 x 5 grid over the core, which scales the grid to the outline.
A grid point that falls on a macro takes the nearest free sites.

22.5 Clock Tree
---------------

The tree stage of ``dwu_q256_lp`` is carried over (Section 20.6). In the
smaller core one level of the tree is worth about 50 ps, so a gate's move
up the tree left its macros earlier than they had been late, and in the
first layout the gated read pins of queue bank 1 captured 78 ps before the
registers' mean (R40). At this level a move is kept only where it brings
the gate's macros nearer the mean. Four queue gates and store gate 0 move
up one level, store gates 2 and 3 stay, and after the tree the gated pins
arrive at 221 to 249 ps at SS against a mean of 229 ps.

22.6 Results
------------

The second layout of the level passed the sign-off command with SIGNOFF
PASS (R41, ``signoff run signoff/dwu_q256_compact.toml --record``), the die
area and power goals included, and every own check of the level passed on
the same database. A second draw of the DRC windows (``--seed 2``) also
passed. The table below gives its main figures beside those of
``dwu_q256_lp`` (R35).

=========================================  ===========================  ===========================
Figure                                     ``dwu_q256_lp`` (R35)        ``dwu_q256_compact`` (R41)
=========================================  ===========================  ===========================
Die area                                   23,175 um2                   19,411 um2, 16.2% less
Power on the workload, whole run           80.2 mW                      79.9 mW
Power over the steady window (own run)     95.9 mW (R36)                95.7 mW
Setup slack, SS / TT / FF                  +25.9 / +121.6 / +169.6 ps   +10.7 / +114.2 / +170.3 ps
Hold slack, both modes, SS / TT / FF       +20.0 / +13.3 / +7.4 ps      +23.6 / +14.7 / +8.0 ps
Insertion delay / skew of clk at SS        240 / 33 ps                  238 / 33 ps
Port registers from the mean at SS         13.4 ps                      17.1 ps
Static IR drop, worst rail                 1.12% (VSS, queue macro 2)   0.75% (VSS, cells)
Placed instances                           47,627                       47,527
Utilization                                58.5%                        70.2%
Wire length                                396,766 um                   380,592 um
SLVT share of instances                    5.8%, no SLVT sequential     2.7%, no SLVT sequential
Spare cells                                455, within 17.8 um          455, within 16.9 um
Router violations, DRC, LVS                0, 0, 0                      0, 0, 0
=========================================  ===========================  ===========================

The worst setup path at SS runs from ``cr_entry[4]`` through the compare
with the head to a read address pin of queue macro 4, on a gated read clock,
as at ``dwu_q256_lp``. It keeps 10.7 ps, 15.2 ps less than at
``dwu_q256_lp``, mostly because it passes a BUFx4 of 46 ps that hold repair
put on the read address, which the entry compare shares with the head
registers. The gated read clock arrives 5 ps later than at ``dwu_q256_lp``,
and the data path before that buffer is within 10 ps of the same.

The IR drop is lower than the estimate of about 1.6% (Section 22.4),
because the queue-band grid feeds the queue macros through three pairs
each, and the worst drop moves from the queue macros to the cells. The placed area below the queue band is 80.2% of its free area at
the end, against 57.9% at ``dwu_q256_lp``, and a trial global route of the
finished netlist uses 25.4% of its tracks, with no overflow
(``make region-report``).

22.7 RTL of dwu_q256_compact
----------------------------

The level's RTL is that of ``dwu_q256_lp`` with one more patch,
``compact/dwu_q256_compact/top_name.patch``, which moves the top module
into a file of its own name. The two copies differ only as shown below,
so the lockstep comparison of ``dwu_q256_lp`` with ``dwu_q256_eco``
(Section 20) holds for this level, and it is not run again.

.. code-block:: diff

   --- dwu_q256_lp/rtl/dwu_q256.sv
   +++ dwu_q256_compact/rtl/dwu_q256_compact.sv
   @@ -1,8 +1,8 @@
    // ----------------------------------------------------------------------
   -// dwu_q256.sv
   -// DWU derivative with a 256-entry deferred queue
   +// dwu_q256_compact.sv
   +// Compact DWU derivative with a 256-entry queue
    // ----------------------------------------------------------------------
   -module dwu_q256
   +module dwu_q256_compact
      import dwu_pkg::*;
    (
      input  logic                  clk,

22.8 RTL Freeze of dwu_q256_compact
-----------------------------------

The level's RTL is frozen at commit 1546bad, which added its patch in
``compact/dwu_q256_compact``, with that of ``dwu_q256_lp`` (Section 20.8)
below it. Every later change of the level was in the clock tree stage,
checks or documents, and a later RTL change at this level needs a reason
from a report, a review finding or a failing test, recorded with the change.

23. Release 1.5
===============

Release 1.5 is commit cf5c76c. One ``make signoff`` with the release bars on
a clean checkout of it, with an empty build folder, built ``dwu``,
``dwu_eco``, ``dwu_q256``, ``dwu_q256_eco``, ``dwu_q256_1g2``,
``dwu_q256_lp`` and ``dwu_q256_compact`` to GDS and their hand-off views,
and the sign-off command gave SIGNOFF PASS at all seven levels with every
own check passing (run R42). The netlists and final databases of the six
levels of release 1.4 are those of R38, byte for byte, and those of
``dwu_q256_compact`` are those that R41 signed off, whose recorded figures
the release met again. The RTL of ``dwu_q256_compact`` is that of its
freeze (Section 22.8).

24. Three-Buffer Derivative dwu_q256_3buf
=========================================

``dwu_q256_3buf`` is ``dwu_q256_lp`` with a third tile buffer of four more
fakeram7_128x64 macros, at 1.0 GHz, with the ports, the 256-entry queue and
the gated macro clocks of that level, in an outline and under a cell name of
its own. Tile n is rendered on buffer n mod 3, so a buffer is reused three
tiles later, and its release and the next prepare overlap two tiles instead
of one. On a stream of light tiles this lifts the rate from about two thirds
of a quad per clock to nearly one (DWU Design Review, DR-24).

24.1 Departure from the Requirements
------------------------------------

The requirements state two tile buffers held in eight store macros. This
level holds three buffers in twelve macros, on purpose, because the third
buffer is its reason to exist (DWU Design Review, DT-3). Every other
requirement holds as at ``dwu_q256_lp``. The released levels keep two
buffers, and their RTL, bench, constraints, scripts and settings are
unchanged.

The level is built from a copy of the sources in ``build/dwu_q256_3buf/src``.
Make applies the identifier patches of ``eco/dwu_q256_eco``, the gate patch
of ``lowpower/dwu_q256_lp`` and then the level's own patches in
``threebuf/dwu_q256_3buf``, each without fuzz.

24.2 Buffer Rules
-----------------

Sections 4.1 and 6 and the Interface Specification, Section 7, hold with the
rules in the table below at this level.

==========================================  ==============================  ==============================
Rule                                        ``dwu_q256_lp``                 ``dwu_q256_3buf``
==========================================  ==============================  ==============================
Buffer of the k-th prepare after reset      k mod 2                         k mod 3
Buffer of the k-th release after reset      k mod 2                         k mod 3
Buffer of tile n                            n mod 2                         n mod 3
Prepare taken when no other prepare runs,   its buffer is empty or being    its buffer is empty or being
and                                         released                        released
Prepare held until a core reset             sent before the release of the  sent before the release of the
                                            tile two earlier                tile three earlier
Core reset                                  both buffers empty              all three buffers empty
Store macros                                8, index {buffer, bank, half}   12, index 4 buffer + 2 bank +
                                                                            half
Store clock gates                           4, one per buffer and bank      6, one per buffer and bank
==========================================  ==============================  ==============================

The hazard tags and compares include the buffer, now two bits wide. The
test read, the test write and the commit write address the rendering buffer
of their quad, and the tile port addresses a buffer that no tile is
rendering, as before.

24.3 Command Orders and Identifier
----------------------------------

The tile engine may keep the two-buffer order (prepare 0, prepare 1,
release 0, prepare 2, release 1, ...), which works at this level without
the gain, or use the three-buffer order (prepare 0, prepare 1, prepare 2,
release 0, prepare 3, release 1, ...). At a two-buffer level the third
prepare of the three-buffer order goes to buffer 0, which still holds tile
0, and it holds the tile port until a core reset. Bits 3:0 of ID give the
tile-buffer count (0 for two, 1 for three), so this level reads 0x44570111
and every released level reads 0 in that field. Software reads ID before it
chooses the order (Integration Notes, Section 5.3).

24.4 Units That Carry the Buffer Number
---------------------------------------

The buffer number widens from one bit to two in every unit that carries it
(DWU Design Review, DT-2). The package holds the count (``TILE_BUFFERS``,
``BUFFER_BITS``), the types of a buffer number and of one flag per buffer,
and the step from the last buffer to buffer 0. The table lists the changes
of ``threebuf/dwu_q256_3buf/three_buffers.patch``.

==================  ==================================================================
Unit                Change
==================  ==================================================================
``dwu_input``       tile counter of two bits, stepped modulo three on each last quad
``dwu_hold_queue``  ``buffer_ready`` and ``tile_done`` of three bits
``dwu_hazard``      buffer field of two bits in each of the 256 tags, key and claim
                    compares on both bits, busy flags per buffer (three)
``dwu_test_pipe``   buffer of the TS quad, the result, the write and the closed tile
                    of two bits
``dwu_pass_kill``   landing slots' buffer and the install buffer of two bits,
                    ``landed_busy`` of three bits
``dwu_commit``      write slots' buffer of two bits, ``write_busy`` of three bits
``dwu_store``       12 macros ``g_macro[m]`` (m = 4 buffer + 2 bank + half), six
                    gates ``g_bank_gate[b]`` (b = 2 buffer + bank), bank number
                    {buffer, parity} of three bits, ``tile_owns`` of three bits, test
                    and tile read data chosen by registered one-hot selects over the
                    six banks, and checks that no access names a buffer past the last
``dwu_tile_port``   ``prepared`` and ``closed`` of three bits, prepare and release
                    pointers counting modulo three, buffer fields of two bits
``dwu_ring``        ID bits 3:0 from the buffer count, 0x44570111
==================  ==================================================================

Each store gate clocks the two macros of one bank of one buffer, and its
enable is that of Section 20.5 with the bank number {buffer, parity}. The
queue gates are those of ``dwu_q256_lp``, ten gates in all. The vectors of
three entries are read by one-hot flags, so no two-bit index reads past
their end, and the store checks that no test read, test write or commit
request names buffer 3.

In the two-buffer order the ports follow ``dwu_q256_lp`` except at ID and
where the tile port stalls a store that a prepare overlaps (Section 24.7).

24.5 Tile Period on Light Tiles
-------------------------------

A buffer finishes one round trip (RT) after the last quad of its tile, and
its store with the overlapped prepare of the next tile on it then takes
about 265 clocks (Section 10.6). With B buffers, tile n+B waits for the
buffer of tile n, so a stream of tiles of L quads runs at a tile period of
at least (L + RT + 265) / B clocks. The tile port moves one store at a time,
of 256 beats and three clocks to the next command, and runs one prepare at a
time, so the period is also at least its store cycle of about 259 clocks.
The period is the larger of the two (DWU Design Review, DT-4).

The light-tile case has tiles of 256 distinct quads, every quad
alpha-tested, at RT 255. The table below gives the period at each buffer
count.

==========================  ====================  ===========================
Item                        Two buffers           Three buffers
==========================  ====================  ===========================
(L + RT + 265) / B          388 clocks            259 clocks
Store cycle                 259 clocks            259 clocks
Tile starts                 519 and 259 clocks    about 260 clocks
                            in turn
Quads per kiloclock         about 660             about 985
==========================  ====================  ===========================

At two buffers a long stall before one tile shortens the stall before the
next, so the starts alternate and two tiles take about 778 clocks. The
locked goal of 940 quads per kiloclock at this level allows about 272 clocks
per tile.

24.6 Macro Gate Duty
--------------------

The level has ten macro clock gates: the six store gates of Section 24.2,
each clocking the two macros of one bank of one buffer, and the four queue
gates of Section 20.5. A store gate's enable is that of Section 20.5 with
the bank number widened to the buffer and the parity. The table below gives
the share of the 7,706 clocks of the bench's workload run in which each
gate's latch holds a set enable, with the power of its clock pins at
2.69 mW per pin and edge (Section 20.2). The gate-duty check holds every
share to its figure within 1.0 point.

===================  ========  ====  ============  ==============  =======
Gate                 Buffer    Pins  Run, enabled  Band            Run, mW
===================  ========  ====  ============  ==============  =======
Store bank 0         0, even   2     31.9%         30.9 to 32.9%   1.71
Store bank 1         0, odd    2     30.0%         29.0 to 31.0%   1.62
Store bank 2         1, even   2     31.9%         30.9 to 32.9%   1.72
Store bank 3         1, odd    2     30.1%         29.1 to 31.1%   1.62
Store bank 4         2, even   2     20.2%         19.2 to 21.2%   1.08
Store bank 5         2, odd    2     20.1%         19.1 to 21.1%   1.08
Queue write, bank 0  \-        4     28.7%         27.7 to 29.7%   3.08
Queue write, bank 1  \-        4     28.2%         27.2 to 29.2%   3.04
Queue read, bank 0   \-        4     31.4%         30.4 to 32.4%   3.38
Queue read, bank 1   \-        4     30.9%         29.9 to 31.9%   3.33
All gates                      28                                  21.66
===================  ========  ====  ============  ==============  =======

The workload run makes the accesses of ``dwu_q256_lp`` and spreads its
eight tiles over three buffers instead of two. The store gates are open for
12,650 gate-clocks together at both levels, so the 28 gated pins take the
21.66 mW of that level's 24. Buffer 2 holds two of the eight tiles, so its
gates open least. The queue gates do not change.

24.7 Ports Against dwu_q256_lp
------------------------------

In the two-buffer order the level's ports follow those of ``dwu_q256_lp``
clock for clock, except at ID and where the tile port stalls a store that a
prepare overlaps. At ``dwu_q256_lp`` that prepare goes to the buffer being
stored and writes each beat only after the store has read it. A store stall
therefore holds the prepare as well. A prepare that trails by an even number
of beats, after a load gap or when it is taken late in the store, writes on
the bank of the next read, and the write goes first, so the read waits a
clock. At this level the prepare goes to another buffer and does neither. The rendering side does
not change, because two quads in flight belong to tiles at most one apart,
whose buffers differ at both levels.

The lockstep comparison runs the bench of ``dwu_q256_lp`` with the locked
case set on both levels, over its twelve runs and the six seeded runs
(random, pk_stall, result_errors, tiles, core_reset and ring) at simulator
seeds 2 to 5. ID reads 0x44570111 where ``dwu_q256_lp`` reads 0x44570110,
and a clock in which the ring's read data alone differs by that value
counts as equal. Every run must agree in every clock, except those listed
below, which must agree up to their first difference and differ first at
the output given.

==========  =======  ================  ================================================
Run         Seeds    First difference  Cause at ``dwu_q256_lp``
==========  =======  ================  ================================================
random      1 to 5   ``tp_st_valid``   The store read waits a clock for the load write
                                       on its bank.
pk_stall    2        ``tp_st_valid``   The store read waits a clock for the clear write
                                       on its bank.
tiles       1, 4, 5  ``qi_ready``      The clear waits behind the stalled store, so the
                                       next tile starts later.
tiles       2, 3     ``tp_st_valid``   The store read waits a clock for the clear write
                                       on its bank.
core_reset  1, 3     ``tp_st_valid``   The store read waits a clock for the load write
                                       on its bank.
core_reset  2, 4, 5  ``tp_ld_ready``   The load waits until the store has read the beat
                                       that it replaces.
==========  =======  ================  ================================================

The workload, latency, round_trip, overdraw, queue_full and no_candidate
runs never stall the tile port. The ring run agrees at every seed once ID
is set aside, and its bench fails only on the three reads of ID. The
pk_stall and result_errors runs stall the tile port in some clocks, so the
agreement of pk_stall at seeds 1, 3, 4 and 5 and of result_errors at every
seed is a record of these seeds, not a consequence of the rules above. On
the level, the locked bench also fails tiles, where the third prepare is
taken (DWU Design Review, DT-1), and core_reset on its two reads of ID.

24.8 Bench and Case Set
-----------------------

The level runs the twelve runs of the locked bench through a bench patch of
its own, ``threebuf/dwu_q256_3buf/bench.patch``, which make applies to the
level's copy after the identifier's bench patch. The locked bench, its case
files and the identifier's bench patch stay as they are for the released
levels. With ``DWU_TILE_BUFFERS`` set to 3 by the level's design
description, the bench reads the case set ``tests/cases/q256_3buf``, which
``model/gen_cases.py`` writes at 256 entries and three buffers
(``make cases``). ``make cases-check`` writes every set again and requires
each committed file to equal the generator's output, and its bad case
requires the set written at two buffers to differ.

Against the locked set ``tests/cases/q256``, every file of the level's set
differs in its first line, which names the buffer count. The files that
differ beyond that line are listed below.

====================  ===========================  =============================================
Run                   Files                        Difference
====================  ===========================  =============================================
workload, random,     commands                     Prepares and releases in the three-buffer
round_trip, pk_stall                               order, one tile per buffer ahead. Quads,
                                                   loads and expected values are the same.
tiles                 all five                     Segment 0 is the command-order run: six
                                                   tiles, each buffer taking a clear and a load
                                                   of two load images, with stores and discards
                                                   mixed (store, discard, store, store,
                                                   discard, store) in the three-buffer order.
                                                   Segments 2 to 4 keep the two-buffer order,
                                                   so that a store still waits for the commit
                                                   of its tile's last entry. The held-prepare
                                                   segment sends four clears before the first
                                                   release: three are taken, and the fourth is
                                                   held until a core reset (DWU Design Review,
                                                   DT-1).
core_reset            all five                     The reset falls during a store overlapped
                                                   with a load while all three buffers hold a
                                                   tile (tiles of 200, 350 and 80 quads), and
                                                   after it three prepares are taken before
                                                   the first release.
light_tiles           all five, new                18 tiles of 256 quads, one quad on each
                                                   address in beat order, every quad
                                                   alpha-tested, with a clear or a load for
                                                   every tile and a store for every tile.
latency, overdraw,    none                         Equal to the locked set.
queue_full,
no_candidate,
result_errors, ring
====================  ===========================  =============================================

The checks of the bench that differ at three buffers are these:

* ID is expected as 0x44570111, with the tile-buffer count in bits 3:0.
* The held-prepare task expects as many prepares taken as there are buffers
  and the next one held for 2,000 clocks with ``tp_cmd_ready`` low.
* The core_reset run counts the prepares less the releases taken before
  the reset, and fails unless every buffer holds a tile.
* The ``light_tiles`` test runs the light-tile set at round trip 255 and
  prints ``FIGURE light_tile_quads_per_kiloclock`` over the steady window
  of Section 24.5, from the input transfer of the first quad of tile 4 to
  that of tile 16. At three buffers it fails below the goal of 940.
* ``+then=light_tiles`` runs the light-tile test in the same simulation
  after the first test and a core reset, on its own case files, and
  ``+cases=DIR`` reads another case folder. The sign-off command's bench
  list of the level keeps twelve entries, and its round_trip entry carries
  the light-tile test.

``make bench-3buf-bad`` runs the level's bench on the RTL of
``dwu_q256_lp`` and requires it to fail, the ring test on the identifier
alone and the tiles test where its third prepare is held. ``make
light-tiles-lp`` runs the light-tile test at ``dwu_q256_lp`` in the
two-buffer order on ``tests/cases/q256_2buf``, and its bad case changes the
expected signature of the first store, which that run must fail.

24.9 Outline and Utilization
----------------------------

The first synthesis of the level gave 42,421 cells with 10,017 flops, 266
clock gates and 20 macros. The outline is sized as at the released levels,
from 7,074.4 um2 of cells with the flops counted as their scan twins and
6,581.0 um2 of macros (twelve store macros of 16.72 x 21.60 um and the
eight queue macros), 13,655.4 um2 together. At 54% that asks for
25,287.8 um2. At 1.5:1 its height is 129.84 um, or 481 rows of 0.27 um,
and the width that the area then asks, 194.72 um, rounds to 3,608 sites of
0.054 um. The table gives the outline.

===========================  ================================  ==================
Item                         Value                             ``dwu_q256_lp``
===========================  ================================  ==================
Core                         194.832 x 129.870 um,             181.062 x 120.690
                             25,302.8 um2, 1.50:1
Die, 2.16 um margin          199.152 x 134.190 um,             23,175 um2
                             26,724.2 um2
Synthesized basis            13,655.4 um2                      11,848.2 um2
Start                        54.0%                             54.2%
Ceiling on placed            65%                               65%
utilization
===========================  ================================  ==================

The plan estimated about 479 rows by 3,593 sites and a die of about
26,500 um2. The die is 276 um2 under the goal of 27,000 um2. The outline is
frozen in ``flow/settings.tcl`` with the RTL, and the layout check holds the
placed database to the 54% start and the 65% ceiling, with a bad case of a
60% start and a 50% ceiling.

24.10 Floorplan
---------------

The floorplan keeps the arrangement of ``dwu_q256`` (Section 14.6) and adds
the third store column east of the others, so data still flows from west
to east. Each buffer's four macros stand in a column of their own against
the north edge, with their pins facing west, buffer 0 in the west, buffer 1
in the middle and buffer 2 in the east. The columns keep the 8-row stack gap
and a 15 um channel between them, each with a soft blockage, and the 20 um
east channel holds the tile port logic. The two queue rows of two pairs
stand west of the store against the north edge with their 17.5 um pin
channel, the commit stage stands below the ``cr_`` pins over the pin
channel of bank 0, and the tag array below the queue band. The
``flow/floorplan.tcl`` script finds the macros by query and places the
columns from the table of store columns in ``flow/settings.tcl``. The
macros stand at the places below (lower-left corners in the die).

=========================  ==================================  ===================
Macros                     x                                   y
=========================  ==================================  ===================
Store column, buffer 0     96.768 um                           39.120, 62.880,
(``g_macro[0]`` to [3])                                        86.640, 110.400 um
Store column, buffer 1     128.520 um                          as buffer 0
Store column, buffer 2     160.272 um                          as buffer 0
Queue pairs                23.760 to 40.696 and 58.212 to      two rows from
                           75.148 um                           62.640 um
=========================  ==================================  ===================

The store columns span 80.2 x 92.9 um. West of them 94.6 um remain, against
112.6 um at ``dwu_q256_lp``, and below them 37.0 um.

The first attempt was judged at placement and on a trial global route
(run R44, ``make region-report LEVEL=dwu_q256_3buf`` on a build of the
layout inputs of R43). The tag array region was 55.6% dense, the cells
filled 46.6% of the core's free area, and the global route found no
overflow, with 20.9% of the core's tracks and 23.2% of the tag array's in
use. Every class of path kept at least 63.1 ps at SS on placement
estimates, the worst ``cr_entry`` to ``u_pass_kill``. The paths that the
plan named as the risk of three columns kept far more: the read data of the
east column to ``u_test_pipe`` 224.6 ps and to ``u_tile_port`` 245.2 ps, and
the store data from ``u_tile_port`` into the west column 304.9 ps. The
levers of the plan (another column order, two columns back to back around
a shared channel) were therefore not needed, and the floorplan was kept.
On the finished database the classes nearest to failing at SS are
``cr_kill`` to ``u_commit`` at 13.4 ps, ``cr_entry`` to ``u_defer_queue`` at
19.0 ps and ``tp_st_ready`` to ``u_tile_port`` at 20.6 ps, none of them a
store column's, whose read data keep at least 174.2 ps.

24.11 Pins, Grid and Spare Cells
--------------------------------

The pins keep the edges, order and layers of ``dwu_q256``. Their places are
written for the outline by ``flow/pin_order.py`` into
``flow/dwu_q256_3buf_pins.txt``, with the groups moved by the outline's
change as in Section 14.6: the combiner result pins are centred over the
pin channel of bank 0, ``cr_entry[0]`` stands 45.996 um from the west end of
the north edge, and the tile port's 264 pins start 36.732 um from the south
end of the east edge and end at 125.1 um of 134.2 um. The pin check
compares names, directions, edges, order, layers and shapes with
``dwu_q256``, not places or the die area, and fails two exchanged pins.

The grid is the core grid of ``dwu_q256`` with the queue-band grid of the
grade, three M5 supply pairs at 2.7 um pitch over each queue macro, from
the first layout, since the store band carries half as much macro power
again. The IR check by group reports each store column, the queue macros,
the tag-array cells and the other standard cells on their own.

The spare cells follow the cluster plan of ``dwu_q256_eco`` on a grid of
8 columns by 5 rows, one column more than ``dwu_q256`` for the outline that
is 7% wider and taller (``threebuf/dwu_q256_3buf/spares.txt``), so 40
clusters of 13 cells. Every site lies within 17.8 um of a grid point, and a
grid point that falls on a macro takes the nearest free sites. On the
finished database (R54) the spare check finds the 520 cells, 0.62% of the
other instances, and every site of the rows within 18.25 um of a cluster's
centre, under its limit of 20 um (``make spare-check
LEVEL=dwu_q256_3buf``).

24.12 Clock Tree
----------------

The tree stage of ``dwu_q256_compact`` is carried over (Section 22.5), with
ten macro gates and 28 gated pins: each gate stands at the centroid of its
pins, each gated pin has a buffer of its own, and a move of a gate up the
tree is kept only where it brings the gate's macros nearer the registers'
mean. In the build of R43 and R44 the four queue gates and store gates 0
to 4 move up one level, and store gate 5 stays, since one level up its
macros would arrive at 214.1 ps against a mean of 239.7 ps, further off
than the 256.4 ps where they stand. After the tree, on placement estimates at SS,
the gated pins arrive at 216.6 to 256.4 ps against a mean of 239.8 ps.
The clock report of the finished database gives each store column's pins
on their own (DWU Design Review, DT-5), as the Integration Notes,
Section 16.3, give them.

24.13 Results
-------------

The first layout of the level passed the sign-off command with SIGNOFF
PASS (R43, ``signoff run signoff/dwu_q256_3buf.toml --record``), the die
area, power and light-tile goals included, and every own check of the level
passed on the same database. The table below gives its main figures beside
those of ``dwu_q256_lp`` (R35).

=========================================  ===========================  ===========================
Figure                                     ``dwu_q256_lp`` (R35)        ``dwu_q256_3buf`` (R43)
=========================================  ===========================  ===========================
Light tiles, quads per kiloclock           657 (own run, two-buffer     985
                                           order)
Die area                                   23,175 um2                   26,724 um2, 15.3% more
Power on the workload, whole run           80.2 mW                      89.2 mW
Power over the steady window (own run)     95.9 mW (R36)                105.2 mW
Setup slack, SS / TT / FF                  +25.9 / +121.6 / +169.6 ps   +13.7 / +116.6 / +170.0 ps
Hold slack, both modes, SS / TT / FF       +20.0 / +13.3 / +7.4 ps      +24.3 / +16.0 / +9.8 ps
Insertion delay / skew of clk at SS        240 / 33 ps                  246 / 47 ps
Port registers from the mean at SS         13.4 ps                      18.4 ps
Static IR drop, worst rail                 1.12% (VSS, queue macro 2)   0.61% (VSS, queue macro 2)
Placed instances                           47,627                       52,185
Utilization                                58.5%                        58.2%
Wire length                                396,766 um                   524,591 um
SLVT share of instances                    5.8%, no SLVT sequential     1.6%, no SLVT sequential
Spare cells                                455, within 17.8 um          455, within 19.5 um
Router violations, DRC, LVS                0, 0, 0                      0, 0, 0
=========================================  ===========================  ===========================

The worst setup path at SS runs from the ``cr_kill[2]`` input through a
hold buffer of 35 ps, which hold repair put on the input, its input buffer
and eight gates to a register of the commit stage, and keeps 13.7 ps. The
input's budget of 550 ps counts from the clock of the port registers
(248.9 ps on this path), and the commit register's clock arrives 21.5 ps
earlier, at 227.4 ps. The margin is thin but met at every corner, and it
is a path of the commit stage, not of a store column (Section 24.10).

The power on the workload rises by 9.0 mW. Of that, 8.0 mW is the
specification's estimate of 2.0 mW for each of the four store macros more,
which counts whatever the gating, while the macro clock gates keep the
gated pins at the 21.66 mW of ``dwu_q256_lp`` (Section 24.6). The IR drop
falls, because the queue-band grid feeds each queue macro through three M5
pairs from the first layout (Integration Notes, Section 16.4).

24.14 RTL Freeze of dwu_q256_3buf
---------------------------------

The level's RTL is frozen at commit ef9998b, the last change of
``threebuf/dwu_q256_3buf/three_buffers.patch``, which with
``top_name.patch`` of the same folder stands on the patches of
``dwu_q256_lp`` (Section 20.8). Placed timing was within reach at the first
placement of the frozen RTL (Section 24.10), and every later change of the
level was in its bench, case set, checks, layout scripts or documents. A
later RTL change at this level needs a reason from a report, a review
finding or a failing test, recorded with the change.

25. Release 1.6
===============

Release 1.6 is commit d43a746. One ``make signoff`` with the release bars on
a clean checkout of it, with an empty build folder, built ``dwu``,
``dwu_eco``, ``dwu_q256``, ``dwu_q256_eco``, ``dwu_q256_1g2``,
``dwu_q256_lp``, ``dwu_q256_compact`` and ``dwu_q256_3buf`` to GDS and their
hand-off views, and the sign-off command gave SIGNOFF PASS at all eight
levels with every own check passing (run R45). The netlists and final
databases of the seven levels of release 1.5 are those of R42, byte for
byte, and those of ``dwu_q256_3buf`` are those of the build of R44, on the
layout inputs that R43 signed off, whose recorded figures the release met
again. The RTL of ``dwu_q256_3buf`` is that of its freeze (Section 24.14).

26. Write Slots and Resend Rounds
=================================

26.1 Change
-----------

Every level takes two changes of the shared RTL. The commit stage holds
applied results in eight write slots that write in any order (Sections 3.2,
3.4 and 10.4), and the ring slave keeps a resend round open until its last
update is acknowledged and sends its registers ahead of other writes
(Section 7.3). The level patches carry both, and the speed grade adds its
own timing changes of the slots (Sections 18.4.3 and 18.4.5). The reasons
are failing bench runs, recorded in run R46: mixed streams of alpha-tested
and immediate quads ran at 853 to 878 quads per kiloclock, and ring writes
every one to eight periods kept both readies low for up to 471 ring periods
after a core reset.

The RTL changed after the freezes of Sections 12, 14.9, 18.10, 20.8, 22.8
and 24.14. The shared RTL was then frozen at commit e608a43, and the level
patches at commit b7f09d9.

26.2 Layout
-----------

Every level was laid out again from its RTL with the flow and settings of
its section, and ``dwu_eco`` replayed the kit-update ECO of Section 9 on the
new ``dwu``. Outlines, pins and pin orders are unchanged, so the write slots
raise the start utilization at the frozen outline from 65% to 69.2% at
``dwu_q256_compact`` and from 54% to 56.7% at ``dwu_q256_3buf``, and the
layout check holds each level to its new start. Two flow faults
that the new netlists showed were repaired. A port buffer added after
setup repair now takes a name without brackets, and the functional patch of
``dwu_q256_eco`` joins the identifier bit only with a net whose cone lies
within that of the reference. The metal-only trial of Section 16.7 names nets
of release 1.6's netlist. It stays in ``eco/dwu_q256_eco`` and runs at
commit d43a746, outside the build and CI.

26.3 Open Items
---------------

The mixed-stream rate is set by the write hold and the commit order of
Sections 29 and 30, and the speed grade's combiner result registers are
clocked later (Section 18.6). The open items of every level are those of
Section 30.3.

27. Release 1.7
===============

Release 1.7 is commit 02d707b. On a clean checkout of it, with an empty
build folder, the steps of ``make signoff`` with the release bars built all
eight levels to GDS and their hand-off views, ran the sign-off command at
every level, three levels at a time, and every own check (run R47). Every
check passed but the two open items of Section 26.3, so the sign-off verdict
under the release bars is SIGNOFF FAIL at every level on those items alone,
and no level is signed off. The IR bad case of ``dwu_q256_3buf`` passed
once its limit was lowered to 0.3% (commit f479f83), because the tag array
now drops only 0.36%. The netlists and finished databases of all eight
levels equal those that R46 judged, byte for byte.

28. Release 1.8
===============

Release 1.8 is commit 457f3b5. It clocks the speed grade's combiner result
registers later and lists them as offset registers (Section 18.6), which
closes the grade's setup at SS (run R48). On a clean checkout of it, with an
empty build folder, the steps of ``make signoff`` with the release bars
built all eight levels to GDS and their hand-off views, ran the sign-off
command at every level, three levels at a time, and every own check of each
level after its sign-off run (run R49). Every check passed but the
mixed-stream goal of Section 26.3, so the sign-off verdict under the
release bars is SIGNOFF FAIL at every level on that goal alone, and no level
is signed off. The netlists and finished databases of seven levels equal
those of release 1.7 byte for byte, and the grade's equals the one that R48
judged.

29. Write Hold
==============

29.1 Change
-----------

Every level takes the write hold of Sections 3.4 and 3.5, a change of the
shared RTL and so of the architecture. An immediate quad whose store bank has
an older write waiting in the write slots keeps its write in the deferred
queue, and the older write takes the bank. Held writes and results applied
in place leave the queue out of order, and a result no longer waits for the
write slots. The tag array gains two bits per entry (Section 4.4), and the
level patches carry the change: the speed grade with its own timing of the
commit stage (Section 18.4), the gated levels with two more terms of the
queue read gate (Section 20.5), and the three-buffer level with the wider
buffer fields. The reason is a failing bench run of mixed streams drawn in
layers, recorded in run R50. The change was reviewed as an architecture
change (review table, Section 12) and the pipeline model was run again on it
(Protocol Models, Section 3). The RTL freeze that now holds is that of
Section 30.1.

29.2 Layout
-----------

Every level was laid out again from its RTL with the flow and settings of
its section, and ``dwu_eco`` replayed the kit-update ECO of Section 9 on the
new ``dwu`` (run R51). Outlines, pins and pin orders are unchanged. The write
hold adds about 9,500 cells at ``dwu`` and 20,000 at the 256-entry levels, so
placed utilization at the frozen outlines rose, to 67.2% at ``dwu`` and 71.0%
at ``dwu_q256_lp``, and the outlines of ``dwu_q256_compact`` and
``dwu_q256_3buf`` now start at 81.9% and 66.0%; the layout check holds each
level to these figures. The detailed router is called again while violations
are left, which cleared 49 at ``dwu_q256``, and the functional ECO of
``dwu_q256_eco`` keeps every start cell untouched through its hold repair.
The speed grade and the compact level were not laid out with the write hold
(Section 30.3).

Run R52 laid out every level again from commit c6fce8e with five changes of
the flow, each for a miss of R51. The scan stitching keeps a synchronizer's
first stage out of the place before a lockup latch, where it fed the latch
at ``dwu_q256``. ``dwu_q256`` has the repair stage on the routed database
(Section 18.8). ``dwu_q256`` and ``dwu_q256_lp`` give the registers that a
combiner result reaches one more leaf buffer within 45 ps of the mean
arrival (Section 18.6). ``dwu_q256_lp`` keeps a macro gate's move up the tree
only where it brings the macros nearer the mean (Section 20.6). The
kit-update ECO keeps the buffer behind each data input port (Section 9.3),
which its setup repair had removed behind ``rst_n``. The layout of ``dwu`` is
unchanged by these, and equals that of R51 byte for byte.

29.3 Open Items
---------------

The open items of every level are those of Section 30.3.

30. Commit Order by Quad Age
============================

30.1 Change
-----------

Every level takes the commit order of Sections 3.4 and 3.5, a change of the
shared RTL. The write slots rank their writes by the age of their quads, the
head entry's write is due before any write behind it and takes the free bank
in the clock after its result, and an immediate quad also holds its write
while the head's write is due on its bank. The commit stage gains the
registered due bank and, for each write slot, the entry of a scanned write and
whether the head has reached it. The level patches carry the change: the
three-buffer level with its wider bank fields, and the speed grade within its
own choice of the front slot (Section 18.4). The reason is a failing bench
run of mixed streams at the 256-entry levels, recorded in run R52. The
change was reviewed as an architecture change (review table, Section 13),
and the pipeline model was run again on it (Protocol Models, Section 3). The
bench's round_trip run fails when a mixed or opaque stream runs below one
quad per clock, and it holds streams that come back to their words every 128
or 64 quads and a segment of quads on the two words of one address
(Verification Record, Section 3). The shared RTL
and the level patches are frozen at commit 3c268ed, which ``make
equiv-release`` reads (run R53).

30.2 Layout
-----------

Every level was laid out again from its RTL with the flow and settings of
its section (run R53). Outlines, pins and pin orders are unchanged. The
commit order adds cells, so the compact and three-buffer outlines now start
at 82.8% and 66.9%, and the layout check holds them to these figures. The
flow changes below follow from the misses of R53's first build.

* ``dwu_q256_3buf`` takes the late input buffers within 45 ps, as
  ``dwu_q256`` and ``dwu_q256_lp`` do (Section 18.6). Its path from
  ``cr_entry`` through the entry allocation into the entry counter missed
  setup by 63.8 ps at global route without them.
* The three-buffer patch reads the due bank with a one-hot mask. An index
  into the six banks left the unused codes free in synthesis, and the placed
  equivalence was not proved.
* The gated queue macros' read clocks reach the macros about 35 ps before
  the registers' mean on the routed database, where the read address that a
  result selects late in the clock misses setup. The repair stage swaps the
  read clock's pin buffer for BUFx12f, BUFx10 or BUFx8 in RVT, whichever
  gives the best of the read setup and the setup of the paths from the
  macro, while the read pins keep their hold margin. Every read clock of
  ``dwu_q256_lp`` and ``dwu_q256_3buf`` took BUFx8_R.
* At ``dwu_q256_lp`` and ``dwu_q256_3buf`` the repair stage may put BUFx3_R
  and then BUFx2_R in place of a late input register's clock buffer after
  its RVT twin, within the band of 45 ps and the hold margin.
* Scan chain 11 ends on ``u_ring.rg_out_data`` at ``dwu`` and on
  ``u_dwu.u_ring.update_data`` at ``dwu_q256_3buf``, and their crossing
  entries name these registers.
* Where the repair stage swaps a read clock, it repairs setup and hold once
  more after the swaps, because its first setup repair stalls on the read
  addresses that the swaps mend.
* ``dwu_q256_lp`` and ``dwu_q256_3buf`` are synthesized with the margin of
  Section 18.5, the combiner result inputs timed at 630 ps. Without it the
  entry compare behind ``cr_entry`` was mapped into OR4 and OR5 cells, and
  the registers it reaches, whose clocks already stand at the band, missed
  setup by up to 10 ps.
* Where a late input register lies more than 48 ps after the mean on the
  routed database, the repair stage gives its leaf buffer the SLVT twin, or
  removes it, before its timing repairs, so that port registers keep within
  the 50 ps that sign-off allows. The clock-tree stage places these buffers
  by the placed estimate.
* ``dwu_q256_3buf`` takes a spare-cell grid of 8 x 5 clusters for its wider
  outline (Section 24.11).

30.3 Open Items
---------------

``dwu``, ``dwu_eco``, ``dwu_q256`` and ``dwu_q256_eco`` give SIGNOFF PASS
in run R53, and ``dwu_q256_lp`` and ``dwu_q256_3buf`` in run R54, each with
every mixed stream at one quad per clock and every own check passing but
the hand-off check of ``dwu_eco``, whose frozen-block model of
``tp_st_ready`` the router's model writer makes 9.9 ps optimistic at SS.
The speed grade gives SIGNOFF PASS in run R56, with the read rule of
Section 18.4.7 and the synthesis budgets of Section 18.5, and every own check
passing. The compact level does not fit its frozen outline with the repaired
RTL: its cells and macros start at 82.8% of the core and reach 88% at the
clock tree, its spare cells find no free site (R53), and a route without
them overflowed by 27,083 tracks with 69% of the die over capacity (R55).
About a fifth more area than the outline of at most 19,500 um2 holds at 70%
would be needed, which no setting of the flow gives, so it stays open after
three layouts on the repaired RTL.
