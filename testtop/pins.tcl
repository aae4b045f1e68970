source [file join [file dirname [info script]] common.tcl]
source $layout_dir/plan/plan.tcl

open_top 1_floorplan
place_top_pins
save_stage 2_pins
