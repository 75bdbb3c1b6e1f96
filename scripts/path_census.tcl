# ----------------------------------------------------------------------
# path_census.tcl
# Late endpoints by path class at SS
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage  $::env(DWU_CENSUS_STAGE)
set report $::env(DWU_CENSUS_REPORT)
set margin [expr {[info exists ::env(DWU_CENSUS_MARGIN)] ? $::env(DWU_CENSUS_MARGIN) : 42.0}]

# Behind the tree, port budgets count from the clock's mean arrival.
open_stage $stage
if {$stage ni {floorplan pdn scan scan_stitch place}} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$stage ni {floorplan pdn scan scan_stitch place}} {
    set_propagated_clock [all_clocks]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---------------------------------------------------------------------- classes

# A path is classed by where it starts and where it ends: a port group by
# its prefix, a register or macro by its unit, the first level below the
# block instance.
proc path_end {pin} {
    global instance_prefix
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        foreach {pattern group} {
            cr_kill* cr_kill   cr_entry* cr_entry   cr_valid cr_valid   cr_ready cr_ready
            pk_ready pk_ready  pk_*      pk_out     qi_*      qi_port   tp_st_ready tp_st_ready
            tp_*     tp_port   rst_n     rst_n      rg_*      rg_port   scan_* scan_port
        } {
            if {[string match $pattern $name]} {
                return $group
            }
        }
        return $name
    }
    set local [string range $name [string length $instance_prefix] end]
    if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $local -> unit]} {
        return $unit
    }
    return top
}

# ---------------------------------------------------------------------- endpoints

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max 0 -sort_by_slack]
set total    0
set late     0
foreach path $paths {
    set slack [get_property $path slack]
    set class "[path_end [get_property $path startpoint]] -> [path_end [get_property $path endpoint]]"
    if {![info exists under($class)]} {
        set under($class) 0
        set far($class)   0
        set worst($class) $slack
    }
    incr under($class)
    incr total
    if {$slack < -$margin} {
        incr far($class)
        incr late
    }
    set worst($class) [expr {min($worst($class), $slack)}]
}

set endpoints [llength [all_registers -edge_triggered -data_pins]]
if {$endpoints == 0} {
    puts "path census: FAIL, no register endpoints in the $stage database"
    exit 1
}

set channel [open $report w]
puts $channel [format "%-44s %8s %10s %10s" "class at $stage, SS" "under 0" "under -$margin" "worst ps"]
foreach class [lsort [array names under]] {
    puts $channel [format "%-44s %8d %10d %10.1f" $class $under($class) $far($class) $worst($class)]
}
puts $channel [format "%-44s %8d %10d %10.1f" total $total $late [sta::worst_slack -max]]
close $channel

set channel [open $report]
puts [read $channel]
close $channel
