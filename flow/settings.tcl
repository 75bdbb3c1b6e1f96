# ----------------------------------------------------------------------
# settings.tcl
# Kit files and settings shared by the layout stages
# ----------------------------------------------------------------------

set flow_dir      [file dirname [file normalize [info script]]]
set project_dir   [file dirname $flow_dir]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set build_dir     [expr {[info exists ::env(DWU_BUILD)] ? $::env(DWU_BUILD) : "$project_dir/build/dwu"}]

# ---------------------------------------------------------------------- kit

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags       {L R SL}
set store_master  fakeram7_128x64
set queue_master  fakeregfile_128x64
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L

# ---------------------------------------------------------------------- targets

set aspect_ratio          1.5
set start_utilization     0.54
set placed_utilization    0.65

# Core width and height in um, frozen with the RTL at the outline that
# the synthesis of the frozen RTL gave at 54% and 1.5:1.
set frozen_core_size      {154.710 103.140}
set scan_chain_count      12
set tap_distance          20.0
set macro_halo            2.0
set place_density         0.60

# Signals stay within M1 to M7. M1 holds the cell pins and rails, so
# routing starts on M2.
set signal_layer_low      M2
set signal_layer_high     M7
set clock_layer_low       M4
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set supply_pin_layers     {M8 M9}

# ---------------------------------------------------------------------- dont use

# Cells that the repairs must not pick: sub-unit drives, scan flops and
# clock gates (placed by the scan stage only), flops without a scan twin,
# and RVT and SLVT sequentials, because the plan keeps every flop at LVT.
set dont_use_cells {*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
                    *DFF*_ASAP7_75t_R *DH*_ASAP7_75t_R *DL*_ASAP7_75t_R
                    *DFF*_ASAP7_75t_SL *DH*_ASAP7_75t_SL *DL*_ASAP7_75t_SL}

proc read_kit {corner} {
    global tech_lef platform_dir lib_dir vt_tags store_master queue_master

    read_lef $tech_lef
    foreach tag $vt_tags {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$store_master.lef
    read_lef $platform_dir/lef/$queue_master.lef

    foreach tag {LVT RVT SLVT} {
        foreach group {AO OA SIMPLE} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
    }
    read_liberty $lib_dir/$store_master.lib
    read_liberty $lib_dir/$queue_master.lib
}

proc stage_db {stage} {
    global build_dir
    return $build_dir/$stage/dwu.odb
}

proc open_stage {stage} {
    read_kit SS
    read_db [stage_db $stage]
}

proc save_stage {stage} {
    global build_dir
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/dwu.odb
    write_def $build_dir/$stage/dwu.def
}

# ---------------------------------------------------------------------- scan tracing

# The clock root of a pin is found by walking back through clock gates,
# buffers and inverters to a port.
proc clock_root {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The flop, if any, that drives a net through buffers and inverters.
proc driving_flop {net} {
    for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[$inst findITerm CLK] ne "NULL"} {
            return $inst
        }
        set input [$inst findITerm A]
        if {$input eq "NULL" || [llength [$inst getITerms]] > 5} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
