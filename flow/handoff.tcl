# ----------------------------------------------------------------------
# handoff.tcl
# Abstract, netlist and pin order of one level
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set level     $::env(DWU_LEVEL)
set level_dir $::env(DWU_LEVEL_DIR)
read_db $level_dir/finish/$top_name.odb

set handoff_dir $level_dir/handoff
file mkdir $handoff_dir
set block [ord::get_db_block]

# ---------------------------------------------------------------------- abstract

write_abstract_lef $handoff_dir/$top_name.lef

# ---------------------------------------------------------------------- netlist

# Taps, fill and decaps carry no logic.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $handoff_dir/$top_name.v

# ---------------------------------------------------------------------- pin order

# Each signal pin is given the die edge that its shape touches. The pins of
# an edge are counted from its start corner, west and east edges upward and
# north and south edges rightward, and each is given its distance from the
# centre of the pin before it, the first from the corner.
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
    if {[$box xMin] <= [$die xMin]} {
        set edge west
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]}]
    } elseif {[$box yMax] >= [$die yMax]} {
        set edge north
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    } else {
        puts "handoff: port [$bterm getName] is not on the die edge"
        exit 1
    }
    lappend rows [list $edge $along [$bterm getName] $layer]
}

set pin_file [open $handoff_dir/${top_name}_pins.txt w]
puts $pin_file [format "# %s pin order, die %.3f x %.3f um" $level \
                    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $pin_file [format "# %-6s %5s  %-24s %-5s %10s" edge order port layer spacing_um]
foreach edge {west north east south} {
    set order 0
    set previous 0.0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name layer
        puts $pin_file [format "  %-6s %5d  %-24s %-5s %10.3f" $edge [incr order] $name $layer \
                            [expr {($along - $previous) / $dbu}]]
        set previous $along
    }
}
close $pin_file

puts "handoff: $level abstract, netlist and [llength $rows] signal pins written to $handoff_dir"
