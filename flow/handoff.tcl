# ----------------------------------------------------------------------
# handoff.tcl
# Abstract, netlist and pin order of the finished block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_db [stage_db finish]

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set block [ord::get_db_block]

# ---------------------------------------------------------------------- abstract

write_abstract_lef $handoff_dir/dwu.lef

# ---------------------------------------------------------------------- netlist

# Taps, fill and decaps carry no logic.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $handoff_dir/dwu.v

# ---------------------------------------------------------------------- pin order

# Each signal pin is given the die edge that its shape touches, and the pins
# of an edge are numbered from the south-west corner, west and east edges
# upward and north and south edges rightward.
set dbu [$block getDefUnits]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        puts "handoff: port [$bterm getName] has not exactly one pin shape"
        exit 1
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along $y
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along $y
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along $x
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along $x
    } else {
        puts "handoff: port [$bterm getName] is not on the die edge"
        exit 1
    }
    lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] $layer $x $y]
}

set pin_file [open $handoff_dir/dwu_pins.txt w]
puts $pin_file [format "# dwu pin order, die %.3f x %.3f um" [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
puts $pin_file [format "# %-6s %5s  %-24s %-9s %-5s %10s %10s" edge order port direction layer x_um y_um]
foreach edge {west north east south} {
    set order 0
    foreach row [lsort -integer -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y
        puts $pin_file [format "  %-6s %5d  %-24s %-9s %-5s %10.3f %10.3f" $edge [incr order] $name $direction $layer \
                            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $pin_file

puts "handoff: abstract, netlist and [llength $rows] signal pins written to $handoff_dir"
