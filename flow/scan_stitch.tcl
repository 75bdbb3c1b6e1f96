# ----------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched by location and scan_en tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage scan

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---------------------------------------------------------------------- first placement

global_placement -density $place_density

# ---------------------------------------------------------------------- scan flops by clock

set flops {}
array set domain {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
        set domain($inst) [clock_root [[$inst findITerm CLK] getNet]]
    }
}

# The first stage of a synchronizer takes its data from a flop of
# another clock. A chain must not end on one, because its scan output
# would then start a path from a crossing.
array set first_stage {}
foreach inst $flops {
    set source [driving_flop [[$inst findITerm D] getNet]]
    set source_domain ""
    if {$source ne ""} {
        set source_domain [clock_root [[$source findITerm CLK] getNet]]
    }
    set first_stage($inst) [expr {$source_domain ne "" && $source_domain ne $domain($inst)}]
}
set crossings 0
foreach inst $flops {
    incr crossings $first_stage($inst)
}
puts "scan: $crossings synchronizer first stages"

set core_domain clk
set core_flops {}
set other_flops {}
foreach inst $flops {
    if {$domain($inst) eq $core_domain} {
        lappend core_flops $inst
    } else {
        lappend other_flops $inst
    }
}
puts "scan: [llength $core_flops] flops on $core_domain, [llength $other_flops] on other clocks"

# ---------------------------------------------------------------------- order by location

proc x_of {inst} {
    return [lindex [$inst getLocation] 0]
}
proc y_of {inst} {
    return [lindex [$inst getLocation] 1]
}
proc by_x {a b} {
    return [expr {[x_of $a] - [x_of $b]}]
}
proc by_y {a b} {
    return [expr {[y_of $a] - [y_of $b]}]
}

# Flops are cut into upright strips of equal count, west to east, and
# each strip is walked north and south in turn.
proc serpentine {insts strips} {
    set sorted [lsort -command by_x $insts]
    set count  [llength $sorted]
    set order  {}
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last  [expr {($strip + 1) * $count / $strips - 1}]
        set column [lsort -command by_y [lrange $sorted $first $last]]
        if {$strip % 2} {
            set column [lreverse $column]
        }
        lappend order {*}$column
    }
    return $order
}

# Core flops come first and the other clocks last, so that at most one
# chain changes clock, through a lockup latch.
set order [concat [serpentine $core_flops $scan_chain_count] [serpentine $other_flops 1]]
set total [llength $order]

# ---------------------------------------------------------------------- stitch

set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
refuse_withdrawn [$lockup_master getName]
set chain_file    [file join $build_dir scan_stitch chains.txt]
file mkdir [file dirname $chain_file]
set chain_out     [open $chain_file w]

proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    global block
    set pin [$inst findITerm QN]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_out]
        $pin connect $net
    }
    return $net
}

set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $total / $scan_chain_count}]
    set last  [expr {($chain + 1) * $total / $scan_chain_count - 1}]
    set members [lrange $order $first $last]

    # Move a synchronizer's first stage off the end of the chain.
    set end [expr {[llength $members] - 1}]
    while {$end > 0 && $first_stage([lindex $members $end])} {
        incr end -1
    }
    if {$end < [llength $members] - 1} {
        set tail [lindex $members $end]
        set members [lreplace $members $end $end]
        lappend members $tail
    }

    # Nor may a first stage sit where the chain changes clock, since its
    # output would then feed the lockup latch. It trades places with the
    # nearest flop of its clock before it that is not a first stage.
    for {set i 0} {$i < [llength $members] - 1} {incr i} {
        set here [lindex $members $i]
        if {$domain($here) eq $domain([lindex $members [expr {$i + 1}]]) || !$first_stage($here)} {
            continue
        }
        set j [expr {$i - 1}]
        while {$j >= 0 && ($first_stage([lindex $members $j]) || $domain([lindex $members $j]) ne $domain($here))} {
            incr j -1
        }
        if {$j >= 0} {
            set other [lindex $members $j]
            set members [lreplace [lreplace $members $i $i $other] $j $j $here]
        }
    }

    set previous [port_net "scan_in\[$chain\]"]
    set previous_domain ""
    set position 0
    foreach inst $members {
        if {$previous_domain ne "" && $domain($inst) ne $previous_domain} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
            set latched [odb::dbNet_create $block scan_lockup_${chain}_q]
            [$latch findITerm D] connect $previous
            [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
            [$latch findITerm Q] connect $latched
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            puts $chain_out "$chain $position lockup [$latch getName]"
            set previous $latched
        }
        [$inst findITerm SI] connect $previous
        puts $chain_out "$chain $position $domain($inst) [$inst getName]"
        set previous [output_net $inst]
        set previous_domain $domain($inst)
        set previous_inst $inst
        incr position
    }

    # The port's tie from the netlist is dropped for the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        if {[llength [$tie_net getITerms]] == 1} {
            set tie [[lindex [$tie_net getITerms] 0] getInst]
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }
    $port connect $previous
    lappend lengths [llength $members]
}
close $chain_out
puts "scan: chain lengths $lengths, order in $chain_file"

# ---------------------------------------------------------------------- scan_en tree

# Loads are split in halves across their longer side until a group fits
# one buffer, and the buffers are grouped the same way up to one root.
proc split_groups {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 1 : 2}]
    set keyed {}
    foreach pin $pins {
        set xy [$pin getAvgXY]
        lappend keyed [list [lindex $xy $axis] $pin]
    }
    set keyed [lsort -real -index 0 $keyed]
    set half  [expr {[llength $keyed] / 2}]
    set lower {}
    set upper {}
    foreach entry [lrange $keyed 0 [expr {$half - 1}]] {
        lappend lower [lindex $entry 1]
    }
    foreach entry [lrange $keyed $half end] {
        lappend upper [lindex $entry 1]
    }
    return [concat [split_groups $lower $limit] [split_groups $upper $limit]]
}

set buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
refuse_withdrawn [$buffer_master getName]
set scan_en_net   [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads $iterm
    }
}

set level 0
set limit 32
set buffers 0
while {[llength $loads] > $limit} {
    set inputs {}
    set index 0
    foreach group [split_groups $loads $limit] {
        set name scan_en_l${level}_$index
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net    [odb::dbNet_create $block ${name}_net]
        set sum_x 0
        set sum_y 0
        foreach pin $group {
            lassign [$pin getAvgXY] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            $pin disconnect
            $pin connect $net
        }
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $scan_en_net
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
        incr index
        incr buffers
    }
    set loads $inputs
    incr level
    set limit 12
}
puts "scan: scan_en tree of $buffers buffers in $level levels"

detailed_placement
save_stage scan_stitch
