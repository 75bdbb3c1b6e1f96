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

# ---------------------------------------------------------------------- spare cells

# The spare-cell plan gives the grid, the distance limit, the cells of a
# cluster as {kind master count} and the inputs tied high as {kind pin}.
proc read_spare_plan {file_name} {
    set plan [dict create grid {} distance {} cells {} high {}]
    set file [open $file_name]
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            grid     { set ok [expr {[llength $fields] == 3}] }
            distance { set ok [expr {[llength $fields] == 2}] }
            cell     { set ok [expr {[llength $fields] == 4 && [string is integer -strict [lindex $fields 3]]}] }
            high     { set ok [expr {[llength $fields] == 3}] }
            default  { set ok 0 }
        }
        if {!$ok} {
            close $file
            error "[file tail $file_name] line $number: cannot read '$line'"
        }
        switch -- [lindex $fields 0] {
            grid     { dict set plan grid [lrange $fields 1 2] }
            distance { dict set plan distance [lindex $fields 1] }
            cell     { dict lappend plan cells [lrange $fields 1 3] }
            high     { dict lappend plan high [lrange $fields 1 2] }
        }
    }
    close $file
    if {[llength [dict get $plan grid]] != 2 || [dict get $plan distance] eq "" || ![llength [dict get $plan cells]]} {
        error "[file tail $file_name]: grid, distance and cells are required"
    }
    return $plan
}
