.. ----------------------------------------------------------------------
.. r36_lp_steady.rst
.. Steady-window power and second DRC draw of dwu_q256_lp
.. ----------------------------------------------------------------------

=====================================================
R36 Steady-Window Power and Second DRC Draw
=====================================================

1. Runs
=======

On the finished databases of R35 (``dwu_q256_lp``) and of R16 as rebuilt in
release 1.3 (``dwu_q256_eco``), at commit 8a9e5d1:

- ``make steady-power``: the sign-off command's power analysis over the
  bench's steady window, from ``signoff/dwu_q256_eco_steady.toml`` and
  ``signoff/dwu_q256_lp_steady.toml``, which include each level's
  configuration and add only the window (``steady_start_ns`` to
  ``steady_end_ns`` of the workload run, 1,736 to 3,783 ns). This is the
  project's own run of the analysis, not a sign-off figure.
- ``signoff run signoff/dwu_q256_lp.toml --only drc --seed 2``: the DRC deck
  on another draw of 50 of the die's 247 windows.

2. Results
==========

.. code-block:: text

   level          window      total    macro      seq    clock     comb  leakage  (mW)
   dwu_q256_eco   run        123.19   106.77     8.44     4.37     3.61     2.12
   dwu_q256_eco   steady     126.47   106.85     9.21     4.34     6.07     2.12
   dwu_q256_lp    run         80.16    63.88     8.37     4.43     3.48     2.13
   dwu_q256_lp    steady      95.85    76.40     9.12     4.50     5.83     2.13
   steady_power: PASS

   PASS  drc          3 of 3 items passed
           note: the deck ran on 50 of the die's 247 windows; --seed draws others

The gates save 43.0 mW over the whole run and 30.6 mW over the steady
window. The steady window's macro power, 76.4 mW, comes close to the
estimate of 74.1 mW from the duty of R34 (34.1 mW of macro clock energy and
40 mW of estimates) plus the macros' leakage and data pins. The figure
rests on the macros' typical-only views and is an estimate.
