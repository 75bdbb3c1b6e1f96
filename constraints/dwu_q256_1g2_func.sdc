# ----------------------------------------------------------------------
# dwu_q256_1g2_func.sdc
# Functional mode constraints of the 1.2 GHz speed grade
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------- clocks

create_clock -name clk    -period 833   [get_ports clk]
create_clock -name rg_clk -period 10000 [get_ports rg_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk rg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk rg_clk}]

# ---------------------------------------------------------------------- mode

# Scan is idle in functional mode, so every clock gate follows its own enable.
set_case_analysis 0 [get_ports scan_en]

# The reset synchronizers are in use in functional mode.
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------------- environment

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so their delays and setup checks take twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_check [get_lib_cells {*/fakeram7_128x64 */fakeregfile_128x64}]

# ---------------------------------------------------------------------- clk ports

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

# Quad input, west edge
set quad_inputs [get_ports {qi_valid qi_addr* qi_depth* qi_cov* qi_sref* qi_state* qi_last}]
set_input_delay  {*}$core_edge -max 400 $quad_inputs
set_input_delay  {*}$core_edge -min 0   $quad_inputs
set_output_delay {*}$core_edge -max 400 [get_ports qi_ready]
set_output_delay {*}$core_edge -min 0   [get_ports qi_ready]

# Pass/kill output, west edge
set pass_kill_outputs [get_ports {pk_valid pk_pass* pk_cand* pk_tentative pk_entry*}]
set_output_delay {*}$core_edge -max 500 $pass_kill_outputs
set_output_delay {*}$core_edge -min 0   $pass_kill_outputs
set_input_delay  {*}$core_edge -max 500 [get_ports pk_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports pk_ready]

# Combiner result, north edge
set result_inputs [get_ports {cr_valid cr_entry* cr_kill*}]
set_input_delay  {*}$core_edge -max 550 $result_inputs
set_input_delay  {*}$core_edge -min 0   $result_inputs
set_output_delay {*}$core_edge -max 550 [get_ports cr_ready]
set_output_delay {*}$core_edge -min 0   [get_ports cr_ready]

# Tile port, east edge
set tile_inputs  [get_ports {tp_cmd_valid tp_cmd_op* tp_ld_valid tp_ld_data* tp_st_ready}]
set tile_outputs [get_ports {tp_cmd_ready tp_ld_ready tp_st_valid tp_st_data*}]
set_input_delay  {*}$core_edge -max 450 $tile_inputs
set_input_delay  {*}$core_edge -min 0   $tile_inputs
set_output_delay {*}$core_edge -max 450 $tile_outputs
set_output_delay {*}$core_edge -min 0   $tile_outputs

# ---------------------------------------------------------------------- rg_clk ports

set ring_edge [at_mean_arrival rg_clk]

# Register ring, south edge
set ring_inputs  [get_ports {rg_rst_n rg_in_*}]
set ring_outputs [get_ports rg_out_*]
set_input_delay  {*}$ring_edge -max 4000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ---------------------------------------------------------------------- scan ports

# scan_en is held low, so no chain carries data in functional mode and the scan ports
# have no budget here. Bound them to one core period instead of timing them to a clock.
set_max_delay 833 -ignore_clock_latency -from [get_ports scan_in*]

# The chain outputs repeat register bits that their functional paths time, and are bounded alike.
set_max_delay 833 -ignore_clock_latency -to [get_ports scan_out*]

# ---------------------------------------------------------------------- core reset

# rst_n is asserted asynchronously and released through its own synchronizer, and its
# assertion also lowers the port handshakes at once. Bound it to one core period.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]

# Removal at the synchronizer and the handshake outputs has no clock to hold against.
set_false_path -hold -from [get_ports rst_n]

# ---------------------------------------------------------------------- crossings

# Ring writes reach the core as held data behind a toggle that a two-stage synchronizer
# takes. Bound the data and the toggle to one core period so that they arrive together.
set_max_delay 833 -ignore_clock_latency -from [get_clocks rg_clk] -to [get_clocks clk]

# The held data is stable for several ring clocks around the core's load, so no hold check.
set_false_path -hold -from [get_clocks rg_clk] -to [get_clocks clk]

# Counter snapshots and the resend request cross back the same way, bounded alike.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rg_clk]

# The snapshot is held until the ring has taken it, so no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rg_clk]
