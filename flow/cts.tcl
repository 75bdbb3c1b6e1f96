# ----------------------------------------------------------------------
# cts.tcl
# Clock trees and timing repair at SS and FF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_kit_corners {SS FF}
read_db [stage_db place]

read_sdc $sdc_file
read_layer_rc

# Clock nets are estimated on M5, where the trunks are routed, rather
# than at the platform's mean of 51 ohm a micron.
set_wire_rc -clock -layer M5

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_low-$signal_layer_high \
    -clock $clock_layer_low-$signal_layer_high

# ---------------------------------------------------------------------- macro clock pins

# The tree builder gives the macros a short branch of their own, which
# clocked them 130 ps before the registers. Their clock pins are taken
# off the tree here and hung on the register tree once it is built.
set block     [ord::get_db_block]
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend macro_clock_pins $iterm
    }
}
set clocked_macros {}
foreach iterm $macro_clock_pins {
    lappend clocked_macros [$iterm getInst]
    $iterm disconnect
}

# Macro clock gates
# A gate that drives macro clock pins is taken off clk as well, stands at
# the middle of its pins, and is sized to drive them. It joins the
# register tree once that is built.
set macro_gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated_net [[$inst findITerm GCLK] getNet]
    if {$gated_net eq "NULL"} {
        continue
    }
    set gated_pins {}
    set other_loads 0
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend gated_pins $iterm
            } else {
                incr other_loads
            }
        }
    }
    if {![llength $gated_pins]} {
        continue
    }
    if {$other_loads} {
        error "cts: clock gate [$inst getName] drives macro clock pins and $other_loads other pins"
    }
    if {[[$inst findITerm CLK] getNet] ne $clock_net} {
        error "cts: macro clock gate [$inst getName] does not take clk"
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $gated_pins {
        lassign [$iterm getAvgXY] found pin_x pin_y
        set sum_x [expr {$sum_x + $pin_x}]
        set sum_y [expr {$sum_y + $pin_y}]
        lappend clocked_macros [$iterm getInst]
    }
    [$inst findITerm CLK] disconnect
    $inst swapMaster [[ord::get_db] findMaster $macro_gate_master]
    $inst setLocation [expr {int($sum_x / [llength $gated_pins])}] [expr {int($sum_y / [llength $gated_pins])}]
    $inst setPlacementStatus PLACED
    lappend macro_gates $inst
    puts "cts: macro clock gate [$inst getName] with [llength $gated_pins] macro clock pins"
}
if {[llength $macro_gates] != $macro_gate_count} {
    error "cts: found [llength $macro_gates] macro clock gates, expected $macro_gate_count"
}
if {[llength $macro_gates]} {
    refuse_withdrawn $macro_gate_master
    detailed_placement
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $clocked_macros} {
        error "cts: macro [$inst getName] has no clock pin on clk"
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins and [llength $macro_gates] macro clock gates taken off clk"

# ---------------------------------------------------------------------- trees

# Clock buffers are LVT, like the flops and clock gates they drive.
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
                       BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
refuse_withdrawn [concat $clock_buffers $clock_root_buffer]

# The skew bound is half the limit, so that routing and the corners
# spread keep room. Without it the builder trades skew for slack.
set tree_skew 40

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -max_skew $tree_skew

# ---------------------------------------------------------------------- macros on the register tree

# A leaf buffer drives registers and reaches clk through buffers alone,
# so no clock gate stands on its way.
proc ungated_leaf {inst root_net} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        return 0
    }
    set drives_register 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getMTerm] ne "NULL" &&
            [[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set drives_register 1
            break
        }
    }
    if {!$drives_register} {
        return 0
    }
    set net [$input getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {$net eq $root_net} {
            return 1
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [ungated_leaf $inst $clock_net]} {
        lappend leaves $inst
    }
}
puts "cts: [llength $leaves] ungated leaf buffers on clk"
if {![llength $leaves]} {
    error "cts: no leaf buffer of clk to hang the macros on"
}

proc nearest_leaf {leaves x y} {
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    return $nearest
}

# Each macro clock pin takes 25 fF, so a gate drives one buffer at each of
# its pins. The gate and that buffer stand in for two levels of the tree:
# the gate takes the net one level above the nearest leaf buffer, so that
# its macros see about the registers' arrival.
set macro_pin_buffer BUFx12f_ASAP7_75t_L
refuse_withdrawn $macro_pin_buffer
set index 0
foreach gate $macro_gates {
    lassign [$gate getLocation] gate_x gate_y
    set nearest [nearest_leaf $leaves $gate_x $gate_y]
    set leaf_net [[$nearest findITerm A] getNet]
    set parent ""
    foreach iterm [$leaf_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
        }
    }
    if {$parent eq "" || [$parent findITerm A] eq "NULL"} {
        error "cts: leaf buffer [$nearest getName] has no buffer above it"
    }
    [$gate findITerm CLK] connect [[$parent findITerm A] getNet]

    set gated_net [[$gate findITerm GCLK] getNet]
    foreach pin [$gated_net getITerms] {
        if {![[[$pin getInst] getMaster] isBlock]} {
            continue
        }
        lassign [$pin getAvgXY] found pin_x pin_y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_pin_buffer] clock_gated_buffer_$index]
        set net    [odb::dbNet_create $block clock_gated_net_$index]
        $net setSigType CLOCK
        $pin disconnect
        [$buffer findITerm A] connect $gated_net
        [$buffer findITerm Y] connect $net
        $pin connect $net
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        incr index
    }
}
if {[llength $macro_gates]} {
    puts "cts: $index macro clock pins behind [llength $macro_gates] gates, each with a buffer of its own"
}

# Each macro clock pin gets a buffer of its own, a twin of the nearest
# leaf buffer on the same input net, so that it sees the registers' arrival.
set index 0
foreach pin $macro_clock_pins {
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest ""
    set best 1e18
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best} {
            set best $distance
            set nearest $leaf
        }
    }
    set buffer [odb::dbInst_create $block [$nearest getMaster] clock_macro_buffer_$index]
    set net    [odb::dbNet_create $block clock_macro_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect
detailed_placement
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

# ---------------------------------------------------------------------- constraints behind the tree

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again now that it stands, as the functional mode.
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------- macro clock gates' arrival

# A gate whose macros see the clock more than 10 ps after the registers'
# mean takes the net one level further up the tree, at most twice. Late
# macro pins would take hold delay on the entry compare that the head
# registers share.
proc net_above {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return ""
}

proc latest_macro_arrival {gate} {
    set latest -1e9
    foreach buffer_input [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$buffer_input isInputSignal]} {
            continue
        }
        foreach iterm [[[[$buffer_input getInst] findITerm Y] getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set latest [expr {max($latest, [register_arrival $pin])}]
            }
        }
    }
    return $latest
}

# Where one level of the tree is worth more than twice the slip, as in
# the compact level, a move can leave the macros earlier than they were
# late. There a move is kept only if it brings the macros nearer the mean.
set macro_gate_slip 10.0
for {set round 0} {[llength $macro_gates] && $round < 2} {incr round} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk SS]
    set moved 0
    foreach gate $macro_gates {
        set latest [latest_macro_arrival $gate]
        set below [[$gate findITerm CLK] getNet]
        set above [net_above $below]
        if {$latest > $mean + $macro_gate_slip && $above ne ""} {
            [$gate findITerm CLK] connect $above
            if {$macro_gate_nearest} {
                estimate_parasitics -placement
                set moved_mean   [mean_clock_arrival clk SS]
                set moved_latest [latest_macro_arrival $gate]
                if {abs($moved_latest - $moved_mean) >= abs($latest - $mean)} {
                    [$gate findITerm CLK] connect $below
                    estimate_parasitics -placement
                    puts [format "cts: round %d, gate %s stays, its macros at %.1f ps against %.1f ps, %.1f ps one level up against %.1f ps" \
                              $round [$gate getName] $latest $mean $moved_latest $moved_mean]
                    continue
                }
                set mean $moved_mean
            }
            incr moved
            puts [format "cts: round %d, gate %s moves up, its macros at %.1f ps against a mean of %.1f ps" \
                      $round [$gate getName] $latest $mean]
        }
    }
    if {!$moved} {
        break
    }
}
if {[llength $macro_gates]} {
    estimate_parasitics -placement
    set mean [mean_clock_arrival clk SS]
    foreach gate $macro_gates {
        puts [format "cts: gate %s, macros at %.1f ps, mean %.1f ps" [$gate getName] [latest_macro_arrival $gate] $mean]
    }
}

# ---------------------------------------------------------------------- late input registers

# The registers that a combiner result reaches within its clock sit on
# early leaves of the tree, while the port budgets count from the mean
# arrival. Where such a register misses setup, its clock pin gets one
# more leaf buffer of its own net, as long as it stays within the band
# after the mean that the port registers must keep.
set late_buffer BUFx4_ASAP7_75t_L
refuse_withdrawn $late_buffer

if {[llength $late_input_ports]} {
    set delayed 0
    for {set round 0} {$round < 3} {incr round} {
        estimate_parasitics -placement
        set mean [mean_clock_arrival clk SS]
        set leaf_pins {}
        foreach path [find_timing_paths -from [get_ports $late_input_ports] -path_delay max -scenes SS \
                          -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
            set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
            if {$cell eq "" || [get_property $cell is_macro]} {
                continue
            }
            set clock_pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
            set inst [$block findInst [get_full_name $cell]]
            if {$clock_pin eq "" || $inst eq "NULL" || [register_arrival $clock_pin] + 30.0 > $mean + $late_input_band} {
                continue
            }
            set net_name [[[$inst findITerm CLK] getNet] getName]
            if {![dict exists $leaf_pins $net_name] || $clock_pin ni [dict get $leaf_pins $net_name]} {
                dict lappend leaf_pins $net_name $clock_pin
            }
        }
        if {![dict size $leaf_pins]} {
            break
        }
        dict for {net_name pins} $leaf_pins {
            insert_buffer -buffer_cell $late_buffer -load_pins $pins \
                -buffer_name late_input_clock -net_name late_input_clock
            incr delayed [llength $pins]
        }
        puts [format "cts: round %d, %d leaf nets of late input registers get one more buffer, mean arrival %.1f ps" \
                  $round [dict size $leaf_pins] $mean]
    }
    detailed_placement
    estimate_parasitics -placement
    puts "cts: $delayed clock pins of late input registers moved behind another buffer"
}

# ---------------------------------------------------------------------- repair

estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# Shift mode joins for hold only. Its scan inputs and the reset removal
# have hold checks that the functional mode does not time.
add_shift_mode $shift_sdc_file {SS FF}
estimate_parasitics -placement

# Hold is held at both corners, with the 8 ps of the constraints and a
# few ps more for the step from estimated to extracted wires.
set hold_margin 4
guard_queue_writes
repair_timing -hold -hold_margin $hold_margin
release_queue_writes
rebuffer_bare_inputs

detailed_placement
check_placement -verbose

save_stage cts

# ---------------------------------------------------------------------- reports

set report_dir $build_dir/cts
estimate_parasitics -placement

foreach scene {SS FF shift_SS shift_FF} {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $report_dir/hold_$scene.rpt
    puts "cts: slack by group in scene $scene, setup and hold"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

report_clock_latency -digits 1
report_clock_skew -digits 1
report_clock_skew -hold -digits 1
report_tns -digits 1
report_design_area
