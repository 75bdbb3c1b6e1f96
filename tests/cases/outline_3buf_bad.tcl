# ----------------------------------------------------------------------
# outline_3buf_bad.tcl
# Outline targets that the three-buffer layout misses
# ----------------------------------------------------------------------

# A start of 60% and a placed ceiling of 50%, both missed by the
# three-buffer outline, which starts at 56.7% and places near 59%
set start_utilization  0.60
set placed_utilization 0.50
