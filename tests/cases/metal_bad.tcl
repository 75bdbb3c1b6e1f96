# ----------------------------------------------------------------------
# metal_bad.tcl
# Metal-only trial with one spare gate moved
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# One gate of cluster x7y1 moves right by its own width, and the fillers
# that stood there take its old place, so the layout stays legal and only
# the base layers differ.
proc fillers_beside {inst} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set found {}
    set covered 0
    while {$covered < $width} {
        set next ""
        foreach other [$block getInsts] {
            if {[[$other getMaster] isFiller] && [$other getLocation] eq [list [expr {$x + $width + $covered}] $y]} {
                set next $other
                break
            }
        }
        if {$next eq ""} {
            return {}
        }
        lappend found $next
        incr covered [[$next getMaster] getWidth]
    }
    return [expr {$covered == $width ? $found : {}}]
}

set moved ""
foreach kind {nand1 nor1 aoi1 oai1 buf1 buf2 inv1 inv2 inv3} {
    set spare [$block findInst spare_x7y1_$kind]
    if {$spare eq "NULL"} {
        continue
    }
    set fillers [fillers_beside $spare]
    if {[llength $fillers]} {
        set moved $spare
        break
    }
}
if {$moved eq ""} {
    error "metal_bad: no gate of cluster x7y1 has fillers of its width beside it"
}

lassign [$moved getLocation] x y
set offset 0
foreach filler $fillers {
    $filler setLocation [expr {$x + $offset}] $y
    incr offset [[$filler getMaster] getWidth]
}
$moved setDoNotTouch 0
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + $offset}] $y
$moved setDoNotTouch 1
puts "metal_bad: [$moved getName] moved right by [expr {double($offset) / [$block getDefUnits]}] um"
dict set touched spare_x7y1_low 1
