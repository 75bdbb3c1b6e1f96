.. ----------------------------------------------------------------------
.. r14_release.rst
.. Release 1.1 from a clean checkout
.. ----------------------------------------------------------------------

===============
R14 Release 1.1
===============

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
caabadf with an empty build folder and an empty home folder, 8 layout
threads and 8 sign-off cores. It built the kit update, synthesized ``dwu``
and ``dwu_q256``, built both chains to GDS side by side (the frozen block,
its ECO and the derivative), judged the three levels with the sign-off
command's release bars, one after the other, ran the own checks of each and
wrote the hand-off views of all three. The whole run took 81 minutes, about
11 of them for the three layouts, and ended with exit code 0. The clone lay
beside the project's folder, so the lock check compared the locked limits.

The netlists and final databases equal those built before, byte for byte,
as the table below shows (first twelve digits of each SHA-256).

======================================  ============  ==================
File                                    R14           Equal to
======================================  ============  ==================
``build/dwu/synth/dwu.v``               a2fc4086222a  release 1.0 (R10)
``build/dwu/finish/dwu.def``            11e189df516f  release 1.0 (R10)
``build/dwu_eco/finish/dwu.def``        8ba3930e201a  release 1.0 (R10)
``build/dwu_q256/synth/dwu_q256.v``     186eea232656  R13
``build/dwu_q256/finish/dwu_q256.def``  84eaf2301e8f  R13
======================================  ============  ==================

2. Verdicts
===========

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 1271 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dwu_q256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both released levels stay inside the record check, against the figures of
release 1.0 in ``runs/signoff.csv``, and the derivative against those of
R13. The own checks of every level passed, and each bad case failed as it
must. The proof against release 1.0's RTL, read from commit 8b39351, came
out equivalent, and its bad case, a counter of that RTL that counts down,
came out not equivalent.

.. code-block:: text

   level     check                     result
   dwu       equiv-release             EQUIVALENT, bad case NOT-EQUIVALENT
   dwu       clock report clk SS       231.6 ps insertion, 43.7 ps skew, pass
   dwu       design report             58.8%, SLVT 2.6%, 0 SLVT sequentials, 17,074 withdrawn
   dwu       scan-test, reset-test     PASS, 12 chains; RTL and synthesized netlist PASS
   dwu_eco   clock report clk SS       233.6 ps insertion, 43.2 ps skew, pass
   dwu_eco   design report             66.2%, SLVT 1.9%, 0 SLVT sequentials, 0 withdrawn
   dwu_eco   macro check               12 macros at the frozen places and orientations
   dwu_eco   scan-test, reset-test     PASS, 12 chains; ECO netlist PASS
   dwu_eco   handoff-check             PASS, 11 faults caught
   dwu_q256  clock report clk SS       258.2 ps insertion, 47.8 ps skew, pass
   dwu_q256  design report             58.2%, SLVT 4.6%, 0 SLVT sequentials, 0 withdrawn in every stage
   dwu_q256  scan-test, reset-test     PASS, 12 chains; RTL and synthesized netlist PASS
   dwu_q256  layout check              PASS; bad case prints FAIL pin order
   dwu_q256  equiv, equiv-place        EQUIVALENT, EQUIVALENT
   dwu_q256  handoff-check             PASS, model arcs within 0.66 ps, 7 faults caught

3. Figures
==========

The table below gives the main figures of the three levels.

==========================================  ===================  ===================  ===================
Figure                                      dwu                  dwu_eco              dwu_q256
==========================================  ===================  ===================  ===================
Synthesized cells                           28,154               28,154               38,928
Placed instances                            36,703               43,571               47,150
Utilization                                 58.8%                66.2%                58.2%
Withdrawn-cell instances                    17,074               0                    0
Setup slack, func, SS                       +30.1 ps             +26.6 ps             +7.5 ps
Hold slack, both modes, FF                  +1.6 ps              +12.9 ps             +6.0 ps
Insertion delay of clk, SS                  232 ps               234 ps               258 ps
Skew of clk, SS                             44 ps                43 ps                48 ps
Static IR drop, worst rail                  1.76%                1.76%                1.99%
Power on the workload                       86.1 mW              87.3 mW              123.2 mW
Wire length                                 310,078 um           327,438 um           413,085 um
Router violations, DRC, LVS                 0, 0, 0              0, 0, 0              0, 0, 0
==========================================  ===================  ===================  ===================

4. Not Checked
==============

The DRC check ran its deck on 36 of 176 windows at ``dwu`` and ``dwu_eco``
and on 50 of 247 at ``dwu_q256``. Slack, power and IR drop at the macros rest
on their typical-only views and are estimates. The four-state reset ran on
the routed netlist of ``dwu_eco`` only.

Continuous integration (``.ci/run`` with an empty home folder) passed on a
clean clone of d3461db, the record of this run, in 524 s on an otherwise idle
machine, and earlier on e1148e9 in 878 s while two sign-off runs shared the
machine.
