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
Case generator              ``model/gen_cases.py``          writes ``tests/cases/*.hex``
==========================  ==============================  =============================================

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
and that a store beat holds while ``tp_st_ready`` is low.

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
does. They are rebuilt with ``python3 model/gen_cases.py``.

=========================  ======================================================================
File                       Contents
=========================  ======================================================================
``NAME_quads.hex``         one quad per line: address, depths, coverage, reference, state, last,
                           and idle clocks before it in bits 127:120
``NAME_expect.hex``        pass, candidates, tentative, entry, kill bits and a lost flag per quad
``NAME_commands.hex``      op, no-op and held flags, load number, expected store signature
``NAME_loads.hex``         256 beats per load
``NAME_segments.hex``      40 words per segment: ranges, flags, errors, counters, registers
=========================  ======================================================================

The workload, round_trip and split_kills runs share ``rate_quads.hex``. A
command marked as held is one that the model cannot take, and the tile engine
fails the run if the DWU takes it. Counter 3 (hazard replays) and counter 7
(input stall clocks) depend on timing and are not compared with the model.
Counter 7 is compared with the stalls that the rasterizer saw in the first
segment of the ring run, and counter 3 is bounded in the latency run.

3. Runs
=======

The twelve runs and their segments are listed in the table below. Segments
are numbered from 0 in each run. The review findings (DR-n) are those of the
DWU Design Review, and the model items are the counterexamples and decisions
of DWU Protocol Models, Sections 4 and 5.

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
       bank. ``cr_ready`` must fall and no result is lost (M5).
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
   * - ring
     - 0 to 3
     - Ring protocol, register defaults and masks, counters enabled and
       disabled, ring reset alone in traffic, ring reset during the resend,
       ``rst_n`` released long before ``rg_rst_n`` (DR-7, DR-10, DR-21,
       DR-23, DR-25).

4. Review Findings
==================

Every finding of the DWU Design Review that a simulation can show is covered
by the runs in the table below. DR-12, DR-14 and DR-15 concern the withdrawn
cell list, the first synthesis and the placed timing, and are checked by
those flows instead.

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
M5    ``cr_ready`` falls while commits wait and no result is lost          pk_stall 3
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
``FIGURE`` lines of the workload run as the block figures.

==============================  ===================================  ==============  =================
Figure                          Meaning                              Run             Last value
==============================  ===================================  ==============  =================
quads_per_kiloclock             quads per 1,000 clocks, steady       workload        1000
steady_start_ns, steady_end_ns  window of that rate, for power       workload        1736, 3783
pass_kill_latency_clocks        worst uncontended latency            latency         6
split_quads_per_kiloclock       rate with per-pixel kills            split_kills     1000
split_word_percent              share of written words that split    split_kills     13
round_trip_quads_per_kiloclock  rate at a round trip of 127          round_trip      1000
==============================  ===================================  ==============  =================

Each run also prints, per segment, the hazard replays read from counter 3,
and some runs print the longest result wait, the most entries pending, the
input stall clocks, the clocks a quad was held and the releases taken while
a store still sends (Section 9).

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

The sign-off tool measures code coverage over all twelve runs and runs a
draw of mutants against them. The results of the last run at the default
draw (seed 1) are given in the table below. The twelve runs take 2.7 s of
simulation together, well within the 40 s allowed.

===========================  ==================  ================  ==========
Measure                      Result              Bar               Outcome
===========================  ==================  ================  ==========
Lines                        674 of 674, 100%    90%               pass
Branches                     378 of 379, 99.7%   90%               pass
Mutants, all logic           28 of 30            26 of 30          pass
Mutants, control logic       20 of 20            14 of 20          pass
===========================  ==================  ================  ==========

The one branch not reached is the ``test_mode`` bypass of the reset
synchronizer, because the bench holds ``test_mode`` at 0. The mutant draw of
seed 2 is given in Section 8.1. The control mutant that the previous bench
missed, the order of a SNAPSHOT and an ERROR_CLEAR that wait together
(``u_ring.snapshot_first``), is now caught by result_errors.

8.1 Second Draw
---------------

With ``--seed 2`` the bench catches 29 of 30 mutants over all logic and 19
of 20 in control logic, both above their bars. The two survivors of that
draw are listed in the table below.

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

8.2 Survivors
-------------

Two mutants of the default draw survive, as the table below shows. Neither
changes a port in any clock, so no bench test can catch them.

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
==============================================  ==============================================================

The first mutant was attacked with segments 3 and 4 of the tiles run, in
which the last commit of a tile on either buffer is late, or waits for its
bank behind a stream of reads until the tile closes, while the store already
waits. Both mutants were also built by hand and passed all twelve runs. For
the first one, a probe in that scratch build counted 907 clocks in which
buffer 1 was closed with a commit word still unwritten. In every one of
them the tag or landing term also held ``buffer_busy[1]`` high. The term is
still required by the finish rule (Specification, Section 5, rule 7), and
it is redundant only because of these latencies.

9. Known Weaknesses
===================

The bench has the weaknesses listed below.

* Expected values come from a transaction-level model without timing. Timing
  is checked only against bounds: the uncontended latency, the result wait
  (at most 40 clocks), the replay count of M1 and the rate figures. A change
  that keeps every value but moves a transfer by a few clocks is not seen,
  which is why the first survivor of Section 8.2 cannot be caught.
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
