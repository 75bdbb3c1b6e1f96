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
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $clocked_macros} {
        error "cts: macro [$inst getName] has no clock pin on clk"
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off clk"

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
