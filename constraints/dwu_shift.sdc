# ----------------------------------------------------------------------
# dwu_shift.sdc
# Scan shift mode constraints of the DWU block
# ----------------------------------------------------------------------

set_units -time ps -capacitance fF

# ---------------------------------------------------------------------- clocks

create_clock -name clk    -period 10000 [get_ports clk]
create_clock -name rg_clk -period 10000 [get_ports rg_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk rg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk rg_clk}]

# ---------------------------------------------------------------------- mode

# Test mode bypasses the reset synchronizers, so both resets act directly on the registers.
set_case_analysis 1 [get_ports test_mode]

# scan_en stays free. Its paths to every scan multiplexer and clock gate are timed,
# together with the capture paths that it selects.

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

# Scan, reset and test controls, south edge
set test_inputs [get_ports {scan_en test_mode rst_n scan_in*}]
set_input_delay  {*}$core_edge -max 4000 $test_inputs
set_input_delay  {*}$core_edge -min 0    $test_inputs
set_output_delay {*}$core_edge -max 4000 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0    [get_ports scan_out*]

# Quad input, pass/kill output, combiner result and tile port
set core_inputs [get_ports {qi_valid qi_addr* qi_depth* qi_cov* qi_sref* qi_state* qi_last
                            pk_ready cr_valid cr_entry* cr_kill*
                            tp_cmd_valid tp_cmd_op* tp_ld_valid tp_ld_data* tp_st_ready}]
set core_outputs [get_ports {qi_ready pk_valid pk_pass* pk_cand* pk_tentative pk_entry* cr_ready
                             tp_cmd_ready tp_ld_ready tp_st_valid tp_st_data*}]
set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ---------------------------------------------------------------------- rg_clk ports

set ring_edge [at_mean_arrival rg_clk]

# Register ring, south edge
set ring_inputs  [get_ports {rg_rst_n rg_in_*}]
set ring_outputs [get_ports rg_out_*]
set_input_delay  {*}$ring_edge -max 4000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ---------------------------------------------------------------------- clocks together

# The tester drives clk and rg_clk from one 100 MHz source while it shifts, so the two
# clocks are timed as related here and every path between them, chain hops through the
# lockup latch included, gets its setup and hold check. No crossing exception applies.
