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

# ---------------------------------------------------------------------- pin order

set pin_order_file $flow_dir/dwu_pins.txt

# Rows of the pin order as {port edge order layer x y width length}, with
# the centre on the die edge and sizes in database units. A malformed row,
# a pin off its edge's layer or track grid or within twice the core margin
# of a corner, and a signal port missing from the file or absent from the
# block are errors.
proc read_pin_order {block} {
    global pin_order_file pin_layer_horizontal pin_layer_vertical

    set tech [$block getTech]
    set dbu  [$block getDefUnits]
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set corner [expr {2 * ([$core xMin] - [$die xMin])}]
    set edge_length(west)  [$die getDY]
    set edge_length(east)  [$die getDY]
    set edge_length(north) [$die getDX]
    set edge_length(south) [$die getDX]
    foreach edge {west east north south} {
        set along($edge) 0
        set count($edge) 0
    }

    set file [open $pin_order_file]
    set lines [split [read $file] "\n"]
    close $file

    set rows {}
    set number 0
    foreach line $lines {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set where "[file tail $pin_order_file] line $number"
        if {[catch {llength $line} fields] || $fields != 5} {
            error "$where: expected edge, order, port, layer and spacing"
        }
        lassign $line edge order port layer spacing
        if {![info exists along($edge)]} {
            error "$where: unknown edge $edge"
        }
        if {![string is integer -strict $order] || $order != [incr count($edge)]} {
            error "$where: $edge order $order, expected $count($edge)"
        }
        if {![string is double -strict $spacing] || $spacing <= 0} {
            error "$where: spacing $spacing is not a positive number"
        }
        if {[info exists listed($port)]} {
            error "$where: $port is listed a second time"
        }
        set listed($port) $number

        set direction  [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
        set edge_layer [expr {$edge in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
        if {$layer ne $edge_layer} {
            error "$where: $port on $layer, the $edge edge takes $edge_layer"
        }
        set tech_layer [$tech findLayer $layer]
        if {$tech_layer eq "NULL" || [$tech_layer getDirection] ne $direction} {
            error "$where: $layer does not run across the $edge edge"
        }

        # The pin is as wide as the layer's least width and as long as
        # its least area asks, as the pin placer makes it.
        set width  [$tech_layer getWidth]
        set length [expr {int(ceil(double([$tech_layer getArea]) / $width))}]

        incr along($edge) [expr {round($spacing * $dbu)}]
        set position $along($edge)
        if {$position < $corner || $position > $edge_length($edge) - $corner} {
            error "$where: $port at [expr {double($position) / $dbu}] um is within\
                   [expr {double($corner) / $dbu}] um of a corner"
        }
        switch $edge {
            west  { set x [expr {[$die xMin] + $length / 2}]; set y [expr {[$die yMin] + $position}] }
            east  { set x [expr {[$die xMax] - $length / 2}]; set y [expr {[$die yMin] + $position}] }
            south { set x [expr {[$die xMin] + $position}];   set y [expr {[$die yMin] + $length / 2}] }
            north { set x [expr {[$die xMin] + $position}];   set y [expr {[$die yMax] - $length / 2}] }
        }

        if {![info exists tracks($layer)]} {
            set grid [$block findTrackGrid $tech_layer]
            if {$grid eq "NULL"} {
                error "$where: $layer has no tracks"
            }
            set tracks($layer) [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
        }
        set across [expr {$direction eq "HORIZONTAL" ? $y : $x}]
        if {[lsearch -exact -integer $tracks($layer) $across] < 0} {
            error "$where: $port at [expr {double($across) / $dbu}] um is off the $layer tracks"
        }
        lappend rows [list $port $edge $order $layer $x $y $width $length]
    }

    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} {
            if {[info exists listed($name)]} {
                error "[file tail $pin_order_file] line $listed($name): $name is a supply pin"
            }
            continue
        }
        if {![info exists listed($name)]} {
            error "[file tail $pin_order_file] has no row for port $name"
        }
        unset listed($name)
    }
    foreach name [array names listed] {
        error "[file tail $pin_order_file] line $listed($name): the netlist has no port $name"
    }
    return $rows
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
