.. ----------------------------------------------------------------------
.. r02_first_placement.rst
.. First placement of the complete design at SS
.. ----------------------------------------------------------------------

====================================
R02 First Placement at SS
====================================

1. Run
======

``make ci`` ran on a clean checkout of commit 932b258: synthesis, floorplan, power grid,
scan swap, chain stitching and timing-driven placement with repair, 8 threads for the
layout, 6 minutes 25 s in all including the bench, mutants and checks.

The table below gives the placed figures.

===============================  =======================
Figure                           Value
===============================  =======================
Core                             154.3 x 102.9 um
Placed instances                 36,051
Utilization                      57.0%
Setup WNS / TNS at SS            +57.9 ps / 0 ps
Global-route overflow            0 (tightest area 119%)
Vt mix of instances              LVT 34.9%, RVT 62.0%, SLVT 3.1%
Scan                             12 chains, scan_en on a buffer tree
===============================  =======================

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0, the early
sign-off passed sdc, constrained, exceptions and the tap rule in both modes, and the
layout check passed the placed design and failed its damaged copy.

2. Paths
========

The worst path runs through the 32-bit increment of an event counter:

.. code-block:: text

   Startpoint: u_counters.count[7][0]$_SDFF_PP0_
   Endpoint:   u_counters.count[7][31]$_SDFF_PP0_
     889.4   data arrival time
     947.3   data required time
      57.9   slack (MET)

The next paths start at the ``cr_`` inputs and end in the head pointer of the deferred
queue, which the result releases in the clock in which it arrives.

3. Change Before This Run
=========================

``pk_valid`` was first driven through the result check and the allocation grant, about
15 gates after the flops, on an output whose budget is 500 ps. It is now a flop. The
head entry is released from the ``cr_`` pins when its result arrives and the commit is
ready, so an entry still lives one clock more than the round trip.

The table below compares the two versions on the RTL smoke stream.

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
Gate levels from a flop to pk_valid     22            0
Deepest path from a cr_ pin to a flop   2             9
Rate at a round trip of 127 clocks      625           1000
Rate at a round trip of 128 clocks      625           992
Synthesis estimate of setup slack       -93 ps        +3 ps
======================================  ============  ============

4. Not Checked
==============

No clock tree was built, so hold, insertion delay and skew were not measured, and the
placed timing uses ideal clocks.
