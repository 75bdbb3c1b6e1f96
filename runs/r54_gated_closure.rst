.. ----------------------------------------------------------------------
.. r54_gated_closure.rst
.. Setup closure of the gated levels after the commit order
.. ----------------------------------------------------------------------

===============================================
R54 Setup Closure of the Gated Levels
===============================================

1. Cause
========

In R53 ``dwu_q256_lp`` and ``dwu_q256_3buf`` missed setup at SS by 2.8 and
7.2 ps, on registers that ``cr_entry`` reaches through the entry compare.
The repair stage's log showed why its setup repair changed nothing:

.. code-block:: text

   final |  0 |  0 |  0 |  0 |  0 | +0.0% | -21.208 | -454.7 | 53 | u_dwu.u_defer_queue.g_macro\[0\].u_sram.u_macro/raddr_in[3]
   [WARNING RSZ-0062] Unable to repair all setup violations.

The repair stalled on the queue macros' read addresses, which only the read
clock swap that follows it mends. The late registers behind ``cr_entry``
already took their clocks at the band of 45 ps after the mean (the entry
counter of ``dwu_q256_3buf`` at 44.2 ps, against sign-off's limit of 50 ps
for port registers), so their clocks could not be slowed further, and the
paths began with an entry compare mapped into XOR2, OR4 and OR5 cells
(97 ps at SS).

2. Changes
==========

Each change is a commit of its own (Specification, Section 30.2).

- c50d6d1: where the repair stage swaps a read clock, it repairs setup and
  hold once more. On the routed databases of R53 this took
  ``dwu_q256_lp`` from -0.8 to +3.1 ps and ``dwu_q256_3buf`` from -5.8 to
  -2.8 ps on the flow's extraction. An area price of 20 for the repair,
  tried with it, changed nothing and was not kept.
- a549f1e: ``dwu_q256_3buf`` takes a spare-cell grid of 8 x 5 clusters,
  which closes its spare-cell distance (20.04 um in R53).
- a8bc9d8: both levels are synthesized with the combiner result inputs
  timed at 630 ps, as the speed grade is. A trial of ``dwu_q256_3buf``
  finished its repair stage at +10.4 ps setup at SS, where the build of
  a549f1e finished at -10.4 ps.
- 3a9e6f8: the first sign-off run of ``dwu_q256_lp`` on a8bc9d8 passed
  slack at +18.6 ps but failed the clock check, with two entry-counter
  registers 54.2 ps after the mean. Their leaf buffers, added by the
  clock-tree stage on the placed estimate, now take their SLVT twin or go
  at the repair stage where a register lies more than 48 ps after the mean.
  At ``dwu_q256_lp`` the buffer of ``granted_count[8]`` was removed and that
  of ``granted_count[5]`` took BUFx4_SL.

The lockstep table of ``dwu_q256_3buf`` follows the commit order's new
phases (df6b71e): core_reset, core_reset-5 and pk_stall-3 now first differ
where the store read of ``dwu_q256_lp`` is held by its trailing load or
clear write on its bank, a probe of the tile port found each clash with the
port's state and inputs equal on both sides before it, and pk_stall-5 is
now equal in every clock.

3. Build and Sign-off
=====================

The release clone of R53 beside the project folder was moved to each commit
and ran ``make finish LEVEL=dwu_q256_lp`` and ``LEVEL=dwu_q256_3buf`` with 8
layout threads (5 to 8 minutes a level), then ``signoff run
signoff/LEVEL.toml -j 5 --record`` and the level's ``make own-checks`` list.
``dwu_q256_3buf`` was signed off at cb82569, and its build at 3a9e6f8 gave
the same finished database byte for byte. ``dwu_q256_lp`` was signed off at
3a9e6f8.

A second clean clone, with an empty build folder, built ``dwu_q256`` and
``dwu`` at cb82569, and ``dwu_eco`` and the repair stage of ``dwu_q256``
again at 3a9e6f8. Each gave the finished database of R53 byte for byte, so
the sign-off of R53 stands for these levels and for ``dwu_q256_eco``, which
only reads the finished database of ``dwu_q256``.

.. code-block:: text

   SIGNOFF PASS dwu_q256_lp: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dwu_q256_3buf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup/func/SS 0.014565 ns, cr_entry[2] to u_dwu.u_commit.granted_count[8]          (dwu_q256_lp)
   setup/func/SS 0.004453 ns, cr_entry[3] to u_dwu.u_defer_queue.g_macro[4] raddr_in[0] (dwu_q256_3buf)
   port_skew/func/SS/clk 0.046586 ns (at most 0.05), granted_count[5]               (dwu_q256_lp)
   port_skew/func/SS/clk 0.044122 ns (at most 0.05), granted_count[8]               (dwu_q256_3buf)

4. Figures
==========

The table gives the sign-off and own-report figures of ``dwu_q256_lp``
(lp) and ``dwu_q256_3buf`` (3buf) against R53.

=========================  =============  =============  =============  =============
Figure                     lp, R53        lp, R54        3buf, R53      3buf, R54
=========================  =============  =============  =============  =============
Setup slack, SS            -2.8 ps        +14.6 ps       -7.2 ps        +4.5 ps
Hold slack, worst          +9.0 ps        +9.1 ps        +6.5 ps        +8.5 ps
Power on the workload      83.9 mW        83.6 mW        92.9 mW        93.2 mW
Mutants, all / control     27 / 18        27 / 18        27 / 18        27 / 18
Insertion / skew of clk    283 / 56 ps    285 / 63 ps    278 / 71 ps    284 / 68 ps
Port registers, from mean  n/a            46.6 ps        47.1 ps        44.1 ps
Utilization                74.4%          74.1%          72.2%          72.2%
SLVT share                 10.2%          8.9%           11.1%          11.8%
Spare cells, distance      455, 18.50 um  455, 18.01 um  455, 20.04 um  520, 18.25 um
IR drop, worst rail        n/a            1.13%          n/a            0.79%
Mixed-stream rate          1000           1000           1000           1000
=========================  =============  =============  =============  =============

Insertion is the latest clock pin at SS from the own clock report.

5. Own Checks
=============

All 30 own checks of ``dwu_q256_lp`` passed at 3a9e6f8, each bad case
failing as it must, and all 35 of ``dwu_q256_3buf`` passed at cb82569,
among them the spare-cell check (18.25 um), the lockstep with
``dwu_q256_lp`` (17 runs equal and 19 first differing at an allowed port)
and its bad case. The 11 own checks of ``dwu_q256_3buf`` that had not run
when R53 was recorded ran later on R53's database and passed.

6. Speed Grade Trial
====================

A scratch copy of the grade's patches, not committed, moved the head's
view, the per-bank slot counts, the in-place update and the searches onto
flops, and took the grade from -205.6 to -88.0 ps at global route at
833 ps, with its bench and its lockstep with ``dwu_q256_eco`` passing, for
3.5% more cells. Registering the result a clock earlier lowered mixed
streams to 970 quads per kiloclock at 249 clocks and was dropped. The read
address that a direct release selects stays the worst path (-88.1 ps): with
one read port per bank, matching ``dwu_q256_eco`` in every clock needs that
select after the entry compare, which the trial estimates at about 190 ps
where about 150 ps are left. The grade is not laid out.

7. Left Open
============

- The speed grade and the compact level are not laid out with the write
  hold and the commit order (``tb/pending``).
- The hand-off check of ``dwu_eco`` fails on the frozen block's timing model
  of ``tp_st_ready``, which the router's model writer makes 9.9 ps
  optimistic at SS by leaving out a full adder's CON to SN arc (Flow tools,
  Section 6).
- The setup margin of ``dwu_q256_3buf`` at SS is 4.5 ps, on a queue read
  address.
