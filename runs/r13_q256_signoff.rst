.. ----------------------------------------------------------------------
.. r13_q256_signoff.rst
.. Sign-off of dwu_q256 with its port buffers restored
.. ----------------------------------------------------------------------

========================
R13 Sign-off of dwu_q256
========================

1. Run
======

At commit e1148e9 ``make build/dwu_q256/finish/done LEVEL=dwu_q256`` built
the derivative again from the floorplan on, with 8 layout threads, and
``signoff run signoff/dwu_q256.toml -j 8 --record`` judged it in 28 minutes
and wrote its first 23 figures into ``runs/signoff.csv``. Two layout changes
came after R12. Every input port whose net reaches more than buffers gets a
buffer of its own again after each repair, which cures the ``rst_n`` item of
R12. The write clock pins of the queue macros carry 16 ps of hold
uncertainty while hold is repaired, because those macros are clocked about
30 ps after the registers at FF and an earlier trial left -1.5 ps of hold on
their write data after extraction with the scaled rules.

2. Sign-off
===========

The verdict of the sign-off command:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 330 s
   PASS  slack        48 of 48 items passed, 344 s
   PASS  crossings    11 of 11 items passed, 478 s
   PASS  lvs          7 of 7 items passed, 549 s
   PASS  power        4 of 4 items passed, 1078 s
   PASS  ir           2 of 2 items passed, 1339 s
   PASS  gatesim      24 of 24 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 1548 s
   PASS  mutants      2 of 2 items passed, 1656 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dwu_q256: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the figures with R12.

=================================  ==========================  ==========================
Figure                             R12                         R13
=================================  ==========================  ==========================
Port buffers                       ``rst_n`` unbuffered        every port buffered
Setup slack, SS / TT / FF          +26.9 / +117.6 / +167.8 ps  +7.5 / +109.5 / +167.6 ps
Hold slack, SS / TT / FF           +23.1 / +12.3 / +5.8 ps     +24.5 / +13.8 / +6.0 ps
Placed instances                   47,114                      47,150
Utilization                        58.1%                       58.2%
Static IR drop, worst rail         1.99%                       1.99%
Power on the workload              123.1 mW                    123.2 mW
Wire length                        414,461 um                  413,085 um
Router violations, DRC             0, 0                        0, 0
=================================  ==========================  ==========================

The worst setup path is the same as in R12, from ``cr_entry[0]`` through
the compare with the head to the read address of queue macro 6. It lost
19 ps to the placement of the new port buffers and is the only path under
+26 ps. The flow repeats exactly, so the margin holds for every rebuild of
this commit, but it is thin and is listed in the README.

.. code-block:: text

   func setup SS slack +7.5 ps
     from cr_entry[0] (input port clocked by clk)
     to   u_dwu.u_defer_queue.g_macro[6].u_sram.u_macro
         13.7    806.6  ^ cr_entry[0] (in)
         18.9    825.4  ^ input4416/Y (BUFx6f_ASAP7_75t_SL)
         19.7    845.2  ^ _40080_/Y (XNOR2x1_ASAP7_75t_SL)
         36.8    881.9  ^ _40081_/Y (AND5x1_ASAP7_75t_SL)
         52.5    941.6  v _40086_/Y (OR5x2_ASAP7_75t_SL)
   func hold FF slack +6.0 ps
     from cr_entry[5] (input port clocked by clk)
     to   u_dwu.u_defer_queue.g_macro[5].u_sram.u_macro

The hazard decision, from the HZ quad to the registered hit, arrives at
784 ps with +162 ps of slack after placement and has +351 ps after routing.
The budget of about 725 ps (specification, Section 14.7) held.

3. Floorplan, Congestion and Supply
===================================

The macros stand as the specification's floorplan draws them. The table
gives their lower-left corners in die coordinates.

==================================  ==========================================  =============
Macros                              Places (x; y)                               Orientation
==================================  ==========================================  =============
Store, west column                  114.750; 101.232, 77.472, 53.712, 29.952    R0
Store, east column                  146.502; the same rows                      R0
Queue bank 0, macros 0 to 3         32.724, 41.300, 67.176, 75.752; 89.232      R0, MY, R0, MY
Queue bank 1, macros 4 to 7         the same columns; 53.472                    R0, MY, R0, MY
==================================  ==========================================  =============

The pin channel between the two queue pairs runs from x 49.660 to 67.176
um, 17.516 um wide, and the ``cr_`` pins stand over it, centred at
58.418 um. At placement its global-route usage averaged 38.8% (95th
percentile 73%), against 36.5% and 66% in release 1.0. Global routing had no
overflow, and its tightest edges (113% to 114% before the last iterations)
lay at the store's west pin edge near x 110 um, not at the queue. Detailed
routing ended with no marker. The tag array and the hazard registers
formed one block in the south-west of the core, with the test pipeline to
their east.

The worst static drop is 13.9 mV (1.99%) on VSS at queue macro 2 of bank 0,
at (71.36, 105.79) um, and 12.0 mV (1.72%) on VDD at queue macro 1 of bank 0.
The estimate made before the grid was drawn, about 1.8% at a queue macro
from the drop of release 1.0 at the same band density, was 0.2 points low.

4. Not Checked
==============

The own checks of the level ran on this database before the release run and
are recorded with it (R14). The DRC check ran its deck on 50 of the die's
247 windows. Slack, power and IR drop at the macros rest on their
typical-only views and are estimates, and the macro power includes the
specification's 40 mW for the sixteen macros.
