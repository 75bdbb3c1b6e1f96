# ----------------------------------------------------------------------
# image.tcl
# Layout picture of a stage from its DEF
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set stage [expr {[info exists ::env(DWU_STAGE)] ? $::env(DWU_STAGE) : "place"}]
set image [expr {[info exists ::env(DWU_IMAGE)] ? $::env(DWU_IMAGE) : "$build_dir/$stage/$top_name.png"}]

read_lef $tech_lef
foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform_dir/lef/$store_master.lef
read_lef $platform_dir/lef/$queue_master.lef
read_def $build_dir/$stage/$top_name.def

# Wires and straps hide the cells, so no metal is drawn.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}

save_image -resolution 0.15 {*}$options $image
puts "picture: $image"
