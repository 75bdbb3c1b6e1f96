# ----------------------------------------------------------------------
# route.tcl
# Incremental route of the nets that the ECO touched
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit_corners {SS FF}
read_db [eco_stage_db spares]
read_constraints
add_shift_mode $shift_sdc_file {SS FF}
source $scaled_rc

set_dont_use $eco_dont_use
set_routing_layers -signal $signal_layer_low-$signal_layer_high \
    -clock $clock_layer_low-$signal_layer_high

set block [ord::get_db_block]
set report_dir $eco_dir/route
file mkdir $report_dir

# ---------------------------------------------------------------------- touched nets

# The patch stage lists the nets whose pins it changed. New nets, those of
# the patch and the spare cells' tie nets, have no wire yet. Every other
# wire stays as release 1.1 routed it.
set touched {}
set list_file [open $eco_dir/patch/touched_nets.txt]
foreach name [split [read $list_file] \n] {
    if {$name ne ""} {
        dict set touched $name patch
    }
}
close $list_file

global_route -start_incremental
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    if {[dict exists $touched [$net getName]] || ($wire eq "NULL" && $pins > 1)} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
}
puts "eco: $rerouted nets to route, [dict size $touched] of them listed by the patch stage"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# ---------------------------------------------------------------------- detailed route

detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high \
    -verbose 1

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "eco: $antenna_violations antenna violations"

eco_save_stage route

# ---------------------------------------------------------------------- reports

extract_parasitics -ext_model_file $scaled_rules -for_timing
report_scenes $report_dir ""
report_design_area
