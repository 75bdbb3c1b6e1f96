# ----------------------------------------------------------------------
# region_bad.tcl
# Placed design with one queue macro unplaced
# ----------------------------------------------------------------------

set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $queue_master} {
        $inst setPlacementStatus UNPLACED
        break
    }
}
