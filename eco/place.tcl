# ----------------------------------------------------------------------
# place.tcl
# Legalization of the replaced cells
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit SS
read_db [eco_stage_db swap]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------- legalization

# Macros, taps and pins keep the places of the frozen block. Every other
# cell may move, the replaced ones most.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        $inst setPlacementStatus FIRM
    }
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
}

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------- movement

set moved 0
set clock_moved 0
set largest 0.0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        continue
    }
    lassign [dict get $before $name] x0 y0
    lassign [$inst getLocation] x1 y1
    set distance [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    if {$distance > 0} {
        incr moved
        if {[string match clk* [$inst getName]] || [string match clock_* [$inst getName]]} {
            incr clock_moved
        }
        set largest [expr {max($largest, $distance)}]
    }
}
puts [format "eco: %d cells moved in legalization, %d of them clock buffers, largest move %.2f um" \
          $moved $clock_moved $largest]

eco_save_stage place
