# ----------------------------------------------------------------------
# path_census.tcl
# Late endpoints by path class at SS
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source [file join [file dirname [file normalize [info script]]] path_classes.tcl]

set stage  $::env(DWU_CENSUS_STAGE)
set report $::env(DWU_CENSUS_REPORT)
set margin [expr {[info exists ::env(DWU_CENSUS_MARGIN)] ? $::env(DWU_CENSUS_MARGIN) : 42.0}]

open_stage $stage
time_stage $stage
estimate_parasitics -placement

# ---------------------------------------------------------------------- endpoints

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max 0 -sort_by_slack]
set classes [class_paths $paths $margin]

set endpoints [llength [all_registers -edge_triggered -data_pins]]
if {$endpoints == 0} {
    puts "path census: FAIL, no register endpoints in the $stage database"
    exit 1
}

set total 0
set late  0
set channel [open $report w]
puts $channel [format "%-44s %8s %10s %10s" "class at $stage, SS" "under 0" "under -$margin" "worst ps"]
foreach class [lsort [dict keys $classes]] {
    lassign [dict get $classes $class] count - far worst
    puts $channel [format "%-44s %8d %10d %10.1f" $class $count $far $worst]
    incr total $count
    incr late  $far
}
puts $channel [format "%-44s %8d %10d %10.1f" total $total $late [sta::worst_slack -max]]
close $channel

set channel [open $report]
puts [read $channel]
close $channel
