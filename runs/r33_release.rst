.. ----------------------------------------------------------------------
.. r33_release.rst
.. Release 1.3 from a clean checkout
.. ----------------------------------------------------------------------

===============
R33 Release 1.3
===============

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
9625d73 with an empty build folder and an empty home folder, 8 layout
threads and 8 sign-off cores. It built the kit update and the three chains
(the frozen block and its kit-update ECO; the derivative, its functional ECO
and the speed grade) to GDS, judged the five levels with the release bars,
one after the other, ran the own checks of each and wrote the hand-off views
of all five. The whole run took 139 minutes, about 30 of them for the
layouts and ECOs, and ended with exit code 0. The clone lay beside the
project's folder, so the lock check compared the locked limits and the
locked testbench.

The netlists and final databases equal those built before, byte for byte,
as the table below shows (first twelve digits of each SHA-256).

==============================================  ============  ==================
File                                            R33           Equal to
==============================================  ============  ==================
``build/dwu/synth/dwu.v``                       a2fc4086222a  release 1.2 (R18)
``build/dwu/finish/dwu.def``                    11e189df516f  release 1.2 (R18)
``build/dwu_eco/finish/dwu.def``                8ba3930e201a  release 1.2 (R18)
``build/dwu_q256/synth/dwu_q256.v``             186eea232656  release 1.2 (R18)
``build/dwu_q256/finish/dwu_q256.def``          84eaf2301e8f  release 1.2 (R18)
``build/dwu_q256_eco/synth/dwu_q256.v``         ad6ba00dc2ec  release 1.2 (R18)
``build/dwu_q256_eco/finish/dwu_q256.def``      706eb1ee955b  release 1.2 (R18)
``build/dwu_q256_1g2/synth/dwu_q256.v``         5973ace27931  R32
``build/dwu_q256_1g2/finish/dwu_q256.def``      710336725a77  R32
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
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dwu_q256_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  slack        48 of 48 items passed, 201 s
   PASS  clocks       16 of 16 items passed, 844 s
   PASS  ir           2 of 2 items passed, 974 s
   PASS  drc          3 of 3 items passed, 1024 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dwu_q256_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every level stays inside the record check, the released levels against
their figures in ``runs/signoff.csv`` and ``dwu_q256_1g2`` against those of
R32. The own checks of every level passed, and each bad case failed as it
must. Some lines of the speed grade's own checks follow.

.. code-block:: text

   clk      SS        9856      212.5      263.3     50.8  pass
   SLVT instances %                 8.2 (4110)  pass
   greatest distance     PASS  18.19 um at (2.16, 2.16) over 114772 samples, limit 20.0 um
   check_pins: PASS, 543 signal pins and the die area equal
   check_pins: FAIL, 2 differences in 543 signal pins and the die area
   grade-lockstep: PASS, 20 of 20 runs equal at every port in every clock
   grade-lockstep-bad: the check failed the bad copy on cr_ready, as it must
   ir_groups: PASS, every group within 2.30% on both rails
   ir_groups: FAIL, 4 rows over 1.00% or without instances

3. Second DRC Draw
==================

The DRC check draws 50 of the 247 windows of the grade's die. On the final
layout of R32, which the release built again byte for byte, ``signoff run
signoff/dwu_q256_1g2.toml --only drc --seed 2`` drew another 50 windows, and
the deck passed there as well:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1252 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others

Both draws together cover at most 100 of the 247 windows; the rest of the
die is not checked by the deck.

4. Continuous Integration
=========================

``.ci/run`` on a clean clone of 9625d73 with an empty home folder passed in
17 minutes while the release run shared the machine (``ci: 6 passed, 0
failed``), the speed grade's function checks and flow through placement
included.
