# ----------------------------------------------------------------------
# queue_dwu_q256_3buf.tcl
# Queue banks of the three-buffer derivative
# ----------------------------------------------------------------------

# The three-buffer level keeps the queue banks of the derivative west of
# its three store columns.
source [file join $flow_dir queue_dwu_q256.tcl]
