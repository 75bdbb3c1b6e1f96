# ----------------------------------------------------------------------
# outline_bad.tcl
# Outline targets that the compact layout misses
# ----------------------------------------------------------------------

# A start of 75% and a placed ceiling of 60%, both missed by the compact
# outline, which starts at 69.2% and places near 72%
set start_utilization  0.75
set placed_utilization 0.60
