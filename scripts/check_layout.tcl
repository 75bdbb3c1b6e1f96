# ----------------------------------------------------------------------
# check_layout.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage [expr {[info exists ::env(DWU_STAGE)] ? $::env(DWU_STAGE) : "place"}]
if {![file exists [stage_db $stage]]} {
    puts "check_layout: FAIL, no database at [stage_db $stage]"
    exit 1
}
open_stage $stage

# The compact and three-buffer outlines were frozen at hand-off. The
# commit stage's write slots, write hold and commit order (specification,
# Sections 26, 29 and 30) added cells after they were sized, so these
# levels are held to the start that the repaired design gives at the
# frozen outline.
array set repaired_start {dwu_q256_compact 0.828 dwu_q256_3buf 0.669}
if {[info exists repaired_start($design_level)]} {
    set start_utilization $repaired_start($design_level)
}

# The write hold added cells at every frozen outline, so the ceilings on
# placed utilization follow the repaired design.
array set repaired_ceiling {dwu 0.70 dwu_eco 0.70 dwu_q256 0.75 dwu_q256_1g2 0.78 dwu_q256_lp 0.75
                            dwu_q256_compact 0.88 dwu_q256_3buf 0.72}
set placed_utilization $repaired_ceiling($design_level)

# A case file edits the database or the settings before the checks, to
# show that they fail.
if {[info exists ::env(DWU_CHECK_CASE)]} {
    source $::env(DWU_CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "  FAIL $message"
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------------- outline and utilization

set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width  [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
set core_area   [expr {$core_width * $core_height}]

set ratio [expr {$core_width / $core_height}]
if {abs($ratio - $aspect_ratio) > 0.01} {
    fail [format "outline ratio %.3f, target %.2f" $ratio $aspect_ratio]
}

set cell_basis  [odb::dbDoubleProperty_find $block dwu_outline_cell_area]
set macro_basis [odb::dbDoubleProperty_find $block dwu_outline_macro_area]
if {$cell_basis eq "NULL" || $macro_basis eq "NULL"} {
    fail "outline basis missing from the database"
} elseif {[llength $frozen_core_size] == 2} {
    lassign $frozen_core_size frozen_width frozen_height
    if {abs($frozen_width - $core_width) > 0.06 || abs($frozen_height - $core_height) > 0.3} {
        fail [format "core %.2f x %.2f um, frozen at %.2f x %.2f um" \
                  $core_width $core_height $frozen_width $frozen_height]
    }

    # A level that departs from the 54% start is held to its own start, and
    # the three-buffer level to its start of 54%, because its die goal
    # leaves less than 2% of room above the outline.
    set start [expr {([$cell_basis getValue] + [$macro_basis getValue]) / $core_area}]
    if {($start_utilization != 0.54 || $design_level eq "dwu_q256_3buf") && abs($start - $start_utilization) > 0.01} {
        fail [format "outline sized for %.1f%% utilization, target %.1f%%" \
                  [expr {100 * $start}] [expr {100 * $start_utilization}]]
    }
} else {
    set start [expr {([$cell_basis getValue] + [$macro_basis getValue]) / $core_area}]
    if {abs($start - $start_utilization) > 0.01} {
        fail [format "outline sized for %.1f%% utilization, target %.1f%%" \
                  [expr {100 * $start}] [expr {100 * $start_utilization}]]
    }
}

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set used [expr {$used + [um [$box getDX]] * [um [$box getDY]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![$master isFiller]} {
        lappend cells $inst
    }
}
set placed [expr {$used / $core_area}]
puts [format "check_layout: core %.2f x %.2f um, utilization %.1f%%" \
          $core_width $core_height [expr {100 * $placed}]]
if {$placed > $placed_utilization} {
    fail [format "utilization %.1f%% above %.1f%%" [expr {100 * $placed}] \
              [expr {100 * $placed_utilization}]]
}

# ---------------------------------------------------------------------- macros

# The frozen block has one row of four queue macros against the north
# edge. The derivative has two banks of four, bank 0 against the north
# edge and bank 1 below it.
set level      [expr {[info exists ::env(DWU_LEVEL)] ? $::env(DWU_LEVEL) : "dwu"}]
set queue_rows [expr {$level in {dwu_q256 dwu_q256_1g2 dwu_q256_lp dwu_q256_compact dwu_q256_3buf} ? 2 : 1}]

# Each store buffer stands as a column of four, in the orientation that
# the level's settings give its column.
foreach entry $store_columns {
    lassign $entry buffer orientation
    set buffer_orient($buffer) $orientation
}

set store_count 0
set queue_count 0
set queue_tops  {}
set middle_x [expr {($core_llx + $core_urx) / 2.0}]
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed"
    }
    if {$master eq $store_master} {
        incr store_count
        if {![regexp {g_macro\\?\[([0-9]+)\\?\]} $name -> index] || ![info exists buffer_orient([expr {$index / 4}])]} {
            fail "$name belongs to no store buffer of the level"
        } elseif {$orient ne $buffer_orient([expr {$index / 4}])} {
            fail "$name is $orient, its column must be $buffer_orient([expr {$index / 4}])"
        }
        if {([um [$box xMin]] + [um [$box xMax]]) / 2.0 < $middle_x} {
            fail "$name lies west of the core's middle"
        }
    } elseif {$master eq $queue_master} {
        incr queue_count
        if {$orient ni {R0 MY}} {
            fail "$name is $orient, its pins must face the logic beside it (R0 or MY)"
        }
        lappend queue_tops [list [format %.3f [um [$box yMax]]] [um [$box yMin]]]
    } else {
        fail "$name is an unexpected macro ($master)"
    }
}
set store_expected [expr {4 * [llength $store_columns]}]
if {$store_count != $store_expected || $queue_count != 4 * $queue_rows} {
    fail "found $store_count store and $queue_count queue macros, expected $store_expected and [expr {4 * $queue_rows}]"
}

set row_tops [lsort -unique -real -decreasing [lmap top $queue_tops {lindex $top 0}]]
if {[llength $row_tops] != $queue_rows} {
    fail "queue macros stand in [llength $row_tops] rows, expected $queue_rows"
} else {
    if {abs([lindex $row_tops 0] - $core_ury) > 1.0} {
        fail "the first queue row does not stand against the north edge"
    }
    set above_bottom ""
    foreach row_top $row_tops {
        set members [lsearch -all -inline -index 0 $queue_tops $row_top]
        if {[llength $members] != 4} {
            fail "queue row at $row_top um holds [llength $members] macros, expected 4"
        }
        if {$above_bottom ne "" && $row_top > $above_bottom} {
            fail "queue row at $row_top um overlaps the row above it"
        }
        set above_bottom [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    }
}

set columns {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq $store_master} {
        lappend columns [format %.3f [um [[$inst getBBox] xMin]]]
    }
}
set column_x [lsort -unique -real $columns]
if {[llength $column_x] != [llength $store_columns]} {
    fail "store macros stand in [llength $column_x] columns, expected [llength $store_columns]"
} else {
    foreach x $column_x {
        if {[llength [lsearch -all $columns $x]] != 4} {
            fail "store column at $x um does not hold four macros"
        }
    }
}

# ---------------------------------------------------------------------- keep-outs

set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [odb::Rect]
    $keep_out init [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] \
        [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]
    foreach cell [$block getInsts] {
        if {[[$cell getMaster] isBlock]} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > [$keep_out xMin] && [$cell_box xMin] < [$keep_out xMax] &&
            [$cell_box yMax] > [$keep_out yMin] && [$cell_box yMin] < [$keep_out yMax]} {
            fail "[$cell getName] lies inside the keep-out of [$inst getName]"
            break
        }
    }
}

set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
if {$soft == 0} {
    fail "no soft blockage between the store columns"
}

# ---------------------------------------------------------------------- taps

# The kit asks for a tap within 30 um of every cell, along its own row.
set tap_limit [expr {round(30.0 * $dbu)}]
array set row_taps {}
foreach inst $cells {
    if {[[$inst getMaster] getName] eq $tap_master} {
        set box [$inst getBBox]
        lappend row_taps([$box yMin]) [expr {([$box xMin] + [$box xMax]) / 2}]
    }
}
foreach row [array names row_taps] {
    set row_taps($row) [lsort -integer $row_taps($row)]
}
set far 0
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set nearest -1
    if {[info exists row_taps([$box yMin])]} {
        set row $row_taps([$box yMin])
        set index [lsearch -bisect -integer $row $x]
        foreach candidate [list $index [expr {$index + 1}]] {
            if {$candidate >= 0 && $candidate < [llength $row]} {
                set distance [expr {abs([lindex $row $candidate] - $x)}]
                if {$nearest < 0 || $distance < $nearest} {
                    set nearest $distance
                }
            }
        }
    }
    if {$nearest < 0 || $nearest > $tap_limit} {
        incr far
    }
}
if {$far > 0} {
    fail "$far cells lie more than 30 um from a tap in their row"
}

# ---------------------------------------------------------------------- pin sides

proc expected_side {name} {
    switch -glob -- $name {
        qi_* - pk_* { return west }
        cr_*        { return north }
        tp_*        { return east }
        default     { return south }
    }
}

set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ni $supply_pin_layers} {
                    fail "supply pin $name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getRoutingLevel]
    if {$layer > [[[$block getTech] findLayer $signal_layer_high] getRoutingLevel]} {
        fail "port $name on [[$box getTechLayer] getName], above $signal_layer_high"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$die xMin]} {
        set side west
    } elseif {$x >= [$die xMax]} {
        set side east
    } elseif {$y <= [$die yMin]} {
        set side south
    } elseif {$y >= [$die yMax]} {
        set side north
    } else {
        set distances [list [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east \
                           [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north]
        set side [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
    }
    if {$side ne [expected_side $name]} {
        fail "port $name on the $side edge, expected [expected_side $name]"
    }
}

# ---------------------------------------------------------------------- pin order

# Each pin must keep the edge, order, layer and centre that the committed
# pin order gives it, within 10 nm.
set pin_tolerance [expr {round(0.010 * $dbu)}]
set order_findings {}
set place_findings {}
if {[catch {read_pin_order $block} pin_rows]} {
    fail "pin order unreadable: $pin_rows"
    set pin_rows {}
}
array set edge_pins {west {} north {} east {} south {}}
foreach row $pin_rows {
    lassign $row port edge order layer x y
    set bpins [[$block findBTerm $port] getBPins]
    if {[llength $bpins] == 0} {
        lappend place_findings "$port has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set placed_layer [[$box getTechLayer] getName]
    set placed_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set placed_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        lappend edge_pins(west) [list $placed_y $port]
    } elseif {[$box xMax] >= [$die xMax]} {
        lappend edge_pins(east) [list $placed_y $port]
    } elseif {[$box yMax] >= [$die yMax]} {
        lappend edge_pins(north) [list $placed_x $port]
    } elseif {[$box yMin] <= [$die yMin]} {
        lappend edge_pins(south) [list $placed_x $port]
    } else {
        lappend place_findings "$port is off the die edge"
    }
    if {$placed_layer ne $layer} {
        lappend place_findings "$port on $placed_layer, the pin order gives $layer"
    }
    if {abs($placed_x - $x) > $pin_tolerance || abs($placed_y - $y) > $pin_tolerance} {
        lappend place_findings [format "%s at (%.3f, %.3f) um, the pin order gives (%.3f, %.3f) um" \
            $port [um $placed_x] [um $placed_y] [um $x] [um $y]]
    }
    set expected($port) [list $edge $order]
}

foreach edge {west north east south} {
    set placed_order 0
    foreach pin [lsort -integer -index 0 $edge_pins($edge)] {
        set port [lindex $pin 1]
        incr placed_order
        if {[list $edge $placed_order] ne $expected($port)} {
            lassign $expected($port) file_edge file_order
            lappend order_findings "$port is number $placed_order on the $edge edge,\
                                    the pin order gives $file_order on the $file_edge edge"
        }
    }
}

# A few findings of each kind are listed, then their count.
foreach {kind findings} [list "pin order" $order_findings "pin position" $place_findings] {
    foreach finding [lrange $findings 0 4] {
        fail "$kind: $finding"
    }
    if {[llength $findings] > 5} {
        fail "$kind: [expr {[llength $findings] - 5}] more pins"
    }
}
puts "check_layout: [llength $pin_rows] pins held to the pin order,\
      [llength $order_findings] out of order, [llength $place_findings] misplaced"

# ---------------------------------------------------------------------- routing layers

set tech [$block getTech]
set low  [$tech findLayer $signal_layer_low]
set high [$tech findLayer $signal_layer_high]
if {$low eq "NULL" || $high eq "NULL" || [$low getRoutingLevel] < 1} {
    fail "signal layers $signal_layer_low to $signal_layer_high are not routing layers"
} elseif {$signal_layer_high ne "M7"} {
    fail "signals end on $signal_layer_high, the target is M7"
}
foreach layer $supply_pin_layers {
    if {$layer ni {M8 M9}} {
        fail "supply pins on $layer, the target is M8 and M9"
    }
}

# ---------------------------------------------------------------------- scan chains

# Repairs put buffers and inverters into a chain, sometimes deep in the
# tree of a functional net, so the search runs through every repeater.
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc repeated_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach iterm [[lindex $nets $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL" && $output ni $nets} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

proc next_scan_input {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach reached [repeated_nets $net] {
        foreach iterm [$reached getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pin    [[$iterm getMTerm] getName]
            set master [[[$iterm getInst] getMaster] getName]
            if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
                return $iterm
            }
        }
    }
    return ""
}

proc reaches_port {net port} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach reached [repeated_nets $net] {
        if {$port in [$reached getBTerms]} {
            return 1
        }
    }
    return 0
}

array set seen {}
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is not connected"
        continue
    }
    set net [$port getNet]
    set length 0
    set last ""
    while {1} {
        set next [next_scan_input $net]
        if {$next eq ""} {
            break
        }
        set inst [$next getInst]
        if {[info exists seen($inst)]} {
            fail "chain $chain runs into [$inst getName] a second time"
            break
        }
        set seen($inst) $chain
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr length
            set last $inst
            set net [[$inst findITerm QN] getNet]
        } else {
            set net [[$inst findITerm Q] getNet]
        }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$last eq "" || $out eq "NULL" || ![reaches_port [[$last findITerm QN] getNet] $out]} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    } else {
        set source [driving_flop [[$last findITerm D] getNet]]
        if {$source ne "" && [clock_root [[$source findITerm CLK] getNet]] ne
            [clock_root [[$last findITerm CLK] getNet]]} {
            fail "chain $chain ends on the synchronizer stage [$last getName]"
        }
    }
    lappend lengths $length
}

set scan_flops 0
set unchained {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {![info exists seen($inst)]} {
            lappend unchained [$inst getName]
        }
    }
}
if {[llength $unchained] > 0} {
    fail "[llength $unchained] scan flops on no chain, such as [lindex $unchained 0]"
}
if {[llength $lengths] == $scan_chain_count} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        fail "chain lengths $lengths differ by $spread"
    }
}
puts "check_layout: chains $lengths, $scan_flops scan flops"

# Every scan enable reaches the port through buffers alone.
foreach inst $cells {
    set enable [$inst findITerm SE]
    if {$enable eq "NULL"} {
        continue
    }
    set root [clock_root [$enable getNet]]
    if {$root ne "scan_en"} {
        fail "[$inst getName]/SE is not driven from scan_en"
        break
    }
}

# ---------------------------------------------------------------------- verdict

if {[llength $failures] > 0} {
    puts "check_layout: FAIL, [llength $failures] findings"
    exit 1
}
puts "check_layout: PASS"
exit 0
