source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 11_route
set block [ord::get_db_block]
file mkdir $layout_dir/reports

# cells before the repair
set masters [cell_masters]

# transitions on the extracted wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
global_route -start_incremental
repair_transitions eco

set changed [changed_cells $masters]
puts "eco: [llength $changed] cells added or resized"

# only the changed cells move, and their nets are routed again
place_only $changed
set nets [cell_nets $changed]
puts "eco: [dict size $nets] nets routed again"
route_again $nets $layout_dir/reports/eco_violations.rpt
check_antennas -report_file $layout_dir/reports/antenna_eco.rpt

save_stage 11_eco
