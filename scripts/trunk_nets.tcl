# ----------------------------------------------------------------------
# trunk_nets.tcl
# Nets of the rst_n assertion paths to the handshakes
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $flow_dir/corners.tcl

set report $::env(DWU_TRUNK_REPORT)

read_kit_corners {SS}
read_db [stage_db finish]
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
extract_parasitics -ext_model_file $rcx_rules -for_timing

# ---------------------------------------------------------------------- paths

set handshakes {qi_ready pk_valid cr_ready tp_cmd_ready tp_ld_ready tp_st_valid}
set channel [open $report w]
foreach port $handshakes {
    set path [lindex [find_timing_paths -from [get_ports rst_n] -to [get_ports $port] -path_delay max] 0]
    if {$path eq ""} {
        puts "trunk nets: FAIL, no path from rst_n to $port"
        exit 1
    }
    set nets {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && [get_full_name $net] ni $nets} {
                lappend nets [get_full_name $net]
            }
        }
    }
    puts $channel [format "%s %.1f %s" $port [get_property $path slack] $nets]
}
close $channel
