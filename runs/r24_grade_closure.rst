.. ----------------------------------------------------------------------
.. r24_grade_closure.rst
.. Layout closure of the speed grade at 833 ps
.. ----------------------------------------------------------------------

==================================
R24 to R32 Speed Grade Closure
==================================

1. Runs
=======

Each run built ``dwu_q256_1g2`` from its synthesis to GDS at 8 layout
threads: placement, clock tree, spare cells, routing, the repair stage on
the routed database and fill. Setup is the flow's own figure after the
repair stage, extracted with the scaled rules at SS; R27 stopped at global
route, where it gives the global-route figure. R24 ran at commit
4a488e6 with the RTL of R23. R25 to R30 ran on working copies of the flow
and RTL that differ from it as the table below gives, and R31 and R32 at
the commits named there. R24 and R31 were also judged by the sign-off
command, R32 with ``--record``.

======  =====================================================  ===========  ===========
Run     Change                                                 Setup, SS    Hold, FF
======  =====================================================  ===========  ===========
R24     first full layout, late input buffer band of 20 ps     -28.3 ps     +9.2 ps
R25     band of 30 ps, 14 late input registers buffered        -5.1 ps      +9.1 ps
R26     repair stage swaps pins and rebuilds cones             -5.1 ps      +9.1 ps
R27     ``pk_valid`` flop formed for both values of the grant  -52.1 ps     not routed
R28     repair stage swaps late input buffers to RVT           -5.1 ps      +9.1 ps
R29     band of 34 ps                                          -5.1 ps      +9.1 ps
R30     ``pk_valid`` flop formed for both grant values alone   -6.4 ps      +8.7 ps
R31     synthesis margin of 40 ps on the combiner inputs       +11.4 ps     +9.5 ps
        (42eb396, flow of 71353b3)
R32     grid over the queue band (e55b960)                     +9.4 ps      +9.2 ps
======  =====================================================  ===========  ===========

2. Diagnosis
============

Sign-off of R24 failed setup at SS by -34.5 ps, 6 ps under the flow's
figure, on 14 endpoints of the grant and release of Section 18.4 of the DWU
Specification, and slew on one hold buffer. Every other check passed,
DRC, LVS, equivalence, crossings and IR drop (2.38% on VSS at queue macro 2)
among them:

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 694 s
           fail setup/func/SS: -0.034475 ns (at least 0), cr_entry[2] to
           u_dwu.u_pass_kill.head_ready$_SDFF_PP0_/D; 14 of 21981 endpoints miss
   FAIL  electrical   11 of 13 items passed, 688 s
           fail slew/func/SS: 1 pins over; worst hold10606/A 0.3626 ns (at most 0.32)

The worst path ran from the ``cr_`` pin buffer through the entry compare
(XOR, AND4, AND5 over 32 um of wire), the release and the grant into the
``pk_valid`` flop, with every cell SLVT. R25 gave more of the late input
registers the extra leaf buffer of the clock-tree stage and gained 23 ps.
Then the registers stood about 32 ps after the flow's mean arrival, close to
the sign-off bar of 41.65 ps, so R28 and R29 could not move them further.
The repair stage gained nothing with pin swaps and rebuilt cones (R26), and
forming the ``pk_valid`` flop for both values of the grant in the RTL made
synthesis map other paths longer (R27) or gave nothing (R30): synthesis had
mapped the compare and the grant logic for the slack it saw with an ideal
clock, about 10 ps, and it does not see the derates of the tree or the wire
from the north pins.

R31 therefore synthesized with the combiner result inputs 40 ps later than
their budget (DWU Specification, Section 18.5). The placed census then had
no endpoint under 0 ps, 5 after the clock tree, and the repair stage ended
at +11.4 ps. Sign-off of R31 passed every check but the record, with setup
at +4.6 ps and hold at +9.2 ps. R32 added the grid over the queue band,
which lowered the drop from 2.39% to the figure of Section 3, and kept the
timing within 2 ps.

3. Sign-off of R32
==================

At commit e55b960 the level was built again in an empty build folder of the
project, and ``signoff run signoff/dwu_q256_1g2.toml -j 8 --record`` gave
SIGNOFF PASS and wrote the level's figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 283 s
   PASS  electrical   13 of 13 items passed, 261 s
   PASS  ir           2 of 2 items passed, 1154 s
   PASS  clocks       16 of 16 items passed, 1037 s
   PASS  drc          3 of 3 items passed, 1265 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1384 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dwu_q256_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares R31 and R32 with ``dwu_q256_eco`` at 1.0 GHz (R16).

=================================  ==========================  ==========================  ==========================
Figure                             ``dwu_q256_eco`` (R16)      R31                         R32
=================================  ==========================  ==========================  ==========================
Clock period                       1000 ps                     833 ps                      833 ps
Setup slack, SS / TT / FF          +28.0 / +122.0 / +173.2 ps  +4.6 / +71.9 / +109.6 ps    +9.7 / +75.4 / +109.6 ps
Hold slack, SS / TT / FF           +24.5 / +13.8 / +7.6 ps     +28.8 / +16.6 / +9.2 ps     +27.5 / +15.2 / +8.4 ps
Port registers' arrival, worst                                 38.5 ps                     36.9 ps
Static IR drop, worst rail         1.99%                       2.39%                       1.28%
Power on the workload              123.2 mW                    148.3 mW                    148.5 mW
Placed instances                   47,612                      49,979                      49,961
Utilization                        58.4%                       60.1%                       60.2%
=================================  ==========================  ==========================  ==========================

The own checks of the level passed on R32: clock report at SS, TT and FF,
design report (8.2% SLVT, no SLVT sequential, no withdrawn cell, 60.2%),
scan shift through the 12 chains, the four-state reset on the RTL, the
synthesized and the routed netlist, the layout check, equivalence of the
synthesized and placed netlists, the spare-cell check (every site within
18.2 um), the pin check against ``dwu_q256`` (543 signal pins and the die
area equal), the lockstep check, the IR check by group and the hand-off
check, and each bad case failed.

4. Not Checked
==============

The DRC deck runs on a sample of windows. A second draw (``--seed 2``) on
the final layout of R32 is recorded in R33. The figures at the macros rest
on their typical views and the specification's power estimates.
