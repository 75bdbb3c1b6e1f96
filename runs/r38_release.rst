.. ----------------------------------------------------------------------
.. r38_release.rst
.. Release 1.4 from a clean checkout
.. ----------------------------------------------------------------------

===============
R38 Release 1.4
===============

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
9775f12 with an empty build folder, 8 layout threads and 8 sign-off cores.
The home folder was not emptied for this run. It built the kit update and
the three chains (the frozen block and its kit-update ECO; the derivative,
its functional ECO, the speed grade and the low-power level) to GDS, judged
the six levels with the release bars, one after the other, ran the own
checks of each and wrote the hand-off views of all six. The whole run took
185 minutes, the last final database written 12 minutes after the start,
and ended with exit code 0. The clone lay beside the project's folder, so
the lock check compared the locked limits and the locked testbench.

The netlists and final databases of the five released levels equal those
of release 1.3, byte for byte, as the table below shows (first twelve
digits of each SHA-256). The databases of R35 were not kept, so the
low-power level is compared with R35 by its figures below.

==============================================  ============  ==================
File                                            R38           Equal to
==============================================  ============  ==================
``build/dwu/synth/dwu.v``                       a2fc4086222a  release 1.3 (R33)
``build/dwu/finish/dwu.def``                    11e189df516f  release 1.3 (R33)
``build/dwu_eco/finish/dwu.def``                8ba3930e201a  release 1.3 (R33)
``build/dwu_q256/synth/dwu_q256.v``             186eea232656  release 1.3 (R33)
``build/dwu_q256/finish/dwu_q256.def``          84eaf2301e8f  release 1.3 (R33)
``build/dwu_q256_eco/synth/dwu_q256.v``         ad6ba00dc2ec  release 1.3 (R33)
``build/dwu_q256_eco/finish/dwu_q256.def``      706eb1ee955b  release 1.3 (R33)
``build/dwu_q256_1g2/synth/dwu_q256.v``         5973ace27931  release 1.3 (R33)
``build/dwu_q256_1g2/finish/dwu_q256.def``      710336725a77  release 1.3 (R33)
``build/dwu_q256_lp/synth/dwu_q256.v``          834f4f0a1a01  first release
``build/dwu_q256_lp/finish/dwu_q256.def``       a31fe6e46bd7  first release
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
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dwu_q256_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  slack        48 of 48 items passed, 271 s
   PASS  power        4 of 4 items passed, 624 s
   PASS  ir           2 of 2 items passed, 765 s
   PASS  drc          3 of 3 items passed, 1133 s
   PASS  clocks       16 of 16 items passed, 1325 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dwu_q256_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every level stays inside the record check, against its figures in
``runs/signoff.csv``, those of ``dwu_q256_lp`` being R35's. Each of the 23
recorded figures of ``dwu_q256_lp`` came out equal to R35's (the core area
to its recorded rounding), among them the power of 80.157 mW, the setup
slack of +25.9 ps, the hold slack of +7.4 ps, 39,305 synthesized cells and
396,766 um of wire. The other figures of the level's report also equal
those given for R35: setup +25.9 / +121.6 / +169.6 ps at SS / TT / FF, IR
drop 1.12%, 47,627 placed instances, utilization 58.5%.

The own checks of every level passed, and each bad case failed as it must;
no line of the run reports an own check failing. Some lines of the
low-power level's own checks follow.

.. code-block:: text

   clk      SS        9314      206.4      239.6     33.2  pass
   clk      TT        9314      150.2      176.1     25.9  pass
   clk      FF        9314      118.1      141.0     22.9  pass
   SLVT instances %                 5.8 (2774)  pass
   scan-test: PASS, 12 chains, 20023 output bits, 639289 flop bits
   greatest distance     PASS  17.80 um at (2.16, 2.16) over 114772 samples, limit 20.0 um
   check_pins: PASS, 543 signal pins and the die area equal
   gate-access: PASS, 36 runs, every macro access met an open gate
   gate-access-bad: the check failed the late gate and the blind run, as it must
   lockstep: PASS, 36 runs equal at every port in every clock, 24 of them on stimulus of their own
   ir_groups: PASS, every group within 2.50% on both rails
   power_split: PASS, every group within 0.05 mW of the sign-off figures, 0.000 mW unassigned
   power-split-bad: both damaged tables failed, as they must
   handoff-check: PASS

The steady-window power (R36), the second DRC draw (R36) and the power
estimate before routing (R37) are the project's own runs outside
``make signoff`` and were not repeated; they ran on R35's databases, whose
recorded figures the release met again.

3. Continuous Integration
=========================

``.ci/run`` on a clean clone of 42ed2b9 (documents only after 9775f12),
with an empty home folder, failed: two of its parallel jobs rewrote the
content stamp of the low-power level's patched copy at once, and one of
them found the other's temporary file gone::

   rm: cannot remove 'build/dwu_q256_lp/src.sha256.new': No such file or directory
   make[2]: *** [Makefile:603: build/dwu_q256_lp/src.sha256] Error 1

Eight makes of that copy side by side, on a built copy, failed 5, 8 and 7
times in three tries. Commit 8881514 writes each stamp through a temporary
file named by the writing process, and the same test then gave no failure
and no rebuild in five tries. The stamps' contents are unchanged: with the
changed Makefile, ``make finish`` at ``dwu``, ``dwu_q256``,
``dwu_q256_1g2`` and ``dwu_q256_lp`` and ``make eco-finish`` at ``dwu`` and
``dwu_q256_eco`` on R38's build folder wrote no file. CI on a clean clone
of 8881514 with an empty home folder passed in 16 minutes on an
otherwise idle machine (``ci: 9 jobs and the low-power pin check passed, 0
failed``).
