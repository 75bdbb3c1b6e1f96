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

