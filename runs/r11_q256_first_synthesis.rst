.. ----------------------------------------------------------------------
.. r11_q256_first_synthesis.rst
.. First synthesis and outline of dwu_q256
.. ----------------------------------------------------------------------

===========================================
R11 First Synthesis and Outline of dwu_q256
===========================================

1. Run
======

The first synthesis of the derivative read the RTL of commit 4715bdb with
``DWU_QUEUE_ENTRIES`` at 256 from its design description, on the updated
kit: the withdrawn cells were barred and the estimate used the scaled layer
RC. It ran with ``make synth LEVEL=dwu_q256`` on 4 threads. The RTL of
3c713ef, which copies the hazard compare key four times and registers the
successor of the head, was synthesized the same way right after it.

The table below gives both counts from ``build/dwu_q256/synth/counts.txt``,
with the frozen block of release 1.0 for comparison.

=================================  =============  =============  =============
Figure                             dwu (R10)      4715bdb        3c713ef
=================================  =============  =============  =============
Cells, macros and ties included    28,166         38,708         38,944
Flops                              7,858          9,665          9,717
Clock gates                        128            256            256
Macros                             12             16             16
Area, cells and macros             7,843.0 um2    10,904.4 um2   10,931.1 um2
SLVT share of instances            4.6%           2.9%           3.8%
Withdrawn-cell instances           (not barred)   0              0
Estimated setup slack at 1000 ps   (n/a)          +1 ps          +2 ps
=================================  =============  =============  =============

2. Outline
==========

The floorplan counts each flop at the area of its scan twin and each macro
at its abstract's size. For 4715bdb that is 6,656 um2 of cells and
5,136 um2 of macros, 11,792 um2 in all. At 54% and 1.5:1 the core is
181.062 x 120.690 um (21,852 um2), with the core margin of eight rows on each
side, so the die is 185.382 x 125.010 um. This outline is kept for every later
RTL, as the outline of release 1.0 was.

3. Notes
========

Synthesis's estimate ends with 1 or 2 ps to spare, because it trades spare
time for area. The latest estimated path of 4715bdb ran from the head pointer
to the read enable of a queue macro, through the 256-to-1 selection of the
head's valid bit. After 3c713ef it runs through an event counter's carry,
and the hazard compare is no longer among the four worst. Thirteen nets
drive 256 register pins each (the tag write data and enables), whose
buffers are left to placement.

The cell count is 8% under the specification's estimate of about 42,000 and
the area 4% over it (specification, Section 14.8). The block stays well
within the locked ceiling of 100,000 cells and below the planned 50,000
instances before placement adds the clock tree, repair buffers and taps.

Not run here: equivalence of these netlists with the RTL, and any layout.
