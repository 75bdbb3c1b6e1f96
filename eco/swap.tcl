# ----------------------------------------------------------------------
# swap.tcl
# Replacement of every withdrawn instance
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit SS
read_db $frozen_db
source $kit_update_dir/replacements.tcl

set db    [ord::get_db]
set block [ord::get_db_block]

# Fill goes back in after routing.
remove_fillers

# ---------------------------------------------------------------------- replacement

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name in the kit"
    }
    return $master
}

proc output_term {master} {
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
            lappend outputs $mterm
        }
    }
    if {[llength $outputs] != 1} {
        error "eco: [$master getName] has [llength $outputs] outputs"
    }
    return [lindex $outputs 0]
}

# A network cell is built only when a used output of the old cell
# depends on it, so an adder whose carry is unread keeps no carry gate.
proc needed_steps {steps connected} {
    set needed $connected
    set kept {}
    foreach step [lreverse $steps] {
        lassign $step master pins output
        if {$output in $needed} {
            set kept [linsert $kept 0 $step]
            foreach {pin net} $pins {
                lappend needed $net
            }
        }
    }
    return $kept
}

proc remap_instance {inst steps} {
    set block [ord::get_db_block]
    set name  [$inst getName]
    lassign [$inst getLocation] x y

    set nets {}
    set connected {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            if {[$mterm getIoType] eq "INPUT"} {
                error "eco: input [$mterm getName] of $name is unconnected"
            }
            continue
        }
        dict set nets [$mterm getName] $net
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend connected [$mterm getName]
        }
    }
    odb::dbInst_destroy $inst

    set index 0
    foreach step [needed_steps $steps $connected] {
        lassign $step master_name pins output
        set master [master_of $master_name]
        set cell [odb::dbInst_create $block $master ${name}_eco$index]
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        foreach {pin node} [concat $pins [list [[output_term $master] getName] $output]] {
            if {![dict exists $nets $node]} {
                dict set nets $node [odb::dbNet_create $block ${name}_eco_$node]
            }
            [$cell findITerm $pin] connect [dict get $nets $node]
        }
        set x [expr {$x + [$master getWidth]}]
        incr index
    }
    return $index
}

set swapped  0
set remapped 0
set added    0
array set by_master {}
foreach inst [$block getInsts] {
    set old [[$inst getMaster] getName]
    if {![info exists kit_replacement($old)]} {
        continue
    }
    incr by_master($old)
    lassign $kit_replacement($old) kind detail
    if {$kind eq "swap"} {
        if {![$inst swapMaster [master_of $detail]]} {
            error "eco: [$inst getName] could not take $detail"
        }
        incr swapped
    } else {
        incr added [remap_instance $inst $detail]
        incr remapped
    }
}
global_connect

puts "eco: $swapped instances swapped, $remapped remapped into $added cells"
file mkdir $eco_dir/swap
set report [open $eco_dir/swap/replaced.txt w]
foreach old [lsort [array names by_master]] {
    lassign $kit_replacement($old) kind detail
    set into [expr {$kind eq "swap" ? $detail : [join [lmap step $detail {lindex $step 0}]]}]
    puts $report [format "%-26s %6d  %-6s %s" $old $by_master($old) $kind $into]
}
close $report

# ---------------------------------------------------------------------- no withdrawn cell left

set left 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $withdrawn_cells} {
        incr left
    }
}
if {$left} {
    error "eco: $left withdrawn instances left after replacement"
}

eco_save_stage swap
