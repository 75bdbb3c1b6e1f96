===================
DWU Design Review
===================

1. First Review of the Architecture Plan
========================================

The architecture plan was reviewed against the requirements before design
work, by working concrete cases through it step by step. The review looked at
ordinary operation, at limits, errors and mode changes, and at the budgets.
Each finding in the table below gives the failing case, its severity, the fix
now in the DWU Specification or the reason for none, and what covers it.
Bench runs are named by their ``+test`` argument, flow runs by their record
(R01 First Synthesis and Queue Depth, R02 First Placement at SS, R03 First
Full Sign-off Run), and the two
protocol models by name (Protocol Models). A fix counts as done when its run
passes on the RTL. A row marked open waits for a run that has not been done
yet.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-1
     - serious
     - A store word that a quad wrote in part had to be read at commit. At
       one quad per clock the two slots of each bank in two clocks were
       already used, so an all-alpha column of quads covering pixels 0 and 2
       ran at 0.67 quad per clock, and random single-pixel kills at about
       0.74.
     - Hazards and footprints are kept per store word. At a depth of 128 an
       entry holds the new and the test-time value of all four pixels, so
       every commit is a blind write (Specification, Sections 4.3 and 10.4).
     - workload, split_kills, pipeline model
   * - DR-2
     - serious
     - Allocation at HR made an entry live four or five clocks longer than
       the round trip. At the largest round trip 259 entries were needed out
       of 256, and the rate fell to 0.99.
     - Allocation when the quad enters TS, in-flight compares of HR, read and
       RD and of the landing slots, a prefetch of the head entry, and release
       as early as the clock of the result transfer. An entry lives the round trip
       plus one clock, so 128 entries carry a round trip of 127 clocks.
     - round_trip
   * - DR-3
     - serious
     - A quad held in RD by ``pk_ready`` held the commit, so ``cr_ready``
       depended on ``pk_ready``. A combiner that holds ``pk_ready`` until its
       result is taken then deadlocked.
     - A pass/kill FIFO at TS has room for every quad past its read, and
       word footprints keep quads off any word that a commit still has to
       write.
     - pk_stall, pipeline model
   * - DR-4
     - serious
     - An alpha-tested quad that failed depth on every pixel took an entry for
       which no result comes. Its pixels stalled for a round trip, or every
       later result landed one entry early.
     - Only an alpha-tested quad with a candidate takes an entry. The others
       are answered with ``pk_tentative`` low.
     - no_candidate
   * - DR-5
     - serious
     - Applying each result to the oldest entry turned one lost or stray
       result into a permanent slip and a deadlock, with wrong kill masks
       written on the way.
     - A result names its entry. Skipped entries resolve as fully killed,
       results that name no pending entry are dropped, and both set a sticky
       error bit.
     - result_errors
   * - DR-6
     - serious
     - Tag valid bits behind the entry clock gates did not see reset. They
       were unknown in the four-state simulation, and after a core reset in
       traffic stale tags held quads forever.
     - Valid bits run on the free clock, and each entry gate opens on
       install and during reset.
     - core_reset, and the four-state reset simulation (``make reset-test``).
   * - DR-7
     - serious
     - The core copies of ring registers went wrong on a reset of one domain.
       A core reset returned a copy to its default while the ring kept its
       value, a ring write during a core reset was lost, and a ring reset
       looked like an update.
     - After a core reset the ring slave resends every core register, with
       ``qi_ready`` low until the core holds them all. On a ring reset alone
       the core receiver realigns instead of loading.
     - core_reset, ring
   * - DR-8
     - serious
     - A store released the first buffer to finish, which can be the newer
       tile when that tile is empty or has no alpha-tested quads.
     - Buffers are released strictly in tile order.
     - tiles
   * - DR-9
     - serious
     - A store followed by a prepare made a swap cost the round trip plus 512
       clocks, about 200 clocks of stall per tile at a round trip of 200.
     - A prepare is taken while the same buffer's store runs, in word-major
       and bank-minor order, each write one beat behind the read. A swap
       costs about the round trip plus 265 clocks.
     - tiles, workload
   * - DR-10
     - serious
     - A port with a registered ready took a transfer at the edge where its
       reset asserted, and the transfer was lost.
     - Every port valid and ready falls with the asynchronous assertion of
       its reset input.
     - core_reset, ring
   * - DR-11
     - minor
     - A core reset with a store waiting left ``tp_cmd_ready`` low forever.
     - ``rst_n`` also resets the neighbours, and a release that finds its
       buffer empty completes as a no-op with sticky error bit 2.
     - core_reset
   * - DR-12
     - minor
     - A withdrawn-cell list built from names missed AO211, AO221, AO222,
       AOI211, AOI221, OA211, OA221 and OA222, whose three-high stack is in
       the pull-up, and caught the one-site filler.
     - The list is derived from the Liberty functions of the kit, without
       physical-only cells.
     - kit-update list check in CI, seen to fail on a list that misses those
       cells. ECO run open.
   * - DR-13
     - minor
     - Rule 4 said both write and skip for a word with covered pixels and no
       candidate.
     - A word with no surviving candidate is skipped.
     - random, pipeline model
   * - DR-14
     - minor
     - The area sum did not match its inputs.
     - Recomputed for a depth of 128 and replaced by the first synthesis
       (Specification, Sections 10.3 and 11).
     - R01
   * - DR-15
     - minor
     - A 10% derate on the typical-only macro views is below the kit's TT to
       SS shift of about 1.4 times.
     - The store read is budgeted at about 305 ps and registered before the
       test.
     - R03 (routed and extracted, every path met at SS, the worst by
       +14.5 ps). The read path's own slack is not reported yet.

2. Second Review of the Plan
============================

A second review of the plan, again by reading it against the requirements,
found the six cases in the table below. Each case held for the plan as it
then stood, and each is fixed in the DWU Specification.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-16
     - serious
     - The last pending entry of a tile is resolved and freed, but its commit
       write is still to come. The finish rule looked only at pending entries,
       so a waiting store read the old word and sent it out, and a clear that
       followed could be overwritten by the late write.
     - A buffer finishes only when no entry or landed quad of it is pending,
       the commit stage holds no unwritten word of it and its last write has
       been taken (Specification, Section 5, rule 7).
     - tiles, message model, pipeline model
   * - DR-17
     - serious
     - In an alpha-tested state with a zfail op that changes stencil, a pixel
       that fails depth is a candidate. The pass/kill output showed it as
       failed, so the combiner had no reason to evaluate its alpha, and
       either reading of its kill bit gave a wrong stencil.
     - The pass/kill output carries the candidate mask, and the combiner
       evaluates alpha for every pixel that passed or is a candidate.
     - no_candidate, message model
   * - DR-18
     - serious
     - With 256 entries of 128 bits, a kill of one pixel per word made every
       quad cost a test read, a commit read and a commit write on its bank,
       which limits an all-alpha stream to 667 quads per kiloclock.
     - The queue has 128 entries of 256 bits, and the commit is a blind
       write for every kill pattern.
     - split_kills, workload
   * - DR-19
     - serious
     - With the queue full and the combiner stalled, an alpha-tested quad
       left TS with no free entry. The pipeline past the read cannot stop, so
       the quad overwrote a pending entry or lost its write. Reserving an
       entry at HR instead would have missed the rate at the largest round
       trip.
     - A quad with no free entry lands with its tag and data, landed tags
       join the hazard compare, and entries are allocated in order.
     - queue_full, pipeline model
   * - DR-20
     - serious
     - After a core reset alone, the tile engine issued a clear before the
       ring slave had resent CLEAR_VALUE, and the first quads of the buffer
       got the reset value.
     - ``tp_cmd_ready`` stays low after a core reset, like ``qi_ready``,
       until the core holds every core register.
     - tiles, core_reset
   * - DR-21
     - serious
     - A ring reset during the resend that follows a core reset lost the
       record of the resend, and ``qi_ready`` stayed low forever. The same
       happened at power-up when ``rst_n`` was released long before
       ``rg_rst_n``.
     - The core holds a level request until it has every core register, and
       the ring slave resends all of them in rounds while it sees the level,
       including after its own reset.
     - ring

3. Findings While Writing the Specification
===========================================

Writing the specification out in full found the cases in the table below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-22
     - minor
     - Rule 6 of the plan said that skipped and stray results are counted,
       but no event counter counts them, so the statement could not be
       verified.
     - The sticky error bits record them, and counter 4 counts every result,
       whatever its outcome (Interface Specification, Section 8.4).
     - result_errors
   * - DR-23
     - minor
     - The plan said that a ring read of a core register returns zero during
       a core reset. The ring slave holds those registers for the resend, so
       the read would hide a value that is still in use.
     - A core register reads the ring slave's value at all times. Only
       COUNTER and the snapshot error bits read zero after a core reset.
     - core_reset, ring
   * - DR-24
     - minor
     - At a round trip of 127 clocks a tile of 256 quads finishes its
       rendering about 136 clocks before the next buffer is prepared, so the
       next tile waits that long at its start.
     - None in the design. Two tile buffers are the stated memories, and a
       third would need four more macros. The rate holds when a tile has at
       least the round trip plus 265 quads (Specification, Section 10.6), and
       is not met for smaller tiles. The three-buffer level
       ``dwu_q256_3buf`` lifts this for tiles of light quads (Section 10,
       DT-4).
     - workload (tiles of 576 quads); the light-tile run of
       ``dwu_q256_3buf``
   * - DR-25
     - minor
     - After a ring reset alone the ring registers read their reset values
       while the core keeps its older copies, so a read-back no longer shows
       the state in use.
     - None in the design, because a ring reset must not disturb rendering.
       Software writes every core register again after a ring reset alone
       (Interface Specification, Section 10.3).
     - ring
   * - DR-26
     - minor
     - At full rate a commit write can wait one clock for its bank. A commit
       stage that held a single result would lower ``cr_ready`` for that
       clock and slow the combiner.
     - The write stage has a second slot, and the result port holds a second
       result (Specification, Section 3.4).
     - workload, round_trip
   * - DR-27
     - minor
     - SNAPSHOT and ERROR_CLEAR share one crossing, and the plan gave no
       order. A clear that overtook a waiting snapshot would hide the errors
       that the snapshot was meant to show.
     - Waiting commands cross in the order written, and a repeated command
       merges with the one still waiting (Interface Specification,
       Section 8.5).
     - The ring slave first sent a waiting ERROR_CLEAR ahead of an older
       waiting SNAPSHOT. It now keeps the order written. No bench run yet
       writes both while a command is crossing, so the order is open in
       the bench.

4. Kit-Update ECO and Pin Order
===============================

The kit update, the committed pin order and the rebuild of the frozen block
on it found the cases in the table below. Flow runs are named by their
record (R06 Frozen Block on the Pin Order, R07 Kit-Update Census and ECO
Method, R08 First Kit-Update ECO, R09 Kit-Update ECO Sign-off).

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DR-28
     - serious
     - The pin placer chose the order of the pins along each edge, and the
       order moved with every placement, so the neighbours could not line
       up with it and the ECO could not freeze it.
     - Every pin is placed from a committed pin order designed from the
       data flow (Specification, Section 8.1). The layout check holds the
       placed pins to it, the hand-off check compares the hand-off pin file
       with it, and the ECO's sign-off freezes pin shapes and order.
     - R06, layout check with its exchanged pins, ``make handoff-check``,
       R09 (frozen pin_order, 0 changes)
   * - DR-29
     - minor
     - The sign-off record gave no routed worst path, so the ECO's paths
       could not be compared with the frozen block's.
     - ``scripts/worst_paths.py`` prints the worst setup path at SS and the
       worst hold path at FF of each mode from the sign-off's reports, and
       both records carry them.
     - R06, R09
   * - DR-30
     - serious
     - The tag compare's address fanout loses its sub-unit sinks: its load
       rises by 30.5%, 659 fF of pins against 82 fF of wire, on the paths
       that decide the stall within a clock.
     - Repair in both modes at SS and FF on global routes and on the scaled
       extraction (Specification, Section 9.3). The tag compare is not the
       worst path after the ECO.
     - R07, R09 (setup +26.6 ps at SS)
   * - DR-31
     - serious
     - The 350 ps insertion cap leaves little room if the ECO must buffer
       the clock tree again for the macros and the bank paths.
     - The tree is legalized but not built again, because its load rises
       by wire only (2.2%). Insertion delay rose by 2 ps.
     - R09 (clk 234 / 172 / 137 ps, skew 43 / 29 / 21 ps)
   * - DR-32
     - serious
     - The paths that closed at +30 ps carry larger cells and more wire
       after the update: before any repair the ECO missed setup by 174.6 ps
       at SS on global routes, at 1,468 endpoints.
     - The repair on global routes resized 7,872 instances and inserted
       985 buffers, and detailed routing gained the rest.
     - R08, R09
   * - DR-33
     - minor
     - Hold at FF was +6.1 ps in the frozen block, and +1.6 ps in shift mode
       after the pin order moved the scan pins near the head of chain 0.
       Extraction moves hold by a few ps, and the chip's wire to the pin
       comes on top.
     - The ECO repairs hold with 8 ps of margin and reaches +12.9 ps. The
       frozen flow keeps its 4 ps, because a trial with 8 ps cost 25 ps of
       setup, and the frozen block is handed off at +1.6 ps.
     - R06, R09; open for the frozen block's scan input at the chip level
   * - DR-34
     - minor
     - Losing the SLVT flops and clock gates would raise clock-to-output on
       the same paths.
     - None needed. The plan keeps every flop, latch and clock gate at LVT,
       so the update withdraws none of them.
     - R09 (0 SLVT sequentials at both levels)
   * - DR-35
     - minor
     - Scan chains are stitched by location, so with the scan pins moved
       chain 11 ended on another ring register, and the shift-mode crossing
       entry named the old one.
     - The entry names ``u_ring.update_data``, with the same reason.
     - R06 (crossings 11 of 11 on its own run), R09
   * - DR-36
     - minor
     - The hand-off check allowed 3 ps between a timing model's arcs and the
       timed paths, and the rebuilt frozen block showed 3.5 ps of table
       interpolation on one setup arc at SS.
     - The tolerance is 5 ps, still below the 10 ps or more that a wrong
       corner, a counted driver or a lost derate gives, and the planted arc
       fault grows by 8 ps.
     - R09, ``make handoff-check``

5. Review of the Derivative dwu_q256
====================================

The plan of the derivative ``dwu_q256`` was reviewed before its RTL was
written, against the requirements and the specification and run records of
release 1.0, by working concrete cases through it for ordinary operation,
limits and budgets at once. The table below gives the cases found and the
fix now in the DWU Specification, Section 14. Bench runs are named by their
``+test`` argument. Every row is covered by the runs of the derivative in
R13.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DQ-1
     - serious
     - The round_trip stimulus of release 1.0 comes back to each quad
       address every 256 quads, mostly fully covered. At a round trip of
       255 clocks the commit write of quad k is taken at edge k+262, after
       quad k+256 has entered HZ at edge k+257. That quad replays, the
       stream loses about six clocks at each 256-quad boundary, and the rate
       falls to about 977 quads per kiloclock.
     - One quad per clock up to a round trip of 255 clocks is claimed only
       for a stream that comes back to no store word before its commit
       write is taken. Fully covered overdraw of one tile holds it up to
       249 clocks, derived edge by edge from the pipeline and rules 3 and 5
       (Specification, Section 14.5).
     - round_trip at 255 clocks on a stream without early revisits,
       overdraw at 249 clocks (both 1000 quads per kiloclock, and 994 at
       250 clocks), R13.
   * - DQ-2
     - serious
     - Four back-to-back queue pairs in one north row beside the store
       columns leave about 107.6 um of the north edge for 67.7 um of
       macros, so five pin channels of about 8 um. Release 1.0 has 17.5 um
       there, and its first routing still left router markers at these pin
       edges (R03, R04).
     - The queue stands west of the store columns as two rows of two pairs,
       bank 0 against the north edge and bank 1 below it, with channels of
       17.5 um (Specification, Section 14.6).
     - Floorplan and placement of ``dwu_q256`` (R13): channels of 17.5 um,
       no global-route overflow, mean channel usage 38.8% against 36.5% in
       release 1.0, and no router marker after detailed routing.
   * - DQ-3
     - serious
     - The worst IR drop of release 1.0, 1.76%, is at a queue macro (R10).
       One row of eight queue macros puts 24 mW of the macro estimate into
       a band 1.6 times as dense, which scales the worst drop to about
       2.8%, above the limit of 2.5%.
     - The queue in two rows brings the band back to about the density of
       release 1.0, and the drop at the queue band is estimated before the
       grid is drawn (Specification, Sections 14.6 and 14.7).
     - Sign-off IR check of ``dwu_q256`` (R13): 1.99% worst drop, on VSS at
       queue macro 2 of bank 0.
   * - DQ-4
     - minor
     - The hazard compare was counted with four-input gates, which the
       updated kit has only as withdrawn sub-unit drives. With three-input
       gates it takes about 14 levels, about 725 ps at SS instead of
       620 ps.
     - The budget carries 725 ps against about 845 ps, about 120 ps of
       margin (Specification, Section 14.7).
     - Placed timing of ``dwu_q256`` at SS (R13): the hazard decision
       arrives at 784 ps with +162 ps of slack, and is not among the worst
       paths after routing.
   * - DQ-5
     - minor
     - An eight-bit occupancy count reads a full queue of 256 entries as
       empty. A result that waits while the queue is full is judged stray
       and dropped with an error bit, and its entry stays pending, so quads
       on its words wait until a core reset.
     - The occupancy count and the pending compare are nine bits wide
       (Specification, Section 14.4).
     - queue_full, with a result held back while all 256 entries are
       pending, and result_errors, with a skip of 255 entries (R13).

The review found the following sound: the install and the head prefetch on
separate queue ports, the bank select on head bit 7 across entries 127 and
128, the entry field widths, the macro area and the outline arithmetic, the
cell and flop estimates, the height of the store columns, the clock
insertion and skew at the wider core, the pins per edge, the compare of
``cr_entry`` with the head, the scan chain lengths, the resets of one
domain, and the skip-ahead error case, which holds ``cr_ready`` low while up
to 255 skipped entries resolve.

6. Review of the Functional ECO dwu_q256_eco
============================================

The plan of the functional ECO was reviewed before its scripts were written,
against the requirements, the released project and the sign-off command's
rules for frozen layouts, equivalence and ECOs. The table below gives each
case found, the fix now in the DWU Specification, Section 16, and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DE-1
     - serious
     - An identifier chosen by a define in the shared RTL and synthesized
       with the top ``dwu_q256`` lands in ``build/dwu_q256/synth``, the
       released level's netlist. Its stamp changes, the released chain is
       rebuilt with the new value, the ECO's start database is no longer
       that of release 1.1, and the RTL and gate-level checks of
       ``dwu_q256`` fail on ``rg_out_data``.
     - The released RTL, bench and model stay as they are. The change is a
       set of patches in ``eco/dwu_q256_eco`` applied to a copy in
       ``build/dwu_q256_eco/src`` and synthesized there, and
       ``build/dwu_q256`` is only read (Section 16.1).
     - Release run R18: the netlists and databases of ``dwu``, ``dwu_eco``
       and ``dwu_q256`` equal those of release 1.1, and SIGNOFF PASS at all
       four levels.
   * - DE-2
     - serious
     - The frozen placement check compares start cells only. An exception
       for new cells matches no change and fails, a broad pattern for
       removed gates excuses every numbered cell that the ECO moves, and a
       timing fix that moves a cell fails placement.
     - The exceptions name removed gates by their full names and the spare
       flops by their prefix, and no new cell. Timing fixes keep every start
       cell in place (Section 16.4).
     - Frozen check of ``dwu_q256_eco`` (R16) with no start cell moved.
   * - DE-3
     - serious
     - No repair follows the incremental route. Release 1.1 has +7.5 ps of
       setup at SS and +6.0 ps of hold at FF at the queue macros, and
       rerouting and extraction move slack by up to about 7 ps, so hold can
       end below zero with no scripted way back.
     - A repair stage on the routed database: threshold swaps in place for
       setup, new buffers in free sites for hold with a margin of 8 ps,
       start cells locked and touched nets routed again (Section 16.6).
     - Sign-off slack of ``dwu_q256_eco`` at SS, TT and FF in both modes,
       with the worst paths before and after against release 1.1 (R16).
   * - DE-4
     - serious
     - The planned spare cluster holds a two-input multiplexer, which the
       kit's libraries lack in every threshold voltage, so neither the
       cluster nor a check of its mix can be built.
     - An AO22 with an inverter of the cluster stands in for the
       multiplexer (Section 16.5).
     - Spare-cell check on the final database, and its bad case with one
       cluster removed (R16).
   * - DE-5
     - serious
     - A metal-only trial judged by the level's own frozen rules, from the
       start of ``dwu_q256``, reports every patch and spare cell as a change
       of the base layers, or, with the level's exceptions, lets a moved
       spare pass. A run of frozen, equivalence and routing alone leaves out
       DRC, LVS and slack, which a metal-only change must pass.
     - The trial has its own configuration, which starts from the final
       ``dwu_q256_eco`` database and keeps the base layers with no
       exception, and it runs frozen, equivalence, routing, DRC, LVS and
       slack. A trial that moves one spare must fail in frozen
       (Section 16.7).
     - Metal-only trial R17 and its bad case.
   * - DE-6
     - serious
     - Release 1.1's ``dwu_q256`` reads ID 0x44570100, the value of
       ``dwu``. Driver software cannot tell the 256-entry queue from the
       128-entry one, nor whether the combiner may take a round trip of more
       than 127 clocks.
     - ID bits 7:4 give the queue depth, and ``dwu_q256_eco`` reads
       0x44570110 (Interface Specification, Section 8.3).
     - Ring runs of the bench at every level: 0x44570100 at the released
       levels, 0x44570110 at ``dwu_q256_eco``, and the bench's bad case
       (R16).
   * - DE-7
     - serious
     - No level has spare cells, so any later logic fix needs new base
       layers.
     - 35 spare-cell clusters on a regular grid over the derivative's core
       (Section 16.5).
     - Spare-cell check and metal-only trial (R16, R17).
   * - DE-8
     - minor
     - The worst setup path of ``dwu_q256``, from ``cr_entry`` to a queue
       macro's read address, has +7.5 ps at SS, and the fast corner's hold
       at the queue macros has +6.0 ps.
     - The repair stage swaps cells of the late paths to a faster threshold
       voltage in place, where the hold of the paths through them stays
       above 8 ps, and pads the hold ends under 8 ps (Section 16.6).
     - Sign-off slack of ``dwu_q256_eco`` (R16).
   * - DE-9
     - minor
     - The four-state reset simulation of ``dwu_q256`` ran on the RTL and
       the synthesized netlist, not on the routed netlist.
     - The reset test runs on the routed netlist of ``dwu_q256`` and of
       ``dwu_q256_eco`` as an own check.
     - Own checks of release run R18.

7. Review of the 1.2 GHz Speed Grade
====================================

The plan of the speed grade was reviewed against the requirements, the
released project's constraints, layout scripts and run records, and the
sign-off command's timing rules, before the grade's RTL was changed. Its two
findings are DS-1 and DS-2. The rows from DS-3 on are cases found while the
grade's RTL changes and layout settings were read against the released
design, DS-7 was found by sign-off after the repair of the DWU
Specification, Section 26, and DS-8 and DS-9 by the layouts of the commit
order of Section 30 (run R55). DS-8 changes the grade's architecture and had
the review of the plan: its read logic, the scan's wait, the lockstep
reference and the documents were worked through case by case, with the
bench and directed streams, and DS-10 and DS-11 are its findings. The table below gives each case, the fix now in the DWU
Specification, Section 18, and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DS-1
     - serious
     - Scaling the neighbour budgets to the same shares of 833 ps (combiner
       result 458 ps) relaxes the requirements' times, which the
       combiner's flight does not follow. At 550 ps the worst path,
       ``cr_entry[0]`` to a queue macro's read address, every cell already
       SLVT, ends near -160 ps, and several hundred port endpoints need up
       to 167 ps more, which thresholds and sizing cannot give.
     - The budgets stay 400, 550, 450 and 500 ps. The read address comes
       from flops, the kill bits reach only mask and word flops, the
       pass/kill FIFO is formed for both outcomes of ``pk_ready``, and the
       pointers take a release or grant one clock late (Section 18.4), each
       cycle for cycle at the ports.
     - Placed census R19 to R23; the locked bench's twelve runs and the
       lockstep check on the grade.
   * - DS-2
     - medium
     - The ``rst_n`` assertion is bounded by one core period, which loses
       the output delay of each handshake. ``rst_n`` (south) to
       ``cr_ready`` (north) is about 160 um and took up to about 424 ps at
       1.0 GHz, against 283 ps left at 833 ps.
     - The bound stays at one core period, with its reason given
       (Section 18.3), and the path runs as a buffered trunk, which the
       timing-driven router takes to M5 to M7. Crossing bounds into
       ``clk`` are one core period, 833 ps.
     - Sign-off sdc, exceptions and slack items of the ``rst_n`` bounds;
       the reset tests in mid-traffic (``core_reset``).
   * - DS-3
     - medium
     - The head prefetch reads the next entry in every clock in which the
       head is loaded, so the read data no longer hold the head's entry.
       A result applied from the read data in such a clock would write
       the next entry's values.
     - The head data are taken from 256 flops, loaded with the head data
       in every clock, except after a release or a first read of the head,
       when a registered select takes the read data (Section 18.4.1).
     - Bench runs ``workload``, ``round_trip``, ``split_kills`` and
       ``result_errors``; lockstep check.
   * - DS-4
     - minor
     - The flops that hold the head data have no reset. Before the first
       read of a head their value is unknown.
     - They are read only while the head is loaded and the select points
       at them, which needs a clock with the head loaded and no release
       after the reset, so no unknown value reaches the write stage. The
       select itself is reset.
     - Four-state reset test on the RTL, the synthesized and the routed
       netlist.
   * - DS-5
     - medium
     - The registers that a combiner result reaches within the clock stand
       on early leaves of the tree while the port budgets count from the
       mean arrival, and an extra leaf buffer that moves them later also
       moves them toward the sign-off bar of 41.65 ps after the mean for
       port registers.
     - The clock-tree stage adds the buffer only to registers that miss
       setup and stand at most 8 ps after the mean, and the repair stage
       swaps such a buffer to RVT only where the register stays within
       38 ps of the mean in the flow's estimate (Section 18.6). Sign-off
       measured 36.9 ps on R32.
     - Sign-off clocks check at SS, TT and FF (R32).
   * - DS-6
     - serious
     - Synthesis maps the entry compare and the grant and release logic
       behind it for the slack that it sees with an ideal clock, about
       10 ps at 833 ps. The derates of the tree and the wire from the north
       pins take that in layout, and the grant path into ``pk_valid`` still
       missed by 5 ps after the repair stage, through cells that are all
       SLVT (R25 to R30).
     - The grade is synthesized with the combiner result inputs later than
       their budget, in a synthesis SDC of its own; layout and sign-off keep
       the budget (Section 18.5, and DS-9 for how synthesis counts it).
     - Placed census R31 and R32; sign-off slack of R32.
   * - DS-7
     - serious
     - After the write-slot repair of Section 26 the grade missed setup at
       SS by 9.9 ps (R46), on ten paths from ``cr_entry`` through the entry
       compare and the release net into the pass/kill, hazard and commit
       flops. The flow's estimate put those registers 34 ps after the mean
       arrival behind one leaf buffer, so the 38-ps band barred a second.
     - The band is 75 ps, the clock-tree stage adds a leaf buffer in up to
       three rounds, and the registers behind these buffers are listed as
       offset registers in the grade's sign-off configuration (Section
       18.6).
     - Sign-off slack and clocks checks at SS, TT and FF (R48).
   * - DS-8
     - serious
     - With the commit order the queue read is contested between the head's
       successor and a held write that the scan has found, and a direct
       release on the ``cr_`` pins chose between them. From ``cr_valid`` to
       a queue macro's read address, setup at SS leaves at most 155 ps and
       the macro's 50 ps hold at FF, under the minimum budget of 0 ps,
       needs at least 83 ps, with cells 2.5 to 2.8 times slower at SS: the
       repaired layout missed setup by 33.4 ps and hold by 15.5 ps (R55).
     - The queue read comes from flops: a contested read goes to the
       successor whether or not the result comes, and the scan waits a
       clock (Section 18.4.7). The grade's ports then differ from
       ``dwu_q256_eco``'s after such a wait; the function, every rate goal
       and the protocol are unchanged.
     - The locked bench's twelve runs at the grade; the lockstep check
       against ``dwu_q256_eco`` with the read rule alone; the pipeline
       model with a scan that may wait; sign-off slack of R55 and R56.
   * - DS-9
     - serious
     - Synthesis counts a port delay on a real clock from the clock's
       source, and the functional SDC's reference register means nothing
       before the tree, so every input had about 180 ps more in synthesis
       than in the layout. The combiner result paths with the margin of
       630 ps started 451.5 ps after the registers' edge, and the tile
       port's load handshake became a ripple of eight OR2 cells that missed
       setup by 29.8 ps after the repair stage (R55).
     - The grade's synthesis SDC gives every port budget on a virtual clock
       of the same period, and the combiner result inputs 50 ps past their
       budget (Section 18.5). The low-power and three-buffer levels keep
       their SDC, with which they pass sign-off (R54).
     - Synthesis estimate of R55 (the result paths start at 629.9 ps);
       global route and sign-off slack of R55.
   * - DS-10
     - medium
     - Under DS-8 a held write that the scan has found waits while the head
       awaits its result, so on streams whose immediate quads come back to
       their words within the round trip, which stall at every level under
       the hazard rule, the grade stalls longer than ``dwu_q256_eco``: at
       249 clocks, with the kinds drawn per quad and 16 immediate words per
       bank, 241 against 634 quads per kiloclock, and the scan sent 118
       writes against 6,178.
     - None in the RTL: no rate goal covers such streams, and every goal
       holds. The specification (Section 18.4.7), the integration notes
       (Section 13.1) and the README's known limits state the loss.
     - Directed streams of the review at 80, 121 and 249 clocks on both
       RTLs; bench runs of R55.
   * - DS-11
     - minor
     - Section 18.4.1 still described registers of the grade's first head
       prefetch that no RTL has since the repair of Section 29, and a read
       of the next entry in every clock.
     - Section 18.4.1 describes the prefetch as built.
     - Reading of the grade's RTL at f0464a3.

8. Review of the Low-Power Derivative
=====================================

The plan of the low-power derivative was reviewed against the requirements,
the released specification's store, queue and tile-port access rules, the
RTL of those units, the macros' Liberty views and the sign-off command's
power rules. Its one finding is DP-1. The rows from DP-2 on are cases found
while the level's RTL patch, clock tree and checks were written. The table
gives each case, the fix in the DWU Specification, Section 20, and the run
or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DP-1
     - medium
     - The first plan let 2 of the 8 store clock pins and 8 of the 16 queue
       pins stop in every clock, for an estimate of about 96 mW. The tile
       port overlaps a store beat with a clear beat on the other bank of
       its buffer while the rendering buffer reads one bank and writes the
       other, so all 8 store pins can run in one clock, and where the head
       may cross from entry 127 or 255 both read banks open, so 12 queue
       pins run. Under full traffic only the idle queue bank is sure to
       stop, about 101.7 mW.
     - The goal rests on the gates' duty measured on the workload before
       the RTL change, with the overlapped swap as the worst phase, and the
       power over the bench's steady window is given beside the whole-run
       figure (Sections 20.3 and 20.4).
     - Duty table of R34; the sign-off power figure of ``dwu_q256_lp``;
       the steady-window power of both levels.
   * - DP-2
     - medium
     - The test read is decided by the issue term late in the clock, after
       the hazard compare and the bank conflict, and the commit write by
       its grant, after the test read. An enable formed from either reaches
       the gate's latch after it closes, and a missed edge loses a read or
       a write.
     - The store enable takes a quad held in HR and a commit request, both
       from registers, which are supersets of the issue and the grant; the
       macro's own ce still selects the access (Section 20.5).
     - Gate-access check over the twelve bench runs; gate duty of R34
       (no access under a closed enable in any run).
   * - DP-3
     - medium
     - The queue read follows a release that the entry compare of
       ``cr_entry`` decides within the clock. An enable formed from the
       release puts the combiner pins on the gate's enable path.
     - The read enable opens the successor's bank whenever the head is
       loaded or a result is held, from registers, and both banks where the
       head stands at entry 127 or 255.
     - Gate-access check; lockstep with ``dwu_q256_eco``.
   * - DP-4
     - medium
     - A macro whose clock is stopped must keep the read data that the
       units select by their registered bank of the last read. If the
       output register changed without an access, a held read would differ
       from ``dwu_q256_eco``.
     - The macros' output registers change only at an edge with a read,
       and a gate passes every such edge, so the held data equal those of
       the free clock (Section 20.5).
     - Lockstep of every port in every clock with ``dwu_q256_eco``; bench
       runs ``workload``, ``tiles`` and ``random``.
   * - DP-5
     - medium
     - A macro gate hung on a leaf of the register tree, driving its two
       or four 25 fF clock pins over up to 55 um, put the queue's read pins
       170 ps after the registers (408 ps at SS), took hold delay on the
       entry compare that the head registers share, and left setup at
       -4.0 ps after the tree.
     - Each gated pin gets a buffer of its own, and the gate hangs one
       level above the nearest leaf, a level higher again where its
       macros come more than 10 ps after the registers' mean (Section
       20.6).
     - Clock report at SS, TT and FF with the gated pins among the sinks;
       sign-off clocks and slack.
   * - DP-6
     - minor
     - Scan shift must clock every macro as before, and a gate held open
       by its test enable passes no rising edge in the layout tools' timing
       when the enable is a constant.
     - The macro gates take ``scan_en`` on their test enable, as the tag
       array's gates do, and sign-off times both modes with the gates in
       place.
     - Sign-off slack in the shift mode; scan shift through the 12 chains.
   * - DP-7
     - minor
     - A mutant that only opens a gate needlessly changes no port, so the
       bench cannot catch it.
     - None. Such a survivor is listed with that reason beside the
       survivors of ``dwu_q256_eco`` (Verification, Section 9).
     - Sign-off mutants; the gate duty shows the cost of an open gate.
   * - DP-8
     - minor
     - Release 1.4 kept two surviving mutants of the sign-off draw that only
       hold a gate open: the tile-write term of store bank 1's enable stuck
       at 1, and ``write_open[0]`` stuck at 1. A survivor calls for a
       better test, and DP-7 gave none.
     - An own check holds each gate's enabled share on the workload run to
       the duty table of Section 20.3 within 1.0 point. Each mutant,
       applied to a copy of its RTL file, holds its gate open in every
       clock and fails the check on that gate alone. The sign-off mutant
       figures stay as the command gives them.
     - ``make gate-duty-check`` and ``gate-duty-check-bad`` at
       ``dwu_q256_lp`` and ``dwu_q256_compact`` (Verification, Section 8.4).

9. Review of the Compact Derivative
===================================

The plan of the compact derivative was reviewed against the requirements,
the floorplan of ``dwu_q256`` and the figures of ``dwu_q256_lp`` (R35).
The reviewers recomputed the outline, the regions beside the macros, the
pin edges, the grid estimate and the cell names of the views. The table
gives each case, the fix in the DWU Specification, Section 22, and the run
or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DC-1
     - high
     - The requirements size the outline for 54% utilization at the first
       synthesis. The synthesized basis of about 11,800 um2 fills about 65%
       of any 1.5:1 core within a die of 19,500 um2, and at 54% the die
       grows back to 23,175 um2, so the plan could not claim that every
       target holds.
     - The level departs from the 54% start, which is its purpose, while
       the released levels keep their outline. Its start (65%) and its
       ceiling on placed utilization (74%) are derived in Section 22.2 and
       held by the layout check. No other target changes.
     - ``make layout-check`` and its outline bad case at the level; the
       README's outline row.
   * - DC-2
     - medium
     - The plan kept the cell name ``dwu_q256``, but the compact abstract
       is 169.56 x 114.48 um against 185.382 x 125.010 um, and its pins
       move. A chip library that reads both LEF and GDS cells under one
       name keeps the last one, so routes miss the pins and chip LVS fails.
     - The views carry the cell name ``dwu_q256_compact`` in the netlist,
       GDS, LEF, Liberty and SPEF, the RTL's top is renamed by a patch, and
       the bench takes the top through ``DWU_TOP``. The pin check compares
       names, directions, edges, order and layers with ``dwu_q256``.
     - Hand-off check at the level; ``make pin-check`` and its bad case.
   * - DC-3
     - medium
     - The plan scaled the cells' current density by the core ratio (1.20).
       The cells stand in the placeable area, which falls from about 13,800
       to 10,200 um2 (1.35), and below the queue band by 1.45, so the
       estimate could not show a need for a stronger grid.
     - The estimate uses 1.35 and 1.45 on the 1.12% of ``dwu_q256_lp``,
       about 1.6%. The grade's queue-band grid is in the first layout, and
       the IR check by group reports the tag-array region as its own group.
     - ``make ir-groups`` and its bad case at the level; sign-off IR.
   * - DC-4
     - low
     - A core of 165.5 x 110.3 um is 408.5 rows and 3,064.8 sites. At 409
       rows the die is 19,500.4 um2 or more, over the goal of 19,500 um2.
     - The outline is 408 rows by 3,060 sites, a core of 165.24 x 110.16
       um and a die of 19,411 um2, and the start is derived from it.
     - Sign-off goal ``die_area_um2``; the layout check.
   * - DC-5
     - low
     - The plan listed one queue row of four pairs as a lever. At 96.8 um
       of span it leaves about 5 um of logic beside the pairs, against 14
       um needed, and puts all eight queue macros into one band with a drop
       near 2.8% (DQ-2, DQ-3).
     - Taken off the list of levers. The floorplan script stops where the
       logic beside the queue rows would be narrower than 14 um.
     - Section 22.3; the floorplan stage.

10. Review of the Three-Buffer Derivative
=========================================

The plan of the three-buffer derivative ``dwu_q256_3buf`` was reviewed
against the requirements, the released store, tile-buffer and tile-port
rules, the interface's command order and identifier register, the RTL of
the units that carry the buffer number, the locked bench's case data and
the released floorplan. The table gives each case, the fix in the DWU
Specification, Section 24, and the run or test that covers it. The level
lifts DR-24 for tiles of light quads: a buffer is reused three tiles later,
so a tile of 256 quads at a round trip of 255 clocks no longer waits for
the buffer of the tile two earlier.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DT-1
     - high
     - The locked ``tiles`` run sends three clears after every buffer is
       released and expects the third to be held. At three buffers the
       third goes to the empty buffer 2 and is taken, so the locked bench
       stops the run and the bench check of the level would fail.
     - The level runs the twelve runs of the locked bench through a bench
       patch of its own on the case set ``tests/cases/q256_3buf``, written
       by the case generator at three buffers, in which the fourth prepare
       before the first release is held and the third is checked to be
       taken. The locked case set and bench stay for the released levels,
       and Section 24 lists each case file and check that differs.
     - The level's bench check; the held fourth prepare of its ``tiles``
       run; ``make cases-check`` and ``make bench-3buf-bad``.
   * - DT-2
     - high
     - The hold queue's ready and done vectors, the commit write slots and
       busy vector, the landing slots and the ring's ID carry one buffer
       bit or a fixed value. Tile 2's commits would land in tile 3's
       buffer, and a store could read before the last commit write.
     - Every unit that carries the buffer number is widened to two bits:
       input tile counter, hold queue, hazard, test pipeline, landing
       slots, commit, store, tile port and the ring's ID (Section 24.4).
       The protocol model at three buffers fails its variant with one
       buffer bit in the entries (NARROW_BUFFER), which became a bench
       case.
     - The light-tile and command-order runs with the model's store
       contents; coverage and mutants at the level; the lockstep against
       ``dwu_q256_lp``; ``make model``.
   * - DT-3
     - medium
     - The requirements state two tile buffers in eight store macros, and
       DR-24 declined a third on that ground.
     - The level departs from that requirement on purpose, since the third
       buffer is its reason to exist (Section 24.1). The released levels
       keep two buffers, and no other requirement changes.
     - Section 24.1; the README.
   * - DT-4
     - medium
     - A period of RT + 265 + L gave the two-buffer rate on light tiles as
       492 quads per kiloclock, but a long stall before one tile shortens
       the stall before the next.
     - The tile period is the larger of (L + RT + 265) / B and the tile
       port's store cycle of about 259 clocks, over a steady window from
       tile 4 to tile 16 (Section 24.5): about 660 at two buffers and 985
       at three.
     - The level's ``light_tiles`` run (locked goal of 940) and
       ``make light-tiles-lp`` at ``dwu_q256_lp`` (own run).
   * - DT-5
     - low
     - The clock tree was estimated over 20 macro pins, but the level has
       28 gated pins under ten gates, and the new column's pins lie further
       from the clock pin.
     - The tree takes a buffer per gated pin, the duty table holds ten
       gates, and the clock report gives each store column's pins on their
       own.
     - ``make clock-report`` at SS, TT and FF; ``make gate-duty-check``
       and its bad case.

11. Mixed Streams After Release 1.6
===================================

A rate measurement on streams that mix alpha-tested and immediate quads,
after release 1.6, gave the case below. The change it led to alters a stall
rule of the pipeline, so the pipeline model was run again on it. The table
gives the case, the fix in the DWU Specification and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DM-1
     - serious
     - A stream of one tile in beat order, fully covered, with the kind of
       each quad drawn at random between an alpha-tested state and an
       immediate one, ran at 878 to 880 quads per kiloclock at a round trip
       of 20 clocks and at 859 to 860 at 249 clocks at ``dwu_q256``, and
       blocks of 32 of each kind at 969. A commit only gets the bank slot
       that an alpha-tested quad leaves, a round trip before the commit
       arrives. The two in-order write slots held a commit whose bank was
       busy while slots on the other bank went unused, and after 16 clocks
       it took a read slot and cost an input clock.
     - Eight write slots that write in any order, a front slot chosen a
       clock ahead for the bank that the next TS quad leaves free, and the
       oldest slot's bank wait raised to 32 clocks (Sections 3.2, 3.4 and
       10.4). Such streams hold one quad per clock at a round trip of 20
       clocks. At 127 clocks at ``dwu`` and 249 at ``dwu_q256`` they run at
       990 and 925 (round_trip run, R46), because the waiting commits
       outnumber the slots and, at 249, a commit must be written in the
       clock after its result. The write hold of Section 12 followed.
     - The bench's mixed and opaque rate phases (``mixed_quads_per_kiloclock``,
       ``opaque_quads_per_kiloclock``); ``pk_stall`` and the commit_wait
       phase for the result wait on a busy bank; the pipeline model with two
       write slots.

12. Write Hold
==============

Mixed streams in layers of 256 quads, each layer one pass over the tile, ran
at 771 quads per kiloclock at 127 clocks at ``dwu`` and at 668 at 249 clocks
at ``dwu_q256``, and the requirements set one quad per clock for any mix of
the two kinds. The write hold of the DWU Specification, Section 3.5, changes
the ordering rules of the pipeline, so the cases below were worked through
it and the pipeline model was run again on it. The table gives each case,
the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DH-1
     - serious
     - An immediate layer after an alpha-tested one. Each bank has one write
       slot per quad, and for a round trip the commits of the old layer and
       the test writes of the new one both need it. With the test write
       first, the commits filled the eight write slots and took read slots.
     - The write hold: an immediate quad whose bank has a write waiting in
       the slots holds its own write in the deferred queue, and the older
       write takes the bank (Sections 3.5 and 10.4).
     - Layered phases of the round_trip run
       (``mixed_quads_per_kiloclock``); pipeline model.
   * - DH-2
     - serious
     - A hold chosen in RD is not known to the third quad behind the holding
       quad, which compared with it in HZ one clock earlier and reads at the
       edge of the write that no longer comes. It would read the old word.
     - While the holding quad is in TS, an HR quad on one of its words is sent
       back to HZ, where the holding quad's landing slot stops it (Sections
       3.2 and 3.5).
     - Pipeline model (data check); round_trip run, every answer and stored
       value against the reference model.
   * - DH-3
     - serious
     - Held writes took entries in order behind tentative entries still
       waiting for their results. At 249 clocks at ``dwu_q256`` a held write
       then left the head about a round trip after its test and met the quad
       that came back to its word.
     - Held writes at least three entries past the head are sent to the
       write slots out of order, and the head passes the holes (Section 3.4).
     - Layered and random phases of the round_trip run at the overdraw
       bound.
   * - DH-4
     - serious
     - A result waited behind held writes at the head while the write slots
       were full. On one bank with a quarter of the quads alpha-tested, a
       result waited 60 clocks for ``cr_ready``.
     - A result that the head cannot take is applied in place to the oldest
       tentative entry, so a result waits only for skipped entries and an
       install (Sections 3.4 and 10.4, Interface Specification, Section 6).
     - one_bank phase of the round_trip run (``result_wait_clocks``);
       ``pk_stall`` run.
   * - DH-5
     - minor
     - A holding quad whose entry was not free would wait in the landing
       slots after its answer had left the FIFO, and more such quads could
       land than there are landing slots.
     - A quad holds only while an entry is free for it after the landed
       quads that wait (Section 3.3).
     - ``queue_full`` run; landing-slot assertions.
   * - DH-6
     - minor
     - The event counter of committed words would count held writes.
     - Write slots carry whether their write comes from a result, and the
       counter counts only those (Section 3.4).
     - Counter checks of every run.
   * - DH-7
     - serious
     - At ``dwu_q256`` between 246 and 249 clocks a commit must be written
       within a clock or two of its result. In a mixed stream a few commits a
       tile meet a slot on their bank or an immediate quad that chose to
       write a clock earlier, and the quad that comes back to their word
       waits two clocks. Streams run at 984 to 1000 quads per kiloclock
       there.
     - The commit order by quad age of Section 13 below.
     - Layered and random phases of the round_trip run at 249 clocks.

13. Commit Order by Quad Age
============================

At 249 clocks at ``dwu_q256`` the mixed streams ran at 984 to 995 quads per
kiloclock with the write hold. A trace of the random phase found 16 replays
in 2,048 quads, each on a write slot whose write had waited two to four
clocks for its bank. The changes below rank the write slots by the age of
their quads and give the head's write the free bank first (DWU
Specification, Sections 3.4 and 3.5). They change a hold rule of the
pipeline, so the pipeline model was run again on them. The table gives each
case, the fix and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 32 20

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - DO-1
     - serious
     - Slots ranked by the clock in which they were filled. A held write
       that the scan had sent from far behind the head went to the store
       before a result written by the head later, whose quad was older and
       whose word the stream reached first.
     - A write from the head ranks before every scanned write whose entry
       the head has not reached, and scanned writes rank by their distance
       from the head (Section 3.4).
     - Random and block phases of the round_trip run at 249 clocks.
   * - DO-2
     - serious
     - In the clock in which the head's result entered its slot, the front
       slot was already a scanned write on the same bank or a slot on a bank
       that the next read would take. The result waited two clocks for its
       bank.
     - While the head's write is due on a bank, a scanned write there does
       not become the front slot, and when every slot waits for a busy bank
       the head's write becomes the front slot as it enters its slot
       (Section 3.4).
     - Random, block and layered phases of the round_trip run at 249
       clocks.
   * - DO-3
     - serious
     - The hold looked only at the write slots, so an immediate quad on the
       bank of a result that had not yet come wrote in TS and took the clock
       that the result needed.
     - An immediate quad also holds while the head's write is due on its
       bank (Section 3.5). The pipeline model holds while a slot waits or a
       position is in use, which includes every case of the design.
     - Pipeline model; round_trip run, every answer and stored value
       against the reference model.
   * - DO-4
     - minor
     - After a pause in results, a scanned write held back by the head's
       due write became the oldest slot past 32 clocks and took the bank of
       the next result.
     - Clocks in which the oldest slot is held back by a due write on its
       bank do not count towards the 32. The due write is older, and a
       result resolves it, so every slot still progresses.
     - The first quads of the round_trip phases at 249 clocks, after the
       phases at 20 clocks; one-bank phases of the round_trip run.
   * - DO-5
     - minor
     - The due bank was taken from the head's successor while the scan was
       sending that entry, so for a clock no slot was the front.
     - The successor gives no due bank while the scan sends it (Section
       3.4).
     - Random and block phases of the round_trip run at 249 clocks.
