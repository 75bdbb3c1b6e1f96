.. ----------------------------------------------------------------------
.. r45_release.rst
.. Release 1.6 from a clean checkout
.. ----------------------------------------------------------------------

===============
R45 Release 1.6
===============

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
d43a746 beside the project's folder, with an empty build folder, an empty
home folder, 8 layout threads and 8 sign-off cores. It built the kit update
and the two chains (the frozen block, its kit-update ECO, the low-power,
the compact and the three-buffer level; the derivative, its functional ECO
and the speed grade) to GDS, judged the eight levels with the release bars,
one after the other, ran the own checks of each and wrote the hand-off
views of all eight. The whole run took 119 minutes and ended with exit
code 0.

The netlists and final databases of the seven levels of release 1.5 equal
those of R42, byte for byte, and those of ``dwu_q256_3buf`` equal the build
of R44, whose layout inputs are those that R43 signed off, as the table
below shows (first twelve digits of each SHA-256).

==========================================================  ============  ==================
File                                                        R45           Equal to
==========================================================  ============  ==================
``build/dwu/synth/dwu.v``                                   a2fc4086222a  release 1.5 (R42)
``build/dwu/finish/dwu.def``                                11e189df516f  release 1.5 (R42)
``build/dwu_eco/finish/dwu.def``                            8ba3930e201a  release 1.5 (R42)
``build/dwu_q256/synth/dwu_q256.v``                         186eea232656  release 1.5 (R42)
``build/dwu_q256/finish/dwu_q256.def``                      84eaf2301e8f  release 1.5 (R42)
``build/dwu_q256_eco/synth/dwu_q256.v``                     ad6ba00dc2ec  release 1.5 (R42)
``build/dwu_q256_eco/finish/dwu_q256.def``                  706eb1ee955b  release 1.5 (R42)
``build/dwu_q256_1g2/synth/dwu_q256.v``                     5973ace27931  release 1.5 (R42)
``build/dwu_q256_1g2/finish/dwu_q256.def``                  710336725a77  release 1.5 (R42)
``build/dwu_q256_lp/synth/dwu_q256.v``                      834f4f0a1a01  release 1.5 (R42)
``build/dwu_q256_lp/finish/dwu_q256.def``                   a31fe6e46bd7  release 1.5 (R42)
``build/dwu_q256_compact/synth/dwu_q256_compact.v``         af06c6d4806b  release 1.5 (R42)
``build/dwu_q256_compact/finish/dwu_q256_compact.def``      c9bef0c5a7dd  release 1.5 (R42)
``build/dwu_q256_3buf/synth/dwu_q256_3buf.v``               3d72a4060b57  R44
``build/dwu_q256_3buf/finish/dwu_q256_3buf.def``            c9ebe88ebdd8  R44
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
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS dwu_q256_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed, 674 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS dwu_q256_3buf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   figures: ... bench_light_tile_quads_per_kiloclock=985 ... die_area_um2=26724 ... power_mw=89.165
            setup_slack_ns=0.013701 hold_slack_ns=0.00979 ... wire_length_um=5.2459e+05

Every level stays inside the record check, against its figures in
``runs/signoff.csv``, and the lock check passed at each. The figures of
``dwu_q256_3buf`` equal those of R43, among them the setup slack of
+13.7 ps, the hold slack of +9.8 ps, the power of 89.17 mW, the die area of
26,724 um2 and 985 light-tile quads per kiloclock.

The own checks of every level passed, and each bad case failed as it must.
Some lines of the three-buffer level's own checks follow.

.. code-block:: text

   clk      SS        9618      199.1      245.9     46.8  pass
   clk      TT        9618      146.2      183.1     36.9  pass
   clk      FF        9618      116.6      149.4     32.8  pass
   store buffer 2, east   column SS       4 pins at 199.1 to 241.7 ps, mean of clk sinks 226.8 ps
   utilization %                          58.2  recorded
   SLVT instances %                  1.6 (811)  pass
   scan-test: PASS, 12 chains, 20623 output bits, 675174 flop bits
   greatest distance     PASS  19.54 um at (60.16, 56.43) over 126346 samples, limit 20.0 um
   check_pins: PASS, 543 signal pins equal by edge, order, layer, shape and direction
   gate-access: PASS, 36 runs, 12 store macros, every macro access met an open gate
   gate-access-ce-bad: the check failed the stuck enable of macro 10, as it must
   lockstep: PASS, 20 runs equal and 16 differing first at an allowed port, 24 of them on stimulus of their own
   gate-duty-check: PASS, 10 gates within 1.0 point of the table over 7706 clocks
   cases-check: tests/cases/q256_3buf equals the generator's output, 65 files
   FIGURE light_tile_quads_per_kiloclock 657    (light-tiles-lp, dwu_q256_lp, two-buffer order)
   bench-3buf-bad: the level's bench failed on two buffers at the identifier and the third prepare, as it must
   ir_groups: PASS, every group within 2.50% on both rails
   power_split: PASS, every group within 0.05 mW of the sign-off figures, 0.000 mW unassigned
   handoff-check: PASS

The steady-window power, the region reports and the second mutant run of
``dwu_q256_3buf`` are the project's own runs outside ``make signoff`` (R44)
and were not repeated; they ran on R44's build, which the release equals.
