.. ----------------------------------------------------------------------
.. r44_3buf_measure.rst
.. Placement judgment and measurements of dwu_q256_3buf
.. ----------------------------------------------------------------------

================================================
R44 Placement Judgment of dwu_q256_3buf
================================================

1. Runs
=======

``make finish LEVEL=dwu_q256_3buf`` built the level at commit d3c63a7 with
8 layout threads in an empty build folder. Its layout inputs are those of
R43 (commit 6450c23), and the later commits changed only checks, CI and
documents. The own checks of the level gave every figure that R43 records
(clock report, design report, spare check, pin check, lockstep), and the
synthesized netlist and finished DEF hash as release run R45 gives them.
The runs below read that build.

- ``make region-report LEVEL=dwu_q256_3buf REGION_STAGE=place``, then
  ``REGION_STAGE=finish``: density by region, a trial global route kept in
  memory, the worst path of every endpoint by class at SS, and the paths of
  each store column. The placed database is timed on placement estimates,
  the finished one on its extracted wires.
- ``signoff run signoff/dwu_q256_3buf.toml --only power,ir -j 4``, then
  ``make ir-groups ir-groups-bad power-split power-split-bad
  LEVEL=dwu_q256_3buf``, and ``signoff/dwu_q256_3buf_steady.toml`` with
  only the power check (``scripts/steady_power.py`` on both reports).
- ``signoff run signoff/dwu_q256_3buf.toml --only mutants -j 4``, the draw
  of the sign-off run, to list its survivors.
- At commit 854d99d, ``make gate-access-ce-bad LEVEL=dwu_q256_3buf``.

2. Placement
============

The table gives the density of the standard cells, taps included, over the
free area of each region of the floorplan (its area less the macros and
their 2.0 um halos), at placement and at the end. The soft blockage in the
two channels between the store columns (2,049.3 um2) counts as free.

=================================  =========  ========  ========
Region                             Free um2   Placed    Finished
=================================  =========  ========  ========
(a) Tag array, below queue band    5,587.1    55.6%     58.9%
(b) Beside the queue rows          3,520.6    49.6%     52.8%
(c) Store channels                 3,722.3    24.3%     26.8%
(d) Below the store columns        3,584.0    52.7%     55.5%
Whole core                         16,414.0   46.6%     49.6%
=================================  =========  ========  ========

.. code-block:: text

   core 194.832 x 129.870 um; store columns 96.768 to 113.488, 128.520 to 145.240 and 160.272 to 176.992 um,
   lowest macro at y = 39.120 um; queue pairs 23.760 to 40.696 and 58.212 to 75.148 um, lower row at y = 62.640 um
   region_report: PASS, dwu_q256_3buf at place: tag array region 55.6% dense, 23.2% of its routing resource used,
   0 endpoints under 0 ps, worst 63.1 ps

The trial global route of the placed database found no overflow. It used
20.9% of the core's tracks and 23.2% of those of the tag array region,
whose busiest layer is M4 at 36.9%. At the end the figures are 21.3% and
23.6%, with no overflow.

3. Paths
========

The worst classes at SS on the placed database, and the store columns'
paths, are given below.

.. code-block:: text

     class                                        endpoints  under 0 under -42.0   worst ps
     cr_entry -> u_pass_kill                              8        0          0       63.1
     cr_entry -> u_hazard                                26        0          0       65.2
     cr_entry -> u_defer_queue                           65        0          0       69.3
     cr_kill -> u_commit                                220        0          0       73.4

     column   buffer direction   class                        endpoints  under 0   worst ps
     west          0 read to     u_tile_port                        384        0      168.5
     west          0 read to     u_test_pipe                        128        0      400.9
     west          0 input from  u_tile_port                        113        0      304.9
     east          2 read to     u_test_pipe                        128        0      224.6
     east          2 read to     u_tile_port                        384        0      245.2
     east          2 input from  u_tile_port                         54        0      198.6

On the finished database the worst classes are ``cr_kill`` to ``u_commit``
(13.4 ps), ``cr_entry`` to ``u_defer_queue`` (19.0 ps) and ``tp_st_ready``
to ``u_tile_port`` (20.6 ps), and the store columns' read data keep at
least 174.2 ps.

4. Power, IR Drop and Survivors
===============================

.. code-block:: text

   level          window      total    macro      seq    clock     comb  leakage  (mW)
   dwu_q256_3buf  run         89.16    72.40     8.48     4.43     3.85     2.63
   dwu_q256_3buf  steady     105.17    84.92     9.27     4.50     6.48     2.63
   power_split: PASS, every group within 0.05 mW of the sign-off figures, 0.000 mW unassigned
   queue macros     VSS       0.61%       4.3  u_dwu.u_defer_queue.g_macro\[2\].u_sram.u_macro pass
   store column 2   VDD       0.50%       3.5  u_dwu.u_store.g_macro\[4\].u_sram.u_macro pass
   ir_groups: PASS, every group within 2.50% on both rails
   PASS  mutants      2 of 2 items passed, 228 s
   note: survivor 14 (all): .../dwu_sram_sp.sv:14: u_dwu.u_store.g_macro[10].u_sram.ce stuck at 1 at pin ce_in of
   u_dwu.u_store.g_macro[10].u_sram.u_macro
   gate-access-bad: the check failed 12 of 12 runs of the bad copy, every miss at u_store.g_macro[10] behind
   u_store.g_bank_gate[5].u_gate

5. Findings
===========

The first floorplan met every figure by which the plan judges it: no
overflow, the tag array under 60% dense, and the paths of the east column's
read data and of the store data into the west column far from failing. The
levers of the plan (another column order, back-to-back columns around a
shared channel) were not needed, and the floorplan was kept (specification,
Section 24.10). The new survivor of the mutant draw changes no port, and
the gate-access check now fails it (verification, Section 8.5).
