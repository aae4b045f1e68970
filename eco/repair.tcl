source [file join [file dirname [info script]] .. flow common.tcl]

# timing and transition repair of the patched layout, in which only the
# patch's own cells and nets may change: every other cell and net of the start
# is held, so that hold repair cannot pad paths that the patch does not touch
# (the start meets hold with less than the flow's margin on many of them)
set eco_hold_margin 0.05

# the patch's own paths are repaired to a setup margin like the start's
set eco_setup_margin 0.3
set ::clock_tree_built 1
set mode $::env(ECO_REPAIR_MODE)
read_libraries
read_db $::env(ECO_REPAIR_IN)
read_timing [expr {$mode eq "shift" ? $::env(SHIFT_SDC) : $::env(FLOW_SDC)}]
set block [ord::get_db_block]
file mkdir $layout_dir/reports

set patch_cells [dict create]
set file [open $::env(ECO_CHANGES)]
while {[gets $file line] >= 0} {
  set words [split $line " "]
  if {[lindex $words 0] eq "cell"} {
    dict set patch_cells [string map {\[ \\\[ \] \\\]} [lindex $words 1]] 1
  }
}
close $file

set masters [cell_masters]
set held 0
foreach inst [$block getInsts] {
  if {![dict exists $patch_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
set patch_nets [dict create]
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set patch_nets [$net getName] 1 }
  }
}
# scan enable nets that the patch loads are freed for the transition repair
set freed_nets {}
foreach name [dict keys $patch_nets] {
  set net [$block findNet $name]
  if {[$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 0
    lappend freed_nets $net
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "eco repair $mode: [dict size $patch_cells] patch cells free, $held start cells held, [llength $held_nets] start nets held, [llength $freed_nets] held nets freed"

extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
foreach {corner side} {slow max fast min} {
  puts [format "eco repair: %s %s worst %.3f total %.3f before repair" $corner $side \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
}
global_route -start_incremental
if {$mode eq "func"} {
  repair_transitions eco_repair
  repair_timing -setup -setup_margin $eco_setup_margin
}
repair_timing -hold -hold_margin $eco_hold_margin
foreach {corner side} {slow max fast min} {
  puts [format "eco repair: %s %s worst %.3f total %.3f after repair" $corner $side \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
}

set changed [changed_cells $masters]
puts "eco repair $mode: [llength $changed] cells added or resized"

# only the patch's cells move, and the nets of the changed cells are routed again
set free {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch]} { lappend free $inst }
}
place_only $free
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
foreach net $freed_nets { $net setDoNotTouch 1 }

set nets [cell_nets $changed]
puts "eco repair $mode: [dict size $nets] nets routed again"
route_again $nets $layout_dir/reports/eco_repair_${mode}_violations.rpt
check_antennas -report_file $layout_dir/reports/antenna_eco_repair_${mode}.rpt

set file [open $layout_dir/eco_repair_${mode}_nets.txt w]
foreach name [lsort [dict keys $nets]] { puts $file [string map {\\ {}} $name] }
close $file

write_db $::env(ECO_REPAIR_OUT)
