# ----------------------------------------------------------------------
# settings.tcl
# Files and settings of the derivative's functional ECO
# ----------------------------------------------------------------------

# The kit-update ECO's settings give the flow's settings, the corners, the
# dont-use list with the withdrawn cells, the scaled layer RC and rules,
# the constraints and the scene reports. Its frozen database is here the
# finished database of dwu_q256, which the ECO only reads.
source [file join [file dirname [file normalize [info script]]] .. settings.tcl]

set q256_eco_script_dir [file dirname [file normalize [info script]]]
set start_db            $frozen_db
set reference_netlist   $::env(DWU_ECO_NETLIST)

if {$top_name ne "dwu_q256"} {
    error "eco: the functional ECO serves dwu_q256, not $top_name"
}

# ---------------------------------------------------------------------- stages

proc eco_stage_db {stage} {
    global eco_dir top_name
    return $eco_dir/$stage/$top_name.odb
}

proc eco_save_stage {stage} {
    global eco_dir top_name
    file mkdir $eco_dir/$stage
    write_db $eco_dir/$stage/$top_name.odb
    write_def $eco_dir/$stage/$top_name.def
}

# Start cells are locked while new cells are legalized, so that only new
# cells take free sites, and placed again afterwards.
proc lock_cells {names status} {
    set block [ord::get_db_block]
    foreach name $names {
        [$block findInst $name] setPlacementStatus $status
    }
}

proc placed_cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isPlaced]} {
            lappend names [$inst getName]
        }
    }
    return $names
}
