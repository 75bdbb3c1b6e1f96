# ----------------------------------------------------------------------
# settings.tcl
# Kit-update ECO files and settings
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/corners.tcl

set eco_script_dir [file dirname [file normalize [info script]]]
set eco_dir        $::env(DWU_ECO_BUILD)
set kit_update_dir $::env(DWU_KIT_UPDATE)
set frozen_db      $::env(DWU_FROZEN_DB)

# ---------------------------------------------------------------------- kit update

# The withdrawn cells join the frozen dont-use list, so no repair or
# legalization brings one back.
set withdrawn_cells {}
set list_file [open $kit_update_dir/withdrawn_cells.txt]
foreach line [split [read $list_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend withdrawn_cells $line
    }
}
close $list_file
if {![llength $withdrawn_cells]} {
    error "eco: no withdrawn cells in $kit_update_dir/withdrawn_cells.txt"
}
set eco_dont_use [concat $dont_use_cells $withdrawn_cells]

set scaled_rc    $kit_update_dir/set_rc.tcl
set scaled_rules $kit_update_dir/rcx_patterns.rules

# ---------------------------------------------------------------------- stages

proc eco_stage_db {stage} {
    global eco_dir
    return $eco_dir/$stage/dwu.odb
}

proc eco_save_stage {stage} {
    global eco_dir
    file mkdir $eco_dir/$stage
    write_db $eco_dir/$stage/dwu.odb
    write_def $eco_dir/$stage/dwu.def
}

proc read_constraints {} {
    global sdc_file
    set ::clock_tree_built 1
    read_sdc -mode func $sdc_file
    set_propagated_clock [all_clocks]
}

# A data input port meets a single buffer in the frozen layout. The repairs
# may neither remove that buffer nor resize it, so the port keeps a buffer
# between it and the logic.
proc keep_port_buffers {} {
    set kept 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            continue
        }
        set inst [[lindex $loads 0] getInst]
        if {[[$inst getMaster] isSequential] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        set_dont_touch [get_cells [$inst getName]]
        incr kept
    }
    puts "eco: $kept port buffers kept"
}

set sdc_file       [expr {[info exists ::env(DWU_SDC)] ? $::env(DWU_SDC) : "$project_dir/constraints/dwu_func.sdc"}]
set shift_sdc_file [expr {[info exists ::env(DWU_SHIFT_SDC)] ? $::env(DWU_SHIFT_SDC) : "$project_dir/constraints/dwu_shift.sdc"}]

# ---------------------------------------------------------------------- reports

proc report_scenes {report_dir prefix} {
    foreach scene {SS FF shift_SS shift_FF} {
        report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack \
            -fields {slew cap fanout} -digits 1 > $report_dir/${prefix}setup_$scene.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack \
            -fields {slew cap fanout} -digits 1 > $report_dir/${prefix}hold_$scene.rpt
        puts [format "eco: %s scene %-8s setup %7.1f ps  hold %7.1f ps" $prefix $scene \
                  [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${prefix}electrical.rpt
    report_tns -digits 1
}
