source [file join [file dirname [info script]] common.tcl]
source $layout_dir/plan/plan.tcl

open_top 4_groute
set_routing_layers -signal $plan_signal_layers
set report [open $layout_dir/reports/route.txt w]

# access to every copy pin as placed at the top
check_pin_access "three copies" $report $layout_dir/logs/pin_access_top.log

detailed_route -output_drc $layout_dir/reports/droute_violations.rpt -no_timing -verbose 1

# the router's own counts, and every net joined by metal
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $layout_dir/reports/antenna.rpt]
set faults [check_wiring]
set routed [design_is_routed -verbose]
set nets 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} { incr nets }
}
puts $report "detailed route: $nets signal nets, $violations violations left"
puts $report "antennas: $antennas violations"
puts $report "wiring: $faults faults"
puts $report "routed: [expr {$routed ? "every net joined" : "nets not joined"}]"
close $report

# a layout that fails is kept under another name, so that make does not take it as routed
if {$violations > 0 || $antennas > 0 || $faults > 0 || !$routed} {
  write_db $layout_dir/5_route_failed.odb
  write_def $layout_dir/5_route_failed.def
  error "route: $violations violations, $antennas antenna violations, $faults wiring faults, routed $routed"
}
save_stage 5_route
