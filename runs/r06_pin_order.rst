.. ----------------------------------------------------------------------
.. r06_pin_order.rst
.. Frozen block rebuilt on the committed pin order
.. ----------------------------------------------------------------------

======================================
R06 Frozen Block on the Pin Order
======================================

1. Run
======

The frozen block was rebuilt from RTL to GDS with 8 layout threads at
commit 0f5d334, which places every pin from ``flow/dwu_pins.txt``
(DWU Specification, Section 8.1). ``make signoff SIGNOFF_FLAGS=--record``
then ran the sign-off command with 8 cores and wrote the level's figures
to ``runs/signoff.csv``. Its routed database is the start of the
kit-update ECO (R09).

The pin order moved the worst setup path by up to 25 ps in trial builds,
because the combiner's result entry drives the read address of all four
queue macros and the commit's head pointer within the clock. The first
order gave +8.9 ps. It drew the pass/kill FIFO north-west and left the
result logic 14 um from the queue address pins, so the pass/kill pins were
lowered and the ring was moved under the store columns. A trial with the
hold margin of the clock tree and routing stages raised from 4 to 8 ps gave
+5.5 ps of setup and +4.2 ps of shift hold at FF, so the margin stayed at
4 ps.

2. Sign-off
===========

The command failed one check:

.. code-block:: text

   FAIL  crossings    9 of 11 items passed, 548 s
           fail qualified/u_ring.update_data: in mode shift, scan_out[11] takes u_ring.update_data
           with no select, enable or clock gate that follows from a listed synchroniser out of rg_clk
           fail other/u_ring.rg_out_data: u_ring.rg_out_data, scan_out: matches no crossing ...
   SIGNOFF FAIL dwu (not signed off): 27 passed; failed: crossings

Scan chains are stitched by location, and with the scan pins moved, chain
11 now ends on ``u_ring.update_data[20]`` instead of ``u_ring.rg_out_data``.
The shift-mode entry of that crossing named the old last register. It now
names ``u_ring.update_data`` with the same reason, and
``signoff run signoff/dwu.toml --only crossings`` passed 11 of 11 items.
Every other check passed, and the own checks passed with each bad case
failing as it must. A whole run with the release bars at commit b76b2ba, on
the same database, then gave:

.. code-block:: text

   PASS  crossings    11 of 11 items passed, 296 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS dwu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Figures
==========

The table below compares the rebuild with R05.

==========================================  ===============  ===============
Figure                                      R05              R06
==========================================  ===============  ===============
Placed instances                            36,345           36,703
Utilization                                 58.6%            58.8%
Setup slack, func, SS / TT / FF             +30.9 / +130.7   +30.1 / +130.9
                                            / +180.9 ps      / +181.4 ps
Hold slack, func, SS / TT / FF              +22.2 / +12.6    +21.5 / +12.8
                                            / +6.1 ps        / +6.0 ps
Hold slack, shift, TT / FF                  +12.6 / +6.1 ps  +8.7 / +1.6 ps
Insertion delay and skew of clk, SS         220 / 26 ps      232 / 44 ps
Insertion delay and skew of clk, FF         130 / 16 ps      136 / 22 ps
Static IR drop                              1.76%            1.76%
Power on the workload                       86.3 mW          86.1 mW
Wire length                                 295,188 um       310,078 um
Withdrawn-cell instances                    16,922           17,074
==========================================  ===============  ===============

4. Worst Paths
==============

``scripts/worst_paths.py`` printed the worst setup path at SS and the worst
hold path at FF of each mode from the sign-off's timing reports. The ECO's
record compares its paths with these.

.. code-block:: text

   func setup SS slack +30.1 ps
     from cr_entry[5] (input port clocked by clk)
     to   u_hazard.head[4]$_SDFF_PP0_
         12.9    783.5  v cr_entry[5] (in)
         22.1    805.7  v input5421/Y (BUFx6f_ASAP7_75t_SL)
         43.3    849.0  v hold7974/Y (BUFx4_ASAP7_75t_R)
         10.6    859.6  ^ _29210_/Y (INVx3_ASAP7_75t_SL)
          9.7    869.3  v _29211_/Y (OAI22x1_ASAP7_75t_SL)
     ... 9 more cells
   func hold FF slack +6.0 ps
     from u_hold_queue.slot[5][1]$_DFFE_PP_
     to   u_hold_queue.slot[4][28]$_DFFE_PP_
          0.3    108.5  ^ u_hold_queue.slot[5][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         30.7    139.3  v u_hold_queue.slot[5][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
          0.1    139.3  v u_hold_queue.slot[4][28]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
   shift setup SS slack +1608.6 ps
     from rst_n (input port clocked by clk)
     to   pk_valid
   shift hold FF slack +1.6 ps
     from scan_in[0] (input port clocked by clk)
     to   u_hold_queue.slot[0][149]$_DFFE_PP_
          5.8    116.8  v scan_in[0] (in)
         16.6    133.4  v input5599/Y (BUFx2_ASAP7_75t_R)
         13.9    147.3  v hold8145/Y (BUFx2_ASAP7_75t_R)
          0.0    147.3  v u_hold_queue.slot[0][149]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)

5. Not Checked
==============

The shift-mode hold at FF is +1.6 ps on the path from ``scan_in[0]`` to the
head of chain 0, whose pin is now 40 um from that flop. It is met, but it
leaves little for the chip's own wire to the pin, and the ECO repairs it
with its larger hold margin. The DRC check samples the die as in R05.
