# ----------------------------------------------------------------------
# dwu_q256_1g2_synth.sdc
# Synthesis margins of the 1.2 GHz speed grade
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------- combiner result

# Synthesis times the combiner result inputs 80 ps later than their budget.
# The layout loses about that much of the 253 ps left inside the block to
# the derates on the clock tree, to the wires from the north pins and to
# the load of the release net, which synthesis does not see, and the entry
# compare and the release and grant logic behind it are then mapped for
# that shorter time.
set result_inputs [get_ports {cr_valid cr_entry* cr_kill*}]
set_input_delay -clock clk -max 630 $result_inputs
