.. ----------------------------------------------------------------------
.. r17_metal_trial.rst
.. Trial of the metal-only stage on dwu_q256_eco
.. ----------------------------------------------------------------------

=============================
R17 Trial of the Metal Stage
=============================

1. Run
======

At commit ef82c9a ``make metal-trial metal-trial-bad LEVEL=dwu_q256_eco``
ran the metal-only stage on copies of the final database of R16 and judged
each copy with ``signoff/dwu_q256_eco_metal.toml``, whose frozen rules start
from that database and keep its base layers with no exception. The trial
is not released.

The patch description routes the data input of the ring register
``state_stencil[0][11]`` through the two INVx1 spares of cluster x7y1, 0.7 um
from the net's driver, and changes no function:

.. code-block:: text

   join  spare_x7y1_inv1/A  _23186_
   join  spare_x7y1_inv1/Y  spare_trial_inverted
   join  spare_x7y1_inv2/A  spare_trial_inverted
   join  spare_x7y1_inv2/Y  spare_trial_restored
   join  u_dwu.u_ring.state_stencil\[0\]\[11\]$_DFFE_PP_/D  spare_trial_restored

The stage took the two inputs off the cluster's tie-low net and routed four
nets again (``_23186_``, the two new nets and the tie-low net), with no
router or antenna violation.

2. Sign-off
===========

The trial passed the six checks that a metal-only change must pass, in
23 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 249 s
   PASS  frozen       1 of 1 items passed, 252 s
   PASS  slack        48 of 48 items passed, 253 s
   PASS  lvs          7 of 7 items passed, 363 s
   PASS  routing      6 of 6 items passed, 518 s
   PASS  drc          3 of 3 items passed, 815 s
   SIGNOFF PARTIAL dwu_q256_eco_metal (not signed off): 6 passed

Frozen counted 0 cells added, removed, resized or moved and 4 nets routed
again. The slack is that of R16, +28.0 ps of setup and +7.6 ps of hold.

The bad trial moves ``spare_x7y1_nand1`` right by its own width onto the
three fillers beside it, which take its old place, so the layout stays
legal. The same run failed it in frozen alone:

.. code-block:: text

   FAIL  frozen       0 of 1 items passed, 291 s
           fail base_layers: 8 changes: FILLER_43_3130 (FILLER_ASAP7_75t_R gone from 171.18 13.77 MX), ...
           spare_x7y1_nand1 (NAND2x1_ASAP7_75t_R gone from 170.856 13.77 MX), ...

3. Not Checked
==============

The DRC check ran its deck on 50 of the die's 247 windows. Whether one of
them covers cluster x7y1 was not determined, so the router's count of no
violation is the only sure evidence for the trial's wires. The trial depends on the names ``_23186_`` and
``state_stencil[0][11]`` of the final database, so a later ECO that
rebuffers that net needs a new description.
