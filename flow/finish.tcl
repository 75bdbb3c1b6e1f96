# ----------------------------------------------------------------------
# finish.tcl
# Fill, final database and GDS
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

read_kit_corners {SS FF}
read_db [stage_db $fill_start_stage]

# ---------------------------------------------------------------------- fill

# Plain fillers only: decap cells added after routing can break the
# spacing to the wires already on M1.
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
refuse_withdrawn $fill_cells
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops
# the router's patches.
save_stage finish

set finish_dir $build_dir/finish
write_verilog -remove_cells $fill_cells $finish_dir/$top_name.v

# ---------------------------------------------------------------------- GDS

set lef_files [list $tech_lef]
foreach tag $vt_tags {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/$store_master.lef $platform_dir/lef/$queue_master.lef

set cell_gds {}
foreach tag $vt_tags {
    lappend cell_gds $platform_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
}

# The kit ships no layout of the memory macros, so they are streamed as
# empty cells, as the platform itself does.
puts [exec klayout -zz -r $flow_dir/gds.py \
          -rd def_file=$finish_dir/$top_name.def -rd gds_file=$finish_dir/$top_name.gds \
          -rd tech=$platform_dir/KLayout/asap7.lyt \
          -rd lefs=[join $lef_files] -rd cells=[join $cell_gds] \
          -rd empty=[join [list $store_master $queue_master]] 2>@1]

# ---------------------------------------------------------------------- reports

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_propagated_clock [all_clocks]
add_shift_mode $shift_sdc_file {SS FF}
read_layer_rc
extract_parasitics -ext_model_file $rcx_rules -for_timing

foreach scene {SS FF shift_SS shift_FF} {
    report_checks -path_delay max -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $finish_dir/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 20 -sort_by_slack \
        -fields {slew cap fanout} -digits 1 > $finish_dir/hold_$scene.rpt
    puts "finish: slack by group in scene $scene, setup and hold"
    report_checks -path_delay max -scenes $scene -format slack_only
    report_checks -path_delay min -scenes $scene -format slack_only
}
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $finish_dir/electrical.rpt
