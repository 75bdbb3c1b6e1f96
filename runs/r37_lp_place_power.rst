.. ----------------------------------------------------------------------
.. r37_lp_place_power.rst
.. Power of dwu_q256_lp before routing
.. ----------------------------------------------------------------------

=====================================
R37 Power Estimate Before Routing
=====================================

1. Run
======

``make place-power LEVEL=dwu_q256_lp`` with ``PLACE_POWER_STAGE=place`` and
``PLACE_POWER_STAGE=cts``, and ``make place-power-bad``, at commit 61fa17a,
on the placed and clock-tree databases of R35. The workload run of the
bench dumps the block's activity through a bound module, the analysis at TT
takes it by name for the ports, the 9,717 register outputs, the 264 clock
gate outputs and the 24 macro clock pins, propagates the rest, and adds the
macro estimates of the limits.

2. Results
==========

====================  ===================  ===========  ======================
Group (mW)            Placed, ideal clock  After tree   Sign-off, routed (R35)
====================  ===================  ===========  ======================
Macros                63.869               63.869       63.878
Sequential            9.277                9.148        8.368
Clock network         0.213                4.565        4.434
Combinational         5.304                5.320        3.478
Leakage, all groups   2.120                2.123        2.130
Total                 78.663               82.902       80.157
====================  ===================  ===========  ======================

.. code-block:: text

   mean macro clock toggles/ns           0.671
   place_power: PASS, 78.66 mW on the place database
   place_power: PASS, 82.90 mW on the cts database
   place_power: FAIL, no macro estimate for fakeregfile_128x64
   place-power-bad: the clock-only dump and the missing estimate both failed, as they must

The macro clock pins toggle 0.671 times a ns on average, which is the duty
of R34 (21.66 mW of clock energy). The estimate shows the goal at placement
with about 20 mW of margin. It came after the first full layout, so it did
not steer that layout, and the data paths' activity is propagated, not
simulated, which overstates them by about 2.6 mW.
