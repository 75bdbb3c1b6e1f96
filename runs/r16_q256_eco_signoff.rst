.. ----------------------------------------------------------------------
.. r16_q256_eco_signoff.rst
.. Sign-off of the functional ECO with its spare cells
.. ----------------------------------------------------------------------

==============================
R16 Sign-off of dwu_q256_eco
==============================

1. Run
======

At commit ab23af3 ``make eco-finish LEVEL=dwu_q256_eco`` ran the ECO with its
spare stage, and ``signoff run signoff/dwu_q256_eco.toml -j 8 --record``
judged it in 24 minutes and wrote the level's first 23 figures into
``runs/signoff.csv``. The stages took 4 minutes in all, most of it in the
GDS merge:

===========  ==================================================  =======
Stage        Result                                              Time
===========  ==================================================  =======
patch        1 OR2 added 0.3 um from its register, 0 removed     1.4 min
spares       35 clusters, 455 cells, 0 start cells moved         0.1 min
route        73 nets routed, 0 violations, 0 antenna violations  0.4 min
repair       6 hold buffers, 4 threshold swaps, 11 nets routed   0.4 min
finish       fill, netlist, GDS                                  1.8 min
===========  ==================================================  =======

2. Sign-off
===========

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 371 s
   PASS  equiv        6 of 6 items passed, 503 s
   PASS  ir           2 of 2 items passed, 1028 s
   PASS  drc          3 of 3 items passed, 1307 s
   PASS  mutants      2 of 2 items passed, 1402 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dwu_q256_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found no change of ports, pins, pin order, outline, clock
tree or placement, and the exception for the spare flops matched the new
sinks. Its figures are 462 cells added (455 spares, the patch and six hold
buffers), 0 removed, 4 resized, 0 moved and 117 nets routed again.

The table compares the level with release 1.1's ``dwu_q256`` (R13).

=================================  ==========================  ==========================
Figure                             ``dwu_q256`` (R13)          ``dwu_q256_eco`` (R16)
=================================  ==========================  ==========================
Setup slack, SS / TT / FF          +7.5 / +109.5 / +167.6 ps   +28.0 / +122.0 / +173.2 ps
Hold slack, SS / TT / FF           +24.5 / +13.8 / +6.0 ps     +24.5 / +13.8 / +7.6 ps
Placed instances                   47,150                      47,612
Utilization                        58.2%                       58.4%
Static IR drop, worst rail         1.99%                       1.99%
Power on the workload              123.2 mW                    123.2 mW
Wire length                        413,085 um                  413,350 um
Router violations, DRC, LVS        0, 0, 0                     0, 0, 0
=================================  ==========================  ==========================

3. Queue Macro Paths
====================

``make eco-paths LEVEL=dwu_q256_eco`` extracts the start database and the
ECO's alike in the layout tool, with the scaled rules, and gives the slack
at the queue macros' pins. Its extraction reads about 2 ps below the
sign-off command's, which gives +7.5 ps for the first row before the ECO.

.. code-block:: text

   start    setup, queue read address, SS         5.7 ps  cr_entry[0] to ...g_macro[6].u_sram.u_macro/raddr_in[1] (SS)
   start    hold, queue read address, FF          5.0 ps  cr_entry[5] to ...g_macro[5].u_sram.u_macro/raddr_in[1] (FF)
   start    hold, queue write data, FF           18.4 ps  ...landed_data[0][50]$_DFFE_PP_/QN to ...g_macro[4].u_sram.u_macro/wdata_in[50] (FF)
   eco      setup, queue read address, SS        25.7 ps  cr_entry[0] to ...g_macro[4].u_sram.u_macro/raddr_in[1] (SS)
   eco      hold, queue read address, FF          9.5 ps  cr_entry[5] to ...g_macro[1].u_sram.u_macro/raddr_in[6] (FF)
   eco      hold, queue write data, FF           18.4 ps  ...landed_data[0][50]$_DFFE_PP_/QN to ...g_macro[4].u_sram.u_macro/wdata_in[50] (FF)

The worst path of release 1.1 ends on the read address of queue macro 6
through the hold buffer ``hold9077`` (BUFx2, RVT). The repair added hold
buffers on three read-address pins under 8 ps, then swapped seven cells of
the late paths to a faster threshold voltage within their footprints: the
hold buffers ``hold9077``, ``hold9084`` and ``hold9086`` to LVT,
``hold9085``, ``rebuffer5653`` and ``rebuffer5654`` to SLVT and the gate
``_40908_`` to SLVT. The path gained 20 ps. The least hold at the queue
macros is now on a read address, +9.5 ps, and the write data keep
+18.4 ps. The worst setup path of the block is now from ``cr_entry[0]`` to
the head's successor register, +28.0 ps at SS.

4. Own Checks
=============

Every own check of the level passed, and each bad case failed as it must:
the clock report gives the same insertion and skew before and after the ECO
(``clk`` 258.2 / 47.8 ps at SS), the design report 58.4%, SLVT 4.6%, no SLVT
sequential and no withdrawn cell in any ECO stage, the scan test 12 chains,
the reset test the routed ECO netlist, the macro check 16 macros in place,
the spare-cell check 35 clusters of 13 cells with the greatest distance
17.89 um (38.44 um on the copy without cluster x1y1), and the hand-off check
the views of the level.
