.. ----------------------------------------------------------------------
.. r12_q256_first_signoff.rst
.. First layout and sign-off of dwu_q256
.. ----------------------------------------------------------------------

=========================================
R12 First Layout and Sign-off of dwu_q256
=========================================

1. Run
======

At commit 6b2d061 ``make build/dwu_q256/finish/done LEVEL=dwu_q256`` built
the derivative from its RTL on the updated kit in about 10 minutes with 8
layout threads, on the outline of R11. ``signoff run signoff/dwu_q256.toml
-j 8`` then judged it in 27 minutes, and the own checks of the level ran
with ``make <check> LEVEL=dwu_q256 STAGE=finish``.

2. Sign-off
===========

The verdict of the sign-off command:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 301 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   PASS  slack        48 of 48 items passed, 313 s
   PASS  crossings    11 of 11 items passed, 447 s
   PASS  lvs          7 of 7 items passed, 506 s
   PASS  power        4 of 4 items passed, 969 s
   PASS  ir           2 of 2 items passed, 1244 s
   PASS  gatesim      24 of 24 items passed, 1346 s
   PASS  drc          3 of 3 items passed, 1493 s
   PASS  mutants      2 of 2 items passed, 1612 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for dwu_q256: run once with --record, and commit it
   SIGNOFF FAIL dwu_q256 (not signed off): 27 passed; failed: electrical, record

Two items failed. The record check has no row of the level yet, which a run
with ``--record`` writes once the layout is clean. The port-buffer item
found ``rst_n`` driving an AND gate of an output directly, beside a hold
buffer:

.. code-block:: text

   - rst_n ( PIN rst_n ) ( _39940_ A ) ( hold6886 A ) + USE SIGNAL

The placement stage had buffered every port, but its setup repair then
rebuffered the fanout of ``rst_n`` and took out the port buffer, so the port
met the output gate and two repair buffers directly:

.. code-block:: text

   - rst_n ( PIN rst_n ) ( rebuffer3557 A ) ( rebuffer572 A ) ( _39940_ A ) + USE SIGNAL ;

The hold repair at the clock tree later put a hold buffer in place of the
repair buffers. The layout must buffer the port again after the last
repair.

3. Figures
==========

The table gives the main figures of the run. Slack is at SS for setup and
at FF for hold, extracted with the scaled rules at every corner.

=================================  ==========================
Figure                             R12
=================================  ==========================
Setup slack, SS / TT / FF          +26.9 / +117.6 / +167.8 ps
Hold slack, SS / TT / FF           +23.1 / +12.3 / +5.8 ps
Placed instances                   47,114
Utilization                        58.1%
SLVT share                         3.1% (1,481 instances)
Insertion delay of clk, SS         258.7 ps
Skew of clk, SS / TT / FF          51.4 / 37.9 / 30.5 ps
Static IR drop                     1.99%
Power on the workload              123.1 mW
Router violations, DRC             0, 0
Withdrawn-cell instances           0
=================================  ==========================

The worst setup path runs from ``cr_entry[0]`` through the compare with
the head and the head selection to the read address of a queue macro. The
worst hold path runs from ``cr_entry[1]`` to the same macros at FF:

.. code-block:: text

   func setup SS slack +26.9 ps
     from cr_entry[0] (input port clocked by clk)
     to   u_dwu.u_defer_queue.g_macro[0].u_sram.u_macro
         13.7    800.2  ^ cr_entry[0] (in)
         19.4    838.5  ^ _40080_/Y (XNOR2x1_ASAP7_75t_SL)
         36.5    875.0  ^ _40081_/Y (AND5x1_ASAP7_75t_SL)
         53.0    935.0  v _40086_/Y (OR5x2_ASAP7_75t_SL)
   func hold FF slack +5.8 ps
     from cr_entry[1] (input port clocked by clk)
     to   u_dwu.u_defer_queue.g_macro[1].u_sram.u_macro

The hazard compare is not among the worst paths.

4. Own checks
=============

Every own check of the level passed, and each bad case failed as it must.
The clock report, extracted with the scaled rules:

.. code-block:: text

   clock    corner   sinks   first ps    last ps  skew ps  verdict
   clk      SS        9314      207.4      258.7     51.4  pass
   clk      TT        9314      150.5      188.4     37.9  pass
   clk      FF        9314      118.8      149.3     30.5  pass
   rg_clk   SS         428      100.7      104.3      3.6  pass

The scan shift passed through all 12 chains, the four-state reset passed on
the RTL and on the synthesized netlist, the layout check held the pins to
the derivative's pin order, and the synthesized and placed netlists were
proved equal to the RTL.

5. Not checked
==============

The macros have typical views only, so their timing, power and IR drop are
estimates. The DRC check ran on 50 of the die's 247 windows. The reset
simulation did not run on the routed netlist.
