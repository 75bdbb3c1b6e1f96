# ----------------------------------------------------------------------
# region_report.tcl
# Density, congestion, paths and unit area by region
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] path_classes.tcl]

set stage      $::env(DWU_REGION_STAGE)
set database   $::env(DWU_REGION_DB)
set report     $::env(DWU_REGION_REPORT)
set report_dir [file dirname $report]
file mkdir $report_dir

set lines {}

proc say {{line ""}} {
    global lines
    lappend lines $line
}

proc write_report {} {
    global lines report
    set channel [open $report w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [join $lines "\n"]
}

proc fail {message} {
    say "region_report: FAIL, $message"
    write_report
    exit 1
}

# ---------------------------------------------------------------------- database

if {![file exists $database]} {
    fail "no database at $database"
}
read_kit SS
read_db $database
read_layer_rc 0

# A case file damages the database in memory, to show that the report fails.
if {[info exists ::env(DWU_REGION_CASE)]} {
    source $::env(DWU_REGION_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc rect_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {object} {
    return [rect_um [$object getBBox]]
}

proc clip {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}

proc overlap {a b} {
    lassign [clip $a $b] x0 y0 x1 y1
    return [expr {max(0.0, $x1 - $x0) * max(0.0, $y1 - $y0)}]
}

proc rect_area {rect} {
    lassign $rect x0 y0 x1 y1
    return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

# Area of a union of rectangles, slab by slab between their x edges
proc union_area {rects} {
    set edges {}
    foreach rect $rects {
        lappend edges [lindex $rect 0] [lindex $rect 2]
    }
    set edges [lsort -real -unique $edges]
    set area 0.0
    for {set i 0} {$i < [llength $edges] - 1} {incr i} {
        set left  [lindex $edges $i]
        set right [lindex $edges [expr {$i + 1}]]
        set spans {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right && $y1 > $y0} {
                lappend spans [list $y0 $y1]
            }
        }
        set covered 0.0
        set top -1e9
        foreach span [lsort -real -index 0 $spans] {
            lassign $span y0 y1
            if {$y1 > $top} {
                set covered [expr {$covered + $y1 - max($y0, $top)}]
                set top $y1
            }
        }
        set area [expr {$area + $covered * ($right - $left)}]
    }
    return $area
}

set core [rect_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [rect_area $core]

# ---------------------------------------------------------------------- macros

proc placed_macros {master_name} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [$inst isPlaced]} {
            lappend found $inst
        }
    }
    return $found
}

# Macros grouped by one edge of their box, rounded to the nanometre
proc group_by_edge {insts index} {
    set groups [dict create]
    foreach inst $insts {
        dict lappend groups [format %.3f [lindex [box_of $inst] $index]] $inst
    }
    return $groups
}

# Store: a column of four for each buffer of the level, found by the west
# edges of the macros
set column_count [llength $store_columns]
set store_macros [placed_macros $store_master]
if {[llength $store_macros] != 4 * $column_count} {
    fail "[llength $store_macros] of [expr {4 * $column_count}] store macros ($store_master) are placed"
}
set columns [group_by_edge $store_macros 0]
if {[dict size $columns] != $column_count} {
    fail "the store macros stand in [dict size $columns] columns, not $column_count"
}
set store_bottom $core_y1
set column_boxes {}
set column_insts {}
foreach x [lsort -real [dict keys $columns]] {
    set column [dict get $columns $x]
    if {[llength $column] != 4} {
        fail "the store column at x = $x um holds [llength $column] macros, not 4"
    }
    set east $x
    foreach inst $column {
        lassign [box_of $inst] - y0 x1 -
        set east [expr {max($east, $x1)}]
        set store_bottom [expr {min($store_bottom, $y0)}]
    }
    lappend column_boxes [list $x $east]
    lappend column_insts $column
}
for {set column 1} {$column < $column_count} {incr column} {
    if {[lindex $column_boxes [expr {$column - 1}] 1] >= [lindex $column_boxes $column 0]} {
        fail "the store columns overlap"
    }
}
lassign [lindex $column_boxes 0] west_x0 west_x1
lassign [lindex $column_boxes end] east_x0 east_x1

# Queue: two rows of two back-to-back pairs, found by the south edges
set queue_macros [placed_macros $queue_master]
if {[llength $queue_macros] != 8} {
    fail "[llength $queue_macros] of 8 queue macros ($queue_master) are placed"
}
set rows [group_by_edge $queue_macros 1]
if {[dict size $rows] != 2} {
    fail "the queue macros stand in [dict size $rows] rows, not 2"
}
set pair_spans {}
foreach y [lsort -real [dict keys $rows]] {
    set row [dict get $rows $y]
    if {[llength $row] != 4} {
        fail "the queue row at y = $y um holds [llength $row] macros, not 4"
    }
    set boxes {}
    foreach inst $row {
        lappend boxes [box_of $inst]
    }
    set boxes [lsort -real -index 0 $boxes]
    set spans {}
    foreach {first second} $boxes {
        lappend spans [format "%.3f %.3f" [lindex $first 0] [lindex $second 2]]
    }
    set inside  [expr {[lindex $boxes 1 0] - [lindex $boxes 0 2]}]
    set channel [expr {[lindex $boxes 2 0] - [lindex $boxes 1 2]}]
    if {$channel <= $inside} {
        fail "the queue row at y = $y um has no pin channel between its pairs"
    }
    if {[llength $pair_spans] && $spans ne $pair_spans} {
        fail "the queue rows do not stand one above the other ($pair_spans against $spans)"
    }
    set pair_spans $spans
}
lassign [lindex $pair_spans 0] pair0_x0 pair0_x1
lassign [lindex $pair_spans 1] pair1_x0 pair1_x1
set queue_bottom [lindex [lsort -real [dict keys $rows]] 0]
if {$pair1_x1 > $west_x0} {
    fail "the queue pairs reach into the store columns"
}

# ---------------------------------------------------------------------- regions

set column_rects  {}
set channel_rects {}
set column_spans  {}
foreach box $column_boxes {
    lassign $box x0 x1
    if {[llength $column_rects]} {
        lappend channel_rects [list [lindex $column_rects end 2] $store_bottom $x0 $core_y1]
    }
    lappend column_rects [list $x0 $store_bottom $x1 $core_y1]
    lappend column_spans [format "%.3f to %.3f" $x0 $x1]
}
set column_text [join [lrange $column_spans 0 end-1] ", "]
append column_text " and [lindex $column_spans end]"

# The regions tile the core: the queue band runs from the lower queue row
# to the north edge west of the store, and the store band from the lowest
# store macro to the north edge.
set regions [list \
    below_queue     "below the queue band, west of the store (tag array)" \
                    [list [list $core_x0 $core_y0 $west_x0 $queue_bottom]] \
    queue_west      "west of the queue pairs" \
                    [list [list $core_x0 $queue_bottom $pair0_x0 $core_y1]] \
    pin_channel     "pin channel between the queue pairs" \
                    [list [list $pair0_x1 $queue_bottom $pair1_x0 $core_y1]] \
    queue_east      "east of the queue pairs, up to the store" \
                    [list [list $pair1_x1 $queue_bottom $west_x0 $core_y1]] \
    queue_pairs     "queue pairs" \
                    [list [list $pair0_x0 $queue_bottom $pair0_x1 $core_y1] \
                          [list $pair1_x0 $queue_bottom $pair1_x1 $core_y1]] \
    between_columns "channels between the store columns" $channel_rects \
    east_channel    "east channel of the store" \
                    [list [list $east_x1 $store_bottom $core_x1 $core_y1]] \
    store_columns   "store columns" $column_rects \
    below_store     "below the store columns" \
                    [list [list $west_x0 $core_y0 $core_x1 $store_bottom]]]

set tiled 0.0
foreach {name label rects} $regions {
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} {
            fail "region $name is empty at [format {%.3f %.3f %.3f %.3f} {*}$rect]"
        }
        set tiled [expr {$tiled + [rect_area $rect]}]
    }
}
if {abs($tiled - $core_area) > 0.01} {
    fail [format "the regions cover %.2f um2 of a core of %.2f um2" $tiled $core_area]
}
lappend regions core "whole core" [list $core]

proc region_at {x y} {
    global regions
    foreach {name label rects} $regions {
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                return $name
            }
        }
    }
    return ""
}

say "region report of $top_name at $stage, database $database"
say [format "core %.3f x %.3f um; store columns %s um, lowest macro at y = %.3f um;\
             queue pairs %.3f to %.3f and %.3f to %.3f um, lower row at y = %.3f um" \
         [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $column_text \
         $store_bottom $pair0_x0 $pair0_x1 $pair1_x0 $pair1_x1 $queue_bottom]
say
foreach {name label rects} $regions {
    set boxes {}
    foreach rect $rects {
        lappend boxes [format "(%.2f %.2f) (%.2f %.2f)" {*}$rect]
    }
    say [format "  %-16s %-54s %s" $name $label [join $boxes ", "]]
}

# ---------------------------------------------------------------------- connectivity

# Drivers and loads of every cell, for the unit search below, and the
# cells that drive a clock net
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal]} {
            lappend drivers $name
        } elseif {[$iterm isInputSignal]} {
            lappend loads $name
        }
    }
    foreach name $drivers {
        lappend next_cells(forward,$name) {*}$loads
        if {[$net getSigType] eq "CLOCK"} {
            set clock_driver($name) 1
        }
    }
    foreach name $loads {
        lappend next_cells(backward,$name) {*}$drivers
    }
}

# ---------------------------------------------------------------------- units

# A cell or macro belongs to the unit that its name gives, the first
# level below the block instance.
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$inst getName]
    set local  [string range $name [string length $instance_prefix] end]
    if {[string match $instance_prefix* $name] && [regexp {^(u_[A-Za-z0-9_]+)[./]} $local -> unit]} {
        set unit_of($name) $instance_prefix$unit
    }
    if {![$master isBlock] && ![$master isFiller]} {
        lappend cells $inst
    }
}

# Unit of most named cells at the nearest depth of a cell's output cone
# or fan-in, through unnamed cells up to 32 levels
proc nearest_unit {start direction} {
    global next_cells unit_of
    set seen [dict create $start 1]
    set frontier [list $start]
    for {set depth 0} {$depth < 32 && [llength $frontier]} {incr depth} {
        set found [dict create]
        set following {}
        foreach name $frontier {
            if {![info exists next_cells($direction,$name)]} {
                continue
            }
            foreach neighbour $next_cells($direction,$name) {
                if {[dict exists $seen $neighbour]} {
                    continue
                }
                dict set seen $neighbour 1
                if {[info exists unit_of($neighbour)]} {
                    dict incr found $unit_of($neighbour)
                } else {
                    lappend following $neighbour
                }
            }
        }
        if {[dict size $found]} {
            set ranked {}
            dict for {unit count} $found {
                lappend ranked [list $unit $count]
            }
            return [lindex [lsort -integer -decreasing -index 1 [lsort -index 0 $ranked]] 0 0]
        }
        set frontier $following
    }
    return ""
}

# Cells that synthesis named (_123_) take the unit of their cones, as in
# the power split. Cells that the layout added, the taps and the spares
# keep rows of their own, named by what the layout made them for.
set synthesis_found 0
set synthesis_left  0
foreach inst $cells {
    set master [$inst getMaster]
    set name   [$inst getName]
    if {[info exists unit_of($name)]} {
        set group($name) $unit_of($name)
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set group($name) "taps"
    } elseif {[string match spare_* $name]} {
        set group($name) "spare cells"
    } elseif {[info exists clock_driver($name)]} {
        set group($name) "clock tree"
    } elseif {[regexp {^_[0-9]+_$} $name]} {
        set unit [nearest_unit $name forward]
        if {$unit eq ""} {
            set unit [nearest_unit $name backward]
        }
        if {$unit eq ""} {
            set group($name) "logic without a unit"
            incr synthesis_left
        } else {
            set group($name) $unit
            set by_cone($name) 1
            incr synthesis_found
        }
    } elseif {[regexp {^(input|output)[0-9]+$} $name]} {
        set group($name) "port buffers"
    } elseif {[regexp {^hold[0-9]+$} $name]} {
        set group($name) "hold buffers"
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        set group($name) "repair buffers"
    } else {
        set group($name) "other layout cells"
    }
}

# ---------------------------------------------------------------------- density

# Keep-outs are the macros with their halos, as the rows are cut.
set keep_outs {}
foreach inst [concat $store_macros $queue_macros] {
    lassign [box_of $inst] x0 y0 x1 y1
    lappend keep_outs [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
                            [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

foreach {name label rects} $regions {
    set area($name)     0.0
    set blocked($name)  0.0
    set soft($name)     0.0
    set used($name)     0.0
    set count($name)    0
    set tap_area($name) 0.0
    foreach rect $rects {
        set area($name) [expr {$area($name) + [rect_area $rect]}]
        set inside {}
        foreach keep_out $keep_outs {
            lassign [clip $keep_out $rect] x0 y0 x1 y1
            if {$x1 > $x0 && $y1 > $y0} {
                lappend inside [list $x0 $y0 $x1 $y1]
            }
        }
        set blocked($name) [expr {$blocked($name) + [union_area $inside]}]
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} {
                set soft($name) [expr {$soft($name) + [overlap [box_of $blockage] $rect]}]
            }
        }
    }
}

foreach inst $cells {
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    set name [$inst getName]
    set cell_area($name) [expr {($x1 - $x0) * ($y1 - $y0)}]
    set is_tap [expr {$group($name) eq "taps"}]
    foreach {region label rects} $regions {
        foreach rect $rects {
            set part [overlap $box $rect]
            if {$part > 0} {
                set used($region) [expr {$used($region) + $part}]
                if {$is_tap} {
                    set tap_area($region) [expr {$tap_area($region) + $part}]
                }
                if {$region ne "core"} {
                    set key $region,$group($name)
                    if {![info exists unit_area($key)]} {
                        set unit_area($key) 0.0
                    }
                    set unit_area($key) [expr {$unit_area($key) + $part}]
                }
            }
        }
    }
    set home [region_at [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    if {$home ne ""} {
        incr count($home)
    }
    incr count(core)
}

say
say "1. Density by region"
say
say "Cell area is the standard cells' own, with the taps (given apart) and without fillers. The keep-outs are"
say "the macros with their [format %.1f $macro_halo] um halos, and density is cell area over the area that they leave free."
say
say [format "  %-20s %10s %10s %10s %10s %8s %10s %8s" region "area um2" "keep-out" "free um2" "cells um2" "taps" instances density]
proc density_row {label names} {
    global area blocked used tap_area count
    set sums {0.0 0.0 0.0 0.0 0}
    foreach name $names {
        set sums [list [expr {[lindex $sums 0] + $area($name)}] [expr {[lindex $sums 1] + $blocked($name)}] \
                      [expr {[lindex $sums 2] + $used($name)}] [expr {[lindex $sums 3] + $tap_area($name)}] \
                      [expr {[lindex $sums 4] + $count($name)}]]
    }
    lassign $sums region_area region_blocked region_used region_taps region_count
    set free [expr {max(0.0, $region_area - $region_blocked)}]
    set density [expr {$free > 0 ? 100.0 * $region_used / $free : 0.0}]
    say [format "  %-20s %10.1f %10.1f %10.1f %10.1f %8.1f %10d %7.1f%%" $label $region_area $region_blocked \
             $free $region_used $region_taps $region_count $density]
    return $free
}

foreach {name label rects} $regions {
    set free_area($name) [density_row $name [list $name]]
}
foreach {name label rects} $regions {
    if {$name ne "core" && $soft($name) > 0} {
        say [format "  soft blockage of %.1f um2 in %s, counted as free" $soft($name) $name]
    }
}
say
say "The regions of the floorplan, summed:"
density_row "(a) tag array" {below_queue}
density_row "(b) queue sides" {queue_west pin_channel queue_east}
density_row "(c) store channels" {between_columns east_channel}
density_row "(d) below store" {below_store}
say
say "Largest groups of cell area by region, um2:"
foreach {name label rects} $regions {
    if {$name eq "core"} {
        continue
    }
    set ranked {}
    foreach key [array names unit_area $name,*] {
        lappend ranked [list [string range $key [string length $name,] end] $unit_area($key)]
    }
    set top {}
    foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 2] {
        lappend top [format "%s %.1f" {*}$entry]
    }
    if {![llength $top]} {
        set top [list "no cells"]
    }
    say [format "  %-16s %s" $name [join $top ", "]]
}

# ---------------------------------------------------------------------- paths

# A routed database is timed on its extracted wires, any other on
# placement estimates.
time_stage $stage
set signal_nets 0
set wired_nets  0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_nets
    if {[$net getWire] ne "NULL"} {
        incr wired_nets
    }
}
if {$signal_nets > 0 && $wired_nets > 0.9 * $signal_nets} {
    read_layer_rc
    extract_parasitics -ext_model_file $rcx_rules -for_timing
    set parasitics "extracted wires ([file tail $rcx_rules])"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

set census_margin 42.0
set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} {
    fail "no timing paths in the $stage database"
}
set classes [class_paths $paths $census_margin]
set worst_slack [sta::worst_slack -max]

# ---------------------------------------------------------------------- congestion

set_routing_layers -signal $signal_layer_low-$signal_layer_high \
    -clock $clock_layer_low-$signal_layer_high
suppress_message GRT 280

# The router takes the wires of a routed database as routes of their own
# and as blockages, so they are removed first and the trial starts from
# the placement, as at the earlier stages.
set removed_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed_wires
    }
}

set tech [[ord::get_db] getTech]
set layers {}
for {set level [[$tech findLayer $signal_layer_low] getRoutingLevel]} \
    {$level <= [[$tech findLayer $signal_layer_high] getRoutingLevel]} {incr level} {
    lappend layers [$tech findRoutingLayer $level]
}

proc grid_values {what} {
    global block layers
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        fail "the global route left no gcell grid"
    }
    set values {}
    set columns [llength [$grid getGridX]]
    set rows    [llength [$grid getGridY]]
    foreach layer $layers {
        set plane {}
        for {set i 0} {$i < $columns} {incr i} {
            for {set j 0} {$j < $rows} {incr j} {
                lappend plane [$grid $what $layer $i $j]
            }
        }
        lappend values $plane
    }
    return [list $columns $rows $values]
}

# A trial global route, kept in memory only. A first route that skips
# every net leaves only the blockages in the gcell grid, so the second,
# full route gives each gcell's wire demand as the difference.
global_route -allow_congestion -skip_large_fanout_nets 0
lassign [grid_values getUsage] columns rows blockage_planes

set congestion_file $report_dir/congestion.rpt
file delete $congestion_file
global_route -allow_congestion -skip_large_fanout_nets [llength [$block getInsts]] \
    -congestion_report_file $congestion_file
lassign [grid_values getCapacity] full_columns full_rows capacity_planes
lassign [grid_values getUsage] - - usage_planes
if {$full_columns != $columns || $full_rows != $rows} {
    fail "the two global routes have different gcell grids"
}

# Gcells by the region of their centre
set grid [$block getGCellGrid]
set die  [rect_um [$block getDieArea]]
set grid_x [concat [$grid getGridX] [expr {round([lindex $die 2] * $dbu)}]]
set grid_y [concat [$grid getGridY] [expr {round([lindex $die 3] * $dbu)}]]
set gcell_region {}
for {set i 0} {$i < $columns} {incr i} {
    set x [um [expr {([lindex $grid_x $i] + [lindex $grid_x [expr {$i + 1}]]) / 2.0}]]
    for {set j 0} {$j < $rows} {incr j} {
        set y [um [expr {([lindex $grid_y $j] + [lindex $grid_y [expr {$j + 1}]]) / 2.0}]]
        lappend gcell_region [region_at $x $y]
    }
}

set region_names {}
foreach {name label rects} $regions {
    lappend region_names $name
}
foreach name [concat $region_names die] {
    foreach layer $layers {
        set key $name,[$layer getName]
        set resource($key) 0
        set demand($key)   0
        set over($key)     0
        set hot($key)      0
    }
}
foreach layer $layers capacities $capacity_planes usages $usage_planes blockages $blockage_planes {
    set layer_name [$layer getName]
    foreach region $gcell_region capacity $capacities usage $usages blockage $blockages {
        set free  [expr {max(0.0, $capacity - $blockage)}]
        set wires [expr {max(0.0, $usage - $blockage)}]
        set targets [list die]
        if {$region ne ""} {
            lappend targets $region core
        }
        foreach name $targets {
            set key $name,$layer_name
            set resource($key) [expr {$resource($key) + $free}]
            set demand($key)   [expr {$demand($key) + $wires}]
            if {$usage > $capacity} {
                incr over($key)
            }
            if {$free > 0 && $wires >= 0.9 * $free} {
                incr hot($key)
            }
        }
    }
}

proc sums {name} {
    global layers resource demand over hot
    set totals {0 0 0 0}
    foreach layer $layers {
        set key $name,[$layer getName]
        set totals [list [expr {[lindex $totals 0] + $resource($key)}] [expr {[lindex $totals 1] + $demand($key)}] \
                        [expr {[lindex $totals 2] + $over($key)}] [expr {[lindex $totals 3] + $hot($key)}]]
    }
    return $totals
}

lassign [sums core] core_resource core_demand core_over core_hot
if {$core_resource <= 0 || $core_demand <= 0} {
    fail [format "the global route gave no usage in the core (%.0f of %.0f tracks)" $core_demand $core_resource]
}

proc share {part whole} {
    return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

say
say "2. Global-route congestion"
say
if {$removed_wires > 0} {
    say "The routed wires of $removed_wires nets were removed in memory first."
}
say "A trial global route of the $stage database on $signal_layer_low to $signal_layer_high, not kept. Per gcell of the"
say "router's grid ($columns x $rows), demand is the wires' tracks and resource the tracks that blockages leave."
say "Overflow counts gcells whose usage, blockages included, passes their capacity; hot gcells are those whose"
say "wires fill 90% or more of their resource."
say
say [format "  %-6s %10s %10s %7s %6s %6s   %10s %10s %7s %6s %6s" layer \
         "tag demand" resource usage over hot "core dem." resource usage over hot]
foreach layer $layers {
    set layer_name [$layer getName]
    set tag  below_queue,$layer_name
    set all  core,$layer_name
    say [format "  %-6s %10.0f %10.0f %6.1f%% %6d %6d   %10.0f %10.0f %6.1f%% %6d %6d" $layer_name \
             $demand($tag) $resource($tag) [share $demand($tag) $resource($tag)] $over($tag) $hot($tag) \
             $demand($all) $resource($all) [share $demand($all) $resource($all)] $over($all) $hot($all)]
}
lassign [sums below_queue] tag_resource tag_demand tag_over tag_hot
say [format "  %-6s %10.0f %10.0f %6.1f%% %6d %6d   %10.0f %10.0f %6.1f%% %6d %6d" total \
         $tag_demand $tag_resource [share $tag_demand $tag_resource] $tag_over $tag_hot \
         $core_demand $core_resource [share $core_demand $core_resource] $core_over $core_hot]
say
say "All layers by region:"
say [format "  %-16s %10s %10s %7s %6s %6s" region demand resource usage over hot]
foreach name [concat $region_names die] {
    lassign [sums $name] region_resource region_demand region_over region_hot
    say [format "  %-16s %10.0f %10.0f %6.1f%% %6d %6d" $name $region_demand $region_resource \
             [share $region_demand $region_resource] $region_over $region_hot]
}
if {[file exists $congestion_file]} {
    say "  the router's congestion report: [file tail $congestion_file]"
} else {
    say "  the router wrote no congestion report, since no gcell edge overflows"
}

say
say "3. Worst paths by class at SS"
say
say "Every endpoint's worst path, classed by its start and end as in the path census, with 5% OCV and the"
say "uncertainty of the constraints. $wired_nets of $signal_nets signal nets are routed, and the paths are timed"
say "on $parasitics."
say
say [format "  %-44s %9s %8s %10s %10s" "class" endpoints "under 0" "under -$census_margin" "worst ps"]
set ranked {}
dict for {class entry} $classes {
    lappend ranked [list $class {*}$entry]
}
set total  0
set late   0
set far    0
set shown  0
set hidden 0
foreach entry [lsort -real -index 4 $ranked] {
    lassign $entry class paths_in_class under_zero under_margin worst
    if {$under_zero > 0 || $shown < 20} {
        say [format "  %-44s %9d %8d %10d %10.1f" $class $paths_in_class $under_zero $under_margin $worst]
        incr shown
    } else {
        if {$hidden == 0} {
            set first_hidden $worst
        }
        incr hidden
    }
    incr total $paths_in_class
    incr late  $under_zero
    incr far   $under_margin
}
if {$hidden > 0} {
    say [format "  %d more classes, each at least %.1f ps" $hidden $first_hidden]
}
say [format "  %-44s %9d %8d %10d %10.1f" total $total $late $far $worst_slack]

# Paths through the read data of each store column, by the class of their
# end, and paths into its macros, by the class of their start. The read
# data of the east column cross the others to the test pipeline, and those
# of the west column cross to the tile port.
say
say "Paths of each store column from west to east: its read data by the class of their end, and its write"
say "data, address and enables by the class of their start. Each endpoint counts with its worst path."
say
say [format "  %-7s %7s %-11s %-28s %9s %8s %10s" column buffer direction class endpoints "under 0" "worst ps"]
set column 0
foreach insts $column_insts {
    set place [expr {$column == 0 ? "west" : $column == $column_count - 1 ? "east" : "middle"}]
    incr column
    set buffers {}
    set read_pins {}
    set input_pins {}
    foreach inst $insts {
        if {[regexp {g_macro\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
            lappend buffers [expr {$index / 4}]
        }
        set cell [get_cells [$inst getName]]
        lappend read_pins {*}[get_pins -of_objects $cell -filter "direction == output"]
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            if {![sta::is_clock $pin]} {
                lappend input_pins $pin
            }
        }
    }
    set buffers [lsort -unique $buffers]
    if {![llength $read_pins] || ![llength $input_pins]} {
        fail "the store column at x = [lindex $column_boxes [expr {$column - 1}] 0] um has no timed pins"
    }
    foreach direction {read input} {
        if {$direction eq "read"} {
            set found [find_timing_paths -path_delay max -through $read_pins -group_path_count 1000000 \
                           -endpoint_path_count 1 -sort_by_slack]
        } else {
            set found [find_timing_paths -path_delay max -to $input_pins -group_path_count 1000000 \
                           -endpoint_path_count 1 -sort_by_slack]
        }
        if {![llength $found]} {
            fail "no $direction path of the store column of buffer $buffers"
        }
        set by_class [dict create]
        foreach path $found {
            set end [expr {$direction eq "read" ? [get_property $path endpoint] : [get_property $path startpoint]}]
            set class [path_end $end]
            set slack [get_property $path slack]
            if {[dict exists $by_class $class]} {
                lassign [dict get $by_class $class] class_count class_late class_worst
            } else {
                lassign [list 0 0 $slack] class_count class_late class_worst
            }
            dict set by_class $class [list [incr class_count] [expr {$class_late + ($slack < 0)}] \
                                          [expr {min($class_worst, $slack)}]]
        }
        set ranked {}
        dict for {class entry} $by_class {
            lappend ranked [list $class {*}$entry]
        }
        foreach entry [lsort -real -index 3 $ranked] {
            lassign $entry class class_count class_late class_worst
            say [format "  %-7s %7s %-11s %-28s %9d %8d %10.1f" $place [join $buffers ,] \
                     [expr {$direction eq "read" ? "read to" : "input from"}] $class $class_count $class_late $class_worst]
        }
    }
}

# ---------------------------------------------------------------------- unit area

set unit_rows {}
foreach inst $cells {
    set name [$inst getName]
    set key $group($name)
    if {![info exists unit_count($key)]} {
        set unit_count($key) 0
        set unit_cells($key) 0.0
        set named_count($key) 0
        set named_cells($key) 0.0
        lappend unit_rows $key
    }
    incr unit_count($key)
    set unit_cells($key) [expr {$unit_cells($key) + $cell_area($name)}]
    if {![info exists by_cone($name)]} {
        incr named_count($key)
        set named_cells($key) [expr {$named_cells($key) + $cell_area($name)}]
    }
}
set units {}
set others {}
foreach key $unit_rows {
    if {[string match ${instance_prefix}u_* $key]} {
        lappend units [list $key $unit_cells($key)]
    } else {
        lappend others [list $key $unit_cells($key)]
    }
}

say
say "4. Cell area by unit"
say
say "Standard cells by the unit below the block instance that their names give. Cells that synthesis named"
say "take the unit of most named cells at the nearest depth of their output cone, or else of their fan-in"
say "($synthesis_found cells, $synthesis_left left without a unit). Layout cells, taps and spares stand apart."
say
say [format "  %-28s %9s %10s %9s %10s %7s" group "by name" "um2" cells "um2" share]
set total_count 0
set total_area  0.0
foreach entry [concat [lsort -real -decreasing -index 1 $units] [lsort -real -decreasing -index 1 $others]] {
    set key [lindex $entry 0]
    say [format "  %-28s %9d %10.1f %9d %10.1f %6.1f%%" $key $named_count($key) $named_cells($key) \
             $unit_count($key) $unit_cells($key) [share $unit_cells($key) $used(core)]]
    incr total_count $unit_count($key)
    set total_area [expr {$total_area + $unit_cells($key)}]
}
say [format "  %-28s %9s %10s %9d %10.1f" total "" "" $total_count $total_area]
set macro_area 0.0
foreach inst [concat $store_macros $queue_macros] {
    set macro_area [expr {$macro_area + [rect_area [box_of $inst]]}]
}
say [format "  macros: %d, %.1f um2, not counted above" [llength [concat $store_macros $queue_macros]] $macro_area]

# ---------------------------------------------------------------------- verdict

say
say [format "region_report: PASS, %s at %s: tag array region %.1f%% dense, %.1f%% of its routing resource used,\
             %d endpoints under 0 ps, worst %.1f ps" \
         $top_name $stage [expr {100.0 * $used(below_queue) / $free_area(below_queue)}] \
         [share $tag_demand $tag_resource] $late $worst_slack]
write_report
