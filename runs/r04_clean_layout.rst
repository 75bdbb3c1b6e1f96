.. ----------------------------------------------------------------------
.. r04_clean_layout.rst
.. Router, DRC, LVS, port buffer and slew faults cleared
.. ----------------------------------------------------------------------

==================================
R04 Clean Layout
==================================

1. Run
======

The sign-off command ran on the layout of commit c04622f, built from a clean
checkout with 8 layout threads, at 8 cores in 14 minutes. Its verdict was
SIGNOFF PASS with 27 checks passed. Lock, frozen, antenna, rebuilt, levels,
faults and record had nothing to judge on that checkout (the run wrote
``runs/signoff.csv``). The own checks passed on the same layout.

The table below compares the figures with the first full run, R03.

=========================================  =======================  =======================
Figure                                     R03                      R04
=========================================  =======================  =======================
Router violations                          502                      0
DRC markers beyond a stock block           154                      0
LVS shorts                                 8                        0
Ports without a buffer                     114                      0
Setup slack, func, SS / TT / FF (ps)       +14.5 / +120.4 / +174.1  +30.9 / +130.7 / +180.9
Hold slack, both modes, SS / TT / FF (ps)  +26.2 / +11.0 / +3.0     +22.2 / +12.6 / +6.1
Static IR drop                             2.15%                    1.76% (12.3 mV)
clk insertion delay / skew at SS           220 / 30 ps              220 / 26 ps
Placed instances, utilization              35,631, 58.3%            36,345, 58.6%
SLVT share of instances                    1.3%                     2.7%
Withdrawn-cell instances                   16,795                   16,922
=========================================  =======================  =======================

2. Causes and Fixes
===================

The router's markers and the LVS shorts sat at the queue macros' pin edges.
The macro's abstract leaves M4 open in the outer 0.1 um of that edge, and its
own M4 supply bars start 48 nm inside it, so the vias that the router dropped
onto the pins crowded the bars. Moving one macro pair by 18 nm, less than an
M5 track, took its edge from 346 markers to 2, which ruled out the supply
straps as the cause. A V4 obstruction over each pin strip now makes the
router reach those pins on M4 (commit a2d9af2).

The M6 width and V7 enclosure markers sat on the stacked vias from the M5
straps to the M8 straps. Eight rows of cuts under the 0.96 um M8 strap left
an M6 pad 0.85 um tall, past the 0.64 um that M6 allows. The stacks are now
held to five rows. That raised the estimated IR drop to 2.7%, so M8 repeats
at the M6 pitch, which brought it to 1.77%.

``buffer_ports`` after global placement gave each port its own buffer. The
first sign-off run after it found 11 pins at SS up to 4 ps past the 320 ps
slew limit, all at inputs of buffers that setup repair had added after the
margin repair on global routes:

.. code-block:: text

   fail slew/func/SS: 11 pins over; worst rebuffer55/A 0.3242 ns (at most 0.32)

The margin repair now also runs after setup and hold repair (commit c04622f).

3. Not Checked
==============

The DRC check samples 36 of the die's 176 windows, as the sign-off command
does for a die of this size. On the layout of commit a2d9af2 two more random
draws of 36 windows were clean. No run covered the whole die at once.
