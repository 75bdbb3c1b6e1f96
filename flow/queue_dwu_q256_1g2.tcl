# ----------------------------------------------------------------------
# queue_dwu_q256_1g2.tcl
# Queue banks of the 1.2 GHz speed grade
# ----------------------------------------------------------------------

# The grade keeps the queue banks of the derivative.
source [file join $flow_dir queue_dwu_q256.tcl]
