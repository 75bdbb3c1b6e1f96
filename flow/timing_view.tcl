# ----------------------------------------------------------------------
# timing_view.tcl
# Parasitics, timing model and arc report of one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One corner a session: with several corners loaded, the model of a fast
# corner takes the clock-to-output delays of the slow one.
set level     $::env(DWU_LEVEL)
set level_dir $::env(DWU_LEVEL_DIR)
set corner    $::env(DWU_CORNER)
read_kit_corners [list $corner]
read_db $level_dir/finish/$top_name.odb

set handoff_dir $level_dir/handoff
set run_dir     $level_dir/handoff_run
file mkdir $handoff_dir $run_dir

# ---------------------------------------------------------------------- parasitics

# The frozen block is extracted with the platform's layer RC and rules, the
# ECO with the kit update's scaled copies of them.
source $::env(DWU_LAYER_RC)
extract_parasitics -ext_model_file $::env(DWU_EXTRACTION_RULES)
set spef_file $handoff_dir/${top_name}_$corner.spef
write_spef $spef_file
read_spef $spef_file

# ---------------------------------------------------------------------- constraints

# The model SDC is the functional one without its input driver, because
# the model would count that driver's delay into every arc.
set ::clock_tree_built 1
read_sdc $::env(DWU_MODEL_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------- timing model

write_timing_model -corner $corner -library_name ${level}_$corner -cell_name $top_name $handoff_dir/${top_name}_$corner.lib

report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only

# ---------------------------------------------------------------------- arc report

# The lowest bit of each port group is timed again on the same parasitics,
# for the hand-off check to hold the model to. An output gets its latest and
# earliest arrival from a register, an input the margin that its worst check
# needs at the port. A group that the constraints bound only by a maximum
# delay is listed as bounded, because its model arcs take the default check.
set report [open $run_dir/arcs_$corner.txt w]
puts $report "# $level $corner arcs timed on [file tail $spef_file] with derates, in ps and fF"
puts $report [format "# %-18s %-8s %-7s %-5s %9s %10s %8s %7s" port check clock edge value clock_slew pin_slew load]

set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
    if {![get_property $port is_clock]} {
        lappend ports [list [get_full_name $port] $port]
    }
}

set launch {}
set clock_slew {}
foreach clock [all_clocks] {
    dict set launch [get_name $clock] [all_registers -clock $clock -clock_pins]
    dict set clock_slew [get_name $clock] [get_property [lindex [get_property $clock sources] 0] slew_max]
}

set groups {}
foreach entry [lsort -dictionary -index 0 $ports] {
    lassign $entry name port
    set group [regsub {\[\d+\]$} $name ""]
    if {[dict exists $groups $group]} {
        continue
    }
    set output [expr {[get_property $port direction] eq "output"}]
    set rows {}
    set bounded 0
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set launch_edge [lindex [$clock waveform] 0]
        foreach min_max {max min} {
            foreach transition {rise fall} {
                if {$output} {
                    set path_ends [find_timing_paths -from [dict get $launch $clock_name] -${transition}_to $port \
                                       -path_delay $min_max]
                } else {
                    set path_ends [find_timing_paths -${transition}_from $port -path_delay $min_max]
                }
                set worst ""
                foreach path_end $path_ends {
                    if {[$path_end is_path_delay]} {
                        set bounded 1
                        continue
                    }
                    if {$output && [$path_end is_output_delay]} {
                        set value [expr {[$path_end data_arrival_time] - $launch_edge}]
                        set check [expr {$min_max eq "max" ? "late" : "early"}]
                    } elseif {!$output && [$path_end is_check] && [$path_end target_clk] eq $clock} {
                        set data [expr {[$path_end data_arrival_time] - [[lindex [$path_end points] 0] arrival]}]
                        set latency [$path_end target_clk_delay]
                        set value [expr {$min_max eq "max" ? $data - $latency : $latency - $data}]
                        set value [expr {$value + [$path_end margin]}]
                        set check [$path_end check_role]
                    } else {
                        continue
                    }
                    set earlier [expr {$output && $min_max eq "min"}]
                    if {$worst eq "" || ($earlier ? $value < [lindex $worst 1] : $value > [lindex $worst 1])} {
                        set worst [list $check $value]
                    }
                }
                if {$worst ne ""} {
                    lassign $worst check value
                    if {$output} {
                        set load [format %.3f [get_property [get_nets -of_objects $port] capacitance]]
                        set pin_slew -
                    } else {
                        set load -
                        set pin_slew [format %.3f [get_property $port slew_max]]
                    }
                    lappend rows [format "  %-18s %-8s %-7s %-5s %9.3f %10.3f %8s %7s" $name $check $clock_name \
                                      $transition [expr {$value * 1e12}] [dict get $clock_slew $clock_name] \
                                      $pin_slew $load]
                }
            }
        }
    }
    if {$rows eq "" && $bounded} {
        lappend rows [format "  %-18s bounded" $name]
    }
    if {$rows ne ""} {
        dict set groups $group 1
        puts $report [join $rows \n]
    }
}
close $report

puts "handoff: $level corner $corner written to $handoff_dir, [dict size $groups] port groups timed"
