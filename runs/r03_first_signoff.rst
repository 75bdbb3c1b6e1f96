.. ----------------------------------------------------------------------
.. r03_first_signoff.rst
.. First full sign-off run of the routed DWU
.. ----------------------------------------------------------------------

=================================
R03 First Full Sign-off Run
=================================

1. Run
======

``make signoff`` ran on a clean checkout of commit 0842a31 with 4 layout
threads and 4 sign-off cores: synthesis to GDS, then every check of the
sign-off configuration and the own checks. The flow took about 4 minutes to
GDS and the sign-off command about 32 minutes.

The verdict was SIGNOFF FAIL, with 22 checks passed and six failed: routing,
drc, lvs, electrical, sdc and record. Lock, frozen, antenna, rebuilt, levels
and faults had nothing to judge on that checkout.

The table below gives the main figures of the run.

====================================  ===============================
Figure                                Value
====================================  ===============================
Placed instances                      35,631
Utilization                           58.3%
Setup slack, func, SS / TT / FF       +14.5 / +120.4 / +174.1 ps
Hold slack, both modes, SS / TT / FF  +26.2 / +11.0 / +3.0 ps
clk insertion delay, SS / TT / FF     219.5 / 162.4 / 130.3 ps
clk skew, SS / TT / FF                30.0 / 23.1 / 19.3 ps
Power on the workload, TT             86.0 mW (macros 72.7 mW)
Static IR drop                        2.15% (15.1 mV)
SLVT share of instances               1.3%
Withdrawn-cell instances              16,795
Router violations                     502
DRC markers beyond a stock block      154
LVS shorts                            8
====================================  ===============================

The bench, coverage (100% of lines, 99.7% of branches), mutants (28 of 30,
20 of 20), gate-level simulation, equivalence, rtl, crossings, structure,
macros, grid, power, IR, corners, parasitics, slack, clocks, constrained and
exceptions passed. The own checks passed: insertion delay and skew, SLVT
share, the scan shift of the final netlist, the four-state reset and the
kit-update list, each with its bad case failing.

2. Failures and Causes
======================

``sdc`` failed on the shift mode's 10 ns bounds between the two clocks:

.. code-block:: text

   fail limits/shift: set_max_delay: 10 (at most 1)

The locked limits cap every maximum delay at 1 ns, and no 1 ns bound lets
``scan_en`` keep its 4 ns budget to ring registers. The tester drives both
clocks from one source while it shifts, so the shift SDC now times them
together with no exception (commit e5fb5aa). On the same layout that change
leaves 40 shift-mode hold misses on ring-to-core paths, by 60 ps at most,
which the flow's hold repair in shift mode takes up on the next layout.

``routing``, ``drc`` and ``lvs`` failed at the queue macros' pin edges, where
an M5 supply strap pair stands 0.47 um from the pins, and at the stacked
supply vias from M5 to M8:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 188 ... VDD and _07925_ at 54.061 72.036 um
   fail rule/M6.W.2: 125 of 'Max. vertical width of M6 : 640nm' at (83.46, 79.96)
   fail shorts: 8 shorts: VDD to VSS to _07872_ to _07923_ ...

``electrical`` failed ``port_buffers``: 114 ports meet logic without a
buffer. ``record`` failed because ``runs/signoff.csv`` did not exist yet.

3. Not Checked
==============

The lock was not compared on this checkout, which lacked the locked files'
source folder; continuous integration compares it on every landing.
