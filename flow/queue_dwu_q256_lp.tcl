# ----------------------------------------------------------------------
# queue_dwu_q256_lp.tcl
# Queue banks of the low-power derivative
# ----------------------------------------------------------------------

# The low-power level keeps the queue banks of the derivative.
source [file join $flow_dir queue_dwu_q256.tcl]
