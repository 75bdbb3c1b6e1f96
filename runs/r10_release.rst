.. ----------------------------------------------------------------------
.. r10_release.rst
.. Release 1.0 from a clean checkout
.. ----------------------------------------------------------------------

======================================
R10 Release 1.0
======================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean checkout of commit
8b39351 with an empty build folder, 8 layout threads and 8 sign-off cores.
It synthesized the RTL, built the frozen block to GDS, ran the ECO stages on
its routed database, judged both levels with the sign-off command's release
bars, ran the own checks of both and wrote the hand-off views. The whole
run took 54 minutes, about 12 of them for both layouts. Every figure equals that
of R06 and R09, so the flow repeats exactly.

The checkout lay outside the project's folder, so the lock check had no
locked limits beside it and was not applicable. The lock passed in R09 and
passes in continuous integration.

2. Verdicts
===========

.. code-block:: text

   PASS  slack        48 of 48 items passed, 218 s
   PASS  drc          3 of 3 items passed, 985 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 264 s
   PASS  equiv        6 of 6 items passed, 311 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The own checks of both levels passed, and the run ended with exit code 0.
Each bad case failed as it must, 17 of them with a printed line (the scan
chain cut and reordered at both levels, the reset test without the
configuration reset at both levels, the eleven hand-off faults), the others
by their exit code.

.. code-block:: text

   level    check                     result
   dwu      clock report clk SS       231.6 ps insertion, 43.7 ps skew, pass
   dwu      design report             58.8%, SLVT 2.6%, 0 SLVT sequentials, 17,074 withdrawn
   dwu      scan-test                 PASS, 12 chains, 16302 output bits
   dwu      reset-test                RTL and synthesized netlist PASS
   dwu      kit update                401 withdrawn cells listed, 401 replacements proved
   dwu      census                    17,074 withdrawn, utilization 58.8% to 65.4%
   dwu_eco  clock report clk SS       233.6 ps insertion, 43.2 ps skew, pass
   dwu_eco  design report             66.2%, SLVT 1.9%, 0 SLVT sequentials, 0 withdrawn
   dwu_eco  macro check               12 macros at the frozen places and orientations
   dwu_eco  scan-test                 PASS, 12 chains, 16302 output bits
   dwu_eco  reset-test                ECO netlist PASS
   both     handoff-check             PASS, model arcs within 3.50 ps (dwu) and 0.96 ps (dwu_eco)

3. Figures
==========

The table below gives the main figures of both levels.

==========================================  ===================  ===================
Figure                                      dwu                  dwu_eco
==========================================  ===================  ===================
Synthesized cells                           28,154               28,154
Placed instances                            36,703               43,571
Utilization                                 58.8%                66.2%
Withdrawn-cell instances                    17,074               0
Setup slack, func, SS / TT / FF             +30.1 / +130.9 /     +26.6 / +126.0 /
                                            +181.4 ps            +178.9 ps
Hold slack, both modes, SS / TT / FF        +21.5 / +8.7 /       +35.0 / +21.4 /
                                            +1.6 ps              +12.9 ps
Insertion delay of clk, SS / TT / FF        232 / 170 / 136 ps   234 / 172 / 137 ps
Skew of clk, SS / TT / FF                   44 / 30 / 22 ps      43 / 29 / 21 ps
Static IR drop, VDD                         1.76%                1.76%
Power on the workload                       86.1 mW              87.3 mW
Wire length                                 310,078 um           327,438 um
Router violations, DRC, LVS                 0, 0, 0              0, 0, 0
==========================================  ===================  ===================

4. Not Checked
==============

The lock was not compared in this checkout. The DRC check ran its deck on
36 of the die's 176 windows at each level. Slack, power and IR drop at the
macros rest on their typical-only views and are estimates.
