# ----------------------------------------------------------------------
# dwu_q256_1g2_synth.sdc
# Synthesis budgets of the 1.2 GHz speed grade at its ports
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------- port budgets

# Synthesis counts a port delay on a real clock from the clock's source:
# an input gains the depth of the tree that it estimates, about 180 ps
# here, and an output loses it. The functional constraints count their
# budgets from the registers' mean clock arrival, which synthesis does not
# know, so it would give every input about 180 ps more than the layout and
# every output as much less. The budgets are therefore given again on a
# virtual clock of the same period, from which synthesis counts at the
# registers' edge. Layout and sign-off keep the functional constraints.
create_clock -name clk_ports -period 833

set quad_inputs [get_ports {qi_valid qi_addr* qi_depth* qi_cov* qi_sref* qi_state* qi_last}]
set_input_delay  -clock clk_ports -max 400 $quad_inputs
set_output_delay -clock clk_ports -max 400 [get_ports qi_ready]

set_output_delay -clock clk_ports -max 500 [get_ports {pk_valid pk_pass* pk_cand* pk_tentative pk_entry*}]
set_input_delay  -clock clk_ports -max 500 [get_ports pk_ready]

set_output_delay -clock clk_ports -max 550 [get_ports cr_ready]

set_input_delay  -clock clk_ports -max 450 [get_ports {tp_cmd_valid tp_cmd_op* tp_ld_valid tp_ld_data* tp_st_ready}]
set_output_delay -clock clk_ports -max 450 [get_ports {tp_cmd_ready tp_ld_ready tp_st_valid tp_st_data*}]

# ---------------------------------------------------------------------- combiner result

# The combiner result inputs are timed 50 ps later than their budget of
# 550 ps: about 30 ps that the derates take between the late arrival at
# the port's reference register and the early arrival at the capturing
# register or macro, and about 20 ps of wire from the north pins, which
# synthesis does not see. The entry compare and the release, grant and
# read choice behind it are then mapped for the time that the layout
# leaves.
set_input_delay  -clock clk_ports -max 600 [get_ports {cr_valid cr_entry* cr_kill*}]
