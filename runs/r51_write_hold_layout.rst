.. ----------------------------------------------------------------------
.. r51_write_hold_layout.rst
.. Layout and sign-off of every level with the write hold
.. ----------------------------------------------------------------------

=====================================================
R51 Layout and Sign-off with the Write Hold
=====================================================

1. Run
======

A clone of commit 0f40823 beside the project folder, with an empty build
folder and an empty home folder, ran ``make kit-update`` and ``make -k -j 2
level-dwu level-dwu_q256`` with 8 layout threads, then ``signoff run
signoff/LEVEL.toml -j 5 --record`` in three chains of levels, each level's
``make own-checks`` list right after its sign-off run. The three-buffer level
was built and judged afterwards from commit 4636bc1, whose patch of that
level reads the waiting-bank flags within its six banks. A first attempt
with ``--release --record`` was refused by the command, which compares a
release with the record and writes the record only in a run of its own. A
CI run shared the machine.

2. Verdicts
===========

The sign-off runs gave:

.. code-block:: text

   SIGNOFF PASS dwu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL dwu_eco (not signed off): 27 passed; failed: electrical
   SIGNOFF FAIL dwu_q256 (not signed off): 24 passed; failed: crossings, slack; open: goals
   SIGNOFF FAIL dwu_q256_eco (not signed off): 25 passed; failed: crossings, slack; open: goals
   SIGNOFF FAIL dwu_q256_lp (not signed off): 25 passed; failed: slack; open: goals
   SIGNOFF FAIL dwu_q256_3buf (not signed off): 25 passed; failed: crossings; open: goals
   fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n (dwu_eco)
   fail setup/func/SS: -0.003742 ns, cr_entry[2] to u_dwu.u_commit.behind[17]$_DFFE_PP_/D (dwu_q256)
   fail setup/func/SS: -0.003755 ns, cr_entry[2] to u_dwu.u_commit.behind[17]$_DFFE_PP_/D (dwu_q256_eco)
   fail setup/func/SS: -0.016678 ns, cr_entry[1] to u_dwu.u_commit.granted_count[2]$_SDFFE_PP0P_/D (dwu_q256_lp)
   fail synchroniser/u_dwu.u_config.command_ack_toggle: stage 1 ... feeds scan_lockup_11 (dwu_q256, dwu_q256_eco)
   fail unlisted/shift: u_dwu.u_ring.round_left[8] (rg_clk) to scan_out[11] (clk) (dwu_q256_3buf)

The open goal is the mixed-stream rate of the 256-entry levels, 984, listed
in ``tb/pending``. The build stopped at the route of two levels:

.. code-block:: text

   route: worst setup slack at global route -139.0 ps            (dwu_q256_1g2)
   route: global route overflows (GRT-0116)                       (dwu_q256_compact)

3. Figures
==========

The table gives the figures of the levels that the sign-off command judged.

=======================  ==========  ============  ===============
Figure                   ``dwu``     ``dwu_q256``  ``dwu_q256_lp``
=======================  ==========  ============  ===============
Setup slack, worst       +14.9 ps    -3.7 ps       -16.7 ps
Hold slack, worst        +6.2 ps     +5.0 ps       +9.5 ps
Power on the workload    89.3 mW     126.5 mW      83.5 mW
Synthesized cells        40,273      65,680        65,650
Cell area                6,959 um2   10,695 um2    10,767 um2
Mixed-stream rate        1000        984           984
=======================  ==========  ============  ===============

The three levels judged last gave these figures.

=======================  ============  ================  =================
Figure                   ``dwu_eco``   ``dwu_q256_eco``  ``dwu_q256_3buf``
=======================  ============  ================  =================
Setup slack, worst       +10.2 ps      -3.8 ps           +21.6 ps
Hold slack, worst        +10.6 ps      +6.8 ps           +9.1 ps
Power on the workload    91.3 mW       126.5 mW          92.7 mW
Mixed-stream rate        1000          984               984
=======================  ============  ================  =================

Own checks failed at three levels for reasons of the run or of the checks:
``power-split-bad`` at ``dwu_q256_lp`` named a tag register by its release
1.8 cell name, which the write hold changed; at ``dwu_q256_3buf`` the IR and
power splits ran while that level's sign-off run was still writing, and the
layout check's bad case expected the old start of the outline. The hand-off
check of ``dwu_eco`` found the timing model of ``dwu`` 5.4 ps below the timed
setup of ``tp_st_ready`` at SS, and that of ``dwu_eco`` 5.5 ps above the timed
output delay of ``qi_ready``, against its tolerance of 5 ps.

Release 1.8 (R49) had 30,791 synthesized cells at ``dwu``. The write hold
adds the tag bits, the head data register, the two searches of the tag
array and the second slot port.

4. Left Open
============

- The setup misses of ``dwu_q256`` and ``dwu_q256_lp`` come from the result
  pins through the release into the order flops of the write slots and the
  entry counters. The grade's patches time these paths apart and were not
  laid out at 1.0 GHz.
- The scan lockup latch behind the first stage of a synchronizer at
  ``dwu_q256`` follows from the new chain order and needs the stitching to
  keep synchronizer stages out of the lockup positions.
- The speed grade and the compact level are not laid out with the write
  hold. Their release 1.8 databases do not match the RTL.
- At ``dwu_eco`` the setup repair of the ECO removed the buffer behind
  ``rst_n``.
- At ``dwu_q256_3buf`` chain 11 ends on a resend-counter register of the
  ring, not on the update register that its crossing entry names.
- The integration notes keep release 1.8's per-level figures.
