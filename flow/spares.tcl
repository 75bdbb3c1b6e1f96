# ----------------------------------------------------------------------
# spares.tcl
# Spare-cell clusters in free sites after the clock tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

if {$spare_plan_file eq ""} {
    error "spares: level $design_level has no spare-cell plan"
}

open_stage cts

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]
set plan  [read_spare_plan $spare_plan_file]

# ---------------------------------------------------------------------- masters

set cluster_cells {}
foreach entry [dict get $plan cells] {
    lassign $entry kind master_name count
    refuse_withdrawn $master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spares: no master $master_name"
    }
    if {[$master isSequential] && [string match *_SL $master_name]} {
        error "spares: $master_name is an SLVT flop"
    }
    lappend cluster_cells {*}[lrepeat $count [list $kind $master]]
}
set high_pins [dict get $plan high]

# ---------------------------------------------------------------------- free sites

# Rows by their lower edge, and the cells that stand in them
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [lindex [$row getOrigin] 0]]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_floors [lsort -integer [dict keys $row_spans]]

set occupied        [dict create]
set existing_places [dict create]
foreach inst [$block getInsts] {
    dict set existing_places [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}

proc free_spans {y} {
    global row_spans occupied
    set used [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
    set spans {}
    foreach span [dict get $row_spans $y] {
        lassign $span low high orient origin
        set start $low
        foreach interval $used {
            lassign $interval x0 x1
            if {$x1 <= $start || $x0 >= $high} {
                continue
            }
            if {$x0 > $start} {
                lappend spans [list $start $x0 $orient $origin]
            }
            set start [expr {max($start, $x1)}]
        }
        if {$start < $high} {
            lappend spans [list $start $high $orient $origin]
        }
    }
    return $spans
}

# Nearest free site for a cell of the given width to a point, searched in
# the rows within the given distance
proc nearest_slot {width x y reach} {
    global row_floors row_height site_width
    set best {}
    foreach floor $row_floors {
        set centre_y [expr {$floor + $row_height / 2.0}]
        if {abs($centre_y - $y) > $reach} {
            continue
        }
        foreach span [free_spans $floor] {
            lassign $span low high orient origin
            set first [expr {int(ceil(double($low - $origin) / $site_width))}]
            set last  [expr {int(floor(double($high - $width - $origin) / $site_width))}]
            if {$last < $first} {
                continue
            }
            set site [expr {round(($x - $width / 2.0 - $origin) / double($site_width))}]
            set site [expr {min(max($site, $first), $last)}]
            set left [expr {$origin + $site * $site_width}]
            set distance [expr {hypot($left + $width / 2.0 - $x, $centre_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $left $floor $orient]
            }
        }
    }
    return $best
}

# Nearest point of any row to a grid point, so that a point on a macro or
# its halo moves into the standard-cell area
proc nearest_row_point {x y} {
    global row_spans row_height
    set best {}
    dict for {floor spans} $row_spans {
        set row_y [expr {min(max($y, $floor), $floor + $row_height)}]
        foreach span $spans {
            set row_x [expr {min(max($x, [lindex $span 0]), [lindex $span 1])}]
            set distance [expr {hypot($row_x - $x, $row_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row_x $row_y]
            }
        }
    }
    return $best
}

# ---------------------------------------------------------------------- clusters

proc tie_net {name driver pin} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
    [$driver findITerm $pin] connect $net
    return $net
}

set core [$block getCoreArea]
lassign [dict get $plan grid] columns rows
set column_pitch [expr {double([$core getDX]) / $columns}]
set row_pitch    [expr {double([$core getDY]) / $rows}]

set spare_places  [dict create]
set cluster_rows  {}
set largest_shift 0.0
for {set row 1} {$row <= $rows} {incr row} {
    for {set column 1} {$column <= $columns} {incr column} {
        set cluster x${column}y${row}
        set grid_x [expr {[$core xMin] + ($column - 0.5) * $column_pitch}]
        set grid_y [expr {[$core yMin] + ($row - 0.5) * $row_pitch}]
        lassign [nearest_row_point $grid_x $grid_y] shift target_x target_y
        set largest_shift [expr {max($largest_shift, $shift / $dbu)}]

        # Cells are numbered in the order of the plan and placed largest
        # first, so that the flop takes the site nearest the grid point.
        array unset kind_count
        set placement_order {}
        foreach cell $cluster_cells {
            lassign $cell kind master
            set number [incr kind_count($kind)]
            set name [expr {$kind eq "flop" ? "spare_flop_$cluster" : "spare_${cluster}_$kind$number"}]
            lappend placement_order [list [$master getWidth] $kind $master $name]
        }
        set placement_order [lsort -integer -decreasing -index 0 $placement_order]

        set instances {}
        foreach cell $placement_order {
            lassign $cell width kind master name
            if {[$block findInst $name] ne "NULL"} {
                error "spares: $name exists already"
            }

            set slot {}
            foreach reach {2000 5000 10000 20000} {
                set slot [nearest_slot $width $target_x $target_y $reach]
                if {$slot ne ""} {
                    break
                }
            }
            if {$slot eq ""} {
                error "spares: no free site for $name near [expr {$target_x / $dbu}] [expr {$target_y / $dbu}] um"
            }
            lassign $slot distance left floor orient

            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation $left $floor
            $inst setPlacementStatus PLACED
            dict lappend occupied $floor [list $left [expr {$left + $width}]]
            lappend instances $kind $inst
            dict set spare_places $name [list $left $floor]
        }

        # Ties and the other inputs
        set high_net ""
        set low_net  ""
        foreach {kind inst} $instances {
            switch -- $kind {
                tiehi { set high_net [tie_net spare_${cluster}_high $inst H] }
                tielo { set low_net  [tie_net spare_${cluster}_low $inst L] }
            }
        }
        if {$high_net eq "" || $low_net eq ""} {
            error "spares: the cluster needs a tiehi and a tielo cell"
        }
        foreach {kind inst} $instances {
            if {$kind in {tiehi tielo}} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                $iterm connect [expr {[list $kind $pin] in $high_pins ? $high_net : $low_net}]
            }
        }

        # Tie nets are dont_touch as well, so that the repairs of the
        # routing stage neither buffer them nor move their loads.
        $high_net setDoNotTouch 1
        $low_net setDoNotTouch 1

        set sum_x 0.0
        set sum_y 0.0
        foreach {kind inst} $instances {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set count [expr {[llength $instances] / 2}]
        lappend cluster_rows [list $cluster [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] \
                                  [expr {$shift / $dbu}] $count]
    }
}

# ---------------------------------------------------------------------- legalization

# Every other cell is locked, so that the legalizer can move spares only,
# and gets its own status back afterwards.
dict for {name place} $existing_places {
    [$block findInst $name] setPlacementStatus LOCKED
}

detailed_placement
check_placement -verbose

dict for {name place} $existing_places {
    [$block findInst $name] setPlacementStatus [lindex $place 1]
}

set moved_cells 0
dict for {name place} $existing_places {
    if {[[$block findInst $name] getLocation] ne [lindex $place 0]} {
        incr moved_cells
    }
}
if {$moved_cells} {
    error "spares: $moved_cells cells of the clock-tree database moved"
}

# Spares are FIRM, so that the legalizer of the routing stage places its
# repair buffers around the clusters rather than moving a spare.
set moved_spares 0
set largest_move 0.0
dict for {name place} $spare_places {
    set inst [$block findInst $name]
    lassign $place x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$distance > 0} {
        incr moved_spares
        set largest_move [expr {max($largest_move, $distance)}]
    }
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}
global_connect

set logic_count 0
dict for {name place} $existing_places {
    set master [[$block findInst $name] getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr logic_count
    }
}
puts [format "spares: %d clusters, %d cells, %.2f%% of %d other instances" \
          [llength $cluster_rows] [dict size $spare_places] \
          [expr {100.0 * [dict size $spare_places] / $logic_count}] $logic_count]
puts [format "spares: largest shift of a grid point into the rows %.2f um" $largest_shift]
puts [format "spares: %d spares moved in legalization, largest move %.2f um" $moved_spares $largest_move]

save_stage spares

# ---------------------------------------------------------------------- map

set map [open $build_dir/spares/spares.txt w]
puts $map [format "%-8s %9s %9s %9s %6s" cluster x_um y_um shift_um cells]
foreach cluster_row $cluster_rows {
    puts $map [format "%-8s %9.3f %9.3f %9.2f %6d" {*}$cluster_row]
}
close $map
