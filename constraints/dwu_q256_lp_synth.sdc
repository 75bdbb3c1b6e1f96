# ----------------------------------------------------------------------
# dwu_q256_lp_synth.sdc
# Synthesis margins of the gated levels with late inputs
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------- combiner result

# Synthesis times the combiner result inputs 80 ps later than their budget,
# as at the speed grade. At the gated levels the entry compare behind
# cr_entry was otherwise mapped into OR4 and OR5 cells that the layout could
# not make up for, since the late registers' clocks already stand at the
# band after the mean that port registers may keep.
set result_inputs [get_ports {cr_valid cr_entry* cr_kill*}]
set_input_delay -clock clk -max 630 $result_inputs
