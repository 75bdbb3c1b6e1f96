.. ----------------------------------------------------------------------
.. r43_3buf_signoff.rst
.. First layout and sign-off of dwu_q256_3buf
.. ----------------------------------------------------------------------

===================================
R43 Sign-off of dwu_q256_3buf
===================================

1. Run
======

``make finish LEVEL=dwu_q256_3buf`` built the level from commit 6450c23 with
8 layout threads in an empty build folder: synthesis (42,421 cells, 10,017
flops, 266 clock gates, 20 macros), the floorplan of three store columns
with the outline of 481 rows by 3,608 sites (specification, Section 24),
the clock tree with ten macro gates, routing and the repair stage.
``signoff run signoff/dwu_q256_3buf.toml -j 8 --record`` judged the
finished database, and every own check of the level then ran on it with
``make LEVEL=dwu_q256_3buf`` and the list of ``make own-checks``, each bad
case failing as it must (exit 0). The power over the bench's steady window
ran with ``signoff/dwu_q256_3buf_steady.toml`` and only the power check. A
CI run on a clean clone of commit 7579e21 shared the machine.

The repair stage started from setup +15.2 ps at SS and hold +5.7 ps at FF
(flow's own timing) and routed 1,104 nets again.

2. Verdict and Figures
======================

.. code-block:: text

   PASS  slack        48 of 48 items passed, 129 s
   PASS  ir           2 of 2 items passed, 787 s
   PASS  drc          3 of 3 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 971 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS dwu_q256_3buf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  0.013701 ns, cr_kill[2] to u_dwu.u_commit.stage[0][88]$_DFFE_PP_/D
   hold/func/FF   0.00979 ns, u_dwu.u_hazard.g_entry[91].cand_q[0]$_SDFF_PP0_/QN to ...g_entry[90].buffer_q[1]$_SDFF_PP0_/SI
   goals          bench_light_tile_quads_per_kiloclock 985 (at least 940), die_area_um2 26724 (at most 27000),
                  power_mw 89.165 (at most 100)
   ir             drop/VSS 0.609 % at u_dwu.u_defer_queue.g_macro[2].u_sram.u_macro
   coverage       lines 100 % (693 of 693), branches 99.7 %
   mutants        all 29 of 30 caught, control 16 of 20 caught
   steady window  power_mw=105.17 (own run, not a limit)

Own checks (excerpts):

.. code-block:: text

   clk      SS        9618      199.1      245.9     46.8  pass
   clk      TT        9618      146.2      183.1     36.9  pass
   clk      FF        9618      116.6      149.4     32.8  pass
   utilization %                          58.2  recorded
   SLVT instances %                  1.6 (811)  pass
   cells                 PASS  455 of 455, 0.88% of 51730 other instances
   check_pins: PASS, 543 signal pins equal by edge, order, layer, shape and direction
   lockstep: PASS, 20 runs equal and 16 differing first at an allowed port, 24 of them on stimulus of their own
   FIGURE light_tile_quads_per_kiloclock 657    (make light-tiles-lp, dwu_q256_lp, two-buffer order)

3. Notes
========

The worst setup path runs from the ``cr_kill`` input to the commit stage and
leaves +13.7 ps; the figures equal those of a trial of the same inputs on 4
layout threads. Release 1.6 has not run; it must build this level again from
a clean checkout inside the record check.
