.. ----------------------------------------------------------------------
.. r47_release.rst
.. Release 1.7 run of every level from a clean checkout
.. ----------------------------------------------------------------------

=============================
R47 Release 1.7
=============================

1. Run
======

A clean clone of commit 02d707b beside the project folder, with an empty
build folder and an empty home folder, ran the steps of ``make signoff
SIGNOFF_FLAGS=--release`` with 8 layout threads: ``make kit-update``, then
``make -k -j 2 level-dwu level-dwu_q256``, which built all eight levels to
GDS, then ``signoff run signoff/LEVEL.toml -j 5 --release`` at every level,
three levels at a time, and the list of ``make own-checks`` of each level,
one level after another, beside the sign-off runs. A CI run of the same
commit shared the machine for its first 15 minutes. The own checks that
read a level's sign-off reports (``ir-groups`` and ``power-split`` with
their bad cases) had started before that level's sign-off run had written
them, so they failed on the missing reports and ran again once the runs had
ended. The whole run took 81 minutes, and those checks ran again after it.

2. Verdicts
===========

Every level gave SIGNOFF FAIL under the release bars on its open items
alone, with the lock and record checks passing:

.. code-block:: text

   SIGNOFF FAIL dwu (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL dwu_eco (not signed off): 29 passed; failed: goals
   SIGNOFF FAIL dwu_q256 (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL dwu_q256_eco (not signed off): 29 passed; failed: goals
   SIGNOFF FAIL dwu_q256_1g2 (not signed off): 27 passed; failed: slack, goals
   SIGNOFF FAIL dwu_q256_lp (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL dwu_q256_compact (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL dwu_q256_3buf (not signed off): 28 passed; failed: goals

   goals  bench_mixed_quads_per_kiloclock 990 (dwu, dwu_eco), 925 (the others), at least 1000
   slack  setup/func/SS -0.009861 ns, cr_entry[1] to u_dwu.u_pass_kill.head_ready$_SDFF_PP0_/D

Every own check passed, and every bad case failed as it must, except the IR
bad case of ``dwu_q256_3buf``. Its 0.4% limit no longer exceeds the drop of
the tag array (0.32% on VDD, 0.36% on VSS), so the run did not fail that
group. Commit f479f83 holds it to 0.3%, and the check then passed on this
run's reports (``make ir-groups-bad LEVEL=dwu_q256_3buf`` in the same clone
with that Makefile). The mutant draws, on the bench with the commit_wait
phase, caught 28 of 30 and 19 of 20 at ``dwu`` and ``dwu_eco``, 30 and 17 at
``dwu_q256`` and ``dwu_q256_eco``, 29 and 17 at the grade, 29 and 16 at the
low-power and compact levels, and 28 and 16 at ``dwu_q256_3buf``.

3. Equal Builds
===============

The netlists and finished databases equal those of the builds that R46
judged, so the figures of R46 hold for the release.

=============================================  ==============
File                                           SHA-256, first 12
=============================================  ==============
``dwu/synth/dwu.v``                            0ec221fe33b5
``dwu/finish/dwu.def``                         e7b8079a1aa3
``dwu_eco/finish/dwu.def``                     69f05e336780
``dwu_q256/synth/dwu_q256.v``                  4f6825b5bf7e
``dwu_q256/finish/dwu_q256.def``               9e0c849ba8db
``dwu_q256_eco/finish/dwu_q256.def``           1220b5f499b1
``dwu_q256_1g2/finish/dwu_q256.def``           3dcdb1d22c8b
``dwu_q256_lp/finish/dwu_q256.def``            463424929048
``dwu_q256_compact/finish/...compact.def``     3ec90e32d4dd
``dwu_q256_3buf/finish/...3buf.def``           f95cb13d6006
=============================================  ==============

4. Steady Window
================

After the release steps, ``make steady-power`` in the same clone gave the
power over the bench's steady window (own run, not a limit):

.. code-block:: text

   level          window      total    macro      seq    clock     comb  leakage  (mW)
   dwu_q256_eco   steady     129.22   106.86    10.62     5.02     6.72     2.14
   dwu_q256_lp    steady      98.68    76.39    10.64     5.15     6.50     2.11
   dwu_q256_compact steady    98.68    76.38    10.67     4.79     6.84     2.14
   dwu_q256_3buf  steady     108.42    84.91    10.80     4.95     7.76     2.68
   steady_power: PASS
