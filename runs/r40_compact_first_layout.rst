.. ----------------------------------------------------------------------
.. r40_compact_first_layout.rst
.. First layout of dwu_q256_compact
.. ----------------------------------------------------------------------

=======================================
R40 First Layout of dwu_q256_compact
=======================================

1. Run
======

``make finish LEVEL=dwu_q256_compact`` built the level from its RTL at
commit 1546bad with 8 layout threads, in the outline of 408 rows by 3,060
sites and with the floorplan of ``dwu_q256`` scaled to it (Section 22.3 of
the specification): store columns with the 20 um east channel and the
15 um channel between them, two queue rows of two back-to-back pairs with
the 17.5 um pin channel and 22.7 um of logic on each side, the grade's
queue-band grid and a placer density of 0.80. ``make region-report`` read
the placed, clock-tree and finished databases, and ``signoff run
signoff/dwu_q256_compact.toml -j 8`` judged the finished one. Placement to
the finished database took 3 min 40 s.

2. Placement and Global Route
=============================

The placed cells fill 74.4% of the free area below the queue band, where
the tag array stands, against 53.7% at ``dwu_q256_lp`` (R39). A trial
global route found no overflow, and the region used 25.0% of the tracks
that blockages leave, against 19.5% at ``dwu_q256_lp``.

.. code-block:: text

     region                 area um2   keep-out   free um2  cells um2     taps  instances  density
     below_queue              3948.1      134.8     3813.4     2838.1     16.8      16705    74.4%
     core                    18202.8     6919.8    11283.0     7163.7    111.5      47287    63.5%
     below_queue          188275     752837   25.0%      0    242
   region_report: PASS, dwu_q256_compact at place: tag array region 74.4% dense, 25.0% of its routing
   resource used, 0 endpoints under 0 ps, worst 52.1 ps

No endpoint was under 0 ps at placement, and the worst class was
``cr_entry`` to ``u_hazard`` at +52.1 ps, against +52.9 ps at R35.

3. Clock Tree and Sign-off
==========================

The tree stage of ``dwu_q256_lp`` hangs each macro clock gate one level
above the nearest leaf and moves it up while its macros are more than
10 ps after the registers' mean. In this core one level is worth about
50 ps. The gates started 11 to 48 ps late, and each move left the macros
35 to 47 ps early. Queue read bank 1 ended at 194.6 ps against a mean of
240.5 ps, and after routing it captured at 166.8 ps, 78 ps before the mean
of 245.2 ps, from which the port budget of ``cr_entry`` counts.

.. code-block:: text

   cts: gate u_dwu.u_defer_queue.g_port_gate\[1\].u_read_gate.u_cell, macros at 194.6 ps, mean 240.5 ps
   cts: gate u_dwu.u_store.g_bank_gate\[3\].u_gate.u_cell, macros at 193.0 ps, mean 240.5 ps
   fail setup/func/SS: -0.007157 ns (at least 0), cr_entry[3] to u_dwu.u_defer_queue.g_macro[4].u_sram.u_macro/ren_in;
        4 of 20905 endpoints miss, by 0.02681 ns in all
   SIGNOFF FAIL dwu_q256_compact (not signed off): 27 passed; failed: slack, record

The flow's own timing after repair was -1.5 ps at SS, on the same path.
Every other check passed; the record check failed only because the level
had no recorded row yet.

===========================  ========================  ===========================
Figure                       ``dwu_q256_lp`` (R35)     ``dwu_q256_compact`` (R40)
===========================  ========================  ===========================
Die area                     23,175 um2                19,411 um2
Setup slack, SS / TT / FF    +25.9 / +121.6 / +169.6   -7.2 / +95.1 / +149.9 ps
Hold slack, SS / TT / FF     +20.0 / +13.3 / +7.4      +24.2 / +15.2 / +8.6 ps
clk arrival / skew, SS (1)   226 / 23 ps               234 / 40 ps
Power on the workload        80.16 mW                  79.80 mW
Static IR drop, worst rail   1.12%                     0.74%
Utilization                  58.5%                     69.8%
Wire length                  396,766 um                376,211 um
Router violations, DRC, LVS  0, pass, pass             0, pass, pass
===========================  ========================  ===========================

(1) The sign-off command's figures, from the registers, which leave out
the macro pins; ``make clock-report`` gives every sink.

4. Cause and Fix
================

The miss is the capture clock of the gated queue read pins, not the data
path, which is that of R35. The fix keeps a gate's move only where it
brings its macros nearer the mean (commit 386c533), at this level only.
In a trial with 6 layout threads the gated pins then came 8 ps before to
20 ps after the mean, and the flow's setup after repair rose to +10.5 ps.
The outline, the floorplan and the placer settings were left as they were,
since the placement and global route showed no congestion and no late
endpoint. R41 is the layout with the fix.
