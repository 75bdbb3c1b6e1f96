.. ----------------------------------------------------------------------
.. r48_grade_offset.rst
.. Setup closure of the speed grade by offset registers
.. ----------------------------------------------------------------------

=====================================================
R48 Setup Closure of the Speed Grade
=====================================================

1. Run
======

``dwu_q256_1g2`` was laid out again from its committed inputs with 8 layout
threads (``make finish LEVEL=dwu_q256_1g2``, commit cbb34ce) and judged with
``signoff run signoff/dwu_q256_1g2.toml -j 5 --record``, which wrote the
grade's rows of ``runs/signoff.csv``. Every own check of the level then ran
on the finished database (``make own-checks LEVEL=dwu_q256_1g2`` lists them)
and passed.

2. Cause and Fix
================

R46 missed setup at SS by 9.9 ps on ten paths from ``cr_entry`` through the
entry compare and the release net into the pass/kill, hazard and commit
flops. The clock-tree stage had put those registers behind one extra leaf
buffer. Its estimate then placed them 34 ps after the mean arrival, and the
38-ps band of the stage barred a second buffer, although the paths still
failed by about 22 ps at that stage.

The band is now 75 ps and the stage adds buffers in up to three rounds, so
19 of the 28 registers behind the buffers take two. Those stand about 60 ps
after the mean, beyond the sign-off bar of 41.65 ps for port registers, so
the grade's sign-off configuration lists all 28 as offset registers, clocked
apart for the input budget of the cr_ pins (DWU Specification, Section 18.6;
review row DS-7).

.. code-block:: text

   cts: round 0, 5 leaf nets of late input registers get one more buffer, mean arrival 244.0 ps
   cts: round 1, 3 leaf nets of late input registers get one more buffer, mean arrival 244.1 ps
   cts: round 2, 2 leaf nets of late input registers get one more buffer, mean arrival 244.1 ps
   PASS  slack        48 of 48 items passed
   PASS  clocks       16 of 16 items passed
           note: 28 listed registers are not held to the mean arrival
   OPEN  goals        7 of 8 items passed
           fail bench_mixed_quads_per_kiloclock: 925 (at least 1000) [open: ...]

The table gives the grade's figures before and after.

==================================  ==============  ==============
Figure                              R46             R48
==================================  ==============  ==============
Setup slack, SS                     -9.9 ps         +4.3 ps
Hold slack, both modes              +9.0 ps         +8.8 ps
Skew of clk, SS (own check)         47 ps           73 ps
Port registers' worst arrival       36.3 ps        6.5 ps, with 28
after the mean, SS                                  registers listed
Power on the workload               153.2 mW        153.2 mW
Wire length                         494,993 um      493,522 um
==================================  ==============  ==============

3. Open and Unchecked
=====================

The grade's only open item is the mixed-stream goal of every level. The
worst setup path at SS is now ``tp_ld_valid`` to ``tp_ld_ready`` at
+4.3 ps, and the combiner paths follow from ``cr_entry[2]`` at a few ps
more. The clock report's skew of 73.4 ps at SS now includes
the offset registers and stands within its limit of 80 ps.
