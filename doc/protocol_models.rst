.. ----------------------------------------------------------------------
.. protocol_models.rst
.. Murphi models of the DWU protocol
.. ----------------------------------------------------------------------

=====================
DWU Protocol Models
=====================

1. Models
=========

The ordering and replay rules of the DWU were model-checked with two Murphi
models before the hazard, store and commit RTL was written. The message model
(``model/messages.m``) follows quads, pass/kill results, combiner results,
store writes and tile commands as messages between the rasterizer, the DWU,
the fragment combiner and the tile memory engine, with no notion of a clock.
The pipeline model (``model/pipeline.m``) follows the test pipeline clock by
clock, with every table of Architecture plan, Section 5 and the decisions on
the deferred queue, candidate mask, landing slots and finish rule that the
specification adds.

Both models are checked by ``make model``, which runs ``model/run.sh`` for each
of them. The script generates the verifier with ``rumur`` (Debian package
``rumur``), compiles it with ``cc -O2 -mcx16 -lpthread``, runs it on eight
threads with a limit of five minutes, and fails on any error, deadlock,
uncovered cover property or timeout. It prints the number of states and the
time. ``make -C model alternatives`` switches on, one at a time, each rule
that the specification replaced, and fails unless the model then finds its
counterexample.

Idle fields are undefined in both models (empty pipeline stages, free entries,
FIFO slots past the count, the landed payload of a slot that holds an entry),
so that two states that differ only in dead data are stored once. Reading an
undefined field is an error of the verifier, which also checks that no live
field was undefined by mistake.

2. Message Model
================

2.1 Contents
------------

The message model holds the actors and channels below.

========================  ==========================================================
Part                      Contents
========================  ==========================================================
Rasterizer                quads of three tiles, one or two quads per tile, an empty
                          closing quad (zero coverage, ``qi_last``)
Quads in flight           accepted quads not yet tested, in arrival order
Test                      one atomic step per quad, in order, with the hazard of
                          rule 3 and the pass and candidate masks chosen freely
Deferred queue            entries with buffer, word, candidate mask, new and
                          test-time values
Pass/kill FIFO            results in quad order, landed quads holding their entry
                          data until an entry is free
Combiner                  pass/kill checks, results in entry order, alpha result
                          per evaluated pixel
Commit                    one unwritten word, then a write message
Store writes              writes issued and not yet taken by the macros
Tile buffers              state per buffer (empty, preparing, ready, closed,
                          finished, releasing), store read pointer, prepare write
                          pointer
Tile memory engine        clear, load, store and discard commands in tile order,
                          store beats checked against the sequential result
========================  ==========================================================

2.2 Sizes
---------

The sizes are the smallest at which every pair of requests in Section 2.3 can
meet.

====================  =======  ===================================================
Size                  Value    Reason
====================  =======  ===================================================
Tiles                 3        tile 2 reuses the buffer of tile 0 while it is stored
Quads per tile        2        two quads of a tile meet on one word
Words per buffer      1        every quad of a tile meets every other one
Pixels per word       1        a depth-failed candidate needs one pixel
Queue entries         1        a quad of the next tile lands behind a pending entry
Quads in flight       2        the next tile's quads wait for their buffer
Pass/kill FIFO        2        a result waits behind a landed quad
Store writes          2        a test write and a commit write are both outstanding
====================  =======  ===================================================

2.3 Checks
----------

A message that its receiver does not expect in its state stops the check with
an error. The checks are listed below.

===========  ==============================================================================
Class        Check
===========  ==============================================================================
Ownership    A store write taken by the macros must find its buffer rendering or closed,
             never owned by the tile port. A prepare writes a word only after the store
             of the same buffer has read it. One pending entry per word.
Data         A test reads the value of sequential semantics, with no result owed on the
             word. Every store beat equals the sequential result of its tile.
Order        Pass/kill results arrive in quad order, entries in allocation order. A
             result names the oldest pending entry. Store beats come in tile order. A
             tentative result without candidates, and candidates without an entry, are
             errors at the combiner.
Deadlock     No state without progress (stuttering deadlock). After the third tile is
             stored the model returns to reset, so the end is not a deadlock.
===========  ==============================================================================

2.4 Left Out
------------

Cycle timing, forwarding, bank arbitration and the hold queue are left to the
pipeline model. Lost and stray combiner results, resets and the register
ring are not modelled. Clear and load differ only in the value they write.
The tile port serves one release at a time, and only one word per buffer is
modelled, so the word-major, bank-minor order of the transfers is reduced to
"write after read" of that word.

3. Pipeline Model
=================

3.1 Contents
------------

Each rule of the pipeline model is one clock edge. The environment chooses,
for each clock, the arriving quad, the test outcome of the quad in RD, whether
the combiner presents its next result and with which kill bits, whether it
loses a result, ``pk_ready`` and the front write slot. The tables are listed
below.

====================  ==================================================================
Table                 Contents
====================  ==================================================================
Hold queue            every quad from acceptance until its read issues. HZ and HR
                      are its two oldest places.
HZ                    compare of the quad's word with valid tags, the unwritten words
                      of the write slots, alpha-tested quads in HR, read, RD and TS,
                      landed quads and a holding quad in TS
HR                    registered stall, or the late hit of a holding quad in TS. On
                      a hit the HR and HZ quads are dropped and the hold queue
                      replays from the HR quad.
Read                  store word as read at the edge, merged with the TS write
RD                    merged again with the TS write, then tested. An immediate
                      quad that writes decides here whether to hold its write.
TS                    pass/kill driven, store write driven unless held, entry
                      allocated or landed
Deferred queue        positions from head to tail, each a tentative entry, a held
                      write, an entry resolved in place or a hole left by the scan
Tag array             valid, awaits, resolved, word, candidate mask, new value and
                      test-time value
Pass/kill FIFO        four slots, landing slots for tentative and holding quads
                      without a position, bypass to ``pk_`` when empty
Write slots           unwritten words with their data, oldest first, and the oldest
                      one's waiting time
Store                 all words on one bank, so every read, test write and commit
                      write compete
====================  ==================================================================

Only the stalls and bypasses of the plan are modelled. HR issues its read when
its stall bit is clear, no late hit applies, the pass/kill FIFO has room for
every quad past its read and the issuing one, and no TS write, holding quad
with a waiting slot, or oldest write slot past its patience takes the bank.
The environment chooses the front slot among the waiting ones, except that an
oldest slot past its patience is the front. The front slot writes when neither
the TS write nor a read takes the bank, and always in the clock in which a
holding quad is in TS. The only bypasses are the two merges of the TS write
and the FIFO bypass.

The write hold follows the specification. A quad in RD that is not
alpha-tested and writes holds its write when a write slot waits or a
position is in use, and the positions in use plus the landed quads leave a
position free, unless a quad
in read or HR is on its word (M12). A holding quad does not write the store
at TS, still forwards its TS data, and lands or takes the next position
without a combiner number.

The commit head walks positions in order. A tentative entry at the head takes
a result that names it while a write slot is free. A result for a younger
entry releases an awaiting head as fully killed. Any other result is applied
in place to the oldest entry that awaits one (M13): its candidate mask loses
the killed pixels, it stops awaiting and is marked resolved. A result for a
younger entry instead resolves that oldest entry as fully killed and stays
offered, one entry per clock. A held or resolved entry at the head goes to a
free write slot, or leaves without a write if it has no candidate, and a hole
is passed in one clock. The scan may send the oldest held or resolved entry
past the head to a slot that is still free after the head's push, and leaves
a hole.

3.2 Sizes
---------

The pipeline model runs at the sizes below.

=======================  =======  ====================================================
Size                     Value    Reason
=======================  =======  ====================================================
Store words              3        three alpha quads on distinct words fill two entries
                                  and land a third
Pixels per word          2        partner pixel of a blind write
Hold queue               2        HZ and HR
Queue entries            2        entry order, a result waiting for the commit, and
                                  a held write beside a tentative entry
Pass/kill FIFO           4        as specified
Write slots              1        a full slot, so that a result is applied in place
Commit patience          1        clock before the oldest slot takes the bank from
                                  reads
Quads per tile           4        landing needs three alpha quads and one more quad
Lost results             1        a tile loses at most one result, never the last
                                  one owed
Scan distance            1        position past the head
Round trip               free     from one clock to unbounded
=======================  =======  ====================================================

The hold queue, the commit patience and the write slots were cut from 3, 2
and 2 for the results applied in place, with which the check ran past five minutes at the earlier
sizes. Depth values are abstracted to one marked quad per tile, which writes 1
where every other quad writes 0, and the test outcome is chosen freely. A
read that misses the marked write, or sees it after a later write, gives a
wrong value. Coverage is always full, because the test outcome already picks
any subset of a word's pixels and hazards and reads are per word.

3.3 Checks
----------

The pipeline model checks the properties below.

===========  ==============================================================================
Class        Check
===========  ==============================================================================
Ownership    No test write or commit write to a word with a pending entry, a landed
             quad or, for a test write, an unwritten commit word. One pending entry per
             word. No overflow of the pass/kill FIFO. A tentative or holding quad never
             leaves TS without a position or a landing slot. No two writes on the bank
             in one clock.
Data         The word that RD tests, after both merges, equals the sequential result,
             and no result is owed on it. When the buffer finishes, every store word
             equals the sequential result. A lost result counts as fully killed.
Order        Pass/kill transfers in quad order and tentative entries in number order.
             Every result taken, at the head or in place, names the oldest entry that
             awaits one.
Deadlock     No stuttering deadlock, with a combiner that takes no pass/kill while it
             offers a result, which is the worst legal combiner for the
             ``cr_ready`` rule.
===========  ==============================================================================

Cover properties show that the model reaches a replay, both merges, a landed
quad behind a full queue, a full pass/kill FIFO, a commit past its patience,
full write slots, a result beside a waiting commit, a held write, a late
hit, a held write at the head and by the scan, a hole at the head, a result
applied in place, a head resolved as fully killed, and a resolved write at
the head. With one write slot the scan has no second free slot, and an older
entry resolved in place as fully killed needs more entries than these sizes
have, so those two cases are left to the bench.

3.4 Left Out
------------

A quad is modelled as one store word of two pixels. The real quad's second
word is in the same bank access and follows the same rules. The input
register is left out, since it only delays a quad by one clock and takes part
in no compare. Parity and the second bank, the second tile buffer, stencil
arithmetic, resets and the register ring are not modelled. Tiles are limited
to four quads, after which the model closes the tile, checks the store and
returns to reset. Starvation of a commit by reads is not checked, because
deadlock detection sees only states without progress. The hold of a result
while five slots wait for its bank is a delay of the result, which the
combiner's free timing already covers, and is not modelled.

With a hold queue of two places, no quad waits behind HZ, so a replay never
has a third quad to drop and a quad reaches HZ only from the input. With a
patience of one clock, a write slot never waits two clocks behind reads before
it takes the bank. The scan may send a write one position past the head,
where the design needs three, because the model clears the entry at once
where the design clears it two clocks after the push. The scan may send in
any clock in which it finds a write and a slot is free, and may also wait, so
the design's per-bank limit and spare-slot rule and the speed grade's read
rule (DWU Specification, Section 18.4.7), under which a write found by the
scan waits, are among the model's choices. The
place search of the design leaves out the entry released in the previous
clock, whose tag is still valid. The model clears a released tag at once. A
stray result and a second lost result in one tile are left to the bench's
``result_errors`` run. A holding quad that waits for a position was not
reached at these sizes.

4. Decisions
============

The points below were open in the plan or the specification and were settled
while the models were written. Each is now part of the specification.

====  ===========================================================================
No.   Decision
====  ===========================================================================
M1    A replay drops the HR and HZ quads and feeds the stalled quad to HZ again
      in the next clock, so a held quad is compared every second clock.
M2    A quad waiting in HR for the bank or for FIFO room keeps its stall bit. New
      hazards can only come from quads ahead of it, which were in its compare.
M3    HR issues only if the FIFO count plus the quads in read, RD and TS plus
      one is at most four. The TS result goes straight to ``pk_`` when the FIFO is
      empty.
M4    Both merges take the whole word written by the TS quad. A read never meets
      a TS write on its bank, so no other source is needed.
M5    A result is applied at the head while a write slot is free, and otherwise
      in place (M13). Each unwritten word stays in the hazard compare until the
      edge at which the macro takes it, and the slots write in any order.
M6    At most one allocation per clock, the oldest landed quad first. A TS quad
      lands whenever an older landed quad exists, even if an entry is free.
M7    A buffer is finished only when every test write and commit write of it has
      been taken by the macros, with no pending entry, landed quad or unwritten
      commit word of it.
M8    The tile memory engine sends the prepare of tile n+2 only after the store
      or discard of tile n. The DWU holds an earlier one with ``tp_cmd_ready``
      low for ever, because the release it waits for is behind it.
M9    The tile port serves one store or discard at a time.
M10   The combiner evaluates alpha for every pixel in ``pk_pass`` or ``pk_cand``.
      Kill bits of other pixels are ignored.
M11   The landing slots are used only when the queue is full. Two pending
      entries never share a word, and holding quads take entries too, so a test
      of the landing slots fills the queue with alpha-tested quads on distinct
      words or with held writes beside them.
M12   A quad in RD holds its write only when no quad in read or HR is on one of
      its words. Such a quad passed HZ before the holding quad had a claim, so
      it would write the store ahead of the held write. Quads that reach HR
      later are sent back to HZ by the late hit.
M13   A result that the head cannot take in its clock is applied in place to
      the oldest entry that awaits a result, which then leaves like a held
      write, at the head or by the scan. M5 still holds for the head. A result
      for a younger entry resolves each older awaiting entry as fully killed,
      one per clock, and sets the skip error bit.
====  ===========================================================================

5. Findings
===========

With the rules of the specification no counterexample was found in either
model. Each rule that the specification replaced gives a counterexample when
it is switched back on. The traces are summarized below.

============================  =====================================================================
Alternative                   Counterexample
============================  =====================================================================
Plan finish, pipeline         Pipeline. An alpha-tested quad has one candidate and the tile is
                              closed by an empty quad. The result keeps the candidate, so the
                              entry is freed and the commit stage holds the word. The buffer
                              finishes with no pending entry, and the store reads the old word.
Plan finish, messages         Messages. A non-alpha quad writes, then the last quad of the tile
                              is alpha-tested with one candidate. Its result frees the entry and
                              the commit issues its write. The buffer finishes, is released to
                              the tile port, and then the macro takes the commit write.
No landing slots              Pipeline. Three alpha-tested quads on three words each keep one
                              candidate while the combiner holds its results. The third leaves
                              TS with both entries pending.
No candidate mask             Messages. An alpha-tested quad fails depth on its pixel and has a
                              stencil candidate. The combiner sees no passing pixel and kills
                              it, the shader would have kept it, and the next quad on the word
                              reads a stencil that lacks the update.
Engine order free             Messages. The engine clears tile 0 and tile 1, renders both, then
                              sends the clear of tile 2 before the store of tile 0. The clear
                              waits for buffer 0 and the store never arrives.
``cr_ready`` waits for pk     Pipeline. An alpha-tested quad's result is offered while the empty
                              closing quad waits in the FIFO. The combiner takes no pass/kill
                              while it offers a result, and the commit waits for the FIFO, which
                              is the deadlock of design review finding DR-3.
No commit compare             Pipeline. A marked non-alpha quad writes a word and an alpha quad
                              takes an entry on it. Its result is registered, and a non-alpha
                              quad on that word passes HZ while the commit write waits for the
                              bank, so it reads the word without the committed value.
No in-flight compare          Pipeline. An alpha-tested quad is followed at once by a quad on the
                              same word. The second quad passes HZ before the first has an entry
                              and tests the word while a result is owed.
No merge                      Pipeline. Two back-to-back non-alpha quads on one word. The second
                              reads before the first writes and tests the old value.
Hold ignores the next quads   Pipeline. Two immediate quads on one word. The first holds while
                              the urgent write slot drains, the second finds no slot waiting and
                              writes the store while the held write is pending. The write_order
                              phase of the round_trip run reproduces it on the RTL.
Place keeps killed pixels     Pipeline. A result applied in place leaves a killed candidate in
                              the entry, and the tile finishes with a store word that differs
                              from sequential order.
No late hit                   Pipeline. Found during development: an alpha quad's result leaves a
                              write slot waiting, an immediate quad holds, and an alpha quad on
                              its word in HR reads the store before the held write is in it.
Held write also at TS         Pipeline. Found during development: the holding quad writes the
                              store while the waiting slot takes the bank in the same clock.
============================  =====================================================================

The last two were found with the model of the hold before results were
applied in place, and were run again on the commit order (Section 6).

6. Last Run
===========

The figures of the last run of ``make model`` on eight threads of an idle
machine are given below (run R56). The time is that of the verifier, without
generation and compilation. The pipeline run is that of the commit order by
quad age with a scan that may wait. Its state space grew from 2,013,927
states with the write hold alone and 3,550,450 with a scan that sends
whenever it can (run R53). On four threads it took 359 s, past the five
minutes that a model may take, so ``run.sh`` runs eight threads under the
limit of 300 s. Two cuts of the model were tried in R55 and not kept: a
pass/kill FIFO of three places still gave 3,625,736 states, and a model
without lost results (3,482,074 states) no longer reached the cover of a
head resolved as fully killed.

==========  ============  ========  ==========
Model       States        Time      Result
==========  ============  ========  ==========
messages    8,704,711     18 s      pass
pipeline    3,865,331     178 s     pass
==========  ============  ========  ==========

The message model does not change with the write hold or the commit order,
which do not change its messages.

The last run of ``make -C model alternatives`` on eight threads (run R56)
gave the counterexamples of Section 5 at the points below. The case of the
commit compare needs a commit write that waits two clocks behind reads, so
that alternative runs at a commit patience of two (``PATIENCE=2`` to
``run.sh``). At the patience of one of Section 3.2 it found no error in
3,839,526 states, as the model of run R53 does, since the cut of Section 3.2.

======================================  ==========  ======  =================================================
Alternative                             States      Time    First error
======================================  ==========  ======  =================================================
messages, plan finish rule              10,136      0 s     store write to a buffer that the tile port owns
messages, no candidate mask             25,034      0 s     store word differs from sequential order
messages, engine order free             678,414     1 s     deadlock
pipeline, plan finish rule              33,689      0 s     tile finished with a store word that differs
                                                            from sequential order
pipeline, no landing slots              284,828     6 s     alpha quad left TS with no free entry
pipeline, no commit compare             942,216     30 s    test read a stale value
pipeline, no in-flight compare          20,389      1 s     test read a word with a result still owed
pipeline, no merge                      34,697      0 s     test read a stale value
pipeline, ``cr_ready`` on pk            85,580      2 s     deadlock
pipeline, hold ignores the next quads   270,812     7 s     test write to a word with a pending entry
pipeline, place keeps killed pixels     180,816     3 s     tile finished with a store word that differs
                                                            from sequential order
pipeline, held write also at TS         78,142      2 s     two writes on the single-port bank in one clock
pipeline, no late hit                   487,192     11 s    test write to a word with a pending entry
======================================  ==========  ======  =================================================

7. Queue Depth
==============

The models are not changed for the derivative ``dwu_q256``. Their sizes are
the smallest at which requests collide (Sections 2.2 and 3.2), and none of
them depends on the queue depth. Entry order, a result taken beside a
waiting commit and a quad landing behind a full queue all appear with two
entries. A deeper queue only adds pending entries of the same kind, each on
a word of its own, which meet no request that two entries do not already
meet, and the ordering rules do not name the depth. Whether the occupancy
count tells a full queue from an empty one (DWU Design Review, DQ-5) is a
matter of counter width, which the models do not represent. The queue_full
bench run covers it.

8. Three Tile Buffers
=====================

The message model takes the tile-buffer count as the constant ``BUFFERS``,
which ``run.sh`` sets from the environment; it is two unless set. The
model renders ``BUFFERS + 1`` tiles, so that one buffer is reused, and the
tile engine may send a prepare only while fewer than ``BUFFERS`` tiles are
prepared and not released. Tile *n* renders on buffer *n* mod ``BUFFERS``.
At three buffers a tile holds one quad, so that the check stays within five
minutes; two quads of one tile meet in the same ways at any buffer count,
and the two-buffer model with two quads a tile covers them. At two buffers
the model and its result are unchanged (8,704,711 states, pass).

``make model`` runs the model at three buffers as ``messages-three``, and
``make -C model alternatives`` runs the replaced rules of Section 5 at three
buffers as well, with one alternative of its own:

==================================  =================================================
Alternative at three buffers        Finding (``make -C model alternatives``)
==================================  =================================================
none (the checked model)            pass, 8,839,563 states in 20 s on eight threads
plan finish rule                    counterexample after 16,647 states, as at two
                                    buffers (store write to a buffer that the tile
                                    port owns)
no candidate mask                   counterexample after 49,114 states (store word
                                    differs from sequential order), where at two
                                    buffers a test read differs first
engine order free                   counterexample after 6,855,125 states, as at two
                                    buffers (deadlock)
narrow buffer                       counterexample after 1,560,727 states: one bit of
                                    the buffer number in the entries and landed
                                    quads, so tile 2's commit lands in buffer 0,
                                    which tile 0 has finished (store write to a
                                    buffer that the tile port owns)
==================================  =================================================

The counts are those of the last run of each model at three buffers: the
checked model on eight threads (R56), the alternatives on four.

Each counterexample at three buffers is a case of the bench of
``dwu_q256_3buf`` (Verification, Section 3.6): the engine's order by the held
fourth prepare of the ``tiles`` run, the narrow buffer by the light-tile and
command-order runs, whose stores hold tiles rendered on buffer 2, and the
finish rule and candidate mask by the runs that cover them at two buffers,
which the level's bench also runs. The pipeline model has no buffer number
and is not run at three buffers.
