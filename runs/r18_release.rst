.. ----------------------------------------------------------------------
.. r18_release.rst
.. Release 1.2 from a clean checkout
.. ----------------------------------------------------------------------

===============
R18 Release 1.2
===============

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
ef82c9a with an empty build folder and an empty home folder, 8 layout
threads and 8 sign-off cores. It built the kit update, synthesized ``dwu``
and ``dwu_q256``, built both chains to GDS side by side (the frozen block
and its kit-update ECO, the derivative and its functional ECO), judged the
four levels with the release bars, one after the other, ran the own checks
of each and wrote the hand-off views of all four. The whole run took
122 minutes, about 14 of them for the layouts and ECOs, and ended with exit
code 0. The clone lay beside the project's folder, so the lock check
compared the locked limits.

The netlists and final databases equal those built before, byte for byte,
as the table below shows (first twelve digits of each SHA-256).

==============================================  ============  ==================
File                                            R18           Equal to
==============================================  ============  ==================
``build/dwu/synth/dwu.v``                       a2fc4086222a  release 1.1 (R14)
``build/dwu/finish/dwu.def``                    11e189df516f  release 1.1 (R14)
``build/dwu_eco/finish/dwu.def``                8ba3930e201a  release 1.1 (R14)
``build/dwu_q256/synth/dwu_q256.v``             186eea232656  release 1.1 (R14)
``build/dwu_q256/finish/dwu_q256.def``          84eaf2301e8f  release 1.1 (R14)
``build/dwu_q256_eco/synth/dwu_q256.v``         ad6ba00dc2ec  R16
``build/dwu_q256_eco/finish/dwu_q256.def``      706eb1ee955b  R16
==============================================  ============  ==================

2. Verdicts
===========

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dwu_q256: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 295 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dwu_q256_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every level stays inside the record check, the released levels against
their figures in ``runs/signoff.csv`` and ``dwu_q256_eco`` against those of
R16. The own checks of every level passed, and each bad case failed as it
must. The lines of the new level and of the derivative's new check follow.

.. code-block:: text

   level         check                  result
   dwu_q256      reset-test-routed      PASS on the routed netlist
   dwu_q256_eco  eco-compare            equal at 22,180 compare points with rg_out_data[4] cut, different at it
   dwu_q256_eco  clock report clk SS    258.2 ps insertion, 47.8 ps skew on the start and on the ECO
   dwu_q256_eco  design report          58.4%, SLVT 4.6%, 0 SLVT sequentials, 0 withdrawn in every ECO stage
   dwu_q256_eco  scan-test, reset-test  PASS, 12 chains; routed ECO netlist PASS
   dwu_q256_eco  eco-paths              read address setup SS +5.7 to +25.7 ps, hold FF +5.0 to +9.5 ps,
                                        write data hold FF +18.4 ps before and after
   dwu_q256_eco  macro check            16 macros at the start's places and orientations
   dwu_q256_eco  spare check            35 clusters, 455 cells, 17.89 um; bad case 34 clusters, 38.44 um
   dwu_q256_eco  eco-bench-bad          ring run fails on the identifier with the released RTL
   dwu_q256_eco  handoff-check          PASS, 7 faults caught

3. Figures
==========

The table below gives the main figures of the four levels.

==========================================  ============  ============  ============  ============
Figure                                      ``dwu``       ``dwu_eco``   ``dwu_q256``  ECO of q256
==========================================  ============  ============  ============  ============
Identifier                                  0x44570100    0x44570100    0x44570100    0x44570110
Placed instances                            36,703        43,571        47,150        47,612
Utilization                                 58.8%         66.2%         58.2%         58.4%
Setup slack, func, SS                       +30.1 ps      +26.6 ps      +7.5 ps       +28.0 ps
Hold slack, both modes, FF                  +1.6 ps       +12.9 ps      +6.0 ps       +7.6 ps
Insertion delay of clk, SS                  232 ps        234 ps        258 ps        258 ps
Skew of clk, SS                             44 ps         43 ps         48 ps         48 ps
Static IR drop, worst rail                  1.76%         1.76%         1.99%         1.99%
Power on the workload                       86.1 mW       87.3 mW       123.2 mW      123.2 mW
Wire length                                 310,078 um    327,438 um    413,085 um    413,350 um
Router violations, DRC, LVS                 0, 0, 0       0, 0, 0       0, 0, 0       0, 0, 0
==========================================  ============  ============  ============  ============

4. Not Checked
==============

The DRC check ran its deck on 36 of 176 windows at ``dwu`` and ``dwu_eco``
and on 50 of 247 at ``dwu_q256`` and ``dwu_q256_eco``. Slack, power and IR
drop at the macros rest on their typical-only views and are estimates. The
four-state reset ran on the RTL and the synthesized netlist of ``dwu`` and
``dwu_q256``, and on the routed netlists of ``dwu_eco``, ``dwu_q256`` and
``dwu_q256_eco``. The metal-only trial (R17) is not part of the release.

Continuous integration (``.ci/run`` with an empty home folder) passed on a
clean clone of ef82c9a in 830 s while this run shared the machine.
