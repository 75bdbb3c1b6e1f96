.. ----------------------------------------------------------------------
.. r49_release.rst
.. Release 1.8 run of every level from a clean checkout
.. ----------------------------------------------------------------------

=============================
R49 Release 1.8
=============================

1. Run
======

A clean clone of commit 457f3b5 beside the project folder, with an empty
build folder and an empty home folder, ran the steps of ``make signoff
SIGNOFF_FLAGS=--release`` with 8 layout threads: ``make kit-update``, then
``make -k -j 2 level-dwu level-dwu_q256``, which built all eight levels to
GDS in 10 minutes, then ``signoff run signoff/LEVEL.toml -j 5 --release``
in three chains of levels, each level's ``make own-checks`` list right after
its own sign-off run. A CI run of the same commit shared the machine. The
whole run took 75 minutes.

2. Verdicts
===========

Every level gave SIGNOFF FAIL under the release bars on the mixed-stream
goal alone, with the lock and record checks passing:

.. code-block:: text

   SIGNOFF FAIL dwu (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL dwu_eco (not signed off): 29 passed; failed: goals
   SIGNOFF FAIL dwu_q256 (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL dwu_q256_eco (not signed off): 29 passed; failed: goals
   SIGNOFF FAIL dwu_q256_1g2 (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL dwu_q256_lp (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL dwu_q256_compact (not signed off): 28 passed; failed: goals
   SIGNOFF FAIL dwu_q256_3buf (not signed off): 28 passed; failed: goals
   goals  bench_mixed_quads_per_kiloclock 990 (dwu, dwu_eco), 925 (the others), at least 1000

Every own check passed and every bad case failed as it must.

3. Equal Builds
===============

The netlists and finished databases equal those of release 1.7 (R47) at
seven levels and that of R48 at the grade, so their figures hold for the
release.

=============================================  ==============
File                                           SHA-256, first 12
=============================================  ==============
``dwu/synth/dwu.v``                            0ec221fe33b5
``dwu/finish/dwu.def``                         e7b8079a1aa3
``dwu_eco/finish/dwu.def``                     69f05e336780
``dwu_q256/synth/dwu_q256.v``                  4f6825b5bf7e
``dwu_q256/finish/dwu_q256.def``               9e0c849ba8db
``dwu_q256_eco/finish/dwu_q256.def``           1220b5f499b1
``dwu_q256_1g2/finish/dwu_q256.def``           defae34e727b
``dwu_q256_lp/finish/dwu_q256.def``            463424929048
``dwu_q256_compact/finish/...compact.def``     3ec90e32d4dd
``dwu_q256_3buf/finish/...3buf.def``           f95cb13d6006
=============================================  ==============
