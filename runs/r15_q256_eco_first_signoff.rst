.. ----------------------------------------------------------------------
.. r15_q256_eco_first_signoff.rst
.. First sign-off of the functional ECO without spare cells
.. ----------------------------------------------------------------------

============================================
R15 First Sign-off of dwu_q256_eco
============================================

1. Run
======

At commit 1ceaa3a the ECO chain ran from the finished database of
``dwu_q256``, which make rebuilt byte for byte equal to release 1.1 (DEF
84eaf2301e8f), with 8 layout threads. The spare stage was a pass-through at
the time, since its script was not yet merged, so this run judges the
identifier patch and the repair alone. ``signoff run
signoff/dwu_q256_eco.toml -j 8`` took 23 minutes.

The comparison of the synthesized netlists showed the change confined to
one register:

.. code-block:: text

   rest: EQUIVALENT, exit code 0, 22180 compare points with 1 register inputs cut
   u_dwu.u_ring.rg_out_data[4]: NOT-EQUIVALENT, exit code 1, first difference u_dwu.u_ring.rg_out_data[4]
   PASS the netlists differ at the 1 declared registers and are equal at every other of 22180 compare points

The reference netlist was synthesized again in full, and its gates and
nets are numbered anew (38,929 cells against 38,928, SLVT share 2.4%
against 3.8%), so its cone of ``rg_out_data[4]`` could not be copied by
name. The patch stage simulated both netlists on shared register and port
leaves and found that one OR2 of the register's present data net and an
existing term ``_23854_`` gives the reference's function, where the copied
cone would have taken 12 cells. No gate was left dead.

.. code-block:: text

   register u_dwu.u_ring.rg_out_data[4]: data net _23624_, joined with one gate, 1 cells added, 0 removed (joined: 1, cone: 12 cells)
     add eco_id_0 OR2x2_ASAP7_75t_R A=_23624_ B=_23854_ Y=eco_id_net0

2. Repair
=========

A first repair trial padded every hold end near the 8 ps margin and took
1,043 buffers, and SS setup fell from +5.7 to +3.1 ps in the stage's own
extraction. The repair now pads only the ends that miss the margin (six
buffers) and swaps threshold voltages in place along the late paths, each
swap kept only if the hold through the cell stays above 8 ps.

3. Sign-off
===========

Every check passed but record, because the level had no row yet in
``runs/signoff.csv``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 384 s
   PASS  equiv        6 of 6 items passed, 466 s
   PASS  rtl          6 of 6 items passed, 658 s
   PASS  gatesim      24 of 24 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1340 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dwu_q256_eco (not signed off): 29 passed; failed: record

Setup slack was +28.0 / +121.2 / +174.2 ps and hold slack +24.5 / +13.8 /
+7.6 ps at SS / TT / FF, with 7 cells added, 4 resized, none moved or removed
and 18 nets routed again.
