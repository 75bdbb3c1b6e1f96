# ----------------------------------------------------------------------
# floorplan.tcl
# Outline, pins, macros, rows and taps of the DWU
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_kit SS
read_verilog $::env(DWU_NETLIST)
link_design $top_name
read_layer_rc 0

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDefUnits]

# ---------------------------------------------------------------------- outline

# Flops count at the area of their scan twin, because the scan stage
# swaps them after this outline is fixed.
proc scan_twin {master} {
    set name [$master getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        return [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $name -> vt]} {
        return [[ord::get_db] findMaster SDFHx4_ASAP7_75t_$vt]
    }
    return $master
}

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [scan_twin [$inst getMaster]]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
        break
    }
}
set row_height  [expr {[$site getHeight] / double($dbu)}]
set site_width  [expr {[$site getWidth] / double($dbu)}]
if {[llength $frozen_core_size] == 2} {
    lassign $frozen_core_size core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $start_utilization}]
    set core_height [expr {ceil(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
    set core_width  [expr {ceil($core_height * $aspect_ratio / $site_width) * $site_width}]
}
set core_margin [expr {8 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# The basis of the outline stays in the database for the layout check.
odb::dbDoubleProperty_create $block dwu_outline_cell_area  $cell_area
odb::dbDoubleProperty_create $block dwu_outline_macro_area $macro_area

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]

# ---------------------------------------------------------------------- macros

# Macros of one memory, found by instance name and held to their master
# and count, in the order of their generate indices.
proc find_macros {pattern master_name count} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            if {[[$inst getMaster] getName] ne $master_name} {
                error "[$inst getName] is a [[$inst getMaster] getName], not a $master_name"
            }
            lappend names [$inst getName]
        }
    }
    if {[llength $names] != $count} {
        error "expected $count $master_name as $pattern, found [llength $names]"
    }
    return [lsort -dictionary $names]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

set store_macros [find_macros ${instance_prefix}u_store.* $store_master [expr {4 * [llength $store_columns]}]]
set queue_macros [find_macros ${instance_prefix}u_defer_queue.* $queue_master $queue_macro_count]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] ni [concat $store_macros $queue_macros]} {
        error "macro [$inst getName] is neither in the store nor in the queue"
    }
}

set store_master_db [$db findMaster $store_master]
set store_width  [expr {[$store_master_db getWidth] / double($dbu)}]
set store_height [expr {[$store_master_db getHeight] / double($dbu)}]
set queue_master_db [$db findMaster $queue_master]
set queue_width  [expr {[$queue_master_db getWidth] / double($dbu)}]
set queue_height [expr {[$queue_master_db getHeight] / double($dbu)}]

# Store columns
# The store macros sort by their index {buffer, bank, half}, so each buffer
# takes four in a row. The level's settings give each column from west to
# east its buffer and orientation. Where every column faces its pins west,
# each channel between columns carries the pins of the column east of it,
# and the channel on the east holds the tile port.
lassign $store_channels east_channel between_columns stack_rows
set stack_gap       [expr {$stack_rows * $row_height}]
set pin_pitch_y     0.048
set column_count    [llength $store_columns]

set column_x([expr {$column_count - 1}]) [snap [expr {$core_urx - $east_channel - $store_width}] $site_width]
for {set column [expr {$column_count - 2}]} {$column >= 0} {incr column -1} {
    set column_x($column) [snap [expr {$column_x([expr {$column + 1}]) - $between_columns - $store_width}] $site_width]
}

set column 0
foreach entry $store_columns {
    lassign $entry buffer orientation
    for {set level 0} {$level < 4} {incr level} {
        set name [lindex $store_macros [expr {4 * $buffer + $level}]]
        set y [expr {$core_ury - ($level + 1) * $store_height - $level * $stack_gap}]
        place_macro -macro_name $name -location [list $column_x($column) [snap $y $pin_pitch_y]] \
            -orientation $orientation
        puts "store buffer $buffer level $level: $name"
    }
    incr column
}

# Queue
# The queue's arrangement follows its depth, so each level has its own.
source [file join $flow_dir queue_$design_level.tcl]

# ---------------------------------------------------------------------- rows, taps and blockages

tapcell -distance $tap_distance \
    -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft blockages between the store columns. They keep the global placer
# out of the channels that carry the macro pins, while repair buffers may
# still land there.
set column_top    [expr {$core_ury}]
set column_bottom [expr {$core_ury - 4 * $store_height - 3 * $stack_gap}]
for {set column 0} {$column < $column_count - 1} {incr column} {
    create_blockage -soft -region [list \
        [expr {$column_x($column) + $store_width + $macro_halo}] $column_bottom \
        [expr {$column_x([expr {$column + 1}]) - $macro_halo}] $column_top]
}

# Queue pin edges
# The queue macro's M4 obstruction stops 0.1 um short of its pin edge,
# and its M4 supply bars begin 48 nm inside that edge. The router drops
# vias onto the pins there, which crowd the bars and each other, so V4
# is kept off the strip and the pins are reached on M4, as the store
# macros' full obstruction already makes it.
set v4_layer [[$db getTech] findLayer V4]
set strip_inside  [expr {round(0.100 * $dbu)}]
set strip_outside [expr {round(0.040 * $dbu)}]
foreach name $queue_macros {
    set inst [$block findInst $name]
    set box  [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set strip_left  [expr {[$box xMin] - $strip_outside}]
        set strip_right [expr {[$box xMin] + $strip_inside}]
    } else {
        set strip_left  [expr {[$box xMax] - $strip_inside}]
        set strip_right [expr {[$box xMax] + $strip_outside}]
    }
    odb::dbObstruction_create $block $v4_layer $strip_left [$box yMin] $strip_right [$box yMax]
}

# ---------------------------------------------------------------------- pins

# Every signal pin stands where the committed pin order puts it. The
# order is read against the netlist's ports, so a port that it misses
# or names in excess stops the floorplan.
set pin_rows [read_pin_order $block]
foreach row $pin_rows {
    lassign $row port edge order layer x y width length
    if {$edge in {west east}} {
        set size [list [expr {double($length) / $dbu}] [expr {double($width) / $dbu}]]
    } else {
        set size [list [expr {double($width) / $dbu}] [expr {double($length) / $dbu}]]
    }
    place_pin -pin_name $port -layer $layer -pin_size $size \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -force_to_die_boundary
}

# The placer may move a pin onto a free track, so each one is read back.
foreach row $pin_rows {
    lassign $row port edge order layer x y
    set box [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
    set placed_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set placed_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$box getTechLayer] getName] ne $layer || $placed_x != $x || $placed_y != $y} {
        error "pin $port landed on [[$box getTechLayer] getName] at\
               ([expr {double($placed_x) / $dbu}], [expr {double($placed_y) / $dbu}]),\
               the pin order gives $layer at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
    }
}
foreach edge {west north east south} {
    puts "pins: [llength [lsearch -all -index 1 $pin_rows $edge]] on the $edge edge"
}

# Result pins over the queue channel
if {[info exists queue_channel]} {
    lassign $queue_channel channel_west channel_east
    foreach row $pin_rows {
        lassign $row port edge order layer x y
        set x [expr {double($x) / $dbu}]
        if {[string match cr_* $port] && ($edge ne "north" || $x < $channel_west || $x > $channel_east)} {
            error [format "pin %s at x = %.3f um on the %s edge, not over the queue channel %.3f to %.3f um" \
                       $port $x $edge $channel_west $channel_east]
        }
    }
}

save_stage floorplan
