# ----------------------------------------------------------------------
# design_bad.tcl
# Stage database with an SLVT flop and a withdrawn cell
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]

# One LVT scan flop turned into its SLVT twin, and one LVT inverter into
# a sub-unit drive
set pending {SDFH*_ASAP7_75t_L INVx*_ASAP7_75t_L}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    foreach pattern $pending {
        if {![string match $pattern $name] || [string match *xp* $name]} {
            continue
        }
        if {[string match INV* $name]} {
            set twin INVxp67_ASAP7_75t_L
        } else {
            set twin [string range $name 0 end-1]SL
        }
        set master [$db findMaster $twin]
        if {$master eq "NULL"} {
            error "design_bad: no master $twin"
        }
        $inst swapMaster $master
        puts "design_bad: [$inst getName] from $name to $twin"
        set pending [lsearch -all -inline -not -exact $pending $pattern]
    }
    if {[llength $pending] == 0} {
        break
    }
}
if {[llength $pending] > 0} {
    error "design_bad: no instance of $pending"
}
