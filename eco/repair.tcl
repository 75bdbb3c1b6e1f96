# ----------------------------------------------------------------------
# repair.tcl
# Setup and hold repair on the scaled extraction
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit_corners {SS FF}
read_db [eco_stage_db route]
read_constraints
add_shift_mode $shift_sdc_file {SS FF}
source $scaled_rc

set_dont_use $eco_dont_use
set_routing_layers -signal $signal_layer_low-$signal_layer_high \
    -clock $clock_layer_low-$signal_layer_high

set block [ord::get_db_block]
set report_dir $eco_dir/repair
file mkdir $report_dir

# ---------------------------------------------------------------------- extracted timing

extract_parasitics -ext_model_file $scaled_rules -for_timing
report_scenes $report_dir before_

# Pins and places of every net, to find the nets that a repair touches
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

keep_port_buffers
set hold_margin 8
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement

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
puts "eco: $touched nets touched by the repair are routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high \
    -verbose 1

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "eco: $antenna_violations antenna violations"

eco_save_stage repair

# ---------------------------------------------------------------------- reports

extract_parasitics -ext_model_file $scaled_rules -for_timing
report_scenes $report_dir ""
report_design_area
