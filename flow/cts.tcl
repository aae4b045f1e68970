source [file join [file dirname [info script]] common.tcl]

open_stage 7_placed
set block [ord::get_db_block]
file mkdir $layout_dir/reports

# clk_core root at the core centre, on the lane band
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set band_y0 [um [$core yMax]]
set band_y1 [um [$core yMin]]
foreach region [$block getRegions] {
  if {![string match lane_* [$region getName]]} { continue }
  foreach box [$region getBoundaries] {
    set band_y0 [expr {min($band_y0, [um [$box yMin]])}]
    set band_y1 [expr {max($band_y1, [um [$box yMax]])}]
  }
}
if {$band_y0 > $band_y1} {
  set band_y0 [um [$core yMin]]
  set band_y1 [um [$core yMax]]
}
set trunk_y [expr {($band_y0 + $band_y1) / 2}]
set root [insert_buffer -net clk_core -buffer_cell $clock_root_cell -location [list $centre_x $trunk_y] \
  -buffer_name clk_core_root -net_name clk_core_centre]

# trunk buffers east and west, each taking the loads on its side
set sides {west {} east {}}
foreach iterm [[[$root findITerm X] getNet] getITerms] {
  if {![$iterm isInputSignal]} { continue }
  set box [[$iterm getInst] getBBox]
  set side [expr {[um [$box xMin]] + [um [$box dx]] / 2 < $centre_x ? "west" : "east"}]
  dict lappend sides $side "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
$root setDoNotTouch 1
foreach {side pins} $sides {
  set x [expr {$side eq "west" ? ($core_x0 + $centre_x) / 2 : ($centre_x + $core_x1) / 2}]
  set trunk [insert_buffer -buffer_cell $clock_root_cell -load_pins [get_pins $pins] -location [list $x $trunk_y] \
    -buffer_name clk_core_trunk_$side -net_name clk_core_$side]
  $trunk setDoNotTouch 1
  puts [format "cts: trunk %s at %.1f %.1f um drives %d pins" $side $x $trunk_y [llength $pins]]
}
detailed_placement

# trees under the trunk, and clk_fab for the link
# The tree aims at its own sink slew, because it would otherwise take the
# constraints' clock limit as its aim and build a softer tree. Its root cell
# also starts the branch behind every clock gate, so it is kept small.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_branch_root_cell -buf_list $clock_cells -sink_clustering_size $clock_fanout \
  -max_skew $clock_tree_skew -max_slew $clock_sink_slew
report_cts -out_file $layout_dir/reports/cts.rpt

# Leaves under the configuration registers' clock gates keep one free load,
# so that a new field can join the gate that loads it. A full leaf is split
# by a copy of its buffer on the same parent, which keeps the level count,
# or where the parent is full too, gives its load nearest to another leaf of
# the gate with two free loads to that leaf.
proc gate_leaves {gate} {
  set leaves {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set load [$iterm getInst]
      if {[lsearch -exact $::clock_cells [[$load getMaster] getName]] >= 0} {
        lappend nets [[$load findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] > 0} { lappend leaves $net $sinks }
  }
  return $leaves
}

proc inst_x {inst} { return [um [[$inst getBBox] xMin]] }
proc inst_y {inst} { return [um [[$inst getBBox] yMin]] }

if {[info exists free_leaf_gates]} {
  set splits 0
  set moves 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate} { continue }
    set listed 0
    foreach pattern $free_leaf_gates {
      if {[string match $pattern [plain_name $inst]]} { set listed 1 }
    }
    if {!$listed} { continue }
    dict for {net sinks} [gate_leaves $inst] {
      if {[llength $sinks] < $clock_fanout} { continue }
      set driver [[$net getFirstOutput] getInst]
      set parent [[$driver findITerm A] getNet]
      if {[llength [$parent getITerms]] <= $clock_fanout} {
        set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_free]
        $copy setLocation {*}[$driver getLocation]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $parent
        set leaf [odb::dbNet_create $block [$net getName]_free]
        $leaf setSigType CLOCK
        [$copy findITerm X] connect $leaf
        set sinks [lsort -command {apply {{a b} {expr {[inst_x [$a getInst]] < [inst_x [$b getInst]] ? -1 : 1}}}} $sinks]
        foreach iterm [lrange $sinks [expr {[llength $sinks] / 2}] end] {
          $iterm disconnect
          $iterm connect $leaf
        }
        incr splits
        continue
      }
      set best ""
      set best_distance 1e9
      dict for {other other_sinks} [gate_leaves $inst] {
        if {$other eq $net || [llength $other_sinks] > $clock_fanout - 2} { continue }
        set other_driver [[$other getFirstOutput] getInst]
        foreach iterm $sinks {
          set distance [expr {abs([inst_x [$iterm getInst]] - [inst_x $other_driver]) + \
            abs([inst_y [$iterm getInst]] - [inst_y $other_driver])}]
          if {$distance < $best_distance} {
            set best [list $iterm $other]
            set best_distance $distance
          }
        }
      }
      if {$best eq ""} { error "cts: no leaf of [plain_name $inst] has room for a load of [$net getName]" }
      lassign $best iterm other
      $iterm disconnect
      $iterm connect $other
      incr moves
    }
  }
  puts "cts: full leaves under $free_leaf_gates: $splits split, $moves with a load moved"
}
set_propagated_clock [all_clocks]

# clk_fab is balanced against clk_core at the slow corner, because both
# carry the one tester clock in shift mode and paths between them then
# keep their hold checks. Delay buffers go ahead of its tree, at the port,
# while one more keeps its mean at or below that of clk_core, because the
# estimate reads the lumped delay at the port about right and the spread
# tree of clk_core 0.1 ns long.
proc mean_latency {clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $::clock_gate} { continue }
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set total [expr {$total + ($early + $late) / 2}]
      incr count
    }
  }
  return [expr {$total / max(1, $count)}]
}

estimate_parasitics -placement
set core_latency [mean_latency clk_core slow]
set fab_port [$block findBTerm clk_fab]
set port_box [$fab_port getBBox]
set port_at [list [expr {[um [$port_box xMin]] + 10}] [um [$port_box yMin]]]
set delays 0
while {$delays < $balance_limit} {
  set gap [expr {$core_latency - [mean_latency clk_fab slow]}]
  if {$gap < $balance_step} { break }
  set delay [insert_buffer -net [[$fab_port getNet] getName] -buffer_cell $balance_cell -location $port_at \
    -buffer_name clk_fab_delay -net_name clk_fab_delayed]
  $delay setDoNotTouch 1
  incr delays
  estimate_parasitics -placement
}
puts [format "cts: %d delay buffers on clk_fab, mean latency %.3f ns against %.3f ns of clk_core" \
  $delays [mean_latency clk_fab slow] $core_latency]
detailed_placement

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# The tree builder moves each clock gate among its registers, which can
# leave the gate's enable on a long wire from a small driver.
estimate_parasitics -placement
repair_transitions cts

# setup at the slow corner, then hold at the fast one
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
check_placement -verbose
save_stage 8_cts

# reports
estimate_parasitics -placement
report_stage_timing cts_
