source [file join [file dirname [info script]] common.tcl]
source $layout_dir/plan/access_plan.tcl

read_top_views
build_floorplan
place_top_pins
set_routing_layers -signal $plan_signal_layers
save_stage access

# one copy as placed at the top and mirrored
lassign [lindex $plan_copies 0] name orientation x y
set inst [[ord::get_db_block] findInst $name]
set report [open $layout_dir/reports/pin_access.txt w]
foreach orientation {R0 MY} {
  $inst setPlacementStatus PLACED
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  check_pin_access "one copy $orientation" $report $layout_dir/logs/pin_access_$orientation.log
}
close $report
