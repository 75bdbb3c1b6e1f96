# Trial of the metal-only stage. The D input of the ring register
# state_stencil[0][11] passes through the two INVx1 spares of cluster x7y1,
# 0.7 um from its driver. The function stays as it was.
join  spare_x7y1_inv1/A  _23186_
join  spare_x7y1_inv1/Y  spare_trial_inverted
join  spare_x7y1_inv2/A  spare_trial_inverted
join  spare_x7y1_inv2/Y  spare_trial_restored
join  u_dwu.u_ring.state_stencil\[0\]\[11\]$_DFFE_PP_/D  spare_trial_restored
