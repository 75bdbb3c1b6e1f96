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

# Chain 3 cut after its first flop
set first [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms]
foreach iterm $first {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        set flop [$iterm getInst]
        set next [[$flop findITerm QN] getNet]
        foreach load [$next getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                $load disconnect
            }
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
