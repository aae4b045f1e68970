source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage 11_route
set block [ord::get_db_block]
file mkdir $layout_dir/reports

# cells before the repair
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# transitions on the extracted wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
global_route -start_incremental
repair_transitions eco

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] cells added or resized"

# only the changed cells move
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# the nets of changed cells are routed again
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental
global_connect
if {[dict size $nets] > 0} {
  detailed_route -output_drc $layout_dir/reports/eco_violations.rpt -droute_end_iter $droute_iterations -verbose 1
}
check_antennas -report_file $layout_dir/reports/antenna_eco.rpt

save_stage 11_eco
