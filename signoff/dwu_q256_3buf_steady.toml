# ----------------------------------------------------------------------
# dwu_q256_3buf_steady.toml
# Steady-window power of dwu_q256_3buf
# ----------------------------------------------------------------------

# The level's own configuration with the power analysis limited to the
# workload run's steady window. Only the power check is run from it. It
# is not part of the level's sign-off, whose power figure covers the
# whole run.
include = "signoff/dwu_q256_3buf.toml"

# ---------------------------------------------------------------------- power

# The window ends are the figures that the workload run prints, so the
# window follows the bench.
[power]
from_ns = "steady_start_ns"
to_ns   = "steady_end_ns"
