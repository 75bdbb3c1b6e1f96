# ----------------------------------------------------------------------
# route.tcl
# Global and detailed routing on M2 to M7
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_kit_corners {SS FF}
read_db [stage_db $route_start_stage]

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
read_layer_rc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_low-$signal_layer_high \
    -clock $clock_layer_low-$signal_layer_high

set report_dir $build_dir/route
file mkdir $report_dir

# ---------------------------------------------------------------------- global route

# Detailed routing starts only from a global route without overflow.
proc route_globally {args} {
    global report_dir top_name
    if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt {*}$args} message]} {
        puts "route: global route overflows ($message), congestion in $report_dir/congestion.rpt"
        write_db $report_dir/${top_name}_overflow.odb
        exit 1
    }
}

route_globally -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ---------------------------------------------------------------------- repair on global routes

# Slew and load limits keep a margin here, because the extracted wires
# of sign-off put a few pins just past the kit's 320 ps at SS.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap

# Shift mode joins for hold only, as in the clock tree stage.
add_shift_mode $shift_sdc_file {SS FF}
estimate_parasitics -global_routing
set hold_margin 4
guard_queue_writes
repair_timing -hold -hold_margin $hold_margin
release_queue_writes

# Setup and hold repair add buffers after the slew repair above, and sign-off
# found their inputs 4 ps past the limit at SS, so the limits are repaired
# once more with the same margin.
repair_design -slew_margin 10 -cap_margin 10
rebuffer_bare_inputs
detailed_placement
route_globally -end_incremental

estimate_parasitics -global_routing
foreach scene {SS FF shift_SS shift_FF} {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/global_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/global_hold_$scene.rpt
}
write_db $report_dir/${top_name}_global.odb

# Detailed routing gains back some tens of ps on extracted wires, so a
# functional setup miss of up to 50 ps at global route is let through.
set setup_slack [expr {min([sta::worst_slack -max -scene SS], [sta::worst_slack -max -scene FF])}]
puts [format "route: worst setup slack at global route %.1f ps" $setup_slack]
if {$setup_slack < -50} {
    puts "route: setup misses by more than 50 ps at global route, detailed routing not started"
    exit 1
}

# ---------------------------------------------------------------------- detailed route

detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high \
    -verbose 1

# The router ends its call after a set number of rounds. Where violations
# are left, in crowded corners of the denser levels, a further call starts
# from the routed wires and clears them.
proc drc_count {file} {
    set count 0
    set channel [open $file r]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" $line]} {
            incr count
        }
    }
    close $channel
    return $count
}
for {set call 2} {$call <= 3 && [drc_count $report_dir/drc.rpt] > 0} {incr call} {
    puts "route: [drc_count $report_dir/drc.rpt] violations left, detailed route call $call"
    detailed_route -output_drc $report_dir/drc.rpt \
        -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high \
        -verbose 1
}
puts "route: [drc_count $report_dir/drc.rpt] violations after detailed routing"

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "route: $antenna_violations antenna violations"

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage route

# ---------------------------------------------------------------------- reports

extract_parasitics -ext_model_file $rcx_rules -for_timing
foreach scene {SS FF shift_SS shift_FF} {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/hold_$scene.rpt
    puts "route: slack by group in scene $scene, setup and hold"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_tns -digits 1
report_design_area
