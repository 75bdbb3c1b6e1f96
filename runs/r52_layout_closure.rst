.. ----------------------------------------------------------------------
.. r52_layout_closure.rst
.. Layout and sign-off of every level after the flow changes of R51
.. ----------------------------------------------------------------------

=====================================================
R52 Layout and Sign-off after the Flow Changes
=====================================================

1. Run
======

A clone of commit c6fce8e beside the project folder, with an empty build
folder and an empty home folder, ran ``make kit-update`` and ``make -k -j 2
level-dwu level-dwu_q256`` with 8 layout threads, then ``signoff run
signoff/LEVEL.toml -j 5 --record`` in three chains of levels, each level's
``make own-checks`` list right after its sign-off run. CI ran on a second
clone of the same commit beside it and passed in 19 minutes. The build took
25 minutes and the whole run 114 minutes.

The commit carries five changes of the flow against R51 (specification,
Section 29.2): the scan stitching keeps a synchronizer's first stage out of
the place before a lockup latch, ``dwu_q256`` has the repair stage on the
routed database, ``dwu_q256`` and ``dwu_q256_lp`` give the registers that a
combiner result reaches one more leaf buffer within 45 ps of the mean,
``dwu_q256_lp`` keeps a macro gate's move only where it brings the macros
nearer the mean, and the kit-update ECO keeps the buffer behind each data
input port.

2. Verdicts
===========

The sign-off runs gave:

.. code-block:: text

   SIGNOFF PASS dwu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dwu_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN dwu_q256 (not signed off): 26 passed; open: goals
   SIGNOFF OPEN dwu_q256_eco (not signed off): 27 passed; open: goals
   SIGNOFF OPEN dwu_q256_lp (not signed off): 26 passed; open: goals
   SIGNOFF OPEN dwu_q256_3buf (not signed off): 26 passed; open: goals

The open goal is the mixed-stream rate of the 256-entry levels, 984, listed
in ``tb/pending``. The speed grade and the compact level stop at global
route as in R51, and their sign-off runs fail on the missing databases:

.. code-block:: text

   route: worst setup slack at global route -139.0 ps            (dwu_q256_1g2)
   route: global route overflows (GRT-0116)                       (dwu_q256_compact)

3. Figures
==========

The table gives the sign-off figures of the six levels laid out.

=======================  ========  ===========  ============  ================  ===============  =================
Figure                   ``dwu``   ``dwu_eco``  ``dwu_q256``  ``dwu_q256_eco``  ``dwu_q256_lp``  ``dwu_q256_3buf``
=======================  ========  ===========  ============  ================  ===============  =================
Setup slack, worst       +14.9 ps  +18.4 ps     +3.3 ps       +13.7 ps          +5.2 ps          +21.6 ps
Hold slack, worst        +6.2 ps   +9.6 ps      +7.6 ps       +7.6 ps           +9.3 ps          +9.1 ps
Power on the workload    89.3 mW   91.3 mW      126.6 mW      126.6 mW          83.5 mW          92.7 mW
Mutants, all / control   27 / 17   27 / 17      30 / 16       30 / 16           29 / 16          29 / 16
Mixed-stream rate        1000      1000         984           984               984              984
=======================  ========  ===========  ============  ================  ===============  =================

The own clock and design reports gave these figures at SS.

=======================  ========  ===========  ============  ================  ===============  =================
Figure                   ``dwu``   ``dwu_eco``  ``dwu_q256``  ``dwu_q256_eco``  ``dwu_q256_lp``  ``dwu_q256_3buf``
=======================  ========  ===========  ============  ================  ===============  =================
Insertion delay          227 ps    232 ps       271 ps        271 ps            285 ps           262 ps
Skew                     30 ps     32 ps        49 ps         49 ps             62 ps            45 ps
Utilization              69.4%     80.9%        73.5%         73.7%             73.4%            70.9%
SLVT share               4.1%      11.7%        8.7%          8.6%              9.2%             8.8%
=======================  ========  ===========  ============  ================  ===============  =================

The layout of ``dwu`` equals that of R51 byte for byte; its setup, hold and
power are those of R51.

4. Own Checks
=============

Every own check of the six levels laid out passed, each with its bad case
(121 runs), but the hand-off check of ``dwu_eco``. The own checks of the
speed grade and the compact level fail for want of their databases.

5. Left Open
============

- The mixed-stream goal at the 256-entry levels.
- The speed grade and the compact level are not laid out with the write
  hold.
- The hand-off check of ``dwu_eco`` finds the timing model of ``dwu`` 5.4 ps
  below the timed setup of ``tp_st_ready`` at SS, against its tolerance of
  5 ps. The model of ``dwu_eco`` is within 0.9 ps.
- The integration notes keep release 1.8's per-level figures.
