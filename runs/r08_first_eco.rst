.. ----------------------------------------------------------------------
.. r08_first_eco.rst
.. First kit-update ECO and its sign-off
.. ----------------------------------------------------------------------

======================================
R08 First Kit-Update ECO
======================================

1. Run
======

The ECO stages of commit 22919f8 ran with 4 layout threads on a frozen
block rebuilt at 4 threads from the same commit, which still placed its
pins with the pin placer. ``signoff run signoff/dwu_eco.toml`` with 8 cores
judged the result. The run was a trial of the method of R07, made before
the committed pin order existed, so its figures are not those of the
release.

========  ==========================================================  ========
Stage     Result                                                      Time
========  ==========================================================  ========
swap      12,375 instances swapped, 4,547 remapped into 10,063 cells  1 min
place     14,886 cells moved, 46 of them clock buffers, at most 3.8 um  1 min
route     all 37,477 wires removed, routed again, 0 violations          6 min
repair    902 nets touched and routed again, 0 violations               5 min
finish    fill, GDS                                                     1 min
========  ==========================================================  ========

2. Timing
=========

At global route, before any repair, the replaced cells missed setup by
207.5 ps at SS, with 1,165 failing endpoints and a TNS of -33.9 ns. The
repair on global routes resized 3,123 instances (1,807 of them to a faster
Vt) and inserted 617 hold buffers, and reached +1.8 ps at SS. Detailed
routing gained 8 ps. The repair on the scaled extraction found no setup
miss and added 451 hold buffers for the 8 ps margin.

The table below gives the worst slack of the stage reports, extracted with
the scaled rules.

==================  ===========  ===========  ===========  ===========
Scene               Setup route  Hold route   Setup final  Hold final
==================  ===========  ===========  ===========  ===========
func SS             +9.7 ps      +24.7 ps     +9.7 ps      +36.2 ps
func FF             +168.2 ps    +9.3 ps      +168.2 ps    +13.2 ps
shift SS            +1,563 ps    +24.7 ps     +1,564 ps    +36.2 ps
shift FF            +1,769 ps    +9.3 ps      +1,769 ps    +13.2 ps
==================  ===========  ===========  ===========  ===========

The worst setup path of the sign-off at SS runs from the combiner's result
entry to a queue macro's read address, through a remapped five-input NAND:

.. code-block:: text

   func setup SS slack +11.8 ps
     from cr_entry[0] (input port clocked by clk)
     to   u_defer_queue.g_macro[3].u_sram.u_macro
         16.2    790.8  ^ cr_entry[0] (in)
         20.7    811.5  ^ input5526/Y (BUFx12f_ASAP7_75t_SL)
          7.8    819.3  v _29220_/Y (INVx5_ASAP7_75t_SL)
         18.2    837.5  ^ _29221_/Y (OAI22x1_ASAP7_75t_SL)
     ... 11 more cells
   func hold FF slack +13.1 ps
     from u_config.received[10]$_SDFF_PP0_
     to   u_config.received[11]$_SDFF_PP0_

3. Sign-off
===========

The sign-off command passed 29 checks and failed only the record, because
``runs/signoff.csv`` had no row for ``dwu_eco`` yet:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 282 s
   PASS  equiv        6 of 6 items passed, 519 s
   PASS  slack        48 of 48 items passed, 220 s
   PASS  corners      14 of 14 items passed, 231 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dwu_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The own checks of the ECO level passed: clock insertion 223.4 / 164.3 /
131.3 ps and skew 26.6 / 19.8 / 16.2 ps at SS / TT / FF for ``clk``,
extracted with the scaled rules; 0 withdrawn-cell instances; 0 SLVT
sequentials; SLVT share 5.8%; utilization 66.0%; the 12 macros at the
frozen places and orientations.

The table below compares the trial with the frozen block it started from.

==========================================  ===============  ===============
Figure                                      Frozen (R05)     ECO trial
==========================================  ===============  ===============
Placed instances                            36,345           42,959
Utilization                                 58.6%            66.0%
Withdrawn-cell instances                    16,922           0
Setup slack at SS, sign-off                 +30.9 ps         +11.8 ps
Hold slack at FF, sign-off                  +6.1 ps          +13.1 ps
Insertion delay and skew of clk at SS       220 / 26 ps      223 / 27 ps
Power on the workload                       86.3 mW          87.5 mW
==========================================  ===============  ===============

4. Decision
===========

The method reaches sign-off in one pass, so no further repair strategy is
needed. The clock tree needed no rebalancing: legalization moved 46 of its
buffers, and insertion delay rose by 3 ps. The ECO is now run on the frozen
block rebuilt on the committed pin order (R06), whose routed database is the
ECO's start.

5. Not Checked
==============

The scan shift, the four-state reset and the hand-off views were not run
on this trial. Its frozen start was not the signed-off database.
