source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 10_groute
file mkdir $layout_dir/reports

detailed_route -output_drc $layout_dir/reports/droute_violations.rpt -droute_end_iter $droute_iterations -verbose 1
check_antennas -report_file $layout_dir/reports/antenna_droute.rpt

save_stage 11_route
