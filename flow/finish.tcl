source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 11_eco
file mkdir $layout_dir/reports

# fill without decap cells, whose Metal1 breaks rule M1.b
filler_placement $fill_cells
global_connect
check_placement -verbose

# a written netlist cannot hold a cell and a net of one name
set block [ord::get_db_block]
set clashes [lmap net [$block getNets] {
  expr {[$block findInst [$net getName]] ne "NULL" ? [$net getName] : [continue]}
}]
if {[llength $clashes] > 0} {
  error "[llength $clashes] nets share a name with a cell, such as [lrange $clashes 0 4]"
}
save_stage 12_final

# netlist without cells that have no function
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $layout_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
report_stage_timing final_
set slow_nets [slow_transition_nets]
puts "finish: [llength $slow_nets] nets over the transition limits"
unset_case_analysis [get_ports {scan_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $layout_dir/reports/final_electrical.rpt
