.. ----------------------------------------------------------------------
.. r34_lp_measure.rst
.. Macro accesses and power of dwu_q256_eco before the gates
.. ----------------------------------------------------------------------

=====================================
R34 Macro Accesses and Power Split
=====================================

1. Runs
=======

Three measurements on ``dwu_q256_eco``, before the RTL of ``dwu_q256_lp``
was written, at commit 951a779.

- ``make gate-duty LEVEL=dwu_q256_eco`` and ``make gate-duty-runs``: the
  bench's workload run and its other eleven runs on the ECO's RTL, with a
  module bound into ``dwu`` that writes each clock's store bank accesses,
  queue writes and reads, and the planned gate enables.
- ``make power-split LEVEL=dwu_q256_eco`` with ``POWER_RUN`` on the sign-off
  run of release 1.3 (R33), whose database is R16's.
- ``signoff run signoff/dwu_q256_eco_steady.toml --only power``: the same
  power analysis as the level's sign-off, over the bench's steady window, on
  the same database.

2. Results
==========

No access met a closed enable in any of the twelve runs. The table gives
the macro clock power of the 24 pins, at 2.69 mW a pin at 1 GHz, over the
workload run.

===========================================  =============  ================
Macro clock power                            Whole run      Steady window
===========================================  =============  ================
Every pin on the free clock (released)       64.56 mW       64.56 mW
Planned enables                              21.66 mW       34.11 mW
Read enable also waiting for a result        21.28 mW       33.93 mW
Accessed banks only                          20.90 mW       33.58 mW
===========================================  =============  ================

.. code-block:: text

   clocks with all 8 store pins enabled: 848 (all 4 store banks accessed: 848)
   clocks where the queue head may cross bank: 38
   worst 100-clock phase, planned enables: clocks 2291 to 2390 (2290.5 to 2389.5 ns), 15.68 pins on average, 42.18 mW
   gate_duty: PASS, 7706 clocks, 0 violations
   power_split: PASS, every group within 0.05 mW of the sign-off figures, 0.000 mW unassigned
   steady window power_mw 126.47 over 1736 to 3783 ns; whole run 123.19

The split by group and unit and the duty of each gate are in the DWU
Specification, Sections 20.2 and 20.3. The expected power of the gated level
was about 80 mW over the whole run and 96 mW over the steady window
(Section 20.4), so no further lever was needed before the layout.

3. Bad Cases and Gaps
=====================

``make gate-duty-bad`` fails a trace whose queue write enable of bank 0 is
one clock late (122 violations) and a copy of the bound module without the
tile-port write term (1,792 violations). ``make power-split-bad`` fails a
table without one clock buffer's line and one with 0.1 mW added to a tag
register. The workload run has no immediate store write, so that term of
the store enable is judged only in the other runs. The rule that gives
unnamed cells a unit has no check of its own beyond the group totals.
