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
# global routes of those they change. Unlike the earlier stages, setup
# repair may swap pins and rebuild cones here, because the paths left at
# this stage run from the combiner pins through a few gates that are
# already SLVT.
global_route -start_incremental

# Late input registers past the port limit
# The clock-tree stage adds a late register's leaf buffer by the placed
# estimate, and on the routed database a register behind it can lie past
# the 50 ps from the mean that sign-off allows port registers. Such a
# buffer takes its SLVT twin, or goes, whichever first brings every
# register behind it within the limit less a guard of 2 ps for the
# difference between the flow's extraction and sign-off's. The speed
# grade's late registers are listed offset registers and keep their band.
proc latest_behind {buffer} {
    set latest -1e9
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]]
            set latest [expr {max($latest, [register_arrival $pin])}]
        }
    }
    return $latest
}

proc remove_clock_buffer {buffer} {
    global block
    set input  [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    odb::dbInst_destroy $buffer
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbNet_destroy $output
}

set port_register_limit 48.0
if {[llength $late_input_ports] && $late_input_band < $port_register_limit} {
    set mean [mean_clock_arrival clk SS]
    foreach buffer [$block getInsts] {
        if {![string match late_input_clock* [$buffer getName]]} {
            continue
        }
        set before [latest_behind $buffer]
        if {$before <= $mean + $port_register_limit} {
            continue
        }
        set name   [$buffer getName]
        set master [[$buffer getMaster] getName]
        set faster [regsub {_[LR]$} $master _SL]
        refuse_withdrawn $faster
        replace_cell [get_cells $name] $faster
        set after [latest_behind $buffer]
        if {$after <= $mean + $port_register_limit} {
            puts [format "repair: %s to %s, latest register behind it %.1f to %.1f ps after the mean" \
                      $name $faster [expr {$before - $mean}] [expr {$after - $mean}]]
            continue
        }
        replace_cell [get_cells $name] $master
        remove_clock_buffer $buffer
        puts [format "repair: %s removed, latest register behind it %.1f ps after the mean" \
                  $name [expr {$before - $mean}]]
    }
}

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -remap -setup_margin $repair_setup_margin

set hold_margin 4
guard_queue_writes
repair_timing -hold -hold_margin $hold_margin
release_queue_writes

# Late input registers
# A late input register that still has less than the setup margin takes
# its clock a little later again: the extra leaf buffer of the clock-tree
# stage on its way is swapped to the RVT cell of the same footprint, which
# needs no new wire. A swap stays only if the register gains setup and
# stays within the band after the mean arrival, and the hold of the
# registers behind the buffer stays above the margin at FF in both modes.
proc late_clock_buffer {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match late_input_clock* [[$iterm getInst] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc worst_hold_behind {clock_pin} {
    set worst 1e9
    foreach load [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
        set inputs [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == input"]
        foreach scene {FF shift_FF} {
            foreach path [find_timing_paths -path_delay min -to $inputs -scenes $scene] {
                set worst [expr {min($worst, [get_property $path slack])}]
            }
        }
    }
    return $worst
}

proc endpoint_slack {pin} {
    set paths [find_timing_paths -to $pin -path_delay max -scenes SS]
    if {![llength $paths]} {
        error "no setup path at SS to [get_full_name $pin]"
    }
    return [get_property [lindex $paths 0] slack]
}

if {[llength $late_input_ports]} {
    set late_swaps 0

    # Endpoints are read before any swap, since a swap invalidates the
    # path objects of the search.
    set late_ends {}
    foreach path [find_timing_paths -from [get_ports $late_input_ports] -path_delay max -scenes SS \
                      -group_path_count 200 -endpoint_path_count 1 -slack_max $repair_setup_margin] {
        lappend late_ends [get_property $path endpoint]
    }
    foreach endpoint $late_ends {
        set cell [get_cells -quiet -of_objects $endpoint]
        if {$cell eq "" || [get_property $cell is_macro]} {
            continue
        }
        set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
        if {$clock_pin eq ""} {
            continue
        }
        set buffer [late_clock_buffer $clock_pin]
        if {$buffer eq "" || ![string match *_L [[$buffer getMaster] getName]]} {
            continue
        }
        # The RVT twin first, and at the levels that name them smaller RVT
        # buffers after it while the register still misses the margin.
        set master [[$buffer getMaster] getName]
        set before [endpoint_slack $endpoint]
        set best   $master
        set score  $before
        foreach slower [list [string range $master 0 end-1]R {*}$late_input_steps] {
            if {$score >= $repair_setup_margin} {
                break
            }
            refuse_withdrawn $slower
            replace_cell [get_cells [$buffer getName]] $slower
            set mean  [mean_clock_arrival clk SS]
            set after [endpoint_slack $endpoint]
            set hold  [worst_hold_behind $clock_pin]
            if {$after > $score && [register_arrival $clock_pin] <= $mean + $late_input_band && $hold >= $hold_margin} {
                set best  $slower
                set score $after
            }
        }
        replace_cell [get_cells [$buffer getName]] $best
        if {$best ne $master} {
            puts [format "repair: %s to %s, setup at %s %.1f to %.1f ps, hold behind it %.1f ps" [$buffer getName] \
                      $best [get_full_name $cell] $before $score [worst_hold_behind $clock_pin]]
            incr late_swaps
        }
    }
    puts "repair: $late_swaps late input clock buffers swapped to slower RVT buffers"
}

# A gated queue macro's read clock comes from the buffer that stands at
# its pin behind its gate, and on the routed database it can reach the
# macro well before the registers' mean, where the read address that a
# result selects late in the clock misses setup. That buffer is swapped
# for a slower one of the same footprint row, the one that gives the best
# of the read setup and the setup of the paths from the macro, as long as
# the read pins keep their hold margin.
proc macro_read_slack {cell} {
    set worst 1e9
    set pins [get_pins -of_objects $cell -filter "direction == input && (name =~ raddr* || name =~ ren*)"]
    foreach path [find_timing_paths -to $pins -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    foreach path [find_timing_paths -from $cell -path_delay max -scenes SS -group_path_count 20 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc macro_read_hold {cell} {
    set worst 1e9
    set pins [get_pins -of_objects $cell -filter "direction == input && (name =~ raddr* || name =~ ren*)"]
    foreach scene {FF shift_FF} {
        foreach path [find_timing_paths -to $pins -path_delay min -scenes $scene -group_path_count 20 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

set read_clock_masters {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R}
if {[llength $late_input_ports] && $macro_gate_count} {
    set read_swaps 0
    set macro_ends {}
    foreach path [find_timing_paths -from [get_ports $late_input_ports] -path_delay max -scenes SS \
                      -group_path_count 200 -endpoint_path_count 1 -slack_max $repair_setup_margin] {
        set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
        if {$cell eq ""} {
            continue
        }
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && [[$inst getMaster] isBlock] && [lsearch -exact $macro_ends [get_full_name $cell]] < 0} {
            lappend macro_ends [get_full_name $cell]
        }
    }
    foreach name $macro_ends {
        set inst [$block findInst $name]
        set clock_term [$inst findITerm rclk]
        if {$clock_term eq "NULL"} {
            continue
        }
        set buffer ""
        foreach iterm [[$clock_term getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match clock_gated_buffer* [[$iterm getInst] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq ""} {
            continue
        }
        set cell   [get_cells $name]
        set master [[$buffer getMaster] getName]
        set before [macro_read_slack $cell]
        set best   $master
        set score  $before
        foreach candidate $read_clock_masters {
            refuse_withdrawn $candidate
            replace_cell [get_cells [$buffer getName]] $candidate
            set after [macro_read_slack $cell]
            if {$after > $score && [macro_read_hold $cell] >= $hold_margin} {
                set best  $candidate
                set score $after
            }
        }
        replace_cell [get_cells [$buffer getName]] $best
        if {$best ne $master} {
            puts [format "repair: %s to %s, read clock of %s, setup %.1f to %.1f ps" [$buffer getName] $best $name $before $score]
            incr read_swaps
        }
    }
    puts "repair: $read_swaps queue read clock buffers swapped"

    # The first setup repair stalls on the read addresses that these swaps
    # mend, so the paths behind them are repaired once more.
    if {$read_swaps} {
        repair_timing -setup -remap -setup_margin $repair_setup_margin
        guard_queue_writes
        repair_timing -hold -hold_margin $hold_margin
        release_queue_writes
    }
}

# Hold buffers can load their drivers past the slew limit, so the limits
# are repaired once more.
repair_design -slew_margin 10 -cap_margin 10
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
