# ----------------------------------------------------------------------
# metal_bad.tcl
# Metal-only trial with two spare gates moved
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# The NAND2 and NOR2 of cluster x7y1 have the same width and exchange
# places, so the layout stays legal and only the base layers differ.
set nand [$block findInst spare_x7y1_nand1]
set nor  [$block findInst spare_x7y1_nor1]
set nand_place [list [$nand getLocation] [$nand getOrient]]
set nor_place  [list [$nor getLocation] [$nor getOrient]]
foreach {inst place} [list $nand $nor_place $nor $nand_place] {
    lassign $place location orient
    $inst setDoNotTouch 0
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setDoNotTouch 1
}
dict set touched spare_x7y1_low 1
