# ----------------------------------------------------------------------
# eco_paths.tcl
# Queue macro slack before and after the ECO
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/corners.tcl

set database $::env(DWU_PATHS_DB)
set label    $::env(DWU_PATHS_LABEL)
set report   $::env(DWU_PATHS_REPORT)

read_kit_corners {SS FF}
read_db $database
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
add_shift_mode $shift_sdc_file {SS FF}
source $rc_script
extract_parasitics -ext_model_file $rcx_rules -for_timing

# ---------------------------------------------------------------------- slack at the queue pins

set queue_cells [get_cells -filter "ref_name == $queue_master" *]
if {[llength $queue_cells] != $queue_macro_count} {
    puts "eco paths: FAIL, [llength $queue_cells] queue macros, expected $queue_macro_count"
    exit 1
}

proc worst {delay scenes pins} {
    set worst ""
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay $delay -to $pins -scenes $scene] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]] $scene]
            }
        }
    }
    if {$worst eq ""} {
        puts "eco paths: FAIL, no $delay path to [llength $pins] pins"
        exit 1
    }
    return $worst
}

set read_address [get_pins -of_objects $queue_cells -filter "lib_pin_name =~ raddr_in*"]
set write_data   [get_pins -of_objects $queue_cells -filter "lib_pin_name =~ wdata_in*"]
set rows [list \
    "setup, queue read address, SS"   [worst max SS $read_address] \
    "hold, queue read address, FF"    [worst min {FF shift_FF} $read_address] \
    "hold, queue write data, FF"      [worst min {FF shift_FF} $write_data]]

set channel [open $report w]
foreach {what row} $rows {
    lassign $row slack from to scene
    puts $channel [format "%-8s %-32s %8.1f ps  %s to %s (%s)" $label $what $slack $from $to $scene]
}
puts $channel [format "%-8s %-32s %8.1f ps" $label "setup, worst, SS" [sta::worst_slack -max -scene SS]]
puts $channel [format "%-8s %-32s %8.1f ps" $label "hold, worst, FF" \
                   [expr {min([sta::worst_slack -min -scene FF], [sta::worst_slack -min -scene shift_FF])}]]
close $channel
puts "eco paths: $label written to $report"
