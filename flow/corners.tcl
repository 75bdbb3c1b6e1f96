# ----------------------------------------------------------------------
# corners.tcl
# Kit files read for several timing corners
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
