# ----------------------------------------------------------------------
# repair.tcl
# Timing repair of the routed ECO in place
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit_corners {SS FF}
read_db [eco_stage_db route]
read_constraints
add_shift_mode $shift_sdc_file {SS FF}
source $scaled_rc

set_dont_use $eco_dont_use
set_routing_layers -signal $signal_layer_low-$signal_layer_high \
    -clock $clock_layer_low-$signal_layer_high

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set report_dir $eco_dir/repair
file mkdir $report_dir

# ---------------------------------------------------------------------- extracted timing

extract_parasitics -ext_model_file $scaled_rules -for_timing
report_scenes $report_dir before_

# Pins and places of every net, to find the nets that a repair touches
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
    }
    return [lsort $pins]
}

set signatures {}
set before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set signatures [$net getName] [net_signature $net]
    }
}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# ---------------------------------------------------------------------- hold

# No start cell may move. Hold is repaired by new buffers, legalized into
# free sites while every start cell is locked, at the ends that miss the
# kit-update ECO's 8 ps margin, since extraction after rerouting moves hold
# at the queue macros by a few picoseconds. Padding every end near the
# margin took about a thousand buffers in a trial.
set hold_margin 8
# The start cells are kept untouched through the hold repair, which on the
# denser layout of the write hold otherwise resized a start buffer in place
# and moved it.
global_route -start_incremental
set kept_touch {}
foreach inst [$block getInsts] {
    lappend kept_touch [list $inst [$inst isDoNotTouch]]
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -match_cell_footprint -skip_size_down -skip_cell_moves \
    -skip_buffer_removal -skip_placing_again
foreach pair $kept_touch {
    lassign $pair inst kept
    $inst setDoNotTouch $kept
}

# ---------------------------------------------------------------------- setup

# Setup is repaired by threshold swaps in the cells' own footprints, along
# the late paths at SS. A swap stays only where it gains setup and leaves
# the hold of the paths through the cell above the margin, or above what
# they had. The derivative's worst path, from cr_entry to a queue read
# address, runs through a hold buffer that holds most of this gain.
set setup_target 20
array set faster_vt {R L L SL}

proc through_slack {pin delay scenes} {
    set worst 1e9
    foreach scene $scenes {
        foreach path [find_timing_paths -path_delay $delay -through $pin -scenes $scene] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc faster_master {cell} {
    global faster_vt eco_dont_use withdrawn_cells
    set master [get_property $cell ref_name]
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem vt]} {
        return ""
    }
    set faster $stem$faster_vt($vt)
    if {[get_lib_cells -quiet */$faster] eq "" || $faster in $withdrawn_cells} {
        return ""
    }
    foreach pattern $eco_dont_use {
        if {[string match $pattern $faster]} {
            return ""
        }
    }
    return $faster
}

set swaps {}
for {set round 0} {$round < 10} {incr round} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -group_path_count 100 -slack_max $setup_target -sort_by_slack -scenes SS] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_cells -quiet -of_objects $pin] eq ""} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
                continue
            }
            set faster [faster_master $cell]
            if {$faster eq ""} {
                continue
            }
            set master [get_property $cell ref_name]
            set setup_before [through_slack $pin max SS]
            set hold_before  [through_slack $pin min {FF shift_FF}]
            replace_cell $cell $faster
            set setup_after [through_slack $pin max SS]
            set hold_after  [through_slack $pin min {FF shift_FF}]
            if {$setup_after > $setup_before + 0.5 && $hold_after >= min($hold_margin, $hold_before)} {
                lappend swaps [format "%s %s %s setup %.1f to %.1f ps, hold %.1f to %.1f ps" [get_full_name $cell] \
                                   $master $faster $setup_before $setup_after $hold_before $hold_after]
                incr swapped
            } else {
                replace_cell $cell $master
            }
        }
    }
    if {!$swapped} {
        break
    }
}
foreach line $swaps {
    puts "eco: swapped $line"
}

foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach name [dict keys $before] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
}
check_placement -verbose

# ---------------------------------------------------------------------- changes

set moved   {}
set resized {}
set removed {}
foreach name [dict keys $before] {
    lassign [dict get $before $name] location master
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend removed $name
    } elseif {[$inst getLocation] ne $location} {
        lappend moved $name
    } elseif {[[$inst getMaster] getName] ne $master} {
        lappend resized "$name $master [[$inst getMaster] getName]"
    }
}
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added "[$inst getName] [[$inst getMaster] getName]"
    }
}
set changes [open $report_dir/changes.txt w]
foreach line $resized {
    puts $changes "resized $line"
}
foreach line $added {
    puts $changes "added $line"
}
close $changes
puts "eco: [llength $resized] cells swapped in place, [llength $added] added,\
      [llength $moved] moved, [llength $removed] removed"
if {[llength $moved] || [llength $removed]} {
    error "eco: the repair moved or removed start cells: [lrange [concat $moved $removed] 0 9]"
}

# ---------------------------------------------------------------------- reroute

set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
}
puts "eco: $touched nets touched by the repair are routed again"
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

detailed_route -output_drc $report_dir/drc.rpt \
    -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high \
    -verbose 1

set antenna_violations [check_antennas -report_file $report_dir/antenna.rpt]
puts "eco: $antenna_violations antenna violations"

eco_save_stage repair

# ---------------------------------------------------------------------- reports

extract_parasitics -ext_model_file $scaled_rules -for_timing
report_scenes $report_dir ""
report_design_area
