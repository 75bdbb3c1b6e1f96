.. ----------------------------------------------------------------------
.. r09_eco_signoff.rst
.. Kit-update ECO on the pin-order block and its sign-off
.. ----------------------------------------------------------------------

======================================
R09 Kit-Update ECO Sign-off
======================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` at commit 0f5d334 built the ECO
stages with 8 layout threads on the routed database of R06 and ran the
sign-off command on both levels with 8 cores. This record covers the ECO
level ``dwu_eco``. Its figures went into ``runs/signoff.csv`` with those of
``dwu``.

========  ==========================================================  ========
Stage     Result                                                      Time
========  ==========================================================  ========
swap      12,527 instances swapped, 4,547 remapped into 10,063 cells  1 min
place     15,355 cells moved, 46 of them clock buffers, at most 4.9 um  1 min
route     37,835 wires removed, routed again, 0 violations            5 min
repair    1,018 nets touched and routed again, 0 violations           4 min
finish    fill, GDS                                                   1 min
========  ==========================================================  ========

2. Sign-off
===========

The verdict of the sign-off command:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 187 s
   PASS  corners      14 of 14 items passed, 197 s
   PASS  crossings    11 of 11 items passed, 230 s
   PASS  frozen       4 of 4 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 290 s
   PASS  lvs          7 of 7 items passed, 358 s
   PASS  routing      6 of 6 items passed, 536 s
   PASS  rtl          6 of 6 items passed, 707 s
   PASS  ir           2 of 2 items passed, 761 s
   PASS  drc          3 of 3 items passed, 860 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dwu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check found 0 changes of ports, pin shapes, pin order and outline
against the frozen database of R06. The equivalence checks proved the ECO
netlist equal to the frozen synthesized netlist and to the RTL.

The own checks of the ECO level passed, and each bad case failed as it must:

.. code-block:: text

   clk      SS        7447      190.4      233.6     43.2  pass
   clk      TT        7447      142.4      171.7     29.3  pass
   clk      FF        7447      115.2      136.7     21.4  pass
   rg_clk   SS         428      104.3      106.9      2.6  pass
   utilization %                          66.2  recorded
   SLVT instances %                  1.9 (807)  pass
   SLVT sequentials                          0  recorded
   withdrawn-cell instances                  0  pass
   check_macros: PASS, 12 macros at the frozen places and orientations
   scan-test finish: PASS
   reset-test ECO netlist: PASS

The hand-off check first failed on the frozen block's SS model, whose setup
arc of ``tp_st_ready`` was 3.5 ps from the timed path, past a tolerance of
3 ps. That difference is table interpolation, and the faults the check is
for move arcs by 10 ps or more, so the tolerance is now 5 ps and the check
passed with every planted fault failing.

3. Timing
=========

Before repair, the replaced cells missed setup by 174.6 ps at SS on global
routes, with 1,468 failing endpoints. The repair on global routes resized
7,872 instances (5,358 of them by Vt), inserted 985 buffers and 569 hold
buffers, and reached +11.7 ps. The repair on the scaled extraction found no
setup miss and raised hold at FF from +10.2 to +13.4 ps.

The table below compares the worst sign-off paths of the two levels.

=======================  ===================================  ===================================
Path                     dwu (R06)                            dwu_eco (R09)
=======================  ===================================  ===================================
func setup SS            +30.1 ps, cr_entry[5] to             +26.6 ps, cr_entry[4] to
                         u_hazard.head[4]                     u_hazard.head[5]
func hold FF             +6.0 ps, hold queue scan shift       +12.9 ps, test pipeline to hold
                         path                                 queue scan shift path
shift setup SS           +1,608.6 ps, rst_n to pk_valid       +1,556.7 ps, rst_n to pk_valid
shift hold FF            +1.6 ps, scan_in[0] to chain 0       +12.9 ps, test pipeline to hold
                                                              queue scan shift path
=======================  ===================================  ===================================

The worst setup path is the same in both levels: the combiner's result entry
decodes the commit's head pointer within the clock. In the ECO it carries
two hold buffers that the repair added for the fast corner:

.. code-block:: text

   func setup SS slack +26.6 ps
     from cr_entry[4] (input port clocked by clk)
     to   u_hazard.head[5]$_SDFF_PP0_
         12.8    789.8  ^ cr_entry[4] (in)
         23.8    813.7  ^ input5420/Y (BUFx3_ASAP7_75t_SL)
         30.5    844.1  ^ hold8830/Y (BUFx2_ASAP7_75t_R)
         29.5    873.7  ^ hold11260/Y (BUFx2_ASAP7_75t_R)
         12.3    885.9  v _29213_/Y (OAI22x1_ASAP7_75t_SL)
     ... 9 more cells

4. Figures
==========

The table below compares the two levels of this run.

==========================================  ===================  ===================
Figure                                      dwu (R06)            dwu_eco (R09)
==========================================  ===================  ===================
Placed instances                            36,703               43,571
Utilization                                 58.8%                66.2%
Withdrawn-cell instances                    17,074               0
SLVT share, SLVT sequentials                2.6%, 0              1.9%, 0
Setup slack, func, SS / TT / FF             +30.1 / +130.9 /     +26.6 / +126.0 /
                                            +181.4 ps            +178.9 ps
Hold slack, both modes, SS / TT / FF        +21.5 / +8.7 /       +35.0 / +21.4 /
                                            +1.6 ps              +12.9 ps
Insertion delay of clk, SS / TT / FF        232 / 170 / 136 ps   234 / 172 / 137 ps
Skew of clk, SS / TT / FF                   44 / 30 / 22 ps      43 / 29 / 21 ps
Static IR drop, VDD                         1.76%                1.76%
Power on the workload                       86.1 mW              87.3 mW
Wire length                                 310,078 um           327,438 um
==========================================  ===================  ===================

The clock tree was not built again. Legalization moved 46 of its buffers by
a few microns, and insertion delay rose by at most 2 ps.

5. Not Checked
==============

The DRC check samples the die as in R05. Macro timing rests on the typical
views with their 10% derate, and one set of extraction rules serves every
corner, so the slacks at the macros are estimates.
