# ----------------------------------------------------------------------
# netlist.tcl
# Verilog netlist of a layout stage for simulation
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set stage [expr {[info exists ::env(DWU_STAGE)] ? $::env(DWU_STAGE) : "place"}]
if {![file exists [stage_db $stage]]} {
    puts "netlist: no database at [stage_db $stage]"
    exit 1
}
read_db [stage_db $stage]

# Taps, fill and decaps carry no logic.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        lappend physical $master
    }
}

file mkdir [file dirname $::env(DWU_NETLIST_OUT)]
write_verilog -remove_cells [lsort -unique $physical] $::env(DWU_NETLIST_OUT)
puts "netlist: stage $stage written to $::env(DWU_NETLIST_OUT)"
