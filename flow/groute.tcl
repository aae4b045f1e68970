source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 9_shift
file mkdir $layout_dir/reports

# capacity
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $layout_dir/reports/congestion.rpt -verbose

# timing on the global routes, judged before detailed routing
estimate_parasitics -global_routing
foreach {corner side} {slow max fast min} {
  puts [format "groute: %s %s worst %.3f total %.3f before repair" $corner $side \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
}

# repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_transitions groute
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/reports/congestion_repair.rpt

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas -report_file $layout_dir/reports/antenna_groute.rpt
global_connect

estimate_parasitics -global_routing
set file [open $layout_dir/reports/groute_timing.txt w]
foreach {corner side} {slow max fast min} {
  puts $file [format "%s %s worst %.3f total %.3f" $corner $side \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
}
close $file
report_design_area
save_stage 10_groute
