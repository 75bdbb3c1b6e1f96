.. ----------------------------------------------------------------------
.. r53_commit_order.rst
.. Commit order by quad age: bench, model, layout and sign-off
.. ----------------------------------------------------------------------

===============================================
R53 Commit Order by Quad Age
===============================================

1. Bench and Model
==================

The bench runs below were made on scratch copies of the tree while the
change of Specification, Section 30, was built, each with the round_trip run
at 128 entries (top ``dwu``) and at 256 entries (top ``dwu_q256``). A trace
module, bound in the scratch copies only and not committed, printed the write
slots at each hazard hit and the store banks left free.

The trace of the RTL of commit 88da626 at 249 clocks, kinds drawn per quad,
found 16 hazard replays in 2,048 quads, each on a write slot whose write had
waited two to four clocks. In 2,079 clocks each bank was left free about 90
times while a write for it waited in a slot or in the queue. The steps below
were judged by the mixed phases at 249 clocks (per quad, blocks of 32,
layers), in quads per kiloclock.

===============================================================  ==================
Step                                                             249 clocks
===============================================================  ==================
RTL of 88da626                                                   984, 984, 995
Slots ranked by quad age, scanned writes behind the head's       985 to 992, 995
Hold also on the bank of the head's due write                    991, 992, 997
Head's due write made the front as it enters its slot            992, 993, 997
Due bank for any head entry                                      992, 995, 1000
Successor not due while the scan sends it                        995, 995, 1000
Scanned writes ranked by distance from the head                  994, 998, 1000
Scanned entry never due for itself                               999, 999, 1000
Urgency not counted while held back by a due write               1000, 1000, 1000
===============================================================  ==================

A variant with one front slot per parity and a commit port per parity gave
992, 997 and 997 and added 5% of area at ``dwu_q256``; its trial layout
missed setup by 58 ps at global route, so it was not kept.

The mixed and layered case sets were then generated again with the overdraw
bound lowered by 0, 1, 2, 3, 4, 5, 9, 49, 99 and 185 clocks at 256 entries and
by 0, 1, 27, 63 and 100 at 128, each with the generator's seeds and with a
second seed: every mixed phase held 1000 at every round trip from 64 to 249
at 256 entries and from 27 to 127 at 128, and every run passed. The case
files of these sweeps were not committed.

The frozen RTL (commit 3c268ed) passes the twelve runs at both depths; the
round_trip run gives ``mixed_quads_per_kiloclock`` 1000 at both depths, also
with the new layered streams on 128 and 64 quads (121 and 57 clocks) and the
word-pair segment of the write_order set. The RTL of 88da626 fails the new
bench: 984 at 256 entries, and 953 on the quarter-tile stream and 970 on the
half-tile stream at 128 entries.

The pipeline model with the new hold rule passed with 3,550,450 states in
320 s on four threads, and the alternatives of the hold, the place, the held
write at TS and the late hit each gave its counterexample (Protocol Models,
Section 6). The sign-off command's mutant check of ``dwu``, run alone on the
candidate, first caught 23 and then 25 of 30; the half-tile and quarter-tile
streams and the word-pair segment brought it to 26 of 30 and 17 of 20.

2. Layout and Sign-off
======================

A clone of commit 15411b7 beside the project folder, with an empty build
folder and an empty home folder, ran ``make kit-update`` and ``make -k -j 2
level-dwu level-dwu_q256`` with 8 layout threads (36 minutes), then
``signoff run signoff/LEVEL.toml -j 5 --record`` in three chains of levels,
each level's ``make own-checks`` list after its sign-off run. Commit 15411b7
gives ``dwu_q256_3buf`` the late input buffers (Specification, Section 30.2);
an earlier build of 4ead059 stopped its route at -63.8 ps.

That run found three items, each mended by a commit of its own, and the clone
was moved to each in turn:

- ``dwu`` failed sign-off crossings in shift mode, because scan chain 11 of
  the new netlist ends on ``u_ring.rg_out_data``. Commit c23f3ff names it
  in the crossing entries of ``dwu`` and ``dwu_eco``, and names
  ``u_dwu.u_ring.update_data`` at ``dwu_q256_3buf``, whose chain ends there
  now. ``dwu`` and ``dwu_eco`` were signed off again on the same databases.
- ``dwu_q256_lp`` failed slack by 7.3 ps from ``cr_entry`` to the queue
  macros' read address, and ``dwu_q256_3buf`` finished at -21.2 ps on the
  same paths: the gated read clocks reach the macros about 35 ps before the
  registers' mean. Commit c23f3ff swaps each such read clock's pin buffer for
  a slower RVT buffer in the repair stage (all eight to BUFx8_R at both
  levels, read setup -24.0 to +1.0 ps and better at the three-buffer level).
- At c23f3ff the two gated levels missed sign-off slack by 7.1 and 7.2 ps on
  registers behind ``cr_entry``, where the flow read -3.6 and +2.9 ps.
  Commit da8580c lets their repair stage use BUFx3_R and BUFx2_R for a late
  register's clock after the RVT twin. Both levels' repair and finish stages
  were run again at da8580c and signed off again.

The repair and finish stages of ``dwu_q256`` were run again at da8580c in a
copy of its build folder, and gave the same finished database byte for byte,
so its sign-off of 15411b7 and that of ``dwu_q256_eco`` stand for da8580c.
The other levels' inputs do not change between 15411b7 and da8580c.

CI ran on clean clones beside the run and failed at 4ead059 and 15411b7 on
the layout check's starting utilization of ``dwu_q256_3buf`` and, at
4ead059, on that level's placed equivalence (Specification, Section 30.2);
it passed at 54711e0 in 18 minutes.

3. Verdicts
===========

The sign-off runs gave:

.. code-block:: text

   SIGNOFF PASS dwu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dwu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dwu_q256: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dwu_q256_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   FAIL  slack  dwu_q256_lp: setup/func/SS -0.002776 ns, cr_entry[2] to u_dwu.u_hazard.head[6]; 2 of 25204 endpoints miss
   FAIL  slack  dwu_q256_3buf: setup/func/SS -0.007215 ns, cr_entry[1] to u_dwu.u_commit.granted_count[6]; 15 of 26117 endpoints miss

``dwu`` and ``dwu_eco`` were judged at c23f3ff, ``dwu_q256`` and
``dwu_q256_eco`` at 15411b7, and the two gated levels at da8580c. At
15411b7, before the read clock swap, ``dwu_q256_lp`` missed slack by 7.3 ps
and its other checks passed.

The speed grade and the compact level stop at global route as in R52:

.. code-block:: text

   route: worst setup slack at global route -205.6 ps             (dwu_q256_1g2)
   route: global route overflows (GRT-0116)                       (dwu_q256_compact)

4. Figures
==========

The table gives the sign-off figures of the six levels laid out.

=======================  ========  ===========  ============  ================  ===============  =================
Figure                   ``dwu``   ``dwu_eco``  ``dwu_q256``  ``dwu_q256_eco``  ``dwu_q256_lp``  ``dwu_q256_3buf``
=======================  ========  ===========  ============  ================  ===============  =================
Setup slack, worst       +27.5 ps  +22.8 ps     +15.2 ps      +22.4 ps          -2.8 ps          -7.2 ps
Hold slack, worst        +7.6 ps   +10.7 ps     +9.0 ps       +9.0 ps           +9.0 ps          +6.5 ps
Power on the workload    89.2 mW   91.1 mW      126.9 mW      126.9 mW          83.9 mW          92.9 mW
Mutants, all / control   26 / 17   26 / 17      28 / 18       28 / 18           27 / 18          27 / 18
Mixed-stream rate        1000      1000         1000          1000              1000             1000
=======================  ========  ===========  ============  ================  ===============  =================

The own clock and design reports gave these figures at SS.

=======================  ========  ===========  ============  ================  ===============  =================
Figure                   ``dwu``   ``dwu_eco``  ``dwu_q256``  ``dwu_q256_eco``  ``dwu_q256_lp``  ``dwu_q256_3buf``
=======================  ========  ===========  ============  ================  ===============  =================
Insertion delay          226 ps    245 ps       284 ps        284 ps            283 ps           278 ps
Skew                     28 ps     44 ps        67 ps         67 ps             56 ps            71 ps
Utilization              70.2%     82.8%        74.2%         74.4%             74.4%            72.2%
SLVT share               7.9%      13.2%        10.6%         10.6%             10.2%            11.1%
=======================  ========  ===========  ============  ================  ===============  =================

5. Own Checks
=============

Every own check of ``dwu``, ``dwu_q256`` and ``dwu_q256_eco`` passed, each
with its bad case, and every own check of ``dwu_eco`` but the hand-off
check: the timing model of ``dwu`` gives the setup of ``tp_st_ready`` 9.9,
7.0 and 6.0 ps below its timed value at SS, TT and FF, against the check's
5 ps. The own checks of ``dwu_q256_lp`` and ``dwu_q256_3buf`` ran at da8580c
after their sign-off runs. All 29 of ``dwu_q256_lp`` passed. Of the 35 of
``dwu_q256_3buf``, 24 had run at the time of this record: 21 passed, and
three failed:

- ``spare-check``: the greatest distance from a site to its spare cluster is
  20.04 um, against the limit of 20.0 um.
- ``lockstep`` against the bench copy of ``dwu_q256_lp``: on the two-buffer
  runs the three-buffer level raises ``tp_st_valid`` earlier (random,
  pk_stall, tiles and core_reset runs), while the level's own bench passes
  every run. With the commit order, a tile's store on this level starts at
  a different clock than at the two-buffer levels.
- ``lockstep-bad``, which fails for the same reason before it reaches the
  port that its bad copy changes.

The own checks of the speed grade and the compact level were not run, since
neither level has a finished database.

6. Left Open
============

- Setup at SS of ``dwu_q256_lp`` (-2.8 ps) and ``dwu_q256_3buf`` (-7.2 ps),
  listed in ``tb/pending``. At the three-buffer level the entry counter,
  which takes no late clock buffer at the clock tree, is among the misses.
- The speed grade and the compact level are not laid out with the write
  hold and the commit order: the grade misses setup by 205.6 ps at global
  route, and the compact level's spare cells find no free site.
- The hand-off check of ``dwu_eco``.
- The spare-cell distance and the lockstep of ``dwu_q256_3buf``, and its own
  checks that had not run at the time of this record.
- The integration notes keep release 1.8's per-level figures.
