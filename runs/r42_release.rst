.. ----------------------------------------------------------------------
.. r42_release.rst
.. Release 1.5 from a clean checkout
.. ----------------------------------------------------------------------

===============
R42 Release 1.5
===============

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
cf5c76c beside the project's folder, with an empty build folder, an empty
home folder, 8 layout threads and 8 sign-off cores. It built the kit update
and the two chains (the frozen block, its kit-update ECO, the low-power and
the compact level; the derivative, its functional ECO and the speed grade)
to GDS, judged the seven levels with the release bars, one after the
other, ran the own checks of each and wrote the hand-off views of all
seven. A CI run on another clean clone of the same commit shared the
machine for its first 15 minutes. The whole run took 167 minutes and ended
with exit code 0.

The netlists and final databases of the six levels of release 1.4 equal
those of R38, byte for byte, and those of ``dwu_q256_compact`` equal the
build that R41 signed off, as the table below shows (first twelve digits of
each SHA-256).

==========================================================  ============  ==================
File                                                        R42           Equal to
==========================================================  ============  ==================
``build/dwu/synth/dwu.v``                                   a2fc4086222a  release 1.4 (R38)
``build/dwu/finish/dwu.def``                                11e189df516f  release 1.4 (R38)
``build/dwu_eco/finish/dwu.def``                            8ba3930e201a  release 1.4 (R38)
``build/dwu_q256/synth/dwu_q256.v``                         186eea232656  release 1.4 (R38)
``build/dwu_q256/finish/dwu_q256.def``                      84eaf2301e8f  release 1.4 (R38)
``build/dwu_q256_eco/synth/dwu_q256.v``                     ad6ba00dc2ec  release 1.4 (R38)
``build/dwu_q256_eco/finish/dwu_q256.def``                  706eb1ee955b  release 1.4 (R38)
``build/dwu_q256_1g2/synth/dwu_q256.v``                     5973ace27931  release 1.4 (R38)
``build/dwu_q256_1g2/finish/dwu_q256.def``                  710336725a77  release 1.4 (R38)
``build/dwu_q256_lp/synth/dwu_q256.v``                      834f4f0a1a01  release 1.4 (R38)
``build/dwu_q256_lp/finish/dwu_q256.def``                   a31fe6e46bd7  release 1.4 (R38)
``build/dwu_q256_compact/synth/dwu_q256_compact.v``         af06c6d4806b  R41
``build/dwu_q256_compact/finish/dwu_q256_compact.def``      c9bef0c5a7dd  R41
==========================================================  ============  ==================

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
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dwu_q256_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 864 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dwu_q256_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every level stays inside the record check, against its figures in
``runs/signoff.csv``. All 118 figures of the sign-off report of
``dwu_q256_compact`` equal those of R41, among them the setup slack of
+10.7 ps, the hold slack of +8.0 ps, the power of 79.92 mW, the die area of
19,411 um2 and 380,592 um of wire, and those of ``dwu_q256_lp`` equal R38's.

The own checks of every level passed, and each bad case failed as it must.
Some lines of the compact level's own checks follow.

.. code-block:: text

   clk      SS        9314      205.6      238.3     32.7  pass
   clk      TT        9314      149.1      180.4     31.3  pass
   clk      FF        9314      117.8      148.7     31.0  pass
   fakeregfile_128x64 SS      16 pins at 217.4 to 222.9 ps, mean of clk sinks 220.9 ps
   SLVT instances %                 2.7 (1281)  pass
   scan-test: PASS, 12 chains, 20023 output bits, 639289 flop bits
   greatest distance     PASS  16.89 um at (96.88, 46.17) over 87442 samples, limit 20.0 um
   check_pins: PASS, 543 signal pins equal by edge, order, layer, shape and direction
   gate-access: PASS, 36 runs, every macro access met an open gate
   gate-duty-check: PASS, 8 gates within 1.0 point of the table over 7706 clocks
   gate-duty-check-bad: both mutants failed on the gate that they hold open, as they must
   ir_groups: PASS, every group within 2.50% on both rails
   power_split: PASS, every group within 0.05 mW of the sign-off figures, 0.000 mW unassigned
   handoff-check: PASS

The second DRC draw, the steady-window power and the region reports of the
compact level are the project's own runs outside ``make signoff`` (R41)
and were not repeated; they ran on R41's build, which the release equals.
