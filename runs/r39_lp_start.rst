.. ----------------------------------------------------------------------
.. r39_lp_start.rst
.. Starting point of dwu_q256_compact on dwu_q256_lp
.. ----------------------------------------------------------------------

=============================================
R39 Starting Point of dwu_q256_compact
=============================================

1. Runs
=======

The region report was run at commit 88b8ca3 on the released databases of
``dwu_q256_lp`` from release run R38, which built that level again with every
recorded figure of R35. The databases were only read, and each report ran
with 4 layout threads.

- ``make region-report LEVEL=dwu_q256_lp REGION_BUILD=<R38 folder of the
  level> REGION_STAGE=place LAYOUT_THREADS=4``, then ``REGION_STAGE=cts``
  and ``REGION_STAGE=finish`` (9, 12 and 14 s). The finished database holds
  the fillers, which the report leaves out. A run on the repaired database,
  which has none, gave the same figures.
- ``make region-report-bad`` on the placed database (3 s).

The report finds the store columns and the queue rows from the placed
macros, cuts the core into the regions of the floorplan, and gives the
density, the congestion of a trial global route kept in memory, the worst
path of every endpoint by class at SS, and the cell area by unit. Placed
and tree databases are timed on placement estimates, the finished one on
its extracted wires.

2. Density by Region
====================

The table gives the free area of each region (its area less the macros
and their 2.0 um halos) and the density of the standard cells, taps
included, at each stage. The soft blockage between the store columns
(1,024.7 um2) counts as free.

=================================  =========  ========  ========  ========
Region                             Free um2   Placed    Tree      Finished
=================================  =========  ========  ========  ========
(a) Tag array, below queue band    5,642.4    53.7%     56.6%     57.9%
(b) Beside the queue rows          4,767.5    50.6%     52.0%     53.0%
(c) Store channels                 2,697.0    32.3%     33.8%     35.0%
(d) Below the store columns        1,824.1    47.6%     49.0%     49.9%
Whole core                         14,931.1   48.1%     50.1%     51.2%
=================================  =========  ========  ========  ========

.. code-block:: text

   core 181.062 x 120.690 um; store columns 114.750 to 131.470 and 146.502 to 163.222 um, lowest macro at y = 29.952 um;
   queue pairs 32.724 to 49.660 and 67.176 to 84.112 um, lower row at y = 53.472 um
     below_queue              5777.2      134.8     5642.4     3264.5     23.0      19838    57.9%
     below_queue      u_dwu.u_hazard 1715.9, u_dwu.u_hold_queue 415.3, u_dwu.u_commit 298.3

The tag array region holds 3,264.5 um2 of cells at the end, 1,715.9 um2 of
them in the hazard unit.

3. Congestion Around the Tag Array
==================================

The trial route on M2 to M7 gave no overflowing gcell at any stage. The
table gives the wires' demand against the tracks that blockages leave, in
the tag array region and in the whole core, on the placed database.

======  ==================  ==========
Layer   Tag array region    Whole core
======  ==================  ==========
M2      14.6%               13.4%
M3      19.4%               18.4%
M4      31.3%               26.4%
M5      12.8%               11.8%
M6      26.2%               28.4%
M7      12.9%               13.0%
All     19.5%               18.1%
======  ==================  ==========

After the tree the region uses 20.3% and at the end 20.4%. Over the die the
report gives 16.8% on the placed database, where the place stage's own
trial route reported 16.95%, so the difference of the two routes agrees
with the router's own sum.

4. Worst Paths by Class
=======================

The census found the classes below as the worst at SS. Every other class
keeps more than 30 ps at every stage.

==================================  =============  =========  =============
Class                               Placed         Tree       Finished
==================================  =============  =========  =============
``cr_entry`` to ``u_defer_queue``   +52.9 ps       -0.5 ps    +13.5 ps
``cr_entry`` to ``u_hazard``        +54.7 ps       +4.7 ps    +18.2 ps
``cr_entry`` to ``u_pass_kill``     +63.4 ps       +6.8 ps    +19.9 ps
``u_ring`` to ``u_config``          over +147 ps   +2.7 ps    +142.6 ps
``u_config`` to ``u_config``        over +147 ps   +14.8 ps   over +156 ps
==================================  =============  =========  =============

.. code-block:: text

   class                                        endpoints  under 0 under -42.0   worst ps
   cr_entry -> u_defer_queue                           65        2          0       -0.5
   u_ring -> u_config                                 322        0          0        2.7
   cr_entry -> u_hazard                                26        0          0        4.7
   cr_entry -> u_pass_kill                              8        0          0        6.8
   u_config -> u_config                               381        0          0       14.8
   total                                            21481        2          0       -0.5

The report lists the 20 worst classes, so a figure given as "over" is that
of the first class it leaves out. The result entry paths are the level's
known worst (R35). The two ``u_config`` classes are thin only after the
tree, where the tree stage's hold repair has put a chain of eight hold
buffers before ``u_config.clear_value[27]``. The finished figure is the
flow's own timing on extracted wires, as in R35 (+13.5 ps), against the
sign-off command's +25.9 ps.

5. Cell Area by Unit
====================

Of the 7,645.0 um2 of cells at the end, the hazard unit takes 2,118.4 um2
(27.7%), the hold queue 1,007.3, the pass/kill unit 798.3 and the tile port
580.9 um2. The layout added 772.5 um2 of repair, hold, clock and port
buffers and spare cells, and the taps take 124.9 um2. Each of the 29,132
cells that synthesis named was given a unit by its output cone or its
fan-in.

6. Bad Case and Gaps
====================

``make region-report-bad`` unplaces one queue macro in memory, and the
report fails as it must:

.. code-block:: text

   region_report: FAIL, 7 of 8 queue macros (fakeregfile_128x64) are placed

A missing database also fails the report. The failure on a route that gives
no figures has no bad case. Congestion is that of trial global routes: the
detailed router's markers and the real routes of the finished database were
not judged, and the routed wires were removed in memory before the trial.
Timing is setup at SS only. The unit rule for cells that synthesis named is
that of the power split, but the two were not compared cell by cell. No
layout of ``dwu_q256_compact`` was made; what the figures mean for its core
is worked out in the DWU Specification, Section 22.1.
