# ----------------------------------------------------------------------
# repair.tcl
# Timing repair of the routed database on extracted wires
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_kit_corners {SS FF}
read_db [stage_db route]

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
add_shift_mode $shift_sdc_file {SS FF}
read_layer_rc

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_low-$signal_layer_high \
    -clock $clock_layer_low-$signal_layer_high

set block [ord::get_db_block]
set report_dir $build_dir/repair
file mkdir $report_dir

# ---------------------------------------------------------------------- extracted timing

extract_parasitics -ext_model_file $rcx_rules -for_timing
foreach scene {SS FF shift_SS shift_FF} {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/before_setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/before_hold_$scene.rpt
}
puts [format "repair: before, setup %.1f ps at SS, hold %.1f ps at FF" \
          [sta::worst_slack -max -scene SS] [sta::worst_slack -min -scene FF]]

# Pins and places of every net, to find the nets that the repair touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    return [lsort $pins]
}

set signatures {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}

# ---------------------------------------------------------------------- repair

# Repairs see the extracted wires of the nets they leave alone, and the
# global routes of those they change.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap -setup_margin $repair_setup_margin

set hold_margin 4
guard_queue_writes
repair_timing -hold -hold_margin $hold_margin
release_queue_writes
rebuffer_bare_inputs

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------- reroute

set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "repair: $touched nets touched by the repair are routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high \
    -verbose 1

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "repair: $antenna_violations antenna violations"

save_stage repair

# ---------------------------------------------------------------------- reports

extract_parasitics -ext_model_file $rcx_rules -for_timing
foreach scene {SS FF shift_SS shift_FF} {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/hold_$scene.rpt
    puts "repair: slack by group in scene $scene, setup and hold"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
report_tns -digits 1
report_design_area
