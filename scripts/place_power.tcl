# ----------------------------------------------------------------------
# place_power.tcl
# Workload power of a placed or tree stage at TT
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]

set stage  $::env(DWU_POWER_STAGE)
set report $::env(DWU_POWER_REPORT)

# ---------------------------------------------------------------------- database

read_kit TT
read_db $::env(DWU_POWER_DB_DIR)/$top_name.odb
read_layer_rc 0

# Before the tree the clocks stay ideal, and the ports count from the
# ideal edge.
set tree_built [expr {$stage ni {floorplan pdn scan scan_stitch place}}]
if {$tree_built} {
    set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---------------------------------------------------------------------- ports from the dump

# The netlist is flat and its names hold the RTL hierarchy with dots, so
# the dump's own names match the block's ports alone.
set_cmd_units -time ns
read_vcd -scope $::env(DWU_POWER_SCOPE) $::env(DWU_POWER_VCD)

# Clock ports take the activity of their clocks from the constraints.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

set ports_total     0
set ports_annotated 0
set ports_left      {}
foreach port [get_ports *] {
    if {[get_property $port direction] ne "input" || [get_full_name $port] in $clock_ports} {
        continue
    }
    incr ports_total
    if {[lindex [get_property $port activity] 2] eq "vcd"} {
        incr ports_annotated
    } else {
        lappend ports_left [get_full_name $port]
    }
}

# ---------------------------------------------------------------------- registers and kit cells

# Every dumped bit, with its toggles and high time over the run
set table [open $::env(DWU_POWER_TABLE)]
gets $table header
if {![regexp {^# duration_ps ([0-9]+)$} $header -> duration_ps] || $duration_ps == 0} {
    puts "place_power: FAIL, the activity table has no run length"
    exit 1
}
while {[gets $table line] >= 0} {
    lassign [split $line \t] name toggles high_ps
    set dumped($name) [list $toggles $high_ps]
}
close $table
set duration_ns [expr {$duration_ps / 1000.0}]

proc annotate {pin name invert} {
    global dumped duration_ns duration_ps
    if {![info exists dumped($name)]} {
        return 0
    }
    lassign $dumped($name) toggles high_ps
    set duty [expr {double($high_ps) / $duration_ps}]
    if {$invert} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity -pins $pin -density [expr {$toggles / $duration_ns}] -duty $duty
    return 1
}

# A register keeps its RTL name before the suffix that synthesis adds, and
# its QN output carries the complement of the RTL bit. A kit cell or macro
# that the RTL instantiates keeps its instance name, and its pins are the
# dump's signals of that instance.
# The macros count as registers but stand with the kit cells, and the
# scan lockup latches, which the RTL does not hold, are left to propagation.
set register_total      0
set register_annotated  0
set registers_added     0
foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[get_property $cell ref_name] in [list $store_master $queue_master]} {
        continue
    }
    if {![string match $instance_prefix* $name]} {
        incr registers_added
        continue
    }
    regsub {\$.*$} $name {} bit
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        incr register_total
        set port_name [get_property $pin lib_pin_name]
        incr register_annotated [annotate $pin $bit [expr {$port_name eq "QN"}]]
    }
}

set kit_cells      [get_cells -filter "ref_name == $store_master || ref_name == $queue_master || ref_name =~ ICG*"]
set kit_total      0
set kit_annotated  0
foreach cell $kit_cells {
    set name [get_full_name $cell]
    if {[string first {$} $name] >= 0} {
        continue
    }
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        incr kit_total
        incr kit_annotated [annotate $pin $name.[get_property $pin lib_pin_name] 0]
    }
}

# ---------------------------------------------------------------------- gated clock trees

# A gate's output keeps the activity of the dump through the buffers and
# inverters that the tree puts behind it, down to the clock pins that it
# feeds. Left alone, these pins would take the ideal clock's activity.
proc follow_gate {gate pin density duty} {
    global behind_gate
    set count 0
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set_power_activity -pins $load -density $density -duty $duty
        set behind_gate([get_full_name $load]) $gate
        incr count
        set cell [get_cells -of_objects $load]
        set library_cell [get_lib_cells -quiet -of_objects $cell]
        if {$library_cell eq ""} {
            continue
        }
        set is_buffer   [get_property $library_cell is_buffer]
        set is_inverter [get_property $library_cell is_inverter]
        if {$is_buffer || $is_inverter} {
            set next_duty [expr {$is_inverter ? 1.0 - $duty : $duty}]
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set_power_activity -pins $output -density $density -duty $next_duty
                incr count [expr {1 + [follow_gate $gate $output $density $next_duty]}]
            }
        }
    }
    return $count
}

set gate_outputs    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "direction == output"]
set gates_annotated 0
set tree_pins       0
foreach pin $gate_outputs {
    lassign [get_property $pin activity] density duty origin
    if {$origin ne "user"} {
        continue
    }
    incr gates_annotated
    incr tree_pins [follow_gate [get_full_name $pin] $pin [expr {$density * 1e-9}] $duty]
}

# ---------------------------------------------------------------------- macro clock pins

set macro_cells [get_cells -filter "ref_name == $store_master || ref_name == $queue_master"]
set macro_clock_pins [get_pins -of_objects $macro_cells -filter "lib_pin_name =~ *clk"]
set macro_clock_user 0
set macro_density    0.0
set ungated_pins     {}
foreach pin $macro_clock_pins {
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "user"} {
        incr macro_clock_user
    }
    if {![info exists behind_gate([get_full_name $pin])]} {
        lappend ungated_pins [get_full_name $pin]
    }
    set macro_density [expr {$macro_density + $density}]
}

# Macro gates, those in front of a macro clock pin
set macro_gates 0
set macro_gates_user 0
foreach pin $gate_outputs {
    if {![string match *.g_bank_gate* [get_full_name $pin]] && ![string match *.g_port_gate* [get_full_name $pin]]} {
        continue
    }
    incr macro_gates
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr macro_gates_user
    }
}

# ---------------------------------------------------------------------- macro estimates

# The estimates of the specification stand in the level's sign-off
# limits, in milliwatts for each macro master.
set limits [open $::env(DWU_POWER_LIMITS)]
set section ""
while {[gets $limits line] >= 0} {
    if {[regexp {^\[([^\]]+)\]} $line -> section]} {
        continue
    }
    if {$section eq "power" && [regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        set estimate($master) $milliwatts
    }
}
close $limits

set estimate_mw 0.0
set missing_estimates {}
foreach cell $macro_cells {
    set master [get_property $cell ref_name]
    if {![info exists estimate($master)]} {
        lappend missing_estimates $master
        continue
    }
    set estimate_mw [expr {$estimate_mw + $estimate($master)}]
}
set missing_estimates [lsort -unique $missing_estimates]

# ---------------------------------------------------------------------- power

lassign [sta::design_power [sta::cmd_scene]] \
    total_internal total_switching total_leakage total_watts \
    sequential_internal sequential_switching sequential_leakage sequential_watts \
    combinational_internal combinational_switching combinational_leakage combinational_watts \
    clock_internal clock_switching clock_leakage clock_watts \
    macro_internal macro_switching macro_leakage macro_watts

set leakage_mw       [expr {$total_leakage * 1e3}]
set sequential_mw    [expr {$sequential_watts * 1e3}]
set combinational_mw [expr {$combinational_watts * 1e3}]
set clock_mw         [expr {$clock_watts * 1e3}]
set macro_mw         [expr {$macro_watts * 1e3 + $estimate_mw}]
set power_mw         [expr {$total_watts * 1e3 + $estimate_mw}]

# ---------------------------------------------------------------------- report

# Every register, gate and macro clock pin must carry the dump's activity,
# and nine in ten input ports other than clocks at least.
set port_bar     0.9
set register_bar 1.0
set failures {}
set register_share [expr {$register_total ? double($register_annotated) / $register_total : 0.0}]
set port_share     [expr {$ports_total ? double($ports_annotated) / $ports_total : 0.0}]
if {$register_share < $register_bar} {
    lappend failures [format "%d of %d register outputs annotated" $register_annotated $register_total]
}
if {$port_share < $port_bar} {
    lappend failures [format "%d of %d input ports annotated" $ports_annotated $ports_total]
}
if {$macro_gates != 8 || $macro_gates_user != $macro_gates} {
    lappend failures "$macro_gates_user of $macro_gates macro gate outputs annotated, 8 expected"
}
if {[llength $macro_clock_pins] != 24 || $macro_clock_user != [llength $macro_clock_pins]} {
    lappend failures "$macro_clock_user of [llength $macro_clock_pins] macro clock pins annotated, 24 expected"
}
if {[llength $ungated_pins] > 0} {
    lappend failures "[llength $ungated_pins] macro clock pins behind no annotated gate ([lindex $ungated_pins 0])"
}
if {[llength $missing_estimates] > 0} {
    lappend failures "no macro estimate for [join $missing_estimates {, }]"
}
foreach {group value} [list macro $macro_watts sequential $sequential_watts clock $clock_watts combinational $combinational_watts] {
    if {$value <= 0.0} {
        lappend failures "no $group power"
    }
}

# Instance table beside the report, in the columns of the sign-off's own
set instances [open [file rootname $report].tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
    puts $instances [join [list [get_full_name $cell] [get_property $cell ref_name] \
                              {*}[sta::instance_power $cell [sta::cmd_scene]]] \t]
}
close $instances

set channel [open $report w]
puts $channel "Power of $top_name at TT on the workload run, $stage database, [expr {$tree_built ? {propagated} : {ideal}}] clocks"
puts $channel ""
puts $channel [format "%-32s %10s" Group mW]
foreach {group value} [list \
        "macros, estimates included" $macro_mw \
        "macro estimates"            $estimate_mw \
        sequential                   $sequential_mw \
        "clock network"              $clock_mw \
        combinational                $combinational_mw \
        "leakage, all groups"        $leakage_mw \
        total                        $power_mw] {
    puts $channel [format "%-32s %10.3f" $group $value]
}
puts $channel ""
puts $channel [format "%-32s %10s %10s" Annotation annotated total]
puts $channel [format "%-32s %10d %10d" "input ports, from the dump" $ports_annotated $ports_total]
puts $channel [format "%-32s %10d" "clock ports, from the clocks" [llength $clock_ports]]
puts $channel [format "%-32s %10d %10d" "register outputs" $register_annotated $register_total]
puts $channel [format "%-32s %10d" "registers added by the flow" $registers_added]
puts $channel [format "%-32s %10d %10d" "gate and macro pins" $kit_annotated $kit_total]
puts $channel [format "%-32s %10d %10d" "clock gate outputs" $gates_annotated [llength $gate_outputs]]
puts $channel [format "%-32s %10d %10d" "macro gate outputs" $macro_gates_user $macro_gates]
puts $channel [format "%-32s %10d %10d" "macro clock pins" $macro_clock_user [llength $macro_clock_pins]]
puts $channel [format "%-32s %10d" "pins behind clock gates" $tree_pins]
if {[llength $ports_left] > 0 && [llength $ports_left] <= 8} {
    puts $channel "input ports without the dump: [join $ports_left {, }]"
}
puts $channel [format "%-32s %10.3f" "mean macro clock toggles/ns" [expr {$macro_density * 1e-9 / max(1, [llength $macro_clock_pins])}]]
puts $channel ""
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts $channel "place_power: FAIL, $failure"
    }
    close $channel
    exit 1
}
puts $channel [format "place_power: PASS, %.2f mW on the %s database" $power_mw $stage]
close $channel
