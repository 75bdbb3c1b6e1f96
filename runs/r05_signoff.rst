.. ----------------------------------------------------------------------
.. r05_signoff.rst
.. Sign-off of the frozen block from a clean checkout
.. ----------------------------------------------------------------------

======================================
R05 Sign-off of the Frozen Block
======================================

1. Run
======

``make signoff`` ran on a clean checkout of commit c4df61e with 8 layout
threads and 8 sign-off cores: synthesis to GDS in about 5 minutes, the
sign-off command in 15 minutes, then the own checks and the hand-off views.
The layout and every recorded figure equal those of R04, so the flow repeats
exactly at a pinned thread count.

The sign-off command's verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  slack        48 of 48 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF PASS dwu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Frozen, rebuilt, levels and faults have no entry for this level, and the kit
has no antenna rules.

The own checks of the same run:

.. code-block:: text

   clk      SS        7447      194.3      220.0     25.8  pass
   clk      TT        7447      142.8      162.0     19.2  pass
   clk      FF        7447      114.1      129.7     15.6  pass
   rg_clk   SS         428       92.4       96.5      4.1  pass
   utilization %                          58.6  recorded
   SLVT instances %                  2.7 (991)  pass
   withdrawn-cell instances              16922  recorded
   scan-test: PASS, 12 chains, 16302 output bits, 418122 flop bits
   reset-test synthesized netlist: PASS
   handoff-check: PASS

Each own check also failed on its bad case, as it must.

2. Figures
==========

The table below gives the main figures of the signed-off block.

==========================================  ===============================
Figure                                      Value
==========================================  ===============================
Synthesized cells                           28,154
Placed instances                            36,345
Utilization                                 58.6%
Setup slack, func, SS / TT / FF             +30.9 / +130.7 / +180.9 ps
Setup slack, shift, SS                      +1,565 ps
Hold slack, both modes, SS / TT / FF        +22.2 / +12.6 / +6.1 ps
Power on the workload                       86.3 mW
Static IR drop                              1.76% (12.3 mV)
Clock slew at the registers                 27.5 ps
Wire length                                 295,188 um
==========================================  ===============================

3. Not Checked
==============

The DRC check samples 36 of 176 windows. The macros' views are typical only,
so their timing carries a 10% derate and is an estimate. The kit-update ECO
is not part of this run.
