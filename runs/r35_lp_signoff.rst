.. ----------------------------------------------------------------------
.. r35_lp_signoff.rst
.. First full layout and sign-off of dwu_q256_lp
.. ----------------------------------------------------------------------

====================================
R35 First Sign-off of dwu_q256_lp
====================================

1. Run
======

``make finish LEVEL=dwu_q256_lp`` built the level from its RTL (commit
0b97ef5) with the tree stage of commit 0832742, with 8 layout threads, and
``signoff run signoff/dwu_q256_lp.toml -j 8 --record`` judged the finished
database. Every own check of the level then passed on it, each bad case
failing as it must.

2. Clock Tree of the Gated Macros
=================================

The tree stage was tried three times, each judged after the tree with the
gated pins' arrival and the setup slack at SS.

=====================================================  ==================  ===========  ==========
Tree stage                                             Gated pins at SS    Mean at SS   Setup SS
=====================================================  ==================  ===========  ==========
Gate as ICGx4 on a leaf net, driving its pins          up to 408 ps        233 ps       -4.0 ps
A buffer per gated pin, gate one level above a leaf    237 to 272 ps       235 ps       +2.2 ps
The same, gates over 10 ps late one level higher       220 to 241 ps       237 ps       +14.4 ps
=====================================================  ==================  ===========  ==========

In the first try the gated net carried 110 fF (four 25 fF pins over 51 um),
its slew was 353 ps, and hold repair put four buffers on the entry compare
from ``cr_entry`` that the queue read address shares with the head
registers. In the second the queue pins still came 30 ps after the mean,
and the head register's path kept two hold buffers. With the gates one
level higher the hold buffers left that path.

.. code-block:: text

   cts: gate u_dwu.u_defer_queue.g_port_gate\[0\].u_read_gate.u_cell, macros at 227.9 ps, mean 237.1 ps
   cts: gate u_dwu.u_store.g_bank_gate\[1\].u_gate.u_cell, macros at 240.8 ps, mean 237.1 ps
   repair: before, setup 13.5 ps at SS, hold 5.7 ps at FF

The census of late endpoints at SS (``make path-census LEVEL=dwu_q256_lp``,
with ``CENSUS_STAGE=cts`` after the tree; estimated wires, 5% OCV and the
uncertainty) found none under 0 ps at placement, worst +52.9 ps, and two
after the tree, both from ``cr_entry`` to a queue read pin, worst -0.5 ps,
none under -42 ps. The repair stage on the routed database left +13.5 ps
in the flow's own timing.

.. code-block:: text

   class at place, SS                            under 0 under -42.0   worst ps
   total                                               0          0       52.9
   class at cts, SS                              under 0 under -42.0   worst ps
   cr_entry -> u_defer_queue                           2          0       -0.5
   total                                               2          0       -0.5

3. Verdict and Figures
======================

.. code-block:: text

   PASS  slack        48 of 48 items passed, 232 s
   PASS  power        4 of 4 items passed, 778 s
   PASS  clocks       16 of 16 items passed, 898 s
   PASS  ir           2 of 2 items passed, 1200 s
   PASS  drc          3 of 3 items passed, 1200 s
   PASS  mutants      2 of 2 items passed, 1314 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dwu_q256_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  0.025922 ns, cr_entry[3] to u_dwu.u_defer_queue.g_macro[3].u_sram.u_macro/ren_in
   hold/shift/FF  0.007385 ns, scan_in[3] to u_dwu.u_hazard.g_entry[243].addr_q[4]$_SDFF_PP0_/SI
   power total    80.16 mW on the run test=workload, mode func, corner TT
   goals          power_mw 80.157 (at most 100)

=========================================  ===========================  ===========================
Figure                                     ``dwu_q256_eco`` (R16)       ``dwu_q256_lp`` (R35)
=========================================  ===========================  ===========================
Power on the workload                      123.2 mW                     80.2 mW
Macros, sequential, clock, combinational   106.8, 8.4, 4.4, 3.6 mW      63.9, 8.4, 4.4, 3.5 mW
Setup slack, SS / TT / FF                  +28.0 / +122.0 / +173.2 ps   +25.9 / +121.6 / +169.6 ps
Hold slack, both modes, SS / TT / FF       +24.5 / +13.8 / +7.6 ps      +20.0 / +13.3 / +7.4 ps
clk insertion / skew, SS                   258 / 48 ps                  240 / 33 ps
Static IR drop, worst rail                 1.99%                        1.12%
Placed instances, utilization              47,612, 58.4%                47,627, 58.5%
SLVT share                                 4.6%                         5.8%
=========================================  ===========================  ===========================

Placed instances are the sign-off command's placement figure, which leaves
out the 16 macros, as at every other level. This record first gave 47,643,
the design report's count with the macros.

The own checks of the level gave: clock report within 350 and 80 ps at SS,
TT and FF with the 24 gated pins among 9,314 sinks; design report with no
withdrawn cell and no SLVT sequential in any stage; scan shift through the 12
chains; four-state reset on the RTL, the synthesized and the routed
netlist; layout check; equivalence of the synthesized and placed netlists
with the RTL; spare cells 455 within 17.8 um; 543 signal pins and the die
area equal to ``dwu_q256``; gate-access over 36 runs with no miss; lockstep
equal over 36 runs and 975,279 clocks; IR by group within 2.5% (worst 1.12%
at the queue macros); power split equal to the sign-off groups; hand-off
check.

4. Not Checked
==============

The gate-access check and the lockstep run on the RTL, not on the
netlist, and neither covers shift mode. The power and IR figures rest on
the macros' typical-only views and are estimates.
