# ----------------------------------------------------------------------
# check_spares.tcl
# Spare-cell clusters of a level against their plan
# ----------------------------------------------------------------------

# The functional ECO keeps its stages and plan in folders of its own,
# which its environment names. A level with a flow of its own names its
# plan in the flow's settings.
set script_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(DWU_ECO_BUILD)]} {
    source [file join $script_dir .. eco dwu_q256_eco settings.tcl]
    set stage_dir $eco_dir
    set plan_file $q256_eco_script_dir/spares.txt
} else {
    source [file join $script_dir .. flow settings.tcl]
    set stage_dir $build_dir
    set plan_file $spare_plan_file
}
if {$plan_file eq ""} {
    puts "check_spares: FAIL, level $design_level has no spare-cell plan"
    exit 1
}

set stage       [expr {[info exists ::env(DWU_SPARE_STAGE)] ? $::env(DWU_SPARE_STAGE) : "finish"}]
set stage_file  $stage_dir/$stage/$top_name.odb
set report_file [expr {[info exists ::env(DWU_SPARE_REPORT)] ? $::env(DWU_SPARE_REPORT) : "$stage_dir/$stage/spare_check.txt"}]
set plan        [read_spare_plan $plan_file]

if {![file exists $stage_file]} {
    puts "check_spares: FAIL, no database at $stage_file"
    exit 1
}
read_kit SS
read_db $stage_file

# A case file edits the database before the checks, to show that they fail.
if {[info exists ::env(DWU_CHECK_CASE)]} {
    source $::env(DWU_CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set results {}
set failed 0

proc result {check passed figure} {
    global results failed
    lappend results [list $check [expr {$passed ? "PASS" : "FAIL"}] $figure]
    if {!$passed} {
        incr failed
        puts "  FAIL $check: $figure"
    }
}

proc first_names {names} {
    set shown [lrange $names 0 4]
    if {[llength $names] > 5} {
        lappend shown "and [expr {[llength $names] - 5}] more"
    }
    return [join $shown ", "]
}

# ---------------------------------------------------------------------- plan

lassign [dict get $plan grid] columns rows
set limit [dict get $plan distance]

# Expected masters by instance name suffix, numbered as the stage names them
set expected {}
foreach entry [dict get $plan cells] {
    lassign $entry kind master count
    for {set index 0} {$index < $count} {incr index} {
        set number [incr kind_count($kind)]
        dict set expected [expr {$kind eq "flop" ? "flop" : "$kind$number"}] $master
    }
}
set cluster_names {}
for {set row 1} {$row <= $rows} {incr row} {
    for {set column 1} {$column <= $columns} {incr column} {
        lappend cluster_names x${column}y${row}
    }
}

# ---------------------------------------------------------------------- spares in the database

set clusters [dict create]
set unknown {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    if {[regexp {^spare_flop_(x\d+y\d+)$} $name -> cluster]} {
        dict set clusters $cluster flop $inst
    } elseif {[regexp {^spare_(x\d+y\d+)_([a-z]+\d+)$} $name -> cluster member]} {
        dict set clusters $cluster $member $inst
    } else {
        lappend unknown $name
    }
}
result "spare names" [expr {![llength $unknown]}] \
    [expr {[llength $unknown] ? "outside the naming scheme: [first_names $unknown]" : "all in the naming scheme"}]

set missing {}
foreach name $cluster_names {
    if {![dict exists $clusters $name]} {
        lappend missing $name
    }
}
set extra {}
foreach name [dict keys $clusters] {
    if {$name ni $cluster_names} {
        lappend extra $name
    }
}
set found [dict size $clusters]
result clusters [expr {$found == [llength $cluster_names] && ![llength $missing] && ![llength $extra]}] \
    [string trim "$found of [llength $cluster_names][expr {[llength $missing] ? ", missing [first_names $missing]" : ""}][expr {[llength $extra] ? ", not in the grid [first_names $extra]" : ""}]"]

set cell_count 0
dict for {cluster members} $clusters {
    incr cell_count [dict size $members]
}
set planned_cells [expr {[llength $cluster_names] * [dict size $expected]}]
set logic_count 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE CORE_TIEHIGH CORE_TIELOW} && ![string match spare_* [$inst getName]]} {
        incr logic_count
    }
}
result cells [expr {$cell_count == $planned_cells}] \
    [format "%d of %d, %.2f%% of %d other instances" $cell_count $planned_cells \
         [expr {100.0 * $cell_count / max($logic_count, 1)}] $logic_count]

# ---------------------------------------------------------------------- mix

set wrong_mix {}
dict for {cluster members} $clusters {
    dict for {member master} $expected {
        if {![dict exists $members $member]} {
            lappend wrong_mix "$cluster lacks $member"
        } elseif {[[[dict get $members $member] getMaster] getName] ne $master} {
            lappend wrong_mix "$cluster $member is [[[dict get $members $member] getMaster] getName]"
        }
    }
    dict for {member inst} $members {
        if {![dict exists $expected $member]} {
            lappend wrong_mix "$cluster has $member"
        }
    }
}
result "cluster mix" [expr {![llength $wrong_mix]}] \
    [expr {[llength $wrong_mix] ? [first_names $wrong_mix] : "[dict size $expected] cells each, as planned"}]

# ---------------------------------------------------------------------- connections

# Each input is driven by its own cluster's tie cell of the planned
# polarity, each output of a gate or flop is open, and a tie net feeds
# only spares of its cluster.
set high_pins [dict get $plan high]
set untied {}
set driven {}
set foreign {}
set clocked {}
set chained {}
set touchable {}
set withdrawn {}
set slvt_flops {}
set unplaced {}

proc net_drivers {net} {
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend drivers "port [$bterm getName]"
    }
    return $drivers
}

dict for {cluster members} $clusters {
    set tie_high [expr {[dict exists $members tiehi1] ? [[dict get $members tiehi1] getName] : ""}]
    set tie_low  [expr {[dict exists $members tielo1] ? [[dict get $members tielo1] getName] : ""}]
    dict for {member inst} $members {
        set name   [$inst getName]
        set master [$inst getMaster]
        set kind   [regsub {\d+$} $member ""]

        if {![$inst isDoNotTouch]} {
            lappend touchable $name
        }
        if {[$master getName] in $withdrawn_cells} {
            lappend withdrawn $name
        }
        if {[$master isSequential] && [string match *_SL [$master getName]]} {
            lappend slvt_flops $name
        }
        if {![$inst isPlaced]} {
            lappend unplaced $name
        }

        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin  [$mterm getName]
            set net  [$iterm getNet]
            if {$kind in {tiehi tielo}} {
                if {$net ne "NULL"} {
                    foreach load [$net getITerms] {
                        set owner [[$load getInst] getName]
                        if {$load ne $iterm && ![regexp "^spare_(flop_)?${cluster}(_|\$)" $owner]} {
                            lappend foreign "$owner/[[$load getMTerm] getName]"
                        }
                    }
                    if {[llength [$net getBTerms]]} {
                        lappend foreign "port on [$net getName]"
                    }
                }
                continue
            }
            if {[$iterm isInputSignal]} {
                set tie [expr {[list $kind $pin] in $high_pins ? $tie_high : $tie_low}]
                if {$net eq "NULL" || [net_drivers $net] ne [list $tie] || $tie eq ""} {
                    lappend untied $name/$pin
                }
                if {[$mterm getSigType] eq "CLOCK" && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                    lappend clocked $name/$pin
                }
            } elseif {$net ne "NULL"} {
                lappend driven $name/$pin
            }
        }

        # A flop in a chain has scan pins or drives a net
        if {[$master isSequential]} {
            foreach pin {SI SE} {
                if {[$master findMTerm $pin] ne "NULL"} {
                    lappend chained "$name/$pin"
                }
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend chained "$name/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
                }
            }
        }
    }
}

proc verdict {check offenders good} {
    result $check [expr {![llength $offenders]}] \
        [expr {[llength $offenders] ? "[llength $offenders]: [first_names $offenders]" : $good}]
}
verdict "inputs tied"         $untied     "every input on its cluster's tie cell"
verdict "tie nets"            $foreign    "each feeds only its own cluster"
verdict "outputs open"        $driven     "every gate and flop output open"
verdict "dont_touch"          $touchable  "set on every spare"
verdict "withdrawn masters"   $withdrawn  "none"
verdict "SLVT flops"          $slvt_flops "none"
verdict "flop clock pins"     $clocked    "none on a clock net"
verdict "flops in scan chains" $chained   "none"
verdict "placed"              $unplaced   "every spare placed"

# ---------------------------------------------------------------------- distance

# Cluster centres are the mean of their cells' centres. The rows are
# sampled every micron along both edges, over free and used sites alike,
# and rows stop at the macros' halos.
set centres {}
dict for {cluster members} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    dict for {member inst} $members {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [dict size $members]
    dict set centres $cluster [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
}

set greatest -1.0
set worst_point {}
set samples 0
if {[dict size $centres]} {
    set points [dict values $centres]
    foreach row [$block getRows] {
        set box [$row getBBox]
        set low  [expr {double([$box xMin]) / $dbu}]
        set high [expr {double([$box xMax]) / $dbu}]
        set xs {}
        for {set x $low} {$x < $high} {set x [expr {$x + 1.0}]} {
            lappend xs $x
        }
        lappend xs $high
        foreach y [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]] {
            foreach x $xs {
                set nearest 1e12
                foreach point $points {
                    lassign $point cx cy
                    set square [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
                    if {$square < $nearest} {
                        set nearest $square
                    }
                }
                incr samples
                if {$nearest > $greatest} {
                    set greatest $nearest
                    set worst_point [list $x $y]
                }
            }
        }
    }
}
if {$samples == 0} {
    result "greatest distance" 0 "nothing to measure: no cluster or no row"
} else {
    set greatest [expr {sqrt($greatest)}]
    result "greatest distance" [expr {$greatest <= $limit}] \
        [format "%.2f um at (%.2f, %.2f) over %d samples, limit %.1f um" \
             $greatest {*}$worst_point $samples $limit]
}

# ---------------------------------------------------------------------- report

file mkdir [file dirname $report_file]
set report [open $report_file w]
puts $report "Spare cells of $top_name, stage $stage"
puts $report ""
puts $report [format "%-8s %9s %9s %6s" cluster x_um y_um cells]
foreach cluster [lsort -dictionary [dict keys $centres]] {
    lassign [dict get $centres $cluster] x y
    puts $report [format "%-8s %9.3f %9.3f %6d" $cluster $x $y [dict size [dict get $clusters $cluster]]]
}
puts $report ""
foreach line $results {
    lassign $line check verdict figure
    puts $report [format "%-21s %-4s  %s" $check $verdict $figure]
}
close $report

puts "check_spares: [llength $results] checks, $failed failed, report in $report_file"
if {$failed} {
    puts "check_spares: FAIL"
    exit 1
}
puts "check_spares: PASS"
