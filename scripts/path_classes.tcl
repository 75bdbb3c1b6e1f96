# ----------------------------------------------------------------------
# path_classes.tcl
# Timing setup and path classes at SS
# ----------------------------------------------------------------------

# Behind the tree, port budgets count from the clock's mean arrival.
proc time_stage {stage} {
    global sdc_file
    set tree_built [expr {$stage ni {floorplan pdn scan scan_stitch place}}]
    if {$tree_built} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc_file
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_wire_rc -clock -layer M5
}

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

# Paths by class as {paths under_zero under_margin worst_ps}
proc class_paths {paths margin} {
    set classes [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        set class "[path_end [get_property $path startpoint]] -> [path_end [get_property $path endpoint]]"
        if {[dict exists $classes $class]} {
            lassign [dict get $classes $class] count late far worst
        } else {
            lassign [list 0 0 0 $slack] count late far worst
        }
        incr count
        if {$slack < 0} {
            incr late
        }
        if {$slack < -$margin} {
            incr far
        }
        dict set classes $class [list $count $late $far [expr {min($worst, $slack)}]]
    }
    return $classes
}
