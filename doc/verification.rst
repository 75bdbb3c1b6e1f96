.. ----------------------------------------------------------------------
.. verification.rst
.. Testbench, runs and results of the DWU
.. ----------------------------------------------------------------------

=======================
DWU Verification Record
=======================

1. Testbench
============

The DWU is verified at its ports by one self-checking testbench, ``dwu_tb``
(``tb/dwu_tb.sv``). The block stands once as ``dut`` and is driven by three
models of its neighbours, each in a file of its own. The bench reads no
internal signal, uses no DPI and writes no file. Internal invariants are
checked by assertions in the RTL (Section 7).

==========================  ==============================  =============================================
Part                        File                            Role
==========================  ==============================  =============================================
Sequencer                   ``tb/dwu_tb.sv``                clocks, resets, ring master, segments, checks
Rasterizer                  ``tb/dwu_tb_raster.sv``         drives ``qi_`` from the quad list
Fragment combiner           ``tb/dwu_tb_combiner.sv``       checks ``pk_``, returns results on ``cr_``
Tile memory engine          ``tb/dwu_tb_tile_engine.sv``    drives ``tp_cmd_`` and ``tp_ld_``, checks
                                                            ``tp_st_``
Reference model             ``model/dwu_model.py``          transaction-level behaviour of the block
Case generator              ``model/gen_cases.py``          writes the case files of both depths
==========================  ==============================  =============================================

The testbench serves the frozen block, the derivative ``dwu_q256`` and its
functional ECO ``dwu_q256_eco``. The
defines of the level's design description select the queue depth
(``DWU_QUEUE_ENTRIES``) and the top module (``DWU_TOP``), and the bench takes
the width of ``pk_entry`` and ``cr_entry`` and its case folder from the
depth, as the table below shows. No parameter of the design is overridden.

================  =============================  =======  ============  ====================
Level             Design description             Entries  Top           Cases
================  =============================  =======  ============  ====================
``dwu``           ``design.json``                128      ``dwu``       ``tests/cases``
``dwu_eco``       ECO of ``dwu``                 128      ``dwu``       ``tests/cases``
``dwu_q256``      ``designs/dwu_q256.json``      256      ``dwu_q256``  ``tests/cases/q256``
``dwu_q256_eco``  ``designs/dwu_q256_eco.json``  256      ``dwu_q256``  ``tests/cases/q256``
================  =============================  =======  ============  ====================

The ECO level ``dwu_q256_eco`` runs a copy of the bench that make patches in
``build/dwu_q256_eco/src``, together with patched copies of the RTL and the
model. The patch changes only the identifier that the ring runs expect: bits
7:4 give the bench's queue depth as 128 << value (Interface Specification,
Section 8.3), so the released levels expect 0x44570100 and the ECO level
0x44570110. The case files are those of ``dwu_q256``, since no generated
case reads ID. ``make eco-bench-bad LEVEL=dwu_q256_eco`` runs the patched
ring run on the patched RTL, where it must pass, and on the released RTL,
where it must fail, with every error on a read of ID.

``clk`` runs at ``+period_ns`` (1.0 ns by default) and ``rg_clk`` at
9.97 ns with a phase offset, so the two clocks drift through every phase. A
run is chosen by ``+test=NAME`` and consists of segments. A segment names a
range of quads, a range of tile commands, an optional set of the 18 core
registers, the expected sticky errors and the expected event counters. The
sequencer programs the registers over the ring, releases the ranges to the
models, waits until every quad is answered, every result taken and every
command completed, and then takes a counter snapshot over the ring and
compares it.

The rasterizer presents each quad after the idle clocks that the quad record
asks for, then with a random gap. The combiner checks each ``pk_`` transfer
against the expected pass, candidate, tentative and entry fields, checks that
the outputs hold while ``pk_ready`` is low, tracks pending entries and returns
each expected result after a random round trip between two bounds. Its
``pk_ready`` follows one of four modes: random, low while any result is due,
low, or high one clock in four. The tile engine sends the commands in order,
sends load beats, and folds every store into a 64-bit FNV-1a signature that it
compares with the expected one at the 256th beat. It also checks that
``tp_ld_ready`` and ``tp_st_valid`` are high only while a load or store runs,
and that a store beat holds while ``tp_st_ready`` is low. In the core_reset
run it also holds the first beat of a coming load on ``tp_ld`` before the
load command is taken, which the block must not take until the load runs.

A run passes when its last line is ``BENCH PASS``. Any error prints ``ERROR``
with the clock and ends in ``BENCH FAIL``. A watchdog ends a run that has not
finished within 400 us, and every wait for a port has its own limit.

2. Expected Results
===================

Every expected value comes from the reference model. ``model/gen_cases.py``
builds each segment's quads, kills and commands, plays them through
``dwu_model.Dwu`` in an order that the hardware allows, and writes five files
per run, as listed in the table below. The model applies each alpha-tested
quad's result before the next quad on the same word, which is the
sequential outcome of Interface Specification, Section 4.4. Stimulus is
generated from fixed seeds, so the files change only when the generator
does. They are rebuilt with ``python3 model/gen_cases.py`` for 128 entries
and with ``python3 model/gen_cases.py --entries 256`` for
``tests/cases/q256``. The first line of every file names the generator and
the depth.

=========================  ======================================================================
File                       Contents
=========================  ======================================================================
``NAME_quads.hex``         one quad per line: address, depths, coverage, reference, state, last,
                           and idle clocks before it in bits 127:120
``NAME_expect.hex``        pass, candidates, tentative, entry, kill bits, a lost flag and an
                           inverted-bit flag per quad
``NAME_commands.hex``      op, no-op and held flags, load number, expected store signature
``NAME_loads.hex``         256 beats per load
``NAME_segments.hex``      40 words per segment: ranges, flags, errors, counters, registers
=========================  ======================================================================

A run can go on to a second case set in the same simulation. The sequencer
then asserts ``rst_n`` for 20 clocks with every port idle and reads the new
files, so entry and tile numbering restart at 0 as they do in the model that
wrote the set.

A result with the inverted-bit flag names its entry with the top bit of the
entry number inverted, a stray result while other entries are pending. A
command marked as held is one that the model cannot take, and the tile engine
fails the run if the DWU takes it. Counter 3 (hazard replays) and counter 7
(input stall clocks) depend on timing and are not compared with the model.
Counter 7 is compared with the stalls that the rasterizer saw in the first
segment of the ring run, and counter 3 is bounded in the latency run.

The model also times an all-alpha-tested stream of one quad per clock by the
stages and ordering rules of the DWU Specification, Sections 3 and 5
(``schedule`` in ``model/dwu_model.py``). It returns the first quad whose
hazard compare would still find one of its words pending or unwritten, and
the most entries pending at one edge. The generator refuses a rate stimulus
that would replay at its round trip, and takes the overdraw bound of the
derivative from this timing (Section 6.1).

3. Runs
=======

The twelve runs of the frozen block and their segments are listed in the
table below. Segments are numbered from 0 in each run. The review findings
(DR-n) are those of the DWU Design Review, and the model items are the
counterexamples and decisions of DWU Protocol Models, Sections 4 and 5.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Run
     - Segment
     - Contents
   * - workload
     - 0
     - Four tiles of 576 quads in beat order, all alpha-tested in four
       states, whole-word kills, round trip 100. Rate over 2,048
       steady-state quads (DR-1, DR-9, DR-24, DR-26).
   * - latency
     - 0, 1
     - Isolated quads of each kind, and 256 pairs in which a quad on the
       other word of a pending entry's quad must not be held. Latency at
       most 7 clocks (Interface Specification, Section 5).
   * -
     - 2
     - Alpha quad then a quad on the same word after 0 to 3 idle clocks, on
       the whole word or on the partner pixel only, with the candidate kept
       or killed (no in-flight compare). Immediate writers on one word at
       distance 1 to 3, by idle clocks, by quads on the other bank and by
       quads on the same bank, which adds the bank wait (no merge).
   * -
     - 3
     - One quad held behind a pending entry for a 60-clock round trip.
       Hazard replays must be within 4 of half the clocks held (M1).
   * - random
     - 0, 1
     - Random states, stencil ops and masks, overdraw on a pool of ten
       quads, empty tiles, loads and discards, random gaps and stalls on
       every port, round trip 1 to 160 (DR-13, DR-17).
   * -
     - 2
     - Marked write, alpha quad with an entry, 2 to 26 reads of other words
       on the same bank, then an immediate writer on the word whose depth
       test passes only on a stale value. Round trip 1 clock (no commit
       compare, and the shortest combiner of item 20).
   * - split_kills
     - 0
     - The workload quads with kills split at random per pixel (DR-1,
       DR-18).
   * - round_trip
     - 0
     - The workload at a round trip of 127 clocks, the largest under the
       depth (DR-2, DR-26, item 20).
   * -
     - mixed 0 to 5
     - The case set ``mixed``, after a core reset. Each segment is one
       cleared tile of 2,304 fully covered quads in beat order with random
       depths, ``pk_ready`` high and every kill bit 0. State 0 is
       alpha-tested (STATE_DEPTH 0x000000FF) and state 4 writes at once
       (0x000000EF). Segments 0 and 1 draw the state per quad, segments 2
       and 3 change it every 32 quads, and segments 4 and 5 use state 4
       alone. Each stream runs at a round trip of 20 and then at the
       overdraw bound (127 clocks at 128 entries and 249 at 256), and its
       rate is taken as in the workload. The lowest rate of the mixed
       streams of this set and of the set ``layered`` gives
       ``mixed_quads_per_kiloclock``, and the lower rate of the opaque
       stream gives ``opaque_quads_per_kiloclock``. The run fails when
       either is below 1000.
   * -
     - layered 0, 1
     - The case set ``layered``, after a core reset. One cleared tile of
       1,536 fully covered quads in six layers of 256, each layer one pass
       in beat order, alpha-tested (state 0) and immediate (state 4) in
       turn from an alpha-tested layer, with ``pk_ready`` high and every
       kill bit 0. Segment 0 runs at a round trip of 20 and segment 1 at
       the overdraw bound. The tile is shorter than the workload's window,
       so the rate counts from quad round trip + 300 to the last quad, and
       the window must hold at least 768 quads.
   * -
     - layered 2 to 5
     - The same length of stream on the first 128 or 64 quads of the beat
       order, which it comes back to every 128 or 64 quads: in layers of
       128 quads of each kind, with the kind drawn per quad and in blocks
       of 32 on 128 quads, and with the kind drawn per quad on 64 quads.
       Each runs at the overdraw bound of its period from the model, 121
       and 57 clocks at both depths, so that its commits have a clock or
       two to spare at ``dwu`` as at the 256-entry levels.
   * -
     - commit_wait 0
     - The case set ``commit_wait``, after a core reset, at a round trip of
       20 with ``pk_ready`` high and every kill bit 0. One cleared tile in
       beat order opens with 16 alpha-tested quads (state 0), and 240
       immediate quads (state 4) then keep both banks busy in every clock.
       No result may wait more than 40 clocks for ``cr_ready``. The rate
       is printed from quad round trip + 32, once the opening commits are
       written, to the last quad.
   * -
     - commit_wait 1 to 8
     - The same with eight alpha-tested quads per tile. In segment k + 1
       the k-th result keeps only the low word of its quad and the others
       only the high word. About 15 clocks after that commit enters slot
       k, while all eight commits wait, a quad of depth test less
       (state 1) on that low word alone must see the committed depths
       (Specification, Section 5, rule 3). The immediate quads before it
       hold their own writes, so the commit is written before that quad
       arrives. A hazard replay is therefore not required, and counter 3
       is printed.
   * -
     - one_bank 0 to 5
     - The case set ``one_bank``, after a core reset. Each segment is one
       cleared tile of 700 quads on the words of the store bank of even
       parity in turn, so the test read takes that bank in every clock and
       the write slots wait for it, with ``pk_ready`` high. Segments 0 to 2
       send 40 alpha-tested quads (state 0) and then 660 immediate quads
       (state 4). Segments 3 to 5 draw the state per quad, a quarter of the
       quads alpha-tested. Each group runs at round trips of 4, 20 and 60.
       The longest result wait of these segments gives
       ``result_wait_clocks``, and the rate of each segment is printed.
       Neither is bounded by the run.
   * -
     - one_bank 6 to 9
     - Eight alpha-tested quads, then immediate quads, one per word of the
       same bank, at a round trip of 20. In segment k + 2 the k-th result
       keeps only the low word of its quad and the others only the high
       word, and quad 14 + k, of depth test less (state 1) on that low word,
       meets the pending entry (k from 4 to 7). Once the result is applied
       the commit waits in its write slot, and the quad must be held until
       the write (a hazard replay is counted) and must see it.
   * -
     - write_order 0 to 5
     - The case set ``write_order``: quads of one tile on the store bank of
       even parity, in groups that start from the pipeline model's
       counterexamples, with alpha-tested quads whose commits wait in the
       write slots. Segments 0 to 2 follow them with two immediate quads on
       one word at round trips of 4, 20 and 60, segment 3 does so with the
       queue full, and segments 4 and 5 send three immediate quads on three
       words and then a quad on the first word, which is in HR while the
       first quad holds its write.
   * -
     - write_order 6
     - Alpha-tested quads on one word of a quad address, each followed
       eight addresses later by an alpha-tested quad on the other word
       while its entry is pending, at a round trip of 60, first with the
       low word first and then with the high word first, each in two
       passes that put the first words on different entry numbers, so that
       every entry holds a claim on each word alone. The segment must
       count no hazard replay.
   * - pk_stall
     - 0
     - ``pk_ready`` random, then low while results are due, then low for
       300 clocks, on hazard-heavy traffic (DR-3, M2). Results wait at most
       40 clocks.
   * -
     - 1
     - Commits waiting for a bank that immediate writers keep busy.
   * -
     - 2
     - Tiles of alpha quads closed by an empty quad, with ``pk_ready`` low
       whenever results are due (``cr_ready`` waiting for pk).
   * -
     - 3
     - Eight results on consecutive clocks while a read stream holds their
       bank. No result may wait for ``cr_ready`` more than one clock per
       entry that it skips plus two clocks, while the oldest tentative
       entry is installed (Interface Specification, Section 6), and no
       result is lost (M5). The longest wait is printed.
   * -
     - 4
     - Mixed traffic with ``pk_ready`` high one clock in four (M3).
   * - queue_full
     - 0
     - Alpha quads on distinct words with a round trip of 400 clocks, so all
       128 entries fill, quads land and the input stalls (DR-19, M6, M11).
   * -
     - 1
     - 128 alpha quads on distinct words and four more that land, the last
       closing the tile while its store waits. Their pass/kill transfers
       must follow the first result (no landing slots, M6, M7).
   * - no_candidate
     - 0
     - Alpha states with no candidate, depth-failed candidates under zfail
       ops, zero stencil write mask (DR-4, DR-17).
   * -
     - 1
     - Depth never and depth less with zfail increment, kill 0, 1 and split,
       kill bits on passing non-candidates, each word probed by a stencil
       equal test for both the old and the incremented value (no candidate
       mask, M10).
   * - result_errors
     - 0 to 3
     - Lost results followed by younger ones, stray results, ERROR_CLEAR and
       snapshot, and results from before a core reset (DR-5, DR-22). After
       segment 0 a SNAPSHOT and an ERROR_CLEAR are written in consecutive
       ring packets behind another SNAPSHOT, so both wait, and the snapshot
       must still show the errors (DR-27).
   * - tiles
     - 0
     - Alpha-heavy tile ending on quad 0, then an empty tile (DR-8), loads
       overlapped with stores (DR-9), a clear taken while the previous
       store runs (engine order), a discard.
   * -
     - 1
     - Clear in the first clock after a core reset with a non-default
       CLEAR_VALUE (DR-20).
   * -
     - 2
     - 256 tiles of one quad each, alpha on quad 0, round trip 300 to 400, so
       every store waits for its last commit (DR-16, plan finish).
   * -
     - 3
     - Tiles on both buffers whose last kept candidate is on quad 0, the first
       beat, with the store waiting and the result 30 to 60 clocks late. The
       quad is preceded by an immediate write on its word, or followed by an
       empty closing quad (plan finish, both models).
   * -
     - 4
     - As segment 3, with the result 1 to 8 clocks after the pass/kill while
       6 to 24 reads of bank 0 delay the commit until the tile closes.
   * -
     - 5
     - A slow store (85% stall on ``tp_st_ready``) while the next tile
       finishes early (M9).
   * -
     - 6
     - Clear, clear, then a third clear before the first release. After both
       tiles are answered the clear must stay held with ``tp_cmd_ready`` low
       for 2,000 clocks. A core reset ends the segment (engine order, M8).
   * -
     - 7
     - A tile after that core reset, to show the block recovers.
   * - core_reset
     - 0 to 3
     - Core reset alone in traffic, during a store overlapped with a load,
       with a state written during the reset, the first access after it,
       and a reset during the resend (DR-6, DR-7, DR-10, DR-11, DR-20,
       DR-23).
   * -
     - resend 0, 1
     - The case set ``resend``, after a core reset. Segment 0 programs the
       default registers. Segment 1 follows each of 24 core resets of 20
       clocks, with a ring write from the release every 1 to 12 ``rg_clk``
       periods for 400 periods, to CONTROL (data 1) alone and then to
       CONTROL and STATE_STENCIL[7] (0x0000FFFF) in turn. Its first quad
       and its clear wait on their ports from the release, and both must
       be taken within 150 ``rg_clk`` periods (Interface Specification,
       Section 10.2). Every write must be answered.
   * - ring
     - 0 to 3
     - Ring protocol, register defaults and masks, counters enabled and
       disabled, ring reset alone in traffic, ring reset during the resend,
       ``rst_n`` released long before ``rg_rst_n`` (DR-7, DR-10, DR-21,
       DR-23, DR-25).

3.1 Runs at 256 Entries
-----------------------

The derivative runs the stimulus of the frozen block with its entry numbers
taken modulo 256, except where the table below says otherwise. The split
kills become the second phase of the workload run, which leaves room for the
overdraw run within twelve runs. The derivative review findings (DQ-n) are
those of the DWU Design Review, Section 5.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Run
     - Segment
     - Contents at 256 entries
   * - workload
     - 0, 1
     - The workload, then the same quads with kills split at random per
       pixel, each at a round trip of 100 (DR-1, DR-18).
   * - round_trip
     - 0
     - Four tiles of 576 quads in beat order at a round trip of 255. Each
       quad covers one word, the low word in the first 256 quads of a tile
       and the high word in the next 256, so no word comes back within 512
       quads and no quad waits for a commit (DQ-1).
   * - overdraw
     - 0
     - One tile of nine fully covered layers (2,304 quads) in beat order at
       the overdraw bound of 249 clocks. Every pixel is a candidate and
       every word keeps one, so every quad's commit writes both of its
       words. Rate at least 1000, no hazard replay (DQ-1).
   * -
     - 1
     - The next tile at 250 clocks, where the rate must fall below 1000 and
       hazard replays must be counted.
   * - queue_full
     - 0
     - Alpha quads that cover one word each, 300 per tile on distinct
       words, at a round trip of 784, so all 256 entries fill, quads land
       and the input stalls.
   * -
     - 1
     - 256 alpha quads on distinct words, of which the first four cover
       high words, then four alpha quads that land on pixel 1 of those four
       quads and four immediate quads on pixel 0, which the landing slots
       must hold. The head's result is lost, so the first result names the
       next entry and waits in the block while it skips the head, with all
       256 entries pending (DQ-5).
   * - result_errors
     - 0
     - Two more results name their entry with bit 7 inverted, stray results
       while other entries are pending, each noticed as lost when the next
       result arrives.
   * -
     - 4
     - 256 alpha quads on distinct words whose first 255 results are lost,
       so the last result, taken with all 256 entries pending, skips 255
       entries. Probes on every 17th skipped word must find its cleared
       value (DQ-5).
   * - core_reset
     - 2
     - The first prepare after the reset is a load, whose first beat waits
       on ``tp_ld`` from the first cycle after the reset.

3.2 Resets
----------

Each reset is applied alone in mid-traffic: ``rst_n`` in segment 1 of the
core_reset run, during a store overlapped with a load with results due, and
``rg_rst_n`` in segment 2 of the ring run, with a packet in the node and
quads flowing. The table below gives the access at each port in the first
cycle after each reset ends. ``pk_ready`` and ``tp_st_ready`` are driven in
every cycle of every run.

============  =================================================  ===============================================
Port          After ``rst_n``                                    After ``rg_rst_n``
============  =================================================  ===============================================
``qi_``       quad valid from the first cycle (core_reset 2)     quads flow through the reset (ring 2)
``pk_``       ``pk_ready`` driven, answers checked               answers checked throughout (ring 2)
``cr_``       four stale results from the first cycle,           results flow through the reset (ring 2)
              dropped as stray (result_errors 3)
``tp_cmd_``   store and clear (tiles 1), store and load          commands flow through the reset (ring 2)
              (core_reset 2)
``tp_ld_``    first load beat from the first cycle               no load runs
              (core_reset 2, 256 entries only)
``tp_st_``    ``tp_st_valid`` checked low until a store runs     stores flow through the reset (ring 2)
``rg_``       read in the first ring clock (core_reset 2)        packets in the first two cycles lost, the
                                                                 fourth answered (ring 2)
============  =================================================  ===============================================

After the ring reset the core ports must take a transfer within 100 clocks,
and the ring run checks that they took one during the reset.

3.3 Speed Grade
---------------

The bench, its case files and the identifier's bench patch are the same at
``dwu_q256_1g2`` as at ``dwu_q256_eco``, and they are not changed while the
speed grade is closed. The twelve runs pass on the grade's RTL at its clock
of 833 ps with the rates and the latency of ``dwu_q256_eco`` (1000 quads per
kiloclock on the workload, with split kills, at the round trip of 255 clocks
and on the overdraw at 249, and 6 clocks of latency).

The grade's RTL patches must also give every port of ``dwu_q256`` the value
that the RTL of ``dwu_q256_eco`` with the grade's read rule gives it, in
every clock, which the bench's own checks do not show. The read rule (DWU
Specification, Section 18.4.7) is given to a copy of that RTL by
``grade/dwu_q256_1g2/reference/read_rule.patch``, and the comparison holds
every other patch of the grade to it. ``make grade-lockstep
LEVEL=dwu_q256_1g2`` runs each of the twelve runs at 833 ps, and the random
and pk_stall runs at simulator seeds 2 to 5, once on each side with the same
copy of the bench. A
trace module bound into ``dwu_q256`` (``tests/lockstep/port_trace.sv``)
writes the value of every port at the end of each rising ``clk`` edge's time
step. The two traces must agree in every line and the bench must pass on
both, and a difference is reported with its run, clock and port. The bench's
``+seed`` seeds only its sequencer, which draws no random number, so further
stimulus comes from the simulator seed. In the last run (R55) all 20 runs
agreed over 616,611 clocks. The bad case, ``make grade-lockstep-bad``, raises
``cr_ready`` one clock late after the result skid register empties. The
bench passes all twelve runs on that copy, and the lockstep fails two of
them, queue_full and result_errors, each first on ``cr_ready`` (R55).
Against the RTL of ``dwu_q256_eco`` without the read rule, 14 of the 20 runs
differ at the ports, the first at clock 1,812 of the core_reset run, and the
bench passes every run on both sides. The bench holds the scan ports inactive, so shift mode is
not compared, and the ring outputs are compared only at ``clk`` edges.

3.4 Low-Power Derivative
------------------------

The bench, its case files and the identifier's bench patch are the same at
``dwu_q256_lp`` as at ``dwu_q256_eco``, and they are not changed for the
level. The twelve runs pass on its RTL at 1000 ps with the rates and the
latency of ``dwu_q256_eco``. Two checks of the project's own cover the macro
clock gates, which the bench's checks do not see directly. A third, the
gate-duty check of Section 8.4, holds the gates' enabled shares on the
workload to the specification.

The gate-access check (``make gate-access LEVEL=dwu_q256_lp``) binds a module
into ``dwu_q256`` (``tests/gates/gate_access.sv``) that watches the macro
models' own pins. At every rising edge of the free ``clk``, a store macro
with ``ce_in`` high must see a rising edge at its ``clk`` pin in the same
time step, and a queue macro with ``wen_in`` or ``ren_in`` high must see one
at ``wclk`` or ``rclk``. A miss is reported with its time, macro and port, and
fails the run. The check does not read the enables that the RTL forms, so it
holds whatever the gates are given. It runs over the twelve runs and the 24
seed repeats of the lockstep below, and every run must also pass the bench.
It fails a workload run that saw no access of a kind. In the last run no
access met a closed gate; the workload run alone made 20,452 store accesses
and 17,540 queue writes and reads. The bad case (``make gate-access-bad``)
passes the enable of store bank 1's gate through one flop, so the gate opens
a clock late. The check fails all twelve runs of that copy, each miss at
store macro 2 or 3 behind that gate.

The lockstep comparison (``make lockstep LEVEL=dwu_q256_lp``) runs each of
the twelve runs once on the level's RTL and once on that of
``dwu_q256_eco``, with the port trace of Section 3.3, and requires the two
traces to agree in every clock. The agents of the bench draw their gaps,
round trips and stalls from the simulator seed. Six runs whose inputs
change with it (random, pk_stall, result_errors, tiles, core_reset and ring)
are repeated at simulator seeds 2 to 5, and each repeat must differ from
its seed-1 run in its input trace, or it fails. The workload and overdraw
runs take the same inputs at every seed and are not repeated. The table
gives the runs, seeds and clocks of the last comparison. Every run agreed
at every port in every clock.

===============  ==========  ======================================  ========================
Run              Seed 1      Seeds 2, 3, 4, 5                        Inputs first differ
===============  ==========  ======================================  ========================
workload         7,706       \-                                      \-
latency          12,770      \-                                      \-
random           18,593      18,413, 18,354, 18,074, 18,463          clock 89 or 90
round_trip       4,625       \-                                      \-
overdraw         7,765       \-                                      \-
pk_stall         19,759      19,839, 19,869, 19,849, 19,909          clock 89 or 90
queue_full       7,666       \-                                      \-
no_candidate     5,004       \-                                      \-
result_errors    12,720      12,272, 12,830, 13,339, 13,379          clock 89 or 90
tiles            105,312     105,870, 106,339, 106,010, 106,159      clock 89 or 90
core_reset       11,993      12,232, 12,112, 12,062, 12,052          clock 89 or 90
ring             16,738      16,888, 16,728, 16,808, 16,778          clock 4,778
===============  ==========  ======================================  ========================

The 36 runs cover 975,279 clocks. The bad case (``make lockstep-bad``) is that
of the speed grade, ``cr_ready`` raised one clock late: pk_stall,
queue_full, result_errors and tiles first differ at ``cr_ready``, while the
bench passes them, and a repeat at seed 1, whose inputs equal those of its
first run, is rejected. Both checks run on the RTL only, and, as at the
speed grade, shift mode is not compared because the bench holds the scan
ports inactive.

3.5 Compact Derivative
----------------------

``dwu_q256_compact`` is built from the RTL of ``dwu_q256_lp`` with one more
patch, which renames the top module to ``dwu_q256_compact`` in a file of
that name (specification, Section 22.9). The bench, its case files and the
identifier's bench patch are unchanged, and the bench takes the top through
``DWU_TOP``, which the level's design description sets. The twelve runs
pass on the level's RTL with the rates and the latency of ``dwu_q256_lp``,
and the sign-off command's bench, coverage and mutant checks run at the
level. Since the logic is that of ``dwu_q256_lp``, the lockstep comparison
is not run again. The gate-access check of Section 3.4 and the gate-duty
check of Section 8.4 bind into the top that ``DWU_TOP`` names and run at
the level, the first over its 36 runs.

3.6 Three-Buffer Derivative
---------------------------

``dwu_q256_3buf`` runs the twelve runs of the locked bench through the
level's bench patch, on its own case set ``tests/cases/q256_3buf`` with
``DWU_TILE_BUFFERS`` set to 3 (specification, Section 24.8, which lists every
case file and check that differs from the locked set). The locked bench,
its case files and the identifier's bench patch are unchanged for the
released levels. The twelve runs pass on the level's RTL at 1000 ps with
the rates and the latency of ``dwu_q256_lp``, and the round_trip run is
followed in the same simulation by the light-tile test, which gave
``light_tile_quads_per_kiloclock`` 985 against the goal of at least 940
(R43). The runs that aim at the three buffers are these:

* the command-order run, segment 0 of tiles: six tiles in the three-buffer
  order, each buffer taking a clear and a load, with stores and discards
  mixed;
* the held fourth prepare, in the tiles run: three prepares before the
  first release are taken, the fourth is held for 2,000 clocks with
  ``tp_cmd_ready`` low, and the block works again after the core reset that
  ends the hold (DWU Design Review, DT-1);
* the core reset in mid-traffic of core_reset: the bench checks that all
  three buffers hold a tile when the reset falls, during a store
  overlapped with a load and with results pending, and the next segment
  accesses the store from the first clock after the reset, with three
  prepares taken before the first release;
* the light-tile test, whose stores hold tiles rendered on all three
  buffers and whose figure covers tiles 4 to 15.

``make bench-3buf-bad`` runs the level's bench on the RTL of
``dwu_q256_lp``: the ring test fails on the identifier alone and the tiles
test where its third prepare is held, as they must. ``make light-tiles-lp``
runs the light-tile test at ``dwu_q256_lp`` in the two-buffer order, which
gave 657 (3,072 quads in 4,670 clocks), and its bad case fails on the
signature of the first store. ``make cases-check`` finds every committed
case set equal to the generator's output, and its bad case finds all 90
files of the level's set written at two buffers different.

The gate-access check of Section 3.4 runs at the level over its 36 runs
with twelve store macros (``make gate-access LEVEL=dwu_q256_3buf``), and no
access met a closed gate. Its bad case opens gate 5, of buffer 2, a clock
late, and the check fails 9 of the 12 runs, every miss at macros 10 and 11
behind that gate. A second bad case, ``make gate-access-ce-bad``, holds
``ce_in`` of store macro 10 at 1, the survivor of Section 8.5, and the check
fails all twelve runs, every miss at macro 10 (6,160 in the workload run).
The gate-duty check holds the ten gates to the table of the specification,
Section 24.6, over the 7,706 clocks of the workload run, and each of the
two gate mutants of ``dwu_q256_lp`` fails it on its own gate alone.

The lockstep comparison (``make lockstep LEVEL=dwu_q256_3buf``) runs the
bench of ``dwu_q256_lp`` with the locked case set on the level and on
``dwu_q256_lp``, in the two-buffer order, over the twelve runs and the six
seeded runs at seeds 2 to 5. It passes when every run agrees in every
clock, ID reads set aside, or differs first at the port and for the cause
that the list of allowed differences gives (specification, Section 24.7).
In run R54 17 runs agreed in every clock and 19 differed first at an
allowed port, the earliest at clock 3,063 of tiles at seed 3. A run that
differs is compared only up to its first difference. The bad case raises
``cr_ready`` a clock late: the table fails it at ``cr_ready`` in six runs
(queue_full and the five result_errors runs), and the ring run fails with
the two ID values exchanged.
Both checks run on the RTL only, and shift mode is not compared.

4. Review Findings
==================

Every finding of the DWU Design Review that a simulation can show is covered
by the runs in the table below. DR-12, DR-14 and DR-15 concern the withdrawn
cell list, the first synthesis and the placed timing, and are checked by
those flows instead, and DQ-2 to DQ-4 concern the floorplan, the IR drop and
the placed timing of the derivative.

==========  ==========================================================
Finding     Runs
==========  ==========================================================
DR-1        workload, split_kills
DR-2        round_trip
DR-3        pk_stall (segments 0 and 2)
DR-4        no_candidate
DR-5        result_errors
DR-6        core_reset
DR-7        core_reset, ring
DR-8        tiles (segment 0)
DR-9        tiles (segment 0), workload
DR-10       core_reset, ring, and the reset checks of every run
DR-11       core_reset
DR-13       random
DR-16       tiles (segments 2 to 4)
DR-17       no_candidate, random
DR-18       split_kills, workload
DR-19       queue_full
DR-20       tiles (segment 1), core_reset
DR-21       ring
DR-22       result_errors
DR-23       ring, core_reset
DR-24       workload
DR-25       ring
DR-26       workload, round_trip
DR-27       result_errors
DQ-1        round_trip and overdraw, at 256 entries
DQ-5        queue_full (segment 1) and result_errors (segment 4), at 256
            entries
==========  ==========================================================

5. Protocol Model Cases
=======================

Each counterexample of the protocol models is a directed test, as the table
below shows. The traces are those of DWU Protocol Models, Section 5.

=====================================  ==========================================  ======================
Counterexample                         Test                                        Run, segment
=====================================  ==========================================  ======================
Plan finish, pipeline                  last kept candidate on quad 0, store        tiles 2, 3, 4
                                       waiting, late result, empty closing quad,
                                       commit held by reads, and the next clear
                                       read back by the following store
Plan finish, messages                  immediate write then the last alpha quad    tiles 3, 4, and the
                                       on one word, and the commit write to a      store assertions
                                       buffer that the tile port owns
No landing slots                       128 pending entries on distinct words and   queue_full 0, 1
                                       four landed quads, entries in order
No candidate mask                      depth-failed candidates under zfail         no_candidate 1
                                       increment, kept and killed, stencil probe
Engine order free                      legal order with overlap, and a third       tiles 0, 6
                                       prepare held, ended by a core reset
``cr_ready`` waits for pk              tiles closed by an empty quad with          pk_stall 2
                                       ``pk_ready`` low while results are due
No commit compare                      writer behind a commit that waits for its   random 2, pk_stall 3
                                       bank behind a read stream
No in-flight compare                   alpha quad then a quad on the same word     latency 2
                                       after 0 to 3 idle clocks, partner pixel
No merge                               immediate writers on one word at            latency 2, random
                                       distance 1, 2 and 3, with the bank wait
=====================================  ==========================================  ======================

The decisions M1 to M11 are checked at the ports as given in the table
below. M4 is internal and is checked by an assertion.

====  ===================================================================  ======================
No.   Check                                                                Run, segment
====  ===================================================================  ======================
M1    hazard replays within 4 of half the clocks a quad is held            latency 3
M2    quads behind a full FIFO issue with correct data once room returns   pk_stall 0
M3    latency 6 uncontended, no pass/kill lost or repeated with            latency 0, pk_stall 4,
      ``pk_ready`` high one clock in four, FIFO bound (assertion)          assertion
M4    no test read beside a test write on one bank (assertion), data of    assertion, latency 2
      the merges
M5    a result waits at most one clock per skipped entry plus two while    pk_stall 3
      commits wait, and no result is lost
M6    entries in quad order while quads are landed                         queue_full 0, 1
M7    store waits for late commits and for landed quads                    tiles 2 to 4,
                                                                           queue_full 1
M8    a third prepare before the first release is held                     tiles 6
M9    store beats of two tiles never interleave and come in tile order     tiles 5, all stores
M10   kill bits on non-candidates leave the store unchanged                no_candidate 1, random
M11   landing tested with alpha quads on distinct words                    queue_full 0, 1
====  ===================================================================  ======================

6. Figures
==========

The runs print the figures in the table below. The sign-off tool takes the
``FIGURE`` lines as the block figures, those of the workload run first. The
last values are those of the runs of Section 8 on the RTL of each level,
except ``result_wait_clocks``, which comes from the bench runs at the commit
that adds the case set ``one_bank``, and ``mixed_quads_per_kiloclock``, which
comes from the bench runs of run R53.

==========================================  =====================================  ==============  ==========  ============
Figure                                      Meaning                                Run             128         256
==========================================  =====================================  ==============  ==========  ============
quads_per_kiloclock                         quads per 1,000 clocks, steady         workload        1000        1000
steady_start_ns, steady_end_ns              window of that rate, for power         workload        1736, 3783  1736, 3783
pass_kill_latency_clocks                    worst uncontended latency              latency         6           6
split_quads_per_kiloclock                   rate with per-pixel kills              split_kills,    1000        1000
                                                                                   workload
split_word_percent                          share of written words that split      split_kills,    13          13
                                                                                   workload
round_trip_quads_per_kiloclock              rate at a round trip of depth - 1      round_trip      1000        1000
mixed_quads_per_kiloclock                   lowest rate of the mixed streams       round_trip      1000        1000
opaque_quads_per_kiloclock                  lowest rate of the opaque stream       round_trip      1000        1000
result_wait_clocks                          longest result wait on one bank        round_trip      0           0
overdraw_round_trip_clocks                  overdraw bound from the model          overdraw        \-          249
overdraw_quads_per_kiloclock                rate of overdraw at the bound          overdraw        \-          1000
overdraw_above_bound_quads_per_kiloclock    rate one clock above the bound         overdraw        \-          994
==========================================  =====================================  ==============  ==========  ============

Each run also prints, per segment, the hazard replays read from counter 3,
and some runs print the longest result wait, the most entries pending, the
input stall clocks, the clocks a quad was held and the releases taken while
a store still sends (Section 9).

6.1 Overdraw Bound
------------------

Fully covered overdraw of one tile comes back to every store word after 256
quads. The quad that comes back enters HZ one edge after it is taken, and
rules 3 and 5 of the DWU Specification hold it until the commit write of the
quad 256 earlier has been taken. That write is taken round trip + 7 edges
after the earlier quad, one edge later at an even round trip, whose write
meets a test read on its bank. The quad passes without a replay while that
edge is at most 257 edges after the earlier one, so the largest round trip
is 249 clocks (DWU Specification, Section 14.5). The model's timing gives
the same bound: the fully covered stream has no hit up to 249 clocks and its
first hit at 250. The generator writes the bound into the overdraw segments,
so a change of the pipeline rules in the model moves the run with it.

On the RTL of ``dwu_q256`` the overdraw run holds 1000 quads per kiloclock
at 249 clocks and falls to 994 at 250. At the depth of 128 the same rule
gives 121 clocks for an overdraw of 128 quad addresses. A trial build of
the overdraw run on the released RTL with such a stimulus, not part of the
committed runs, held 1000 at 121 and fell to 986 at 122.

7. Assertions
=============

Checks that need internal signals are concurrent assertions in the RTL
module that owns the signals, as listed in the table below. Verilator runs
them in every bench run, and a failed assertion stops the run. Synthesis and
the mutant analysis read the RTL without them.

=====================  =============================================  =============================================
Module                 Assertion                                      Seen to fail on
=====================  =============================================  =============================================
``dwu_store``          no test write to a buffer the tile port owns   not seen alone (Section 9)
``dwu_store``          no commit write to a buffer the tile port      finish that ignores ``buffer_busy``, and HR
                       owns                                           issue that ignores the buffer state
``dwu_store``          no test read and test write on one bank in     read arbitration that ignores the test write
                       one clock
``dwu_pass_kill``      FIFO holds at most four quads                  not seen alone, the arrival check fires first
``dwu_pass_kill``      no arrival at a full FIFO                      read issue with room for five quads
=====================  =============================================  =============================================

The store has no reset input, so its assertions take the flops that drive
them to start at zero, which holds in the RTL bench.

8. Coverage and Mutants
=======================

The sign-off tool measures code coverage over all twelve runs of a level and
runs a draw of mutants against them. The results of the last runs at the
default draw (seed 1) are given in the table below. The coverage figures
come from
``signoff run signoff/dwu.toml --only design,bench,coverage,mutants -j 4``
and the same command with ``signoff/dwu_q256.toml``, and the mutant figures
from ``signoff run signoff/dwu.toml --only lock,design,bench,mutants -j 4``
and the same command with ``signoff/dwu_q256.toml``, on the commit stage of
eight write slots. The ECO level gives the
figures of ``dwu_q256`` on its patched copy (R16). The twelve runs take
2.7 s of simulation together at 128 entries and 5.2 s at 256 entries, well
within the 40 s allowed.

===========================  ==================  ==================  ================
Measure                      ``dwu``             ``dwu_q256``        Bar
===========================  ==================  ==================  ================
Lines                        674 of 674, 100%    686 of 686, 100%    90%
Branches                     378 of 379, 99.7%   385 of 386, 99.7%   90%
Mutants, all logic           28 of 30            30 of 30            26 of 30
Mutants, control logic       19 of 20            17 of 20            14 of 20
===========================  ==================  ==================  ================

At both levels the one branch not reached is the ``test_mode`` bypass of the
reset synchronizer, because the bench holds ``test_mode`` at 0. The mutant
draw of seed 2 at 128 entries is given in Section 8.1. The control mutant
that an earlier bench missed, the order of a SNAPSHOT and an ERROR_CLEAR
that wait together (``u_ring.snapshot_first``), is caught by result_errors.

8.1 Second Draw
---------------

With ``--seed 2``, on the RTL of release 1.6, the bench caught 29 of 30
mutants over all logic and 19 of 20 in control logic, both above their bars.
The two survivors of that draw are listed in the table below. The second
draw was not repeated on the write slots and resend rounds of the
specification, Section 26, and ``u_ring.idle_count`` is now
``u_ring.settle_count``.

==============================================  ==============================================================
Mutant                                          Reason it survives
==============================================  ==============================================================
reset term of the clock gate enable of tag      The tag fields of an entry are read only while its valid
entry 124 stuck at 0                            bit, which runs on the free clock and is reset, is set, and
                                                an install overwrites them first. The term matters for an
                                                unknown start (DR-6), which the two-state bench does not
                                                have.
reset value of ``u_ring.idle_count`` bit 0      The ring starts a resend one ``rg_clk`` period earlier after
inverted                                        its reset. The resend time is not specified, and every value
                                                still crosses.
==============================================  ==============================================================

8.2 Survivors at 128 Entries
----------------------------

Three mutants of the default draw at 128 entries survive, as the table
below shows. The first two change no port in any clock. The third changes
only when a resend round starts, which the specification does not state to
the period, so no bench test can catch any of them.

==============================================  ==============================================================
Mutant                                          Reason it survives
==============================================  ==============================================================
``u_commit.write_busy[1]`` stuck at 0, the      A commit write waits only for test traffic on its own
commit's unwritten words in buffer 1's          buffer's bank, and that traffic ends when the tile's last
finish condition                                quad leaves TS. The write is then granted within two
                                                clocks, while the close takes three clocks to reach the
                                                finish test and the entry's tag holds ``buffer_busy`` for
                                                two clocks after each release. The term therefore never
                                                decides a finish.
``u_defer_queue`` read enable stuck at 1        The queue output is then read every clock at the head
                                                entry, which is pending and never written while its data
                                                are used. The only change is power.
``u_ring.settle_count`` bit 1 stuck at 1, the   The wait lets ``config_needed`` fall through the
wait of three ``rg_clk`` periods before the     synchronizer after the last update of a round. The core
next resend round                               changes ``config_needed`` and the update acknowledge at one
                                                ``clk`` edge, and both cross in one synchronizer, so the
                                                ring slave sees both in the same period and the wait never
                                                decides whether a round starts. With the mutant a round
                                                starts two periods sooner. ``qi_ready`` rose 10 ns sooner
                                                after power-up, and the core_reset run measured 71.2 to
                                                71.3 periods from the release to the first quad with and
                                                without it. The Interface Specification, Section 10.2,
                                                bounds that time from above only.
==============================================  ==============================================================

The first mutant was attacked with segments 3 and 4 of the tiles run, in
which the last commit of a tile on either buffer is late, or waits for its
bank behind a stream of reads until the tile closes, while the store already
waits. The first two mutants were also built by hand and passed all twelve runs. For
the first one, a probe in that scratch build counted 907 clocks in which
buffer 1 was closed with a commit word still unwritten. In every one of
them the tag or landing term also held ``buffer_busy[1]`` high. The term is
still required by the finish rule (Specification, Section 5, rule 7), and
it is redundant only because of these latencies.

The reset term of the commit stage's urgency count, ``~|slot_valid``, was
caught by the commit_wait phase of round_trip while results waited in the
block behind waiting commits. A result that the head cannot take is now
applied in place, so no result waits behind a commit in any run. Two
copies of the RTL were built by hand, one without the term and one that
clears the count in every clock and so turns the 32-clock takeover off.
Each passed all twelve runs at both depths in the bench runs at the commit
that adds the case set ``one_bank``. Both moved only unchecked timing, a
few hazard replays and the clocks at which some segments of pk_stall,
round_trip and tiles end.

8.3 Survivors at 256 Entries
----------------------------

Earlier draws at 256 entries left four survivors that the ports can show.
Each now has a test, as the table below shows, and each was seen to
fail that run in a later draw or alone on the mutant build of the sign-off
tool.

==============================================  ==============================================================
Mutant                                          Test that catches it
==============================================  ==============================================================
``u_ring.snapshot_first``, the waiting          result_errors: a second SNAPSHOT written behind the waiting
snapshot term stuck at 1                        ERROR_CLEAR must merge with the waiting snapshot and keep its
                                                place
reset of the tentative event register of        core_reset: the core reset in traffic falls in the clock
``u_counters`` inverted                         after a tentative pass/kill transfer, so an event register
                                                that keeps its value through the reset shows in counter 2
bit 1 of a landed quad's candidates inverted    queue_full, segment 1: the landed quads hold pixel 1 of words
in its claim                                    without an entry, and quads on pixel 0 of those words follow
the claim of write slot 4 taking the words of   round_trip, commit_wait segment 7: the quad on the low word
slot 6                                          of the commit in slot 6 reads before the write, and its
                                                pass/kill answer and the tile's store signature differ
==============================================  ==============================================================

The survivors of the last draw, on the commit stage of eight write slots,
are listed in the table below.

==============================================  ==============================================================
Mutant                                          Reason it survives
==============================================  ==============================================================
reset term of the clock gate enable of tag      As the first survivor of Section 8.1. The two-state bench has
entry 68 stuck at 0                             no unknown start for the term to matter.
``u_hold_queue.hz_valid`` without its reset     A core reset holds the logic in reset for at least two edges.
                                                At the first the hold queue pointers are cleared, at the
                                                second the HZ stage reloads from the then empty queue, so
                                                ``hz_valid`` is low before the reset ends.
``prepare_take`` stuck at 0 in the term that    A load then raises ``tp_ld_ready`` one clock later after its
gives ``tp_ld_ready``                           command is taken. The Interface Specification, Section 7.2,
                                                does not state that clock, and every beat is still taken.
==============================================  ==============================================================

The test enable of one tag entry's clock gate stuck at 0 is set aside by the
sign-off tool as a scan-mode change, because ``signoff/dwu_q256.toml`` holds
``scan_en`` at 0.

At ``dwu_q256_1g2`` the draw of the sign-off run R56 caught 29 of 30 mutants
(one more set aside, the test enable of a tag entry's clock gate) and 16 of
20 control mutants. Two control survivors are those of the table above, the
reset of the hold queue and ``prepare_take`` in the term that gives
``tp_ld_ready``. The other three are new to the grade's draw: the compare
with ``CODE_CLEAR`` stuck at 1 in the ring's error clear, ``~head_hole``
stuck at 1 in the commit's held release, and the compare with the successor
stuck at 0 in the write slots' test of the head's entry after a move. The
bench is locked while the derivatives are closed, so no test was added for
them, and whether each can reach a port was not analysed.

8.4 Survivors at dwu_q256_lp
----------------------------

The draw of the level's sign-off run caught 29 of 30 mutants and 16 of 20
control mutants (96.7% and 80%), where ``dwu_q256_eco`` gives 30 and 17.
Three survivors are those of Section 8.3. The two new ones are in the macro
gate enables and only open a gate in clocks that need no access, which
changes no port: each was built again by hand in a copy of the level's
RTL, and the lockstep agreed in all 36 runs and the gate-access check
passed on it.

==============================================  ==============================================================
Mutant                                          Reason it survives
==============================================  ==============================================================
tile-write term of store bank 1's gate enable   Opens the gate of store bank 1 in every clock. No access is
stuck at 1                                      lost and no port changes; only power rises.
``write_open`` of queue bank 0 stuck at 1       Opens the write gate of queue bank 0 in every clock. The
                                                macros' ``wen_in`` still selects each write, so no port
                                                changes.
==============================================  ==============================================================

The test enable of a queue read gate stuck at 0 is set aside by the sign-off
tool as a scan-mode change, because the level's configuration holds
``scan_en`` at 0.

Both new survivors are caught by the gate-duty check (``make gate-duty-check
LEVEL=dwu_q256_lp``). It runs the workload run on the level's RTL with a
module bound into the top (``tests/gates/enable_duty.sv``) that counts, at
every rising edge of ``clk``, the clocks in which each of the eight macro
clock gates has latched a set enable (``ENA`` or ``SE`` of the kit's gate).
Each gate's share must lie within 1.0 point of the "Run, enabled" column of
the duty table (Specification, Section 20.3), and the run must take 7,706
clocks. The workload run takes the same inputs at every seed, so the shares
repeat to the table's rounding. One point on all 24 gated pins is 0.65 mW,
while a gate held open reads 100%. The bad case (``make
gate-duty-check-bad``) applies each survivor to a copy of its RTL file as the
sign-off tool's mutated netlist has it, and each copy must fail with exactly
one line, naming the gate that it holds open. The table below gives the
shares of the last runs.

===================  =============  ========  ========================  ==========================
Gate                 Specification  RTL       Tile-write term stuck     ``write_open[0]`` stuck
===================  =============  ========  ========================  ==========================
Store bank 0         43.4%          43.43%    43.43%                    43.43%
Store bank 1         40.0%          40.03%    100.00% (fails)           40.03%
Store bank 2         40.5%          40.49%    40.49%                    40.49%
Store bank 3         40.2%          40.20%    40.20%                    40.20%
Queue write, bank 0  28.7%          28.67%    28.67%                    100.00% (fails)
Queue write, bank 1  28.2%          28.24%    28.24%                    28.24%
Queue read, bank 0   31.4%          31.40%    31.40%                    31.40%
Queue read, bank 1   30.9%          30.94%    30.94%                    30.94%
===================  =============  ========  ========================  ==========================

On the level's RTL the enabled count of every gate equals that of its
planned enable on the RTL of ``dwu_q256_eco`` (``make gate-duty
LEVEL=dwu_q256_eco``), and the bench passed all three runs.

8.5 Survivors at dwu_q256_3buf
------------------------------

The sign-off run of the level (R43) measured 100% of lines (693 of 693)
and 99.7% of branches, and its draw caught 29 of 30 mutants and 16 of 20
control mutants, against bars of 26 and 14. The same draw, run again on its
own in R44 (``signoff run signoff/dwu_q256_3buf.toml --only mutants -j 4``), left
the five survivors below. Four are survivors of Sections 8.3 and 8.4. The
fifth is new at the level and is caught by the gate-access check.

==============================================  ==============================================================
Mutant                                          Reason it survives, or test that catches it
==============================================  ==============================================================
``ce_in`` of store macro 10 (buffer 2, bank     The macro also reads in clocks that need no access. Its data
5) stuck at 1                                   is never selected then, so no port changes. ``make
                                                gate-access-ce-bad`` applies it to a copy of the store, and
                                                the gate-access check fails every run at macro 10, whose
                                                gate is closed in most of those clocks.
``prepare_take`` stuck at 0 in the term that    As in Section 8.3: ``tp_ld_ready`` rises one clock later,
gives ``tp_ld_ready``                           which the Interface Specification does not state.
reset term of the clock gate enable of tag      As in Section 8.3: the two-state bench has no unknown start
entry 68 stuck at 0                             for the term to matter.
``u_hold_queue.hz_valid`` without its reset     As in Section 8.3: ``hz_valid`` is low before the reset ends.
``write_open`` of queue bank 0 stuck at 1       As in Section 8.4: caught by the gate-duty check, which fails
                                                it on queue write bank 0 alone at this level too.
==============================================  ==============================================================

The sign-off tool set aside seven mutants of the draw by its rule, each a
change of a RAM's idle pins, unused reads, order of words or scan mode, and
drew others in their place.

9. Known Weaknesses
===================

The bench has the weaknesses listed below.

* Expected values come from a transaction-level model without timing. Timing
  is checked only against bounds: the uncontended latency, the result wait
  (at most 40 clocks, and in segment 3 of pk_stall at most one clock per
  skipped entry plus two), the replay count of M1 and the rate figures. A
  change that keeps every value but moves a transfer by a few clocks is not
  seen, which is why the first survivor of Section 8.2 cannot be caught.
* Store contents are checked through one 64-bit signature per store. A
  mismatch shows which store failed, but not which beat.
* The directed segments aim at internal windows (a commit held when a tile
  closes, a commit compare while a read stream holds the bank, landed quads
  at a tile end) by their timing. The bench cannot see whether each window
  was reached. The pass/fail evidence for them comes from the mutant runs
  and the scratch builds, not from the bench itself.
* Stimulus comes from fixed seeds in the generator. ``+seed`` changes only
  the timing policies (gaps, stalls and round trips) of the random run, not
  its quads.
* Counters 3 and 7 are checked only against bounds or the stalls seen by the
  rasterizer, never against the model.
* The assertion against a test write into a tile port buffer has not been
  seen to fail alone. Every fault tried that could reach it fired the commit
  write assertion first. The FIFO bound is likewise shadowed by the arrival
  check, which fires one clock earlier.
* The store assertions assume that the flops behind them start at zero,
  because the store has no reset input. A run from another start could
  fire them before the first reset edge.
* A store is taken up to three beats before the previous store has sent its
  last beat, and a discard at any point of a store of the other buffer, as
  the Interface Specification, Section 7.2 allows. The bench counts such
  releases (15 in the tiles run) and checks that the beats stay in tile
  order, but it does not aim at the three-beat window on purpose.
* ``scan_en`` and ``test_mode`` are held at 0, so the clock gate test
  enables and the reset bypass are not exercised. The scan chains are
  checked by the layout flow.
* The clock ratio is fixed at 1.0 ns to 9.97 ns. The crossings see every
  phase by drift, but synchronizer metastability is not modelled.
* At 256 entries a result for the head is applied in its transfer clock
  without the occupancy compare, so a result waits in the block with all
  256 entries pending only when it skips entries. The queue_full and
  result_errors runs reach DQ-5 through such skips, which are error cases.
  No run makes an in-order result wait behind a commit while the queue is
  full.
* The duration of a skip over 255 entries, with ``cr_ready`` low while they
  resolve, is not measured. Only its outcome is checked.
* The wait bound of segment 3 of pk_stall counts a result's skipped entries
  from the combiner's pending entries when its wait begins. No result of
  that segment skips an entry, so only the two clocks of the bound are
  exercised.
* The oldest write slot's takeover of a read slot after 32 clocks changes
  no checked value in any run, so a fault in its count is not caught
  (Section 8.2).
* The results that name their entry with bit 7 inverted rely on the entry
  128 places ahead not being pending, which holds at the round trips of 10
  to 60 clocks of that segment. Were it pending, the outcome would differ
  from the model and the run would fail rather than pass.
* The overdraw run fails a design that keeps one quad per clock one clock
  above the bound, because the specification states the bound as exact.
  The bound comes from the model's timing, which follows the specification
  and not the RTL.
* The mixed and opaque rates are judged by the goals of each level and not
  by the round_trip run, which passes at any rate. Hazard replays in those
  streams are printed but not bounded.
* The round_trip stimulus at 256 entries covers one word per quad, so its
  footprints are half those of the workload. Fully covered quads at long
  round trips are measured only by the overdraw run.
* A load beat held on ``tp_ld`` in the first cycle after a core reset is
  tested at 256 entries only, because the frozen block's case files keep
  their release 1.0 content.
* The ring writes of the resend trials repeat the values that the registers
  hold, so the trials time the resend but do not show that a value written
  during it reaches the core. The state written during a core reset in
  segment 2 of core_reset shows that.
* After a ring reset the core ports are checked to take some transfer
  within 100 clocks, not each port on its own.
* At ``dwu_q256_lp`` the gate-access check, the gate-duty check and the
  lockstep comparison run on the RTL only. For the netlist and the layout,
  an access that met a closed gate is left to the sign-off command's
  gate-level bench runs and equivalence check.
* The workload run has no immediate store write, so the store enable's
  test-write term is exercised only by the other runs.
* At ``dwu_q256_3buf`` the protocol model runs one quad per tile at three
  buffers, and the pipeline model has no buffer count (Protocol Models,
  Section 8).
* The lockstep of ``dwu_q256_3buf`` compares a run that differs only up to
  its first difference, and its list of allowed differences names each run
  and seed. A change of the bench's draws can move a first difference, and
  the list must then be written again from the causes of the
  specification, Section 24.7.
* The level's light-tile figure comes from one case of 18 tiles at one
  round trip. Other tile sizes and round trips are covered by the
  derivation of the specification, Section 24.5, not by a run.
* ``ce_in`` of a store macro stuck at 1 is caught by the gate-access check
  only, not by the bench, since it changes no port.
