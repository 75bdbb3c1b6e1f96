# ----------------------------------------------------------------------
# queue_dwu_q256_compact.tcl
# Queue banks of the compact derivative
# ----------------------------------------------------------------------

# The compact level keeps the queue banks of the derivative, with the
# logic beside them narrowed to the smaller core.
source [file join $flow_dir queue_dwu_q256.tcl]
