# ----------------------------------------------------------------------
# spares_bad.tcl
# Spare-cell database without its corner cluster
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# Cluster x1y1 removed with its tie nets. Tie nets that are dont_touch
# are released first, since they refuse to lose a load.
foreach name {spare_x1y1_high spare_x1y1_low} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(flop_)?x1y1(_|$)} [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach name {spare_x1y1_high spare_x1y1_low} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        odb::dbNet_destroy $net
    }
}
