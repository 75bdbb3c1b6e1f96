# ----------------------------------------------------------------------
# layout_bad.tcl
# Placed design broken for the layout check
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Store macro turned with its pins east
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $store_master} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
        $inst setPlacementStatus FIRM
        break
    }
}

# Queue macro lowered by 5 um, out of its row
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $queue_master} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y - 5 * [$block getDefUnits]}]
        $inst setPlacementStatus FIRM
        break
    }
}

# One chain cut after a flop whose output feeds the next scan input
set cut 0
foreach inst [$block getInsts] {
    if {$cut || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set next [[$inst findITerm QN] getNet]
    if {$next eq "NULL"} {
        continue
    }
    foreach load [$next getITerms] {
        if {[[$load getMTerm] getName] eq "SI"} {
            $load disconnect
            set cut 1
            break
        }
    }
}

# Signals allowed onto M8
set signal_layer_high M8

# Two neighbouring pins of the west edge exchanged
set west_pins {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND} || [llength $bpins] == 0} {
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box xMin] <= [[$block getDieArea] xMin]} {
        lappend west_pins [list [$box yMin] $bterm [$box getTechLayer] \
                               [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set west_pins [lsort -integer -index 0 $west_pins]
set first  [lindex $west_pins 10]
set second [lindex $west_pins 11]
foreach {pin shape} [list $first $second $second $first] {
    set port [lindex $pin 1]
    odb::dbBPin_destroy [lindex [$port getBPins] 0]
    set moved [odb::dbBPin_create $port]
    odb::dbBox_create $moved {*}[lrange $shape 2 end]
    $moved setPlacementStatus FIRM
}
