# ----------------------------------------------------------------------
# settings.tcl
# Kit files and settings shared by the layout stages
# ----------------------------------------------------------------------

set flow_dir      [file dirname [file normalize [info script]]]
set project_dir   [file dirname $flow_dir]
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM

# ---------------------------------------------------------------------- level

# Each variable names the level's files and defaults to the frozen block.
proc level_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set design_level   [level_setting DWU_LEVEL     dwu]
set top_name       [level_setting DWU_TOP       dwu]
set build_dir      [level_setting DWU_BUILD     $project_dir/build/dwu]
set sdc_file       [level_setting DWU_SDC       $project_dir/constraints/dwu_func.sdc]
set shift_sdc_file [level_setting DWU_SHIFT_SDC $project_dir/constraints/dwu_shift.sdc]
set pin_order_file [level_setting DWU_PIN_ORDER $flow_dir/dwu_pins.txt]
set rc_script      [level_setting DWU_RC_TCL    $platform_dir/setRC.tcl]
set rcx_rules      [level_setting DWU_RCX_RULES $platform_dir/rcx_patterns.rules]
set withdrawn_file [level_setting DWU_WITHDRAWN ""]

# The derivative, its speed grade and its low-power level instantiate the
# block as u_dwu, so their flattened names start there, and their queue
# has two banks of four macros.
array set level_prefix {dwu "" dwu_eco "" dwu_q256 u_dwu. dwu_q256_1g2 u_dwu. dwu_q256_lp u_dwu. dwu_q256_compact u_dwu.
                        dwu_q256_3buf u_dwu.}
array set level_queue  {dwu 4  dwu_eco 4  dwu_q256 8      dwu_q256_1g2 8      dwu_q256_lp 8      dwu_q256_compact 8
                        dwu_q256_3buf 8}
if {![info exists level_prefix($design_level)]} {
    error "unknown level $design_level"
}
set instance_prefix    $level_prefix($design_level)
set queue_macro_count  $level_queue($design_level)

# Output ports whose registers placement moves beside their pins. The
# frozen block keeps the placement of its release.
array set level_pulled_outputs {dwu {} dwu_eco {} dwu_q256 {pk_*} dwu_q256_1g2 {pk_*} dwu_q256_lp {pk_*}
                              dwu_q256_compact {pk_*} dwu_q256_3buf {pk_*}}
set pulled_output_ports $level_pulled_outputs($design_level)

# Hold uncertainty in ps at the queue macros' write clock pins while hold
# is repaired, in place of the constraints' 8 ps. The frozen block has none.
array set level_write_guard {dwu {} dwu_eco {} dwu_q256 16 dwu_q256_1g2 16 dwu_q256_lp 16 dwu_q256_compact 16
                             dwu_q256_3buf 16}
set queue_write_hold_uncertainty $level_write_guard($design_level)

# Input ports whose late registers take their clock through one or two
# more buffers behind the tree, and the latest arrival in ps after the
# mean that such a register may reach. The speed grade's reach 75 ps, and
# its sign-off configuration lists them as offset registers. Those of
# dwu_q256, the low-power level and the three-buffer level stay within
# 45 ps, inside the 50 ps that port registers may lie from the mean.
array set level_late_inputs {dwu {} dwu_eco {} dwu_q256 {cr_entry* cr_valid} dwu_q256_1g2 {cr_entry* cr_valid}
                           dwu_q256_lp {cr_entry* cr_valid} dwu_q256_compact {} dwu_q256_3buf {cr_entry* cr_valid}}
array set level_late_band   {dwu 0 dwu_eco 0 dwu_q256 45.0 dwu_q256_1g2 75.0 dwu_q256_lp 45.0
                           dwu_q256_compact 0 dwu_q256_3buf 45.0}
set late_input_ports $level_late_inputs($design_level)
set late_input_band  $level_late_band($design_level)

# Smaller RVT buffers that the repair stage may put in place of a late
# input register's clock buffer after its RVT twin. Sign-off read the paths
# from cr_entry of the gated levels up to 10 ps worse than the flow.
array set level_late_steps {dwu {} dwu_eco {} dwu_q256 {} dwu_q256_1g2 {} dwu_q256_compact {}
                            dwu_q256_lp {BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
                            dwu_q256_3buf {BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}}
set late_input_steps $level_late_steps($design_level)

# Setup margin in ps of the repair on the routed database, which every
# 256-entry level laid out from its RTL has.
set repair_setup_margin 10

# Stage that routing starts from. The speed grade and the low-power level
# place their spare-cell clusters between the clock tree and routing, by
# the plan named here.
array set level_route_start {dwu cts dwu_eco cts dwu_q256 cts dwu_q256_1g2 spares dwu_q256_lp spares
                             dwu_q256_compact spares dwu_q256_3buf spares}
array set level_spare_plan  {dwu {} dwu_eco {} dwu_q256 {} dwu_q256_1g2 grade/dwu_q256_1g2/spares.txt
                             dwu_q256_lp eco/dwu_q256_eco/spares.txt dwu_q256_compact eco/dwu_q256_eco/spares.txt
                             dwu_q256_3buf threebuf/dwu_q256_3buf/spares.txt}
set route_start_stage $level_route_start($design_level)
set spare_plan_file   [expr {$level_spare_plan($design_level) eq "" ? "" : "$project_dir/$level_spare_plan($design_level)"}]

# Stage that fill starts from. The 256-entry levels repair their routed
# database on extracted wires first.
array set level_fill_start {dwu route dwu_eco route dwu_q256 repair dwu_q256_1g2 repair dwu_q256_lp repair
                            dwu_q256_compact repair dwu_q256_3buf repair}
set fill_start_stage $level_fill_start($design_level)

# Clock gates of the macros, which the low-power levels have: the master
# that the tree stage gives them and their number. Each drives the clock
# pins of two store or four queue macros, across up to 55 um. The
# three-buffer level has six store gates, one per buffer and bank.
array set level_macro_gate_master {dwu {} dwu_eco {} dwu_q256 {} dwu_q256_1g2 {} dwu_q256_lp ICGx4_ASAP7_75t_L
                                   dwu_q256_compact ICGx4_ASAP7_75t_L dwu_q256_3buf ICGx4_ASAP7_75t_L}
array set level_macro_gate_count  {dwu 0  dwu_eco 0  dwu_q256 0  dwu_q256_1g2 0  dwu_q256_lp 8  dwu_q256_compact 8
                                   dwu_q256_3buf 10}
set macro_gate_master $level_macro_gate_master($design_level)
set macro_gate_count  $level_macro_gate_count($design_level)

# The gated levels keep a gate's move up the tree only where it brings
# the gate's macros nearer the registers' mean arrival.
set macro_gate_nearest [expr {$design_level in {dwu_q256_lp dwu_q256_compact dwu_q256_3buf}}]

# M5 supply pairs over each queue macro as {pitch offset} in um, in
# place of the core grid's pairs there. The speed grade's drop sits in the
# vias and M5 straps that feed the macros' M4 bars, so it takes three
# pairs a macro at half the core pitch, centred on the macro. The compact
# level takes the same pairs, because its cells stand 1.35 times as dense
# around the same macros, and the three-buffer level from its first layout,
# since its store band carries half as much macro power again. An empty
# entry keeps the core grid over the queue.
array set level_queue_straps {dwu {} dwu_eco {} dwu_q256 {} dwu_q256_1g2 {2.7 1.3} dwu_q256_lp {}
                              dwu_q256_compact {2.7 1.3} dwu_q256_3buf {2.7 1.3}}
set queue_straps $level_queue_straps($design_level)

# ---------------------------------------------------------------------- kit

set tech_lef      $platform_dir/lef/asap7_tech_1x_201209.lef
set vt_tags       {L R SL}
set store_master  fakeram7_128x64
set queue_master  fakeregfile_128x64
set site_name     asap7sc7p5t
set tap_master    TAPCELL_ASAP7_75t_L

# ---------------------------------------------------------------------- targets

set aspect_ratio          1.5

# The compact level is sized from the placed area of the low-power level
# rather than at 54% of its synthesis, so its start and its ceiling on
# placed utilization are its own.
array set level_start_utilization  {dwu 0.54 dwu_eco 0.54 dwu_q256 0.54 dwu_q256_1g2 0.54 dwu_q256_lp 0.54
                                    dwu_q256_compact 0.65 dwu_q256_3buf 0.54}
array set level_placed_utilization {dwu 0.65 dwu_eco 0.65 dwu_q256 0.65 dwu_q256_1g2 0.65 dwu_q256_lp 0.65
                                    dwu_q256_compact 0.74 dwu_q256_3buf 0.65}
set start_utilization  $level_start_utilization($design_level)
set placed_utilization $level_placed_utilization($design_level)

# Core width and height in um, frozen with the RTL at the outline that
# the first synthesis of each level gave at 54% and 1.5:1, and for the
# compact level 408 rows by 3,060 sites. The three-buffer level's first
# synthesis gave 481 rows by 3,608 sites. An empty size is taken from the
# netlist.
array set frozen_core {
    dwu           {154.710 103.140}
    dwu_q256      {181.062 120.690}
    dwu_q256_1g2  {181.062 120.690}
    dwu_q256_lp   {181.062 120.690}
    dwu_q256_compact {165.240 110.160}
    dwu_q256_3buf    {194.832 129.870}
}
set frozen_core_size      [expr {[info exists frozen_core($design_level)] ? $frozen_core($design_level) : {}}]
set scan_chain_count      12
set tap_distance          20.0
set macro_halo            2.0

# Store columns as the east channel and the channel between the columns
# in um, and the gap between the macros of a column in rows
array set level_store_channels {dwu {20.0 15.0 8} dwu_eco {20.0 15.0 8} dwu_q256 {20.0 15.0 8}
                                dwu_q256_1g2 {20.0 15.0 8} dwu_q256_lp {20.0 15.0 8}
                                dwu_q256_compact {20.0 15.0 8} dwu_q256_3buf {20.0 15.0 8}}
set store_channels $level_store_channels($design_level)

# Store columns from west to east, each as the buffer whose four macros it
# holds and their orientation. R0 faces the macro pins west, toward the
# test pipeline, and MY east.
array set level_store_columns {dwu {{0 R0} {1 R0}} dwu_eco {{0 R0} {1 R0}} dwu_q256 {{0 R0} {1 R0}}
                               dwu_q256_1g2 {{0 R0} {1 R0}} dwu_q256_lp {{0 R0} {1 R0}}
                               dwu_q256_compact {{0 R0} {1 R0}} dwu_q256_3buf {{0 R0} {1 R0} {2 R0}}}
set store_columns $level_store_columns($design_level)

# Target density of the global placer. The compact level's cells fill
# about 75% of the core that the macros, halos and the channel blockage
# leave free, so it needs a higher target than the 60% of the others.
array set level_place_density {dwu 0.60 dwu_eco 0.60 dwu_q256 0.60 dwu_q256_1g2 0.60 dwu_q256_lp 0.60
                               dwu_q256_compact 0.80 dwu_q256_3buf 0.60}
set place_density $level_place_density($design_level)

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

# Withdrawn cells of the kit update
# A level built on the updated kit bars them in every stage, so that no
# repair, tree, scan or fill step brings one in.
set withdrawn_cells {}
if {$withdrawn_file ne ""} {
    set list_file [open $withdrawn_file]
    foreach line [split [read $list_file] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend withdrawn_cells $line
        }
    }
    close $list_file
    if {![llength $withdrawn_cells]} {
        error "no withdrawn cells in $withdrawn_file"
    }
    lappend dont_use_cells {*}$withdrawn_cells
}

# A stage that names cells itself stops on a withdrawn one.
proc refuse_withdrawn {master_names} {
    global withdrawn_cells
    foreach name $master_names {
        if {$name in $withdrawn_cells} {
            error "$name is withdrawn by the kit update"
        }
    }
}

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

# Layer RC
# The database keeps the layer RC that a stage reads. The frozen block
# reads it from placement on, where timing starts, and a level with the
# kit update's scaled RC reads it in every stage, so that no database of
# that level holds another value.
proc read_layer_rc {{stage_times 1}} {
    global rc_script platform_dir
    if {$stage_times || [file normalize $rc_script] ne [file normalize $platform_dir/setRC.tcl]} {
        uplevel #0 [list source $rc_script]
    }
}

proc stage_db {stage} {
    global build_dir top_name
    return $build_dir/$stage/$top_name.odb
}

proc open_stage {stage} {
    read_kit SS
    read_db [stage_db $stage]
    read_layer_rc 0
}

proc save_stage {stage} {
    global build_dir top_name
    file mkdir $build_dir/$stage
    write_db $build_dir/$stage/$top_name.odb
    write_def $build_dir/$stage/$top_name.def
}

# Port buffers after repair
# Setup repair may rebuffer the net of an input port that a bound rather
# than a budget times (rst_n), and the port then meets logic directly.
# Such a port gets a buffer of its own again. Clock ports keep their
# trees, and scan_en and test_mode, which the functional constraints hold
# by case analysis, keep their loads.
proc rebuffer_bare_inputs {} {
    set buffer BUFx4f_ASAP7_75t_L
    refuse_withdrawn $buffer
    set kept {scan_en test_mode}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend kept [get_full_name $source]
        }
    }
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net  [$bterm getNet]
        if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || $name in $kept} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        # A bus port's brackets would reach the instance name unescaped,
        # which the extracted parasitics then do not match.
        if {$bare} {
            set base [regsub -all {[][]} $name _]
            insert_buffer -buffer_cell $buffer -net $name \
                -buffer_name ${base}_port -net_name ${base}_port
            puts "port $name has a buffer again"
        }
    }
}

# ---------------------------------------------------------------------- pin order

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

# ---------------------------------------------------------------------- spare cells

# A spare-cell plan gives the grid, the distance limit, the cells of a
# cluster as {kind master count} and the inputs tied high as {kind pin}.
proc read_spare_plan {file_name} {
    set plan [dict create grid {} distance {} cells {} high {}]
    set file [open $file_name]
    set number 0
    foreach line [split [read $file] "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            grid     { set ok [expr {[llength $fields] == 3}] }
            distance { set ok [expr {[llength $fields] == 2}] }
            cell     { set ok [expr {[llength $fields] == 4 && [string is integer -strict [lindex $fields 3]]}] }
            high     { set ok [expr {[llength $fields] == 3}] }
            default  { set ok 0 }
        }
        if {!$ok} {
            close $file
            error "[file tail $file_name] line $number: cannot read '$line'"
        }
        switch -- [lindex $fields 0] {
            grid     { dict set plan grid [lrange $fields 1 2] }
            distance { dict set plan distance [lindex $fields 1] }
            cell     { dict lappend plan cells [lrange $fields 1 3] }
            high     { dict lappend plan high [lrange $fields 1 2] }
        }
    }
    close $file
    if {[llength [dict get $plan grid]] != 2 || [dict get $plan distance] eq "" || ![llength [dict get $plan cells]]} {
        error "[file tail $file_name]: grid, distance and cells are required"
    }
    return $plan
}
