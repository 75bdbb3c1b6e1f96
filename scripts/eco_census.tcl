# ----------------------------------------------------------------------
# eco_census.tcl
# Withdrawn cells, area and load rise of a stage
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc give_up {message} {
    puts "eco census: FAIL, $message"
    exit 1
}

set stage            [setting DWU_CENSUS_STAGE finish]
set kit_dir          [setting DWU_CENSUS_KIT $build_dir/kit_update]
set replacement_file [setting DWU_CENSUS_REPLACEMENTS $kit_dir/replacements.tcl]
set clock_ports      [setting DWU_CLOCK_NAMES {clk rg_clk}]
set report           [setting DWU_CENSUS_REPORT $build_dir/$stage/eco_census.txt]
set census_dir       [file dirname $report]/census
set helper           [file join $project_dir scripts eco_census.py]

foreach file [list [stage_db $stage] $kit_dir/withdrawn_cells.tsv $replacement_file $kit_dir/rcx_patterns.rules] {
    if {![file readable $file]} {
        give_up "no file $file"
    }
}
file mkdir $census_dir
file delete -force $report

# ---------------------------------------------------------------------- withdrawn cells

# Cells and reasons
array set reasons {}
set channel [open $kit_dir/withdrawn_cells.tsv]
gets $channel
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2} {
        give_up "unreadable line '$line' in $kit_dir/withdrawn_cells.tsv"
    }
    set reasons([lindex $fields 0]) [split [lindex $fields 1] ";"]
}
close $channel
if {![array size reasons]} {
    give_up "no withdrawn cell in $kit_dir/withdrawn_cells.tsv"
}

# First class that applies
proc withdrawal_class {cell} {
    set found {}
    foreach reason $::reasons($cell) {
        set reason [string trim $reason]
        switch -regexp -- $reason {
            {^full adder or majority$}                     { lappend found 0 }
            {^complex gate with a [0-9]+-high stack$}      { lappend found 1 }
            {^SLVT flop, latch or clock gate$}             { lappend found 2 }
            {^sub-unit drive$}                             { lappend found 3 }
            default { give_up "unknown withdrawal reason '$reason' of $cell" }
        }
    }
    return [lindex [lsort -integer $found] 0]
}
set class_names {
    "full adder or majority"
    "complex gate, three-high stack"
    "SLVT flop, latch or clock gate"
    "sub-unit drive"
}

# ---------------------------------------------------------------------- replacements

array set kit_replacement {}
if {[catch {source $replacement_file} message]} {
    give_up "replacement table $replacement_file does not read: $message"
}
foreach cell [array names kit_replacement] {
    set kind [lindex $kit_replacement($cell) 0]
    if {$kind ni {swap remap} || [llength $kit_replacement($cell)] != 2} {
        give_up "replacement of $cell is neither a swap nor a remap"
    }
}

# ---------------------------------------------------------------------- database

read_kit SS
read_db [stage_db $stage]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set scene [sta::cmd_scene]

# Names in the database escape brackets, those of the SPEF totals do not.
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc master_area {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        give_up "no LEF view of $name"
    }
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# ---------------------------------------------------------------------- instances

# Area follows the design report: fill and decap cells are left out,
# taps count as cell area.
set cell_area      0.0
set macro_area     0.0
set withdrawn_area 0.0
set withdrawn      {}
array set by_master {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[info exists reasons($name)]} {
        lappend withdrawn $inst
        incr by_master($name)
        set withdrawn_area [expr {$withdrawn_area + $area}]
    }
}

# Frozen core
set core      [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {![llength $withdrawn] || $core_area <= 0} {
    give_up "no withdrawn instance or no core in [stage_db $stage]"
}

# ---------------------------------------------------------------------- replacement check

set missing 0
foreach name [lsort [array names by_master]] {
    if {![info exists kit_replacement($name)]} {
        puts "eco census: FAIL, no replacement for $name ($by_master($name) instances)"
        incr missing
    }
}
if {$missing} {
    give_up "$missing withdrawn masters of the database have no replacement in $replacement_file"
}

# Replacement area and cell count
array set replacement_area {}
array set replacement_cells {}
foreach name [array names by_master] {
    lassign $kit_replacement($name) kind detail
    if {$kind eq "swap"} {
        set masters [list $detail]
    } else {
        set masters {}
        foreach step $detail {
            lappend masters [lindex $step 0]
        }
    }
    set area 0.0
    foreach master $masters {
        if {[info exists reasons($master)]} {
            give_up "replacement $master of $name is itself withdrawn"
        }
        set area [expr {$area + [master_area $master]}]
    }
    set replacement_area($name)  $area
    set replacement_cells($name) [llength $masters]
}

# ---------------------------------------------------------------------- classes

array set class_count {}
array set family_count {}
array set family_replacement {}
set remapped_cells 0
foreach inst $withdrawn {
    set name  [[$inst getMaster] getName]
    set class [withdrawal_class $name]
    set kind  [lindex $kit_replacement($name) 0]
    incr class_count($class,all)
    incr class_count($class,$kind)
    if {$kind eq "remap"} {
        incr class_count($class,cells) $replacement_cells($name)
        incr remapped_cells $replacement_cells($name)
    }
    if {$class == 3} {
        if {![regexp {^([A-Z0-9]+?)(x[0-9]+p[0-9]+|xp[0-9]+|x[0-9]+)} $name -> family]} {
            give_up "no family in the name of $name"
        }
        incr family_count($family,all)
        incr family_count($family,$kind)
        if {$kind eq "swap"} {
            set into [lindex $kit_replacement($name) 1]
        } else {
            set into [join [lmap step [lindex $kit_replacement($name) 1] {lindex $step 0}] +]
        }
        dict set family_replacement($family) [regsub -all {_ASAP7_75t_[A-Z]+} $into ""] 1
    }
}

# SLVT sequentials, by list and by timer
set slvt_by_reason 0
set slvt_registers 0
foreach inst $withdrawn {
    if {[string match "*SLVT flop*" $reasons([[$inst getMaster] getName])]} {
        incr slvt_by_reason
    }
}
foreach register [all_registers -cells] {
    if {[string match *_ASAP7_75t_SL [get_name [get_lib_cells -of_objects $register]]]} {
        incr slvt_registers
    }
}
set register_count [llength [all_registers -cells]]
if {$register_count == 0} {
    give_up "the timer finds no register"
}

# The timer does not count clock gates as registers.
set clock_gates 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
        incr clock_gates
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt_registers
        }
    }
}

# ---------------------------------------------------------------------- Liberty values

# Pin capacitance in fF, cached
proc pin_capacitance {master pin} {
    global pin_cache scene
    if {![info exists pin_cache($master/$pin)]} {
        set cells [get_lib_cells -quiet */$master]
        if {[llength $cells] != 1} {
            give_up "no single Liberty cell $master"
        }
        set port [sta::LibertyCell_find_liberty_port [lindex $cells 0] $pin]
        if {$port eq "" || $port eq "NULL"} {
            give_up "no Liberty pin $master/$pin"
        }
        set pin_cache($master/$pin) [expr {1e15 * [sta::LibertyPort_capacitance $port $scene max]}]
    }
    return $pin_cache($master/$pin)
}

# Output load limits
if {[catch {exec python3 $helper limits $census_dir/limits.tsv} message]} {
    give_up "load limits not read: $message"
}
array set load_limit {}
array set output_pins {}
set channel [open $census_dir/limits.tsv]
while {[gets $channel line] >= 0} {
    lassign [split $line \t] cell pin limit
    set load_limit($cell/$pin) $limit
    lappend output_pins($cell) $pin
}
close $channel

# Limit of an output pin, empty for tie cells
proc limit_of {master pin} {
    global load_limit
    regsub {\[[0-9]+\]$} $pin "" bus
    foreach key [list $master/$pin $master/$bus] {
        if {[info exists load_limit($key)]} {
            return $load_limit($key)
        }
    }
    return ""
}

# ---------------------------------------------------------------------- replacement pins

# An input pin of a withdrawn cell becomes every replacement pin on its
# net, and an output the replacement pin that drives it. Nets n0, n1 ...
# are new inside a network and carry no wire yet.
array set input_after {}
array set output_after {}
array set internal_load {}
foreach name [array names by_master] {
    lassign $kit_replacement($name) kind detail
    set master [$db findMaster $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$mterm getName]
        if {$kind eq "swap"} {
            if {[$mterm getIoType] eq "INPUT"} {
                set input_after($name/$pin) [pin_capacitance $detail $pin]
            } else {
                set output_after($name/$pin) [list $detail $pin]
            }
            continue
        }
        set input_after($name/$pin) 0.0
        foreach step $detail {
            lassign $step step_master connections output
            foreach {step_pin net} $connections {
                if {$net eq $pin} {
                    set input_after($name/$pin) [expr {$input_after($name/$pin) + [pin_capacitance $step_master $step_pin]}]
                }
            }
            if {$output eq $pin} {
                if {[llength $output_pins($step_master)] != 1} {
                    give_up "replacement $step_master of $name has no single output"
                }
                set output_after($name/$pin) [list $step_master $output_pins($step_master)]
            }
        }
    }
    set internal_load($name) 0.0
    set internal_nets($name) 0
    if {$kind eq "remap"} {
        foreach step $detail {
            foreach {step_pin net} [lindex $step 1] {
                if {[regexp {^n[0-9]+$} $net]} {
                    set internal_load($name) [expr {$internal_load($name) + [pin_capacitance [lindex $step 0] $step_pin]}]
                }
            }
            if {[regexp {^n[0-9]+$} [lindex $step 2]]} {
                incr internal_nets($name)
            }
        }
    }
}

# ---------------------------------------------------------------------- wire capacitance

# Both extractions read the same routed wires. The timer reads each SPEF
# as well, and its wire capacitance must agree with the file's totals.
proc extract_wires {rules label} {
    global census_dir helper scene
    extract_parasitics -exact -ext_model_file $rules
    write_spef $census_dir/$label.spef
    if {[catch {exec python3 $helper spef $census_dir/$label.spef $census_dir/$label.tsv} message]} {
        give_up "SPEF totals of $label not read: $message"
    }
    set totals [dict create]
    set channel [open $census_dir/$label.tsv]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] net value
        dict set totals $net $value
    }
    close $channel

    read_spef $census_dir/$label.spef
    set compared 0
    foreach net [get_nets *] {
        set name [plain [get_full_name $net]]
        if {![dict exists $totals $name]} {
            continue
        }
        set timer [expr {1e15 * [sta::Net_wire_capacitance $net $scene max]}]
        set file  [dict get $totals $name]
        if {abs($timer - $file) > 0.001 + 0.001 * $file} {
            give_up "net $name has $file fF in the $label SPEF and $timer fF in the timer"
        }
        incr compared
    }
    if {$compared != [dict size $totals]} {
        give_up "the timer knows $compared of [dict size $totals] nets of the $label SPEF"
    }
    return $totals
}

# Platform rules, then scaled rules
set wire_before [extract_wires $platform_dir/rcx_patterns.rules before]
set wire_after  [extract_wires $kit_dir/rcx_patterns.rules after]

# The update scales wire capacitance by 1.06 to 1.10 on every layer, so
# a net outside that range means that one extraction missed its rules.
set scaled_nets 0
dict for {name before} $wire_before {
    if {$before < 0.05} {
        continue
    }
    set ratio [expr {[dict get $wire_after $name] / $before}]
    if {$ratio < 1.0595 || $ratio > 1.1005} {
        give_up "net $name rises by a factor $ratio from one set of extraction rules to the other"
    }
    incr scaled_nets
}

# ---------------------------------------------------------------------- loads

# The load of a net is the Liberty capacitance of its sinks at SS, the
# larger of rise and fall, plus its extracted wire. Output ports add no
# pin load, because no constraint is read.
set nets {}
array set net_row {}
set unwired 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set driver_master ""
    set driver_pin ""
    set driver port
    set fanout 0
    set pin_before 0.0
    set pin_after 0.0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        set master_name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            set driver_master $master_name
            set driver_pin $pin
            set driver $master_name
            continue
        }
        if {![$iterm isInputSignal]} {
            continue
        }
        incr fanout
        set capacitance [pin_capacitance $master_name $pin]
        set pin_before [expr {$pin_before + $capacitance}]
        if {[info exists reasons($master_name)]} {
            set capacitance $input_after($master_name/$pin)
        }
        set pin_after [expr {$pin_after + $capacitance}]
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr fanout
        }
    }
    set key [plain $name]
    if {[dict exists $wire_before $key] != [dict exists $wire_after $key]} {
        give_up "net $key is in one SPEF only"
    }
    if {[dict exists $wire_before $key]} {
        set before_wire [dict get $wire_before $key]
        set after_wire  [dict get $wire_after $key]
    } elseif {[$net getWire] eq "NULL"} {
        set before_wire 0.0
        set after_wire  0.0
        incr unwired
    } else {
        give_up "routed net $name is in neither SPEF"
    }
    lappend nets $name
    set net_row($name) [list $driver $fanout $pin_before $before_wire $pin_after $after_wire $driver_master $driver_pin]
}

# ---------------------------------------------------------------------- groups

array set repeater_cache {}
proc is_repeater {inst} {
    global repeater_cache
    set name [[$inst getMaster] getName]
    if {![info exists repeater_cache($name)]} {
        set cells [get_lib_cells -quiet */$name]
        set repeater_cache($name) [expr {[llength $cells] == 1 &&
            ([sta::LibertyCell_is_buffer [lindex $cells 0]] || [sta::LibertyCell_is_inverter [lindex $cells 0]])}]
    }
    return $repeater_cache($name)
}

# Fanout through repeaters and clock gates
proc fanout_tree {start_nets through_gates} {
    set found [dict create]
    set queue $start_nets
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set gate [expr {$through_gates && [string match ICG* [[$inst getMaster] getName]]
                                           && [[$iterm getMTerm] getName] eq "CLK"}]
            if {![is_repeater $inst] && !$gate} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# The hazard compare takes buffer, address and words of the HZ quad,
# bits 152 to 142 of the packed quad record.
set tag_starts {}
foreach inst [$block getInsts] {
    if {[regexp {^u_hold_queue\.hz_quad\[([0-9]+)\]} [plain [$inst getName]] -> bit] && $bit >= 142 && $bit <= 152} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend tag_starts [$iterm getNet]
            }
        }
    }
}
if {[llength $tag_starts] != 11} {
    give_up "found [llength $tag_starts] of the 11 HZ quad address flops with an output net"
}
set tag_nets [fanout_tree $tag_starts 0]

# Clock trees
set clock_starts {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "no clock port $port"
    }
    lappend clock_starts [$bterm getNet]
}
set clock_nets [fanout_tree $clock_starts 1]
set marked_clock 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr marked_clock
    }
}

# Macro inputs, clock pins left to the tree
set macro_nets [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set name [[$iterm getNet] getName]
            if {$name ni $clock_nets} {
                dict set macro_nets $name 1
            }
        }
    }
}
set macro_nets [dict keys $macro_nets]
if {![llength $macro_nets]} {
    give_up "no net reaches a macro input"
}

# Every net in one group at most
array set net_group {}
foreach {group members} [list tag $tag_nets macro $macro_nets clock $clock_nets] {
    foreach name $members {
        if {[info exists net_group($name)]} {
            give_up "net [plain $name] is in groups $net_group($name) and $group"
        }
        set net_group($name) $group
    }
}

# ---------------------------------------------------------------------- load limits

# Withdrawn outputs against the replacement's limit
set over_limit 0
set over_before 0
set worst_ratio 0.0
set worst_instance ""
foreach inst $withdrawn {
    set name [[$inst getMaster] getName]
    set over 0
    set over_old 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        lassign $net_row([[$iterm getNet] getName]) - - pin_before before_wire pin_after after_wire
        set load [expr {$pin_after + $after_wire}]
        set limit [limit_of {*}$output_after($name/$pin)]
        set limit_before [limit_of $name $pin]
        if {$limit eq "" || $limit_before eq ""} {
            give_up "no max_capacitance of $name/$pin or of its replacement"
        }
        if {$load > $limit} {
            set over 1
        }
        if {$pin_before + $before_wire > $limit_before} {
            set over_old 1
        }
        if {$load / $limit > $worst_ratio} {
            set worst_ratio [expr {$load / $limit}]
            set worst_instance "[$inst getName] ([lindex $output_after($name/$pin) 0])"
        }
    }
    incr over_limit $over
    incr over_before $over_old
}

# Every net against the cell that will drive it
set nets_over 0
set nets_over_before 0
set nets_unlimited 0
set over_list {}
foreach name $nets {
    lassign $net_row($name) driver fanout pin_before before_wire pin_after after_wire driver_master driver_pin
    if {$driver_master eq ""} {
        continue
    }
    set limit_before [limit_of $driver_master $driver_pin]
    set limit_after $limit_before
    if {[info exists reasons($driver_master)]} {
        set limit_after [limit_of {*}$output_after($driver_master/$driver_pin)]
    }
    if {$limit_before eq "" || $limit_after eq ""} {
        incr nets_unlimited
        continue
    }
    if {$pin_before + $before_wire > $limit_before} {
        incr nets_over_before
    }
    if {$pin_after + $after_wire > $limit_after} {
        incr nets_over
        lappend over_list [list $name [expr {$pin_before + $before_wire}] [expr {$pin_after + $after_wire}] $limit_after]
    }
}

# ---------------------------------------------------------------------- report

set out [open $report w]

proc line {args} {
    global out
    set text [format {*}$args]
    puts $out $text
    puts $text
}

proc heading {text} {
    line ""
    line "%s" $text
    line "%s" [string repeat - [string length $text]]
}

line "ECO census of [stage_db $stage]"
line "kit update from $kit_dir"
line "replacements from $replacement_file"

heading "1. Withdrawn instances"
line "%-34s %9s %9s %9s %12s" class instances swapped remapped "cells after"
set total 0
set total_swap 0
set total_remap 0
for {set class 0} {$class < 4} {incr class} {
    foreach key {all swap remap cells} {
        if {![info exists class_count($class,$key)]} {
            set class_count($class,$key) 0
        }
    }
    line "%-34s %9d %9d %9d %12d" [lindex $class_names $class] $class_count($class,all) \
        $class_count($class,swap) $class_count($class,remap) \
        [expr {$class_count($class,swap) + $class_count($class,cells)}]
    incr total $class_count($class,all)
    incr total_swap $class_count($class,swap)
    incr total_remap $class_count($class,remap)
}
line "%-34s %9d %9d %9d %12d" total $total $total_swap $total_remap [expr {$total_swap + $remapped_cells}]
line ""
line "withdrawn masters in the database          %6d" [array size by_master]
line "remapped instances become                  %6d cells" $remapped_cells
line "SLVT flops, latches, clock gates, by list  %6d" $slvt_by_reason
line "SLVT among %d registers, %d clock gates %6d" $register_count $clock_gates $slvt_registers

heading "1.1 Sub-unit drive by function"
line "%-12s %9s %9s %9s  %s" family instances swapped remapped replacement
set ranked {}
foreach key [array names family_count *,all] {
    lappend ranked [list [lindex [split $key ,] 0] $family_count($key)]
}
foreach entry [lsort -integer -decreasing -index 1 $ranked] {
    set family [lindex $entry 0]
    foreach kind {swap remap} {
        if {![info exists family_count($family,$kind)]} {
            set family_count($family,$kind) 0
        }
    }
    line "%-12s %9d %9d %9d  %s" $family [lindex $entry 1] $family_count($family,swap) \
        $family_count($family,remap) [join [dict keys $family_replacement($family)] ", "]
}

heading "2. Cell area at the frozen outline"
set added [expr {-$withdrawn_area}]
foreach inst $withdrawn {
    set added [expr {$added + $replacement_area([[$inst getMaster] getName])}]
}
set cell_after [expr {$cell_area + $added}]
line "%-34s %12s %12s" "" before after
line "%-34s %12.1f %12.1f" "standard-cell area um2" $cell_area $cell_after
line "%-34s %12.1f %12.1f" "withdrawn cells, replacements um2" $withdrawn_area [expr {$withdrawn_area + $added}]
line "%-34s %12s %12.1f" "area added um2" "" $added
line "%-34s %12.1f %12.1f" "macro area um2" $macro_area $macro_area
line "%-34s %12.1f %12.1f" "core area um2" $core_area $core_area
line "%-34s %12.1f %12.1f" "utilization %" [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
    [expr {100.0 * ($cell_after + $macro_area) / $core_area}]

heading "3. Net load at SS"
set sums {0.0 0.0 0.0 0.0}
foreach name $nets {
    lassign $net_row($name) - - pin_before before_wire pin_after after_wire
    lassign $sums a b c d
    set sums [list [expr {$a + $pin_before}] [expr {$b + $before_wire}] [expr {$c + $pin_after}] [expr {$d + $after_wire}]]
}
lassign $sums pin_total_before wire_total_before pin_total_after wire_total_after
set internal_count 0
set internal_total 0.0
foreach inst $withdrawn {
    set name [[$inst getMaster] getName]
    incr internal_count $internal_nets($name)
    set internal_total [expr {$internal_total + $internal_load($name)}]
}
line "wire before from $platform_dir/rcx_patterns.rules"
line "wire after from $kit_dir/rcx_patterns.rules"
line "%-34s %12s %12s %8s" "" "before fF" "after fF" "rise %"
line "%-34s %12.1f %12.1f %8.1f" "sink pin capacitance" $pin_total_before $pin_total_after \
    [expr {100.0 * ($pin_total_after / $pin_total_before - 1)}]
line "%-34s %12.1f %12.1f %8.1f" "wire capacitance" $wire_total_before $wire_total_after \
    [expr {100.0 * ($wire_total_after / $wire_total_before - 1)}]
line "nets %d, of them without wires %d" [llength $nets] $unwired
line "wire capacitance of each SPEF net read back by the timer within 0.1%%"
line "wire rise of each of %d nets over 0.05 fF within 6%% to 10%%" $scaled_nets
line "new nets inside remapped networks %d, with %.1f fF of pins" $internal_count $internal_total

proc net_table {title entries} {
    global net_row net_group
    heading $title
    line "%-24s %-26s %6s %8s %8s %8s %7s  %s" net driver fanout "before" "after" "rise" "rise %" group
    foreach entry $entries {
        set name [lindex $entry 0]
        lassign $net_row($name) driver fanout pin_before before_wire pin_after after_wire
        set before [expr {$pin_before + $before_wire}]
        set after  [expr {$pin_after + $after_wire}]
        set group  [expr {[info exists net_group($name)] ? $net_group($name) : "-"}]
        line "%-24s %-26s %6d %8.2f %8.2f %8.2f %7.1f  %s" [plain $name] $driver $fanout $before $after \
            [expr {$after - $before}] [expr {$before > 0 ? 100.0 * ($after / $before - 1) : 0}] $group
    }
}

# Rise, absolute and relative
set rises {}
set relative {}
foreach name $nets {
    lassign $net_row($name) - - pin_before before_wire pin_after after_wire
    set before [expr {$pin_before + $before_wire}]
    set after  [expr {$pin_after + $after_wire}]
    lappend rises [list $name [expr {$after - $before}]]
    if {$before > 0} {
        lappend relative [list $name [expr {$after / $before}]]
    }
}
net_table "3.1 Largest rise in fF" [lrange [lsort -real -decreasing -index 1 $rises] 0 19]
net_table "3.2 Largest relative rise" [lrange [lsort -real -decreasing -index 1 $relative] 0 19]

heading "3.3 Rise by group"
line "%-26s %6s %7s %10s %10s %9s %7s %9s %9s" group nets sinks "before fF" "after fF" "rise fF" "rise %" "pin fF" "wire fF"
foreach {label group} [list "tag compare address" $tag_nets "macro input buses" $macro_nets "clock trees" $clock_nets] {
    set totals {0 0.0 0.0 0.0 0.0}
    foreach name $group {
        lassign $net_row($name) - fanout pin_before before_wire pin_after after_wire
        lassign $totals sinks a b c d
        set totals [list [expr {$sinks + $fanout}] [expr {$a + $pin_before}] [expr {$b + $before_wire}] \
                        [expr {$c + $pin_after}] [expr {$d + $after_wire}]]
    }
    lassign $totals sinks pin_before before_wire pin_after after_wire
    set before [expr {$pin_before + $before_wire}]
    set after  [expr {$pin_after + $after_wire}]
    line "%-26s %6d %7d %10.1f %10.1f %9.1f %7.1f %9.1f %9.1f" $label [llength $group] $sinks $before $after \
        [expr {$after - $before}] [expr {100.0 * ($after / $before - 1)}] \
        [expr {$pin_after - $pin_before}] [expr {$after_wire - $before_wire}]
}
# Constant macro inputs
set tie_nets 0
foreach name $macro_nets {
    if {[string match TIE* [lindex $net_row($name) 0]]} {
        incr tie_nets
    }
}
line "macro input nets driven by tie cells %d" $tie_nets
line "clock nets by tree walk %d, marked as clock in the database %d" [llength $clock_nets] $marked_clock

heading "3.4 Load limits"
line "withdrawn instances over the replacement's max_capacitance  %6d of %d" $over_limit [llength $withdrawn]
line "the same instances over their own limit before              %6d" $over_before
line "largest ratio of load to limit %.3f, at %s" $worst_ratio $worst_instance
line "nets over the limit of their driver, before / after      %6d / %d" $nets_over_before $nets_over
line "nets whose driver has no limit (tie cells)                %6d" $nets_unlimited
foreach entry $over_list {
    lassign $entry name before after limit
    lassign $net_row($name) driver fanout
    line "    %-24s %-26s fanout %4d  load %7.2f to %7.2f fF  limit %7.2f fF" [plain $name] $driver $fanout \
        $before $after $limit
}
close $out

puts "eco census: done ($report)"
exit 0
