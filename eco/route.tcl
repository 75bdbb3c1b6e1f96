# ----------------------------------------------------------------------
# route.tcl
# Reroute and repair with the scaled layer RC
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit_corners {SS FF}
read_db [eco_stage_db place]
read_constraints
source $scaled_rc

set_dont_use $eco_dont_use
set_routing_layers -signal $signal_layer_low-$signal_layer_high \
    -clock $clock_layer_low-$signal_layer_high

set block [ord::get_db_block]
set report_dir $eco_dir/route
file mkdir $report_dir

# ---------------------------------------------------------------------- old wires

# Half the cells were replaced or moved, so every signal and clock net is
# routed again. The grid's special wires stay.
set stripped 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
}
puts "eco: wires of $stripped nets removed"

# ---------------------------------------------------------------------- global route

proc route_globally {args} {
    global report_dir
    if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt {*}$args} message]} {
        puts "eco: global route overflows ($message), congestion in $report_dir/congestion.rpt"
        write_db $report_dir/dwu_overflow.odb
        exit 1
    }
}

route_globally -verbose
estimate_parasitics -global_routing
puts "eco: timing of the replaced cells at global route, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ---------------------------------------------------------------------- repair on global routes

# The margins are those of the frozen flow, except hold, which keeps
# 8 ps because the ECO's extraction moved fast-corner hold by up to 5 ps.
keep_port_buffers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_pin_swap

add_shift_mode $shift_sdc_file {SS FF}
estimate_parasitics -global_routing
set hold_margin 8
repair_timing -hold -hold_margin $hold_margin

repair_design -slew_margin 10 -cap_margin 10
detailed_placement
route_globally -end_incremental

estimate_parasitics -global_routing
report_scenes $report_dir global_
write_db $report_dir/dwu_global.odb

set setup_slack [expr {min([sta::worst_slack -max -scene SS], [sta::worst_slack -max -scene FF])}]
if {$setup_slack < -50} {
    puts [format "eco: setup misses by %.1f ps at global route, detailed routing not started" $setup_slack]
    exit 1
}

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
