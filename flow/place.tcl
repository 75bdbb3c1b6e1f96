# ----------------------------------------------------------------------
# place.tcl
# Timing-driven placement and placed timing at SS
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage scan_stitch

read_sdc $sdc_file
read_layer_rc

# Clock nets are estimated on M5, where the tree is routed, rather
# than at the platform's mean of 51 ohm a micron.
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_low-$signal_layer_high \
    -clock $clock_layer_low-$signal_layer_high

# ---------------------------------------------------------------------- placement

global_placement -timing_driven -routability_driven -density $place_density

# Output registers at their pins
# The level's list names output ports whose registers the placer draws
# away to the logic that loads them. Each such register, and the buffers
# and inverters between it and the port, is moved beside the pin, and the
# legalization and repairs below close around it.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set inset [expr {round(3.0 * $dbu)}]
set pulled 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set listed 0
    foreach pattern $pulled_output_ports {
        if {[string match $pattern [$bterm getName]]} {
            set listed 1
        }
    }
    if {!$listed} {
        continue
    }

    set chain {}
    set net [$bterm getNet]
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        lappend chain $driver
        if {[$driver findITerm CLK] ne "NULL"} {
            break
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            set chain {}
            break
        }
        set net [$input getNet]
    }
    if {![llength $chain] || [[lindex $chain end] findITerm CLK] eq "NULL"} {
        continue
    }

    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset, ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset, ([$box yMin] + [$box yMax]) / 2))}]
    foreach inst $chain {
        $inst setLocation $x $y
    }
    incr pulled
}
puts "place: registers of $pulled output ports moved beside their pins"

# Port buffers
# Each port gets a buffer of its own once the port registers have found
# their places beside the pins, so they stay there.
estimate_parasitics -placement
buffer_ports

repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
rebuffer_bare_inputs
detailed_placement
improve_placement
check_placement -verbose

save_stage place

# ---------------------------------------------------------------------- reports

set report_dir $build_dir/place
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
    -digits 1 > $report_dir/timing.rpt
report_checks -path_delay max -group_path_count 200 -format end > $report_dir/endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

# Vt mix
array set vt_count {L 0 R 0 SL 0}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
        incr vt_count($vt)
        incr cells
    }
}
puts [format "place: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
          [expr {100.0 * $vt_count(L) / $cells}] [expr {100.0 * $vt_count(R) / $cells}] \
          [expr {100.0 * $vt_count(SL) / $cells}]]

# Congestion of a trial global route, which is not kept.
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
