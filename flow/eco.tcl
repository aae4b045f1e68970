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

# The scan_en tree keeps its root at the centre of its flops, so the wire
# from the pin to the root spans about half the die and its far end came
# within 1% of the transition limit. A repeater midway halves it.
set scan_net [$block findNet scan_en]
foreach iterm [$scan_net getITerms] {
  if {[$iterm isInputSignal]} { set root_at [[$iterm getInst] getLocation] }
}
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set midway [list [expr {([$pin_box xMin] + [lindex $root_at 0]) / 2.0 / [$block getDbUnitsPerMicron]}] \
  [expr {([$pin_box yMin] + [lindex $root_at 1]) / 2.0 / [$block getDbUnitsPerMicron]}]]
$scan_net setDoNotTouch 0
set repeater [insert_buffer -net scan_en -buffer_cell $port_buffer -location $midway \
  -buffer_name scan_en_repeater -net_name scan_en_midway]
$scan_net setDoNotTouch 1
[[$repeater findITerm X] getNet] setDoNotTouch 1
puts "eco: scan_en repeater at [format {%.1f %.1f} {*}$midway] um"

set changed [changed_cells $masters]
puts "eco: [llength $changed] cells added or resized"

# only the changed cells move, and their nets are routed again
place_only $changed
set nets [cell_nets $changed]
puts "eco: [dict size $nets] nets routed again"
route_again $nets $layout_dir/reports/eco_violations.rpt
check_antennas -report_file $layout_dir/reports/antenna_eco.rpt

save_stage 11_eco
