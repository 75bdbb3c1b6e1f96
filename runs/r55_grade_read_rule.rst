.. ----------------------------------------------------------------------
.. r55_grade_read_rule.rst
.. Speed grade closure with the commit order, compact trial
.. ----------------------------------------------------------------------

===============================================
R55 and R56 Speed Grade with the Commit Order
===============================================

1. Cause
========

In R53 the speed grade ``dwu_q256_1g2`` missed setup at SS by 205.6 ps at
global route at 833 ps, from ``cr_entry`` through the entry compare to the
queue macros' read address, and its detailed route did not start. The
scratch patches of R54 moved the head's view, the slot counts, the in-place
update and the searches onto flops and reached -88.0 ps at global route,
with the read address still selected by a direct release.

2. Steps at Global Route and Repair
===================================

R55 took the scratch patches of R54 onto commit ed511ac in scratch copies of
the tree and laid the grade out with 8 layout threads (about 10 minutes to
the repair stage). The table gives the worst setup slack at SS of each step,
on the flow's estimate at global route and on its extraction after the
repair stage.

==================================================================  =============  =============
Step                                                                Global route   Repair, SS
==================================================================  =============  =============
Patches of R54, read chosen by a direct release                     -88.1 ps       not run
Read of a contested clock chosen by ``cr_valid`` alone              -72.2 ps       not run
As above, ``cr_`` budget on a virtual clock in synthesis (600 ps)   -38.7 ps       -33.4 ps
Read from flops, every port budget on a virtual clock               +0.6 ps        +9.2 ps
==================================================================  =============  =============

The third step shows why the read could not stay on the ``cr_`` pins. Its
worst setup path and its worst hold path at FF were the same path, from
``cr_valid`` to ``raddr_in[1]`` of a queue macro, after the repair stage:

.. code-block:: text

   setup SS: data 1008.6 ps, required 975.2 ps (clock at the macro 227.2 ps,
             at the port's reference 269.8 ps, setup 55.0 ps)   slack -33.4 ps
   hold  FF: data  203.2 ps, required 218.6 ps (clock at the macro 160.6 ps,
             at the port's reference 135.7 ps, hold 50.0 ps)    slack -15.5 ps

Setup at SS leaves at most 155 ps for this path and the macro's hold at FF
needs at least 83 ps, under the minimum budget of 0 ps at the port. The
path's cells were 2.8 times slower at SS than at FF, and the repair stage's
hold buffer on the path cost 39.8 ps of its setup. With the read from flops
(Specification, Section 18.4.7) this path is gone.

In the same step the tile port's path from ``tp_ld_valid`` to
``tp_ld_ready`` missed by 29.8 ps through a ripple of eight OR2 cells.
Synthesis counts a port delay on a real clock from the clock's source and
gives an input the depth of the tree that it estimates: with the margin of
630 ps on the real clock the ``cr_`` paths started 451.5 ps after the
registers' edge in the synthesis estimate, and with 600 ps on a virtual
clock at 629.9 ps. The last step gives every port budget on the virtual
clock (Specification, Section 18.5).

3. Read Rule
============

Against the RTL of ``dwu_q256_eco``, the read from flops changes the ports:
in ``make grade-lockstep`` 14 of the 20 runs differ, the first at clock
1,812 of core_reset, and the bench passes every run on both sides. The read
rule alone, given to a copy of that RTL
(``grade/dwu_q256_1g2/reference/read_rule.patch``), gives the grade's ports
in every clock: 20 of 20 runs equal over 616,611 clocks, and the bad copy
fails queue_full and result_errors, each first on ``cr_ready``. The
pipeline model with a scan that may wait in any clock passed with 3,865,331
states in 349 s on four threads beside layout runs. On an idle machine after
R56 it took 359 s on four threads, past the five minutes that a model may
take, and 178 s on eight, which ``model/run.sh`` now uses under a limit of
300 s (Protocol Models, Section 6). ``make -C model alternatives`` then
gave every counterexample but that of the commit compare, whose model found
no error in 3,839,526 states at the commit patience of one clock, as the
model of R53 does. At a patience of two it gives its stale read after
942,216 states in 30 s, and the target now runs it so.

The change had the review of an architecture change (review table, DS-8 to
DS-11). Directed streams whose immediate quads come back to 16 or 32 words
per bank, faster than the round trip, stall on both RTLs under the hazard
rule, and the grade stalls longer there (quads per kiloclock, grade against
``dwu_q256_eco``):

==========================================================  ============  ============  ============
Stream                                                      249 clocks    121 clocks    80 clocks
==========================================================  ============  ============  ============
Pairs of each kind, immediate words every 64 quads          262 / 371     516 / 696     739 / 749
Kinds drawn per quad, 32 immediate words per bank           463 / 604     885 / 894     1000 / 1000
Kinds drawn per quad, 16 immediate words per bank           241 / 634     467 / 800     661 / 795
Pairs of each kind, immediate words every 32 quads          138 / 290     272 / 449     398 / 423
==========================================================  ============  ============  ============

The rate check of the project's case generator stalls each of these streams
at each of these round trips, so no rate goal covers them. These streams and
their case files were not committed.

4. Build and Sign-off
=====================

The scratch copy of commit 876ceab gave SIGNOFF PASS for the grade, with
+1.7 ps setup at SS, from ``pk_ready`` to a pass/kill answer flop, and
+8.8 ps hold at FF (R55). Of its own checks, the spare-cell check failed:
a site at the north edge, between the clusters beside the queue macros, lay
21.15 um from the nearest cluster, over the limit of 20 um. Commit 251c546
gives the grade a spare-cell grid of 8 x 5 clusters (Specification, Section
18.7), and a clean clone of it built the grade again and ran ``signoff run
signoff/dwu_q256_1g2.toml -j 5 --record`` and the level's ``make
own-checks`` list (R56).

.. code-block:: text

   SIGNOFF PASS dwu_q256_1g2: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.002294 ns (at least 0), cr_entry[1] to u_dwu.u_pass_kill.head_ready$_SDFF_PP0_/D
   hold/func/FF 0.008585 ns (at least 0), u_dwu.u_pass_kill.landed_data[0][125]$_DFFE_PP_/QN to
                u_dwu.u_defer_queue.g_macro[5].u_sram.u_macro/wdata_in[61]
   port_skew/func/SS/clk 0.0077427 ns (at most 0.04165); 0 of 1076 port registers over

5. Figures
==========

The table gives the grade's sign-off and own-report figures of R56 against
release 1.8 (R49), before the write hold.

===============================  ==========================  ==========================
Figure                           R49                         R56
===============================  ==========================  ==========================
Setup slack, SS / TT / FF        +4.3 / +74.0 / +107.9 ps    +2.3 / +76.3 / +113.3 ps
Hold slack, SS / TT / FF         +20.3 / +16.3 / +8.8 ps     +27.3 / +16.1 / +8.6 ps
Port registers, from the mean    6.5 ps, 28 listed           7.7 ps, 25 listed
Insertion / skew of clk, SS      297 / 73 ps                 291 / 66 ps
Static IR drop, worst rail       1.28%                       1.28%
Power on the workload            153.2 mW                    155.1 mW
Synthesis cells                  71,602                      75,506
Placed instances                 58,233                      87,370
Utilization                      66.1%                       79.9%
SLVT share                       9.9%                        9.2%
Spare cells, distance            455, 18.1 um                520, 19.0 um
Mutants, all / control           29 / 17                     29 / 16
Lines / branches covered         100% / 99.7%                99.6% / 99.4%
Mixed-stream rate                984                         1000
===============================  ==========================  ==========================

All 23 own checks of the level passed on the database of R56, each bad case
failing as it must: among them the clock report, the layout and pin checks,
the placed equivalence, the reset test on the routed netlist, the spare-cell
check (19.02 um), the lockstep against the reference with the read rule, the
IR drop by group (1.27% at the queue macros) and the hand-off check.

6. Released Levels
==================

The change of ``flow/settings.tcl`` in 251c546 touches every level's layout
stages. A clean clone of 251c546 with an empty build folder built ``dwu``,
``dwu_eco``, ``dwu_q256``, ``dwu_q256_lp`` and ``dwu_q256_3buf`` to their
finished databases with 8 layout threads. Each database, DEF and netlist
equals that of R53 or R54 byte for byte, and each GDS differs only in its
time stamps, so the sign-off of R53 and R54 stands for these levels and for
``dwu_q256_eco``.

7. Compact Level Trial
======================

A scratch copy of ed511ac routed ``dwu_q256_compact`` from its clock-tree
database without the spare-cell stage, to see whether the outline routes at
all with the repaired RTL. Placement reached 86% and the tree 88% of the
core, and global routing overflowed:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M2              425093        221188           52.03%             4 /  0 / 8109
   M4              496754        317793           63.97%             5 /  0 / 9654
   M6              444314        326107           73.40%             8 /  0 / 9301
   Total          3186565       1927385           60.48%            17 /  5 / 27083
   [INFO GRT-9011] Tightest area (112.9, 50.2) (115.1, 52.4) um: 300% of what
                   detailed routing can fill; 69.2% of the die is above 100%.

The compact level's synthesis has 67,598 cells and 14,015 um2, against
44,312 cells before the write hold (R41), so its cells and macros need about
a fifth more area than the frozen outline of at most 19,500 um2 holds at
the 70% at which it was sized. No setting of the flow gives that back, and
the level stays listed open after its third layout on the repaired RTL.

8. Left Open
============

- The compact level does not fit its frozen outline with the repaired RTL
  (``tb/pending``).
- The hand-off check of ``dwu_eco`` still fails on the frozen block's timing
  model of ``tp_st_ready`` (R53).
- The grade's sign-off setup margin is 2.3 ps at SS, from ``cr_entry`` to
  the pass/kill FIFO's head flag.

