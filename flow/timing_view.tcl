# ----------------------------------------------------------------------
# timing_view.tcl
# Parasitics and timing model of one corner
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

# One corner a session: with several corners loaded, the model of a fast
# corner takes the clock-to-output delays of the slow one.
set corner $::env(DWU_CORNER)
read_kit_corners [list $corner]
read_db [stage_db finish]

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir

# ---------------------------------------------------------------------- parasitics

source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $handoff_dir/dwu_$corner.spef
read_spef $handoff_dir/dwu_$corner.spef

# ---------------------------------------------------------------------- constraints

# The model SDC is the functional one without its input driver, because
# the model would count that driver's delay into every arc.
set ::clock_tree_built 1
read_sdc $::env(DWU_MODEL_SDC)
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------- timing model

write_timing_model -corner $corner -library_name dwu_$corner -cell_name dwu $handoff_dir/dwu_$corner.lib

report_checks -path_delay max -format slack_only
report_checks -path_delay min -format slack_only
puts "handoff: corner $corner written to $handoff_dir"
