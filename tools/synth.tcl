# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of the DWU block with gatesyn
# ----------------------------------------------------------------------

set top       $::env(DESIGN_TOP)
set out       $::env(STAGE_DIR)
set platform  $::env(FLOW_HOME)/platforms/asap7
set libraries $platform/lib/NLDM

# ---------------------------------------------------------------------- libraries

# LVT comes first, since the first library sets the units (ps, fF). The macro views are
# in ns and pF and must come last.
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $libraries/asap7sc7p5t_{AO,OA,INVBUF,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*]
}
read_liberty $libraries/fakeram7_128x64.lib
read_liberty $libraries/fakeregfile_128x64.lib

read_lef -tech    $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $platform/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef]
read_lef -library $platform/lef/fakeram7_128x64.lef
read_lef -library $platform/lef/fakeregfile_128x64.lef

# The updated kit scales the layer RC, which the layout estimate reads.
if {[info exists ::env(LAYER_RC)]} {
    flow_source $::env(LAYER_RC)
} else {
    flow_source $platform/setRC.tcl
}

# ---------------------------------------------------------------------- cells

# Flops, latches and clock gates are LVT only, and DFFHQx4 and DFFLQx4 have no scan twin
# with a true output. The released levels keep the kit update's withdrawn cells, which
# their ECO replaces. A level on the updated kit bars them here. The list also names the
# SRAM flavour, which is never read, so those names match no cell.
set barred {DFFHQx4_ASAP7_75t_L DFFLQx4_ASAP7_75t_L}
foreach vt {R SL} {
    foreach kind {DFF* SDF* DHL* DLL* ICG*} {
        lappend barred ${kind}_ASAP7_75t_$vt
    }
}
array set withdrawn {}
if {[info exists ::env(WITHDRAWN_CELLS)]} {
    set channel [open $::env(WITHDRAWN_CELLS)]
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            set withdrawn($line) 1
        }
    }
    close $channel
    if {![array size withdrawn]} {
        error "no cell in the withdrawn-cell list $::env(WITHDRAWN_CELLS)"
    }
    foreach name [lsort [array names withdrawn]] {
        if {![string match *_ASAP7_75t_SRAM $name]} {
            lappend barred $name
        }
    }
}
set_dont_use $barred

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------- design

# Registers keep their names and polarity, and none is joined or dropped as constant,
# so that the sign-off register comparison and the equivalence check pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set options {}
foreach folder $::env(RTL_INCLUDES) { lappend options -include $folder }
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) { lappend options -define $define }
}
read_rtl -top $top {*}$options {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(FUNC_SDC)

# A level may add synthesis margins to the functional constraints.
if {[info exists ::env(SYNTH_MARGIN_SDC)]} {
    read_sdc -read_dir /opt/signoff $::env(SYNTH_MARGIN_SDC)
}

# Clock gates stand in the wrappers by hand. Keep each one, even where its enable is constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] > 0} { set_dont_touch $gates }

# ---------------------------------------------------------------------- build

synthesize -stages $out/stages
write_netlist $out/$top.v

report_results
report_cell_usage
report_estimate -path_count 4
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ---------------------------------------------------------------------- counts

set cells [get_cells *]
set area  0.0
array set kinds {flops 0 clock_gates 0 macros 0 slvt 0}
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
    set master [get_property $cell ref_name]
    if {[string match {DFF*} $master] || [string match {SDF*} $master]} { incr kinds(flops) }
    if {[string match {ICG*} $master]} { incr kinds(clock_gates) }
    if {[get_property $cell is_macro]} { incr kinds(macros) }
    if {[string match {*_ASAP7_75t_SL} $master]} { incr kinds(slvt) }
}

set counts [open $out/counts.txt w]
puts $counts [format "%-12s %8d"   cells       [llength $cells]]
puts $counts [format "%-12s %8d"   flops       $kinds(flops)]
puts $counts [format "%-12s %8d"   clock_gates $kinds(clock_gates)]
puts $counts [format "%-12s %8d"   macros      $kinds(macros)]
puts $counts [format "%-12s %8.1f" area_um2    $area]
puts $counts [format "%-12s %8.1f" slvt_pct    [expr {100.0 * $kinds(slvt) / [llength $cells]}]]
close $counts

# A withdrawn cell in the netlist of such a level stops the build.
set used {}
foreach cell $cells {
    if {[info exists withdrawn([get_property $cell ref_name])]} {
        lappend used [get_full_name $cell]
    }
}
if {[llength $used] > 0} {
    error "[llength $used] instances of withdrawn cells, such as [lindex $used 0]"
}
