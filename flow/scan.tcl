# ----------------------------------------------------------------------
# scan.tcl
# Scan flop swap and clock gate test enables
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

open_stage pdn

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_en
}

# ---------------------------------------------------------------------- flops

# SDFH has QN only, like DFFHQN, so those swap pin for pin. A DFFHQx4
# gets SDFHx4 and an inverter that drives its old Q net.
proc rebuild_as_scan {inst scan_master invert_output} {
    global block scan_en db
    refuse_withdrawn [$scan_master getName]
    set name     [$inst getName]
    set location [$inst getLocation]
    set status   [$inst getPlacementStatus]
    set clock    [[$inst findITerm CLK] getNet]
    set data     [[$inst findITerm D] getNet]
    if {$invert_output} {
        set output [[$inst findITerm Q] getNet]
    } else {
        set output [[$inst findITerm QN] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    [$scan findITerm CLK] connect $clock
    [$scan findITerm D] connect $data
    [$scan findITerm SE] connect $scan_en
    if {$output eq "NULL"} {
        return
    }
    if {$invert_output} {
        refuse_withdrawn INVx3_ASAP7_75t_L
        set inverted [odb::dbNet_create $block ${name}_scan_qn]
        set inverter [odb::dbInst_create $block \
            [$db findMaster INVx3_ASAP7_75t_L] ${name}_scan_q]
        [$scan findITerm QN] connect $inverted
        [$inverter findITerm A] connect $inverted
        [$inverter findITerm Y] connect $output
    } else {
        [$scan findITerm QN] connect $output
    }
}

set swapped 0
set left_out {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
        rebuild_as_scan $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] 0
        incr swapped
    } elseif {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
        rebuild_as_scan $inst [$db findMaster SDFHx4_ASAP7_75t_$vt] 1
        incr swapped
    } elseif {[regexp {^(DFF|DH|DL|ASYNC)} $master_name]} {
        lappend left_out "[$inst getName] ($master_name)"
    }
}
puts "scan: $swapped flops swapped, [llength $left_out] left out of the chains"
foreach entry $left_out {
    puts "  not scanned: $entry"
}

# ---------------------------------------------------------------------- clock gates

set gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set enable [$inst findITerm SE]
    if {[$enable getNet] ne $scan_en} {
        $enable disconnect
        $enable connect $scan_en
        incr gates
    }
}
puts "scan: $gates clock gates moved to scan_en"

global_connect
save_stage scan
