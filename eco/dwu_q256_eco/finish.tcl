# ----------------------------------------------------------------------
# finish.tcl
# Fill, final ECO database and GDS
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_kit_corners {SS FF}
read_db [eco_stage_db repair]

# ---------------------------------------------------------------------- fill

# The fillers take the gaps that the patch and spare cells left. A filler
# is named after its row and site, so the unchanged gaps get the names and
# cells of release 1.1 again.
set fill_cells {}
foreach tag $vt_tags {
    lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
refuse_withdrawn $fill_cells
filler_placement $fill_cells
global_connect
check_placement -verbose

eco_save_stage finish

set finish_dir $eco_dir/finish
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

puts [exec klayout -zz -r $flow_dir/gds.py \
          -rd def_file=$finish_dir/$top_name.def -rd gds_file=$finish_dir/$top_name.gds \
          -rd tech=$platform_dir/KLayout/asap7.lyt \
          -rd lefs=[join $lef_files] -rd cells=[join $cell_gds] \
          -rd empty=[join [list $store_master $queue_master]] 2>@1]

# ---------------------------------------------------------------------- reports

read_constraints
add_shift_mode $shift_sdc_file {SS FF}
source $scaled_rc
extract_parasitics -ext_model_file $scaled_rules -for_timing
report_scenes $finish_dir ""
