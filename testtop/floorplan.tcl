source [file join [file dirname [info script]] common.tcl]
source $layout_dir/plan/plan.tcl

read_top_views
build_floorplan
save_stage 1_floorplan
