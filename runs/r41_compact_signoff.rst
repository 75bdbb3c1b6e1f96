.. ----------------------------------------------------------------------
.. r41_compact_signoff.rst
.. Sign-off of dwu_q256_compact
.. ----------------------------------------------------------------------

==================================
R41 Sign-off of dwu_q256_compact
==================================

1. Run
======

``make finish LEVEL=dwu_q256_compact`` built the level again with the tree
stage of commit 386c533, which keeps a macro clock gate's move up the tree
only where it brings the gate's macros nearer the registers' mean (R40),
with 8 layout threads. Placement and its figures were those of R40, since
the stages before the tree were unchanged. ``signoff run
signoff/dwu_q256_compact.toml -j 8 --record`` judged the finished database
in 19 min, and every own check of the level then ran on it, each bad case
failing as it must. A second DRC draw (``--only drc --seed 2``) and the
power over the bench's steady window (``signoff/dwu_q256_compact_steady.toml``
with only the power check) ran on the same database.

2. Clock Tree
=============

Four queue gates and store gate 0 moved up one level and kept the move.
Store gates 2 and 3 stayed, because one level up would have put their
macros 46 ps before the mean against 20 ps after it.

.. code-block:: text

   cts: round 0, gate u_dwu.u_store.g_bank_gate\[2\].u_gate.u_cell stays, its macros at 248.9 ps
        against 228.7 ps, 189.8 ps one level up against 229.5 ps
   cts: gate u_dwu.u_defer_queue.g_port_gate\[1\].u_read_gate.u_cell, macros at 232.6 ps, mean 228.7 ps
   repair: setup 10.5 ps at SS, hold 8.3 ps at FF (flow's own timing after repair)

On the finished database the clock report gives the gated queue pins at
217.4 to 222.9 ps at SS and the store pins at 208.7 to 235.8 ps, against a
mean of 220.9 ps over the 9,314 sinks of ``clk``.

3. Verdict and Figures
======================

.. code-block:: text

   PASS  slack        48 of 48 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 1020 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS dwu_q256_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  0.010691 ns, cr_entry[4] to u_dwu.u_defer_queue.g_macro[4].u_sram.u_macro/raddr_in[3]
   hold/func/FF   0.008036 ns, u_dwu.u_hazard.g_entry[174].cand_q[1]$_SDFF_PP0_/QN to ...g_entry[167].addr_q[7]$_SDFF_PP0_/SI
   goals          die_area_um2 19411 (at most 19500), power_mw 79.92 (at most 100)
   drc --seed 2   PASS, the deck ran on 41 of the die's 204 windows

===========================  ========================  ===========================
Figure                       R40                       R41
===========================  ========================  ===========================
Setup slack, SS / TT / FF    -7.2 / +95.1 / +149.9     +10.7 / +114.2 / +170.3 ps
Hold slack, SS / TT / FF     +24.2 / +15.2 / +8.6      +23.6 / +14.7 / +8.0 ps
Power, whole run             79.80 mW                  79.92 mW
Power, steady window         not run                   95.66 mW (own run)
Static IR drop, worst rail   0.74%                     0.75%
Utilization                  69.8%                     70.2%
Placed instances             47,006                    47,527
Wire length                  376,211 um                380,592 um
Tag array region, finished   79.8% dense, 25.4% used   80.2% dense, 25.4% used
Sign-off                     FAIL (slack)              PASS
===========================  ========================  ===========================

The tag array region's density is the region report's, cell area over
free area, and its use of tracks is that of a trial global route of the
finished netlist. The own checks gave: clock report within 350 and 80 ps
at SS, TT and FF (238.3 / 32.7 ps at SS); design report with no withdrawn
cell and no SLVT sequential in any stage, 70.2% and 2.7% SLVT at the end;
scan shift through the 12 chains; four-state reset on the RTL, the
synthesized and the routed netlist; layout check (start 65.1%, 67.6%
placed); equivalence of the synthesized and placed netlists with the RTL;
spare cells 455 within 16.9 um; 543 signal pins equal to ``dwu_q256`` by
edge, order, layer, shape and direction; gate access over 36 runs; gate
duty within 1.0 point of the table, with both mutant bad cases failing; IR
by group within 2.5% (worst 0.75%, the tag-array cells 0.50%); power split
equal to the sign-off groups; hand-off check under the cell name
``dwu_q256_compact``.

4. Not Checked
==============

The lockstep comparison was not run at the level, whose RTL differs from
that of ``dwu_q256_lp`` only in the top's name. The worst setup path keeps
10.7 ps and passes a hold buffer of 46 ps on the queue read address
(specification, Section 22.6); no attempt was made to move that buffer.
Power and IR figures rest on the macros' typical-only views and are
estimates.
