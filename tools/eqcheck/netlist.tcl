# ----------------------------------------------------------------------
# netlist.tcl
# Netlist of a laypnr stage for eqcheck
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_kit SS
read_db $::env(EQUIV_STAGE_DB)
set block [ord::get_db_block]

# The scan outputs are compared in no mode, since the RTL ties them low. eqcheck takes
# them off the reference too, so the ports go and their nets stay inside.
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

# Taps, fill and decaps have no function and no Liberty view.
set physical {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(EQUIV_NETLIST)
