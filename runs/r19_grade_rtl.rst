.. ----------------------------------------------------------------------
.. r19_grade_rtl.rst
.. Placed census of the speed grade and its RTL changes
.. ----------------------------------------------------------------------

====================================
R19 to R23 Speed Grade RTL at 833 ps
====================================

1. Runs
=======

Each run synthesized the level's source copy at 833 ps and ran the flow of
``dwu_q256_1g2`` through placement and the clock tree at 8 layout threads.
``make path-census LEVEL=dwu_q256_1g2`` then counted the endpoints under 0 ps
and under -42 ps (5% of the period) at SS, classed by the start and end unit
of their worst path, on the placed database with ideal clocks and on the
clock-tree database with propagated clocks, both with estimated wires. R19
ran at commit 09b8a63, with the identifier patches only, that is the RTL of
``dwu_q256_eco``. R20 to R22 ran on working copies of the grade's patches,
as described below, and R23 on the patches of commit 52cdc13.

======  ============================================================================
Run     RTL and flow
======  ============================================================================
R19     ``dwu_q256_eco`` RTL at 833 ps
R20     head prefetch from flops, merge after the write stage, pass/kill FIFO formed
        for both outcomes of ``pk_ready``
R21     R20, with the write stage's valid bits, the tail pointer and the FIFO's
        ready bits also formed for both values of the late term
R22     R20, with the late input registers' clock buffer of the clock-tree stage
R23     R20 and R22, with the head, successor, tail and landing pointers one clock
        late
======  ============================================================================

2. Census
=========

The table below gives the census of R19, the RTL of ``dwu_q256_eco``. The
combiner-port classes hold 433 of the 444 endpoints under 0 ps after the
clock tree, as the plan expected (DWU 1.2 GHz plan, Section 4): the read
address of the queue macros from ``cr_entry`` (65 endpoints, all under
-42 ps, the worst at -81.7 ps), the merge from ``cr_kill`` (260 endpoints)
and the pass/kill FIFO from ``pk_ready`` (68).

=============================  ==============  ==============  ==============  ==============
Class, R19                     Placed, < 0     Placed, < -42   Tree, < 0       Tree, < -42
=============================  ==============  ==============  ==============  ==============
``cr_entry`` to queue          65              51              65              65
``cr_entry`` to hazard         23              6               26              24
``cr_entry`` to pass/kill      8               1               8               7
``cr_entry`` to commit         3               0               4               1
``cr_kill`` to commit          223             11              260             145
``cr_valid`` to commit         0               0               2               0
``pk_ready`` to pass/kill      2               0               68              0
tile port inputs               0               0               7               0
inside the block               2               0               4               0
Total                          326             69              444             242
Worst                          -62.2 ps                        -81.7 ps
=============================  ==============  ==============  ==============  ==============

The table below follows the changes. Every run kept the bench passing with
its twelve runs.

======  ===================  ===================  ===================  ===================
Run     Placed, < 0 / < -42  Placed, worst        Tree, < 0 / < -42    Tree, worst
======  ===================  ===================  ===================  ===================
R19     326 / 69             -62.2 ps             444 / 242            -81.7 ps
R20     40 / 2               -49.8 ps             64 / 35              -66.3 ps
R21     58 / 24              -68.8 ps             81 / 37              -99.8 ps
R22     40 / 2               -49.8 ps             77 / 32              -63.8 ps
R23     8 / 0                -19.3 ps             15 / 0               -38.7 ps
======  ===================  ===================  ===================  ===================

3. Diagnosis
============

R20 removed the read-address, merge and ``pk_ready`` classes. What remained
were the endpoints of a release or grant that follows ``cr_entry`` in the
same clock, about 45 flops: the head and its successor, the tail, the
landing allocation pointer, the answer FIFO's ready bits, the write stage's
valid bits and the commit's flags. The worst of them, the landing
allocation pointer, ran through the entry compare (three levels), the
release term, the grant and an incrementer whose enable synthesis had
folded into it.

R21 formed more of these next states for both values of the late term, but
synthesis mapped the result to longer paths, and the grant still reached the
incrementer, so it was dropped. R22 showed that the late input registers
already stood near the mean clock arrival, so the extra clock buffer moved
only 9 of them within the 20 ps band. R23 held each pointer as two flops
chosen by the registered step (DWU Specification, Section 18.4.4), which
took 26 endpoints and the incrementer off the release, and left 15
endpoints under 0 ps after the tree, none under -42 ps.

4. Result
=========

From R23 the placed timing at SS, with scan flops, clock gates, 5% OCV and
uncertainty, is within 5% of the period, the worst at -19.3 ps placed and
-38.7 ps after the tree, all in the ``cr_entry`` classes. The grade's RTL
was then taken through the full layout (R24 and later).
