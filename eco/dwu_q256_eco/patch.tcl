# ----------------------------------------------------------------------
# patch.tcl
# Functional patch of the routed derivative
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit SS
read_db $start_db
read_layer_rc 0

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set stage_dir $eco_dir/patch
file mkdir $stage_dir

# ---------------------------------------------------------------------- plan

# The start level's netlist and DEF, written with its database, are compared
# with the reference netlist. Liberty gives the cells' functions.
set start_base [file rootname $start_db]
set libraries [concat [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_2*.lib*] \
                   $lib_dir/$store_master.lib $lib_dir/$queue_master.lib]
puts [exec python3 $project_dir/scripts/eco_patch.py $start_base.v $start_base.def $reference_netlist \
          $q256_eco_script_dir/changed_registers.txt $stage_dir/plan.tcl $stage_dir/plan.txt {*}$libraries]

# ---------------------------------------------------------------------- edits

# Database names escape the brackets of flattened names.
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc find_or_create_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::new_nets $name
    }
    lappend ::touched_nets [$net getName]
    return $net
}

proc eco_add_cell {name master_name near connections} {
    refuse_withdrawn $master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation {*}[[find_inst $near] getLocation]
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect [find_or_create_net $net]
    }
    lappend ::added_cells $name
}

proc eco_move_pin {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    lappend ::touched_nets [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [find_or_create_net $net]
}

proc eco_remove_cell {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
            lappend ::touched_nets [[$iterm getNet] getName]
        }
    }
    odb::dbInst_destroy $inst
    lappend ::removed_cells $name
}

set added_cells   {}
set removed_cells {}
set new_nets      {}
set touched_nets  {}

# Fill goes back in the finish stage.
remove_fillers
set start_cells [placed_cell_names]
source $stage_dir/plan.tcl
global_connect

# ---------------------------------------------------------------------- placement

# Every start cell is locked, so that legalization moves only the new
# cells, from their loads to the nearest free sites.
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
}
foreach name $start_cells {
    if {[$block findInst $name] ne "NULL"} {
        [$block findInst $name] setPlacementStatus LOCKED
    }
}
set wanted {}
foreach name $added_cells {
    dict set wanted $name [[find_inst $name] getLocation]
}
detailed_placement
foreach name [dict keys $status] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [dict get $status $name]
    }
}
check_placement -verbose

foreach name $added_cells {
    lassign [dict get $wanted $name] x0 y0
    lassign [[find_inst $name] getLocation] x1 y1
    puts [format "eco: %s placed %.2f um from its load" $name [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
}

# ---------------------------------------------------------------------- record

set touched_file [open $stage_dir/touched_nets.txt w]
puts $touched_file [join [lsort -unique $touched_nets] \n]
close $touched_file
set removed_file [open $stage_dir/removed_cells.txt w]
puts -nonewline $removed_file [join [lmap name $removed_cells {string cat $name \n}] ""]
close $removed_file
puts "eco: [llength $added_cells] cells added, [llength $removed_cells] removed,\
      [llength [lsort -unique $touched_nets]] nets touched"

eco_save_stage patch
