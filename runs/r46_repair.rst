.. ----------------------------------------------------------------------
.. r46_repair.rst
.. Repair of the mixed-stream rate and the resend at every level
.. ----------------------------------------------------------------------

==============================================================
R46 Repair of the Mixed-Stream Rate and the Resend
==============================================================

1. Runs
=======

Two faults of the RTL that every level shares were repaired in one change,
and every level was laid out again from it with 8 layout threads in an
empty build folder (``make eco-finish LEVEL=dwu``, ``make finish`` at
``dwu_q256`` and at the four levels with flows of their own, ``make
eco-finish LEVEL=dwu_q256_eco``). ``signoff run signoff/LEVEL.toml -j 4``
or ``-j 5`` with ``--record`` then judged each finished database and wrote
``runs/signoff.csv``. The bench figures before the repair come from
``signoff run signoff/LEVEL.toml --only bench -j 4`` on commit 170a20c,
whose bench has the new phases on the RTL of release 1.6.

The last two layout faults below were found by the sign-off runs of the
first re-layout and repaired in commit 574b32e, after which the affected
levels were laid out and judged again.

2. Faults and Repairs
=====================

The round_trip run now measures streams that mix alpha-tested quads
(STATE_DEPTH[0] = 0x000000FF) and immediate quads (STATE_DEPTH[4] =
0x000000EF), and the core_reset run writes CONTROL, or CONTROL and
STATE_STENCIL[7] in turn, every 1 to 12 ring periods from the release of a
20-edge core reset. Both failed on release 1.6's RTL.

- The store gave a commit write only a bank slot that no test access took,
  and the two in-order write slots held a commit at the head while slots of
  the other bank went unused. After 16 clocks the commit took a read slot,
  which cost an input clock. Eight write slots that write in any order, a
  front slot chosen a clock ahead from registers, and a 32-clock patience
  repaired the short round trip (commits d32e497, e608a43).
- The ring slave started a resend round only after three idle periods, and
  every write cleared the idle count. A round now stays open until its last
  update is acknowledged, its registers go ahead of other writes, and other
  dirty registers take turns (commits 663bfe9, cf93f8d).

.. code-block:: text

   before  mixed, kinds drawn per quad at a round trip of 127: 864 quads per kiloclock    (dwu)
           mixed, kinds drawn per quad at a round trip of 249: 853 quads per kiloclock    (dwu_q256)
           resend trials, CONTROL alone, N = 1 to 4: both readies 471 periods after the release
   after   mixed, kinds drawn per quad at a round trip of 20: 1000 quads per kiloclock, quads 256 to 2303
           mixed, kinds drawn per quad at a round trip of 127: 990 quads per kiloclock    (dwu)
           mixed, kinds drawn per quad at a round trip of 249: 925 quads per kiloclock    (dwu_q256)
           resend trials, every pattern and N: both readies 71 periods after the release

=====================================================  ==============  ==============
Bench figure, quads per kiloclock                      Before          After
=====================================================  ==============  ==============
Mixed, random kinds, round trip 20                     878 / 877       1000 / 1000
Mixed, random kinds, 127 / 249 clocks                  864 / 853       990 / 925
Mixed, blocks of 32, round trip 20                     969 / 969       1000 / 1000
Mixed, blocks of 32, 127 / 249 clocks                  1000 / 941      1000 / 941
Opaque, both round trips                               1000 / 1000     1000 / 1000
Workload, split kills, round trip, overdraw            1000            1000
=====================================================  ==============  ==============

The first figure of each cell is ``dwu``'s and the second that of the
256-entry levels.

3. Mixed Stream at the Largest Round Trips
==========================================

The goal ``bench_mixed_quads_per_kiloclock`` is missed at every level and
stands in ``tb/pending``. In such a stream both banks of the buffer are
busy in every clock, so a commit waits for a slot that an alpha-tested quad
left about a round trip earlier. The waiting commits are, per bank, the
most alpha-tested quads in any window of one round trip so far less the
number in the present window. At 127 and 249 clocks they outnumber the
slots, and at 249 clocks a commit must be written in the clock after its
result to keep the overdraw bound, which in a mixed stream often holds an
immediate quad's test write on the same bank. A cycle model of the slots put
one quad per clock at 249 clocks at about 40 to 64 held immediate writes
with forwarding, which was not built. The three attempts, all measured on a
stimulus of the same streams outside the bench:

===========================================  =========================  ====================
Attempt                                      Random, 127 / 249 clocks   Blocks of 32, RT 20
===========================================  =========================  ====================
Eight slots in any order (built)             976 to 998 / 923 to 932    1000
Sixteen slots                                999 to 1000 / 929 to 932   1000
Eight slots, at most five per bank           989 to 999 at RT 20        not run
Eight slots, patience of 16 clocks           not run                    969
===========================================  =========================  ====================

4. Speed Grade
==============

The eight slots loaded the direct release net of ``dwu_q256_1g2``, whose
setup at SS fell from +2.6 ps (repair stage, RTL of commit 9bead2c) to
-38.4 ps. Three attempts followed (commits 27aeb24 and 85af06f):

================================================  ===========  ============  ==========
Attempt                                           Placement    Global route  Repair
================================================  ===========  ============  ==========
Eight slots, no grade change                      \-           -41.6 ps      -38.4 ps
Slot valid bits behind one flop, ready bits for   -38.8 ps     -35.0 ps      -33.6 ps
both release outcomes, hazard full flag
Synthesis margin 80 ps on the result inputs       -24.5 ps     -17.8 ps      -4.6 ps
Synthesis margin 120 ps                           -68.7 ps     -58.8 ps      not routed
================================================  ===========  ============  ==========

The second attempt's database is the level's. The sign-off command gives it
-9.9 ps at SS, with ten endpoints from ``cr_entry`` through the entry
compare and the direct release, and the item stands in ``tb/pending``. The
grade stays clock-exact with ``dwu_q256_eco`` over all 20 bench runs
(``make grade-lockstep``).

5. Layout Faults
================

- A port buffer that the flow adds after setup repair took the port's name
  with its brackets, and the extracted parasitics did not match those
  instances (``cr_entry[5]`` and ``cr_entry[6]`` at the grade, ``qi_depth[67]``
  at ``dwu_q256_3buf``), so the parasitics, power and IR checks failed there.
  The buffers now take names without brackets. The other levels' databases
  did not change (``dwu_q256`` finished DEF 9e0c849ba8db before and after).
- The functional patch of ``dwu_q256_eco`` joined the identifier bit with a
  net that agreed with the reference on 4,096 random words (and on 65,536)
  but read a ring register outside the reference's cone, and equivalence
  refused it at ``u_dwu.u_ring.rg_out_data[4]``. A joining net may now read
  only leaves of the reference's cone or of the present data net.

6. Results
==========

The table below gives the main figures of each level's sign-off run, with
those of release 1.6 (R45) before each arrow.

====================  =================================  =================================  ===============
Level                 Setup SS / TT / FF, ps             Hold SS / TT / FF, ps              Power, mW
====================  =================================  =================================  ===============
``dwu``               +30.1 / 130.9 / 181.4 -> +17.8 /   +21.5 / 8.7 / 1.6 -> +20.0 /       86.1 -> 88.4
                      118.2 / 172.3                      10.6 / 2.5
``dwu_eco``           +26.6 / 126.0 / 178.9 -> +14.7 /   +35.0 / 21.4 / 12.9 -> +31.2 /     87.3 -> 89.7
                      114.6 / 166.4                      22.0 / 13.1
``dwu_q256``          +7.5 / 109.5 / 167.6 -> +30.3 /    +24.5 / 13.8 / 6.0 -> +24.4 /      123.2 -> 125.5
                      122.1 / 170.3                      13.6 / 6.4
``dwu_q256_eco``      +28.0 / 122.0 / 173.2 -> +32.0 /   +24.5 / 13.8 / 7.6 -> +24.4 /      123.2 -> 125.5
                      120.8 / 170.4                      13.6 / 7.7
``dwu_q256_1g2``      +9.7 / 75.4 / 109.6 -> -9.9 /      +27.5 / 15.2 / 8.4 -> +26.6 /      148.5 -> 153.2
                      60.3 / 97.4                        16.9 / 9.0
``dwu_q256_lp``       +25.9 / 121.6 / 169.6 -> +27.1 /   +20.0 / 13.3 / 7.4 -> +28.7 /      80.2 -> 82.5
                      125.0 / 172.1                      15.6 / 8.8
``dwu_q256_compact``  +10.7 / 114.2 / 170.3 -> +25.8 /   +23.6 / 14.7 / 8.0 -> +21.9 /      79.9 -> 82.4
                      118.0 / 167.3                      12.4 / 7.1
``dwu_q256_3buf``     +13.7 / 116.6 / 170.0 -> +21.7 /   +24.3 / 16.0 / 9.8 -> +29.0 /      89.2 -> 91.7
                      110.6 / 158.4                      16.8 / 9.3
====================  =================================  =================================  ===============

The verdict is SIGNOFF OPEN at every level, on the listed mixed-stream goal
and, at ``dwu_q256_1g2``, on the listed setup item, with every other check
passing. With the eight write slots the synthesized cells rose from 28,154
to 30,791 at ``dwu`` (+9.4%) and from 38,928 to 44,423 at ``dwu_q256``
(+14.1%).

7. Not Checked Here
===================

The own checks of the levels and the clean-clone build ran only in the
release run R47. The light-tile rate of ``dwu_q256_3buf`` was not measured
apart from its bench run. The mixed-stream attempts of Section 3 ran on a
stimulus outside the project, which the bench's round_trip phases later
replaced.
