# ----------------------------------------------------------------------
# metal.tcl
# Metal-only change of spare connections
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set input_db   [expr {[info exists ::env(DWU_METAL_DB)] ? $::env(DWU_METAL_DB) : [eco_stage_db finish]}]
set patch_file [expr {[info exists ::env(DWU_METAL_PATCH)] ? $::env(DWU_METAL_PATCH) : "$q256_eco_script_dir/metal_trial.txt"}]
set out_dir    [expr {[info exists ::env(DWU_METAL_OUT)] ? $::env(DWU_METAL_OUT) : "$eco_dir/metal"}]

read_kit SS
read_db $input_db

set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_low-$signal_layer_high \
    -clock $clock_layer_low-$signal_layer_high

# ---------------------------------------------------------------------- patch description

# Each line is "join INSTANCE/PIN NET" or "leave INSTANCE/PIN", with names
# as the database holds them. A joined net that does not exist is made.
set changes {}
set file [open $patch_file]
set number 0
foreach line [split [read $file] "\n"] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[regexp {^join\s+(\S+)/([^/\s]+)\s+(\S+)$} $line -> inst_name pin net_name]} {
        lappend changes [list join $inst_name $pin $net_name]
    } elseif {[regexp {^leave\s+(\S+)/([^/\s]+)$} $line -> inst_name pin]} {
        lappend changes [list leave $inst_name $pin {}]
    } else {
        error "metal: [file tail $patch_file] line $number: cannot read '$line'"
    }
}
close $file
if {![llength $changes]} {
    error "metal: no change in $patch_file"
}

# ---------------------------------------------------------------------- cells before

proc cell_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
                                            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set cells_before [cell_state]

# ---------------------------------------------------------------------- connections

global_route -start_incremental

set touched {}
foreach change $changes {
    lassign $change action inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        error "metal: $inst_name has no signal pin $pin"
    }

    # A dont_touch cell refuses new connections, so the flag is lifted
    # for the change and set again.
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old_net [$iterm getNet]
    if {$old_net ne "NULL"} {
        dict set touched [$old_net getName] 1
        $iterm disconnect
    }
    if {$action eq "join"} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        $iterm connect $net
        dict set touched $net_name 1
    }
    $inst setDoNotTouch $kept
    puts "metal: $action $inst_name/$pin [expr {$old_net eq "NULL" ? "(open)" : [$old_net getName]}] -> [expr {$action eq "join" ? $net_name : "(open)"}]"
}

# The change may add, remove, move or resize no cell.
set cells_after [cell_state]
if {$cells_after ne $cells_before} {
    error "metal: the patch changed cells, not only connections"
}

# A case file breaks the change after this check, to show that sign-off
# fails on it. It may add the nets it touches.
if {[info exists ::env(DWU_METAL_CASE)]} {
    source $::env(DWU_METAL_CASE)
}

# ---------------------------------------------------------------------- routing

# Only the touched nets lose their wires and are routed again. Fill stays,
# since it is part of the base layers.
foreach net_name [dict keys $touched] {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "metal: [dict size $touched] nets rerouted: [join [lsort [dict keys $touched]] {, }]"

global_route -end_incremental
file mkdir $out_dir
detailed_route -output_drc $out_dir/drc.rpt \
    -bottom_routing_layer $signal_layer_low -top_routing_layer $signal_layer_high \
    -verbose 1
set antenna_violations [check_antennas -report_file $out_dir/antenna.rpt]
puts "metal: $antenna_violations antenna violations"

# ---------------------------------------------------------------------- results

write_db  $out_dir/$top_name.odb
write_def $out_dir/$top_name.def

set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
write_verilog -remove_cells [concat $fill_cells $tap_master] $out_dir/$top_name.v

set lef_files [list $tech_lef]
foreach tag $vt_tags {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$store_master.lef $platform_dir/lef/$queue_master.lef

set cell_gds {}
foreach tag $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

puts [exec klayout -zz -r $flow_dir/gds.py \
          -rd def_file=$out_dir/$top_name.def -rd gds_file=$out_dir/$top_name.gds \
          -rd tech=$platform_dir/KLayout/asap7.lyt \
          -rd lefs=[join $lef_files] -rd cells=[join $cell_gds] \
          -rd empty=[join [list $store_master $queue_master]] 2>@1]
