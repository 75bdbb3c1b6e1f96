# ----------------------------------------------------------------------
# outline_bad.tcl
# Outline targets that the compact layout misses
# ----------------------------------------------------------------------

# A start of 70% and a placed ceiling of 60%, both missed by the compact
# outline, which starts at 65% and places near 68%
set start_utilization  0.70
set placed_utilization 0.60
