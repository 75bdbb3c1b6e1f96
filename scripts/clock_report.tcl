# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay and skew at every corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join $flow_dir corners.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set stage           [setting DWU_CLOCK_STAGE finish]
set clocks          [setting DWU_CLOCK_NAMES clk]
set insertion_limit [setting DWU_INSERTION_LIMIT 350]
set skew_limit      [setting DWU_SKEW_LIMIT 80]
set corners         {SS TT FF}
set sdc_file        [setting DWU_SDC $project_dir/constraints/dwu_func.sdc]
set rc_file         [setting DWU_RC_TCL $platform_dir/setRC.tcl]
set rules_file      [setting DWU_RCX_RULES $platform_dir/rcx_patterns.rules]

foreach limit [list $insertion_limit $skew_limit] {
    if {![string is double -strict $limit] || $limit <= 0} {
        puts "clock report: FAIL, limit '$limit' is not a positive number of ps"
        exit 1
    }
}
if {![file exists [stage_db $stage]]} {
    puts "clock report: FAIL, no database [stage_db $stage]"
    exit 1
}

read_kit_corners $corners
read_db [stage_db $stage]

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach file [list $rc_file $rules_file] {
    if {![file readable $file]} {
        puts "clock report: FAIL, no parasitics file $file"
        exit 1
    }
}
source $rc_file
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------- parasitics

# A routed database is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $rules_file -for_timing
    set parasitics "extracted with [file tail [file dirname $rules_file]]/[file tail $rules_file]"
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# ---------------------------------------------------------------------- arrivals

# A sink is the clock pin of a flop, latch or macro. Clock gates pass
# the clock on, so they are tree nodes and not sinks. The arrival of a
# sink is midway between its early and late arrival of the rising edge.
set sinks {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_name [get_lib_cells -of_objects [$pin instance]]]]} {
        continue
    }
    lappend sinks $pin
}

# A macro pin with setup checks only, such as a register file's write
# clock, is no clock pin of a register for the timer.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[sta::is_clock $pin] && $pin ni $sinks} {
            lappend sinks $pin
        }
    }
}

# A level of more than two store buffers gives each buffer's pins apart,
# by the column that the settings give it, counted from the west.
array set column_of {}
set column 0
foreach entry $store_columns {
    set column_of([lindex $entry 0]) $column
    incr column
}

array set arrival {}
array set macro_arrival {}
array set buffer_arrival {}
foreach corner $corners {
    foreach pin $sinks {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
            set value [expr {($early + $late) / 2.0}]
            lappend arrival($clock,$corner) $value
            set master [get_name [get_lib_cells -of_objects [$pin instance]]]
            if {$master in [list $store_master $queue_master]} {
                lappend macro_arrival($master,$corner) $value
            }
            if {$master eq $store_master && [llength $store_columns] > 2 &&
                [regexp {g_macro\\?\[([0-9]+)\\?\]} [get_full_name [$pin instance]] -> index]} {
                lappend buffer_arrival([expr {$index / 4}],$corner) $value
            }
        }
    }
}

# ---------------------------------------------------------------------- limits

set report [setting DWU_CLOCK_REPORT [file join $build_dir $stage clock_report.txt]]
set out    [open $report w]
set line   [format "%-8s %-6s %7s %10s %10s %8s  %s" clock corner sinks "first ps" "last ps" "skew ps" verdict]
puts $out "clock report of $stage, $parasitics parasitics, limits $insertion_limit ps insertion and $skew_limit ps skew"
puts $out $line
puts $line

set failures 0
foreach clock $clocks {
    foreach corner $corners {
        if {![info exists arrival($clock,$corner)]} {
            set line [format "%-8s %-6s %7d %10s %10s %8s  %s" $clock $corner 0 - - - "FAIL, no sink"]
            incr failures
        } else {
            set values $arrival($clock,$corner)
            set first  [tcl::mathfunc::min {*}$values]
            set last   [tcl::mathfunc::max {*}$values]
            set skew   [expr {$last - $first}]
            set verdict pass
            if {$last > $insertion_limit || $skew > $skew_limit} {
                set verdict FAIL
                incr failures
            }
            set line [format "%-8s %-6s %7d %10.1f %10.1f %8.1f  %s" $clock $corner [llength $values] \
                          $first $last $skew $verdict]
        }
        puts $out $line
        puts $line
    }
}

# Macro clock pins, gated or not, beside the mean of every sink of clk
foreach corner $corners {
    if {![info exists arrival(clk,$corner)]} {
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrival(clk,$corner)] / [llength $arrival(clk,$corner)]}]
    foreach master [list $store_master $queue_master] {
        if {![info exists macro_arrival($master,$corner)]} {
            continue
        }
        set values $macro_arrival($master,$corner)
        set line [format "%-18s %-6s %3d pins at %.1f to %.1f ps, mean of clk sinks %.1f ps" $master $corner \
                      [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean]
        puts $out $line
        puts $line
    }
    foreach buffer [expr {[llength $store_columns] > 2 ? [lsort -integer [array names column_of]] : {}}] {
        set column $column_of($buffer)
        set place [expr {$column == 0 ? "west" : $column == [llength $store_columns] - 1 ? "east" : "middle"}]
        if {![info exists buffer_arrival($buffer,$corner)]} {
            set line [format "store buffer %d, %s column, %-6s FAIL, no pin" $buffer $place $corner]
            incr failures
        } else {
            set values $buffer_arrival($buffer,$corner)
            set line [format "store buffer %d, %-6s column %-6s %3d pins at %.1f to %.1f ps, mean of clk sinks %.1f ps" \
                          $buffer $place $corner [llength $values] [tcl::mathfunc::min {*}$values] \
                          [tcl::mathfunc::max {*}$values] $mean]
        }
        puts $out $line
        puts $line
    }
}
close $out

if {$failures} {
    puts "clock report: FAIL, $failures of [expr {[llength $clocks] * [llength $corners]}] rows over a limit ($report)"
    exit 1
}
puts "clock report: PASS ($report)"
exit 0
