# ----------------------------------------------------------------------
# design_report.tcl
# Utilization, SLVT share and withdrawn cells of a stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set stage           [setting DWU_REPORT_STAGE finish]
set withdrawn_file  [setting DWU_WITHDRAWN_LIST $project_dir/build/kit_update/withdrawn_cells.txt]
set slvt_limit      [setting DWU_SLVT_LIMIT 32]
set withdrawn_limit [setting DWU_WITHDRAWN_LIMIT ""]
set slvt_seq_limit  [setting DWU_SLVT_SEQUENTIAL_LIMIT ""]

proc give_up {message} {
    puts "design report: FAIL, $message"
    exit 1
}

if {![string is double -strict $slvt_limit] || $slvt_limit < 0} {
    give_up "SLVT limit '$slvt_limit' is not a percentage"
}
foreach {name limit} [list withdrawn-cell $withdrawn_limit "SLVT sequential" $slvt_seq_limit] {
    if {$limit ne "" && ![string is integer -strict $limit]} {
        give_up "$name limit '$limit' is not a count"
    }
}
if {![file exists [stage_db $stage]]} {
    give_up "no database [stage_db $stage]"
}

# ---------------------------------------------------------------------- withdrawn cells

# The list comes from the kit-update script, one cell name a line.
if {![file readable $withdrawn_file]} {
    give_up "no withdrawn-cell list $withdrawn_file"
}
array set withdrawn {}
set channel [open $withdrawn_file]
foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
        set withdrawn($line) 1
    }
}
close $channel
if {![array size withdrawn]} {
    give_up "withdrawn-cell list $withdrawn_file is empty"
}

# ---------------------------------------------------------------------- instances

read_kit SS
read_db [stage_db $stage]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# A case file damages the database before the count, to show that the
# limits fail.
if {[info exists ::env(DWU_REPORT_CASE)]} {
    source $::env(DWU_REPORT_CASE)
}

# Fill, tap and decap cells carry no logic, so they count neither as
# instances nor, apart from the taps, towards utilization.
set instances       0
set slvt            0
set macros          0
set taps            0
set cell_area       0.0
set macro_area      0.0
set withdrawn_count 0
set slvt_sequential 0
array set withdrawn_by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[string match TAPCELL* $name]} {
        incr taps
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    incr instances
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
        if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
            incr slvt_sequential
        }
    }
    if {[info exists withdrawn($name)]} {
        incr withdrawn_count
        incr withdrawn_by_master($name)
    }
}

set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$instances == 0 || $core_area <= 0} {
    give_up "no instances or no core in [stage_db $stage]"
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share  [expr {100.0 * $slvt / $instances}]

# ---------------------------------------------------------------------- report

set report [setting DWU_REPORT_FILE [file join $build_dir $stage design_report.txt]]
set out    [open $report w]
set failures 0

proc row {label value verdict} {
    global out
    set line [format "%-28s %14s  %s" $label $value $verdict]
    puts $out $line
    puts $line
}

puts $out "design report of $stage, withdrawn cells from $withdrawn_file"
row "instances"                $instances                              ""
row "macros"                   $macros                                 ""
row "taps"                     $taps                                   ""
row "cell area um2"            [format %.1f $cell_area]                ""
row "macro area um2"           [format %.1f $macro_area]               ""
row "core area um2"            [format %.1f $core_area]                ""
row "utilization %"            [format %.1f $utilization]              recorded

set verdict pass
if {$slvt_share > $slvt_limit} {
    set verdict "FAIL, limit $slvt_limit"
    incr failures
}
row "SLVT instances %"         [format "%.1f (%d)" $slvt_share $slvt]  $verdict
set verdict recorded
if {$slvt_seq_limit ne ""} {
    set verdict pass
    if {$slvt_sequential > $slvt_seq_limit} {
        set verdict "FAIL, limit $slvt_seq_limit"
        incr failures
    }
}
row "SLVT sequentials"         $slvt_sequential                        $verdict

set verdict recorded
if {$withdrawn_limit ne ""} {
    set verdict pass
    if {$withdrawn_count > $withdrawn_limit} {
        set verdict "FAIL, limit $withdrawn_limit"
        incr failures
    }
}
row "withdrawn-cell instances" $withdrawn_count                        $verdict

set ranked {}
foreach name [array names withdrawn_by_master] {
    lappend ranked [list $withdrawn_by_master($name) $name]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $ranked] 0 9] {
    puts $out [format "    %-30s %6d" [lindex $entry 1] [lindex $entry 0]]
}
close $out

if {$failures} {
    puts "design report: FAIL ($report)"
    exit 1
}
puts "design report: PASS ($report)"
exit 0
