# ----------------------------------------------------------------------
# corners.tcl
# Timing corners and the scan shift mode
# ----------------------------------------------------------------------

# The macros have one typical view, which every corner takes.
proc read_kit_corners {corners} {
    global tech_lef platform_dir lib_dir vt_tags store_master queue_master

    define_corners {*}$corners

    read_lef $tech_lef
    foreach tag $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$store_master.lef
    read_lef $platform_dir/lef/$queue_master.lef

    foreach corner $corners {
        foreach tag {LVT RVT SLVT} {
            foreach group {AO OA SIMPLE} {
                read_liberty -corner $corner \
                    $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
            }
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
        }
        read_liberty -corner $corner $lib_dir/$store_master.lib
        read_liberty -corner $corner $lib_dir/$queue_master.lib
    }
}

# Shift mode gets scenes of its own at the given corners, beside the
# functional mode that the corners' first scenes time. Its clocks are
# propagated, so it is read only behind the tree.
proc add_shift_mode {shift_sdc corners} {
    global store_master queue_master

    set_mode shift
    foreach corner $corners {
        set libraries [list $store_master $queue_master]
        foreach library [get_libs *_${corner}_*] {
            lappend libraries [get_name $library]
        }
        define_scene shift_$corner -mode shift -liberty $libraries
    }
    read_sdc -mode shift $shift_sdc
    set_propagated_clock [all_clocks]
    set_mode func
}

# Hold guard at the queue writes
# The queue macros hang on the register tree behind buffers of their own,
# about 30 ps after the registers at FF, so their write inputs hold the
# least hold slack of the block. On the updated kit the extracted wires
# took up to 8 ps more of it than the global routes showed. While hold is
# repaired, the macros' write clock pins get a larger hold uncertainty in
# both modes, and it is taken off again before any report. Their read
# pins, which carry the setup-critical result entry, keep the constraints.
proc queue_write_clock_pins {} {
    global queue_master
    return [get_pins -of_objects [get_cells -filter "ref_name == $queue_master" *] \
                -filter "lib_pin_name == wclk"]
}

proc guard_queue_writes {} {
    global queue_write_hold_uncertainty
    if {$queue_write_hold_uncertainty eq ""} {
        return
    }
    foreach mode {shift func} {
        set_mode $mode
        set_clock_uncertainty -hold $queue_write_hold_uncertainty [queue_write_clock_pins]
    }
}

proc release_queue_writes {} {
    global queue_write_hold_uncertainty
    if {$queue_write_hold_uncertainty eq ""} {
        return
    }
    foreach mode {shift func} {
        set_mode $mode
        unset_clock_uncertainty -hold [queue_write_clock_pins]
    }
}

# Arrival of clk at a register's clock pin at SS, midway between early
# and late, as the port budgets count it
proc register_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no arrival of clk at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}
