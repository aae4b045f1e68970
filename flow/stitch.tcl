source [file join [file dirname [info script]] common.tcl]

open_stage 5_place
set db [ord::get_db]
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops with domain, place and first-stage mark
set scan_masters [dict values [dict create {*}$scan_swap]]
set flops {}
set domain_count [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} { continue }
  set domain [clock_source [[$inst findITerm CLK] getNet]]
  set first_stage [string match $sync_first_stage [plain_name $inst]]
  set d_driver [[[$inst findITerm D] getNet] getFirstOutput]
  if {$d_driver ne "NULL" && [[[$d_driver getInst] getMaster] getName] in $scan_masters} {
    if {[clock_source [[[$d_driver getInst] findITerm CLK] getNet]] ne $domain} { set first_stage 1 }
  }
  lappend flops [list $inst $domain $first_stage {*}[centre $inst]]
  dict incr domain_count $domain
}
dict for {domain count} $domain_count { puts "stitch: $count scan flops on $domain" }

# the flops of the smaller domains go together at the head of the chain
# nearest them, behind one lockup latch, and the main domain fills the bands
set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_count] 0]
set main_flops [lsort -integer -index 4 [lmap flop $flops { expr {[lindex $flop 1] eq $main ? $flop : [continue]} }]]
set total [llength $flops]
set sizes {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend sizes [expr {($k + 1) * $total / $scan_chains - $k * $total / $scan_chains}]
}
set heads [dict create]
dict for {domain count} $domain_count {
  if {$domain eq $main} { continue }
  set members [lmap flop $flops { expr {[lindex $flop 1] eq $domain ? $flop : [continue]} }]
  set ys [lsort -integer [lmap flop $members { lindex $flop 4 }]]
  set rank [llength [lmap flop $main_flops { expr {[lindex $flop 4] < [lindex $ys [expr {[llength $ys] / 2}]] ? 1 : [continue]} }]]
  set k [expr {min($scan_chains - 1, $rank * $scan_chains / max(1, [llength $main_flops]))}]
  dict lappend heads $k {*}[lsort -integer -index 3 $members]
  lset sizes $k [expr {[lindex $sizes $k] - [llength $members]}]
}

# each chain runs west along the lower half of its band and back east along
# the upper half, so that both ends lie at the scan pins on the east edge. A
# chain with a head runs east from it in strips instead.
proc sweep_back {band} {
  set ys [lsort -integer [lmap flop $band { lindex $flop 4 }]]
  set middle [lindex $ys [expr {[llength $ys] / 2}]]
  set lower [lmap flop $band { expr {[lindex $flop 4] < $middle ? $flop : [continue]} }]
  set upper [lmap flop $band { expr {[lindex $flop 4] >= $middle ? $flop : [continue]} }]
  return [concat [lsort -integer -decreasing -index 3 $lower] [lsort -integer -index 3 $upper]]
}

proc sweep_east {band} {
  set strip [expr {int($::scan_strip * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed [lmap flop $band {
    set column [expr {[lindex $flop 3] / $strip}]
    list [expr {$column % 2 ? -[lindex $flop 4] : [lindex $flop 4]}] $column $flop
  }]
  return [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] { lindex $item 2 }]
}

# never end on the first stage of a synchronizer
proc safe_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set domain [lindex $chain $last 1]
  for {set i $last} {$i > 0 && ([lindex $chain $i 2] || [lindex $chain $i 1] ne $domain)} {incr i -1} {}
  if {$i < $last} {
    set flop [lindex $chain $i]
    set chain [lreplace $chain $i $i]
    lappend chain $flop
  }
  return $chain
}

set chains {}
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set end [expr {$start + [lindex $sizes $k]}]
  set band [lrange $main_flops $start [expr {$end - 1}]]
  if {[dict exists $heads $k]} {
    lappend chains [safe_end [concat [dict get $heads $k] [sweep_east $band]]]
  } else {
    lappend chains [safe_end [sweep_back $band]]
  }
  set start $end
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# a latch open while the launching clock is low holds the bit for half a cycle,
# so the two clock trees may differ by that much in shift
proc lockup {from to index} {
  set db $::db
  set latch [odb::dbInst_create $::block [$db findMaster $::lockup_latch] "scan_lockup_$index"]
  set tie [odb::dbInst_create $::block [$db findMaster $::tie_high] "scan_lockup_tie_$index"]
  set high [odb::dbNet_create $::block "scan_lockup_high_$index"]
  set out [odb::dbNet_create $::block "scan_lockup_q_$index"]
  [$latch findITerm D] connect [output_net $from]
  [$latch findITerm GATE_N] connect [[$from findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect $high
  [$tie findITerm L_HI] connect $high
  [$latch findITerm Q] connect $out
  lassign [centre $to] x y
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $out
}

set latches 0
set file [open $layout_dir/scan_chains.txt w]
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set net [port_net "scan_in\[$k\]"]
  set previous ""
  foreach flop $chain {
    lassign $flop inst domain
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set net [lockup [lindex $previous 0] $inst [incr latches]]
      puts $file "$k latch scan_lockup_$latches"
    }
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
    set previous $flop
    puts $file "$k [lindex $flop 1] [lindex $flop 2] [plain_name $inst]"
  }

  # the scan output leaves its tie cell for the last flop
  set bterm [$block findBTerm "scan_out\[$k\]"]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    if {[llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
      set tie [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
      odb::dbInst_destroy $tie
    }
  }
  $bterm connect $net
  puts "stitch: chain $k has [llength $chain] flops"
}
close $file
puts "stitch: lockup latches $latches"

# scan enable tree
# the sinks are split by location into groups of eight, each with a buffer,
# and the buffers again, level by level, up to one at the port
proc partition {items count} {
  if {$count <= 1} { return [list $items] }
  set xs [lmap item $items { lindex $item 1 }]
  set ys [lmap item $items { lindex $item 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $items]
  set left [expr {$count / 2}]
  set at [expr {round(double([llength $sorted]) * $left / $count)}]
  return [concat [partition [lrange $sorted 0 [expr {$at - 1}]] $left] \
                 [partition [lrange $sorted $at end] [expr {$count - $left}]]]
}

proc tree_buffer {master sinks} {
  global block db tree_cells
  set index [incr tree_cells]
  set buffer [odb::dbInst_create $block [$db findMaster $master] "scan_en_buffer_$index"]
  set net [odb::dbNet_create $block "scan_en_tree_$index"]
  [$buffer findITerm X] connect $net
  set x 0
  set y 0
  foreach sink $sinks {
    lassign $sink iterm sink_x sink_y
    $iterm connect $net
    incr x $sink_x
    incr y $sink_y
  }
  set x [expr {$x / [llength $sinks]}]
  set y [expr {$y / [llength $sinks]}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}

proc build_tree {sinks} {
  set master $::scan_tree_leaf
  while {[llength $sinks] > 1} {
    set count [expr {([llength $sinks] + $::scan_tree_fanout - 1) / $::scan_tree_fanout}]
    set sinks [lmap group [partition $sinks $count] { tree_buffer $master $group }]
    set master $::scan_tree_buffer
  }
  return [lindex $sinks 0]
}

proc repeater_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} { return X }
  if {[string match sg13g2_inv_* $master]} { return Y }
  return ""
}

proc tree_size {net depth} {
  set cells 0
  set sinks 0
  set levels $depth
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {$output ne ""} {
      lassign [tree_size [[$inst findITerm $output] getNet] [expr {$depth + 1}]] below_cells below_sinks below_levels
      incr cells [expr {$below_cells + 1}]
      incr sinks $below_sinks
      set levels [expr {max($levels, $below_levels)}]
    } elseif {[[$iterm getMTerm] getName] eq "SCE"} {
      incr sinks
    }
  }
  return [list $cells $sinks $levels]
}

# placement buffered scan_en as a chain, which is taken out first
proc remove_tree {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set pin [repeater_output $inst]
    if {$pin ne ""} {
      set output [[$inst findITerm $pin] getNet]
      remove_tree $output
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
  }
}

set scan_en [[$block findBTerm scan_en] getNet]
remove_tree $scan_en
set sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters} {
    set iterm [$inst findITerm SCE]
    $iterm disconnect
    lappend sinks [list $iterm {*}[centre $inst]]
  }
}
set tree_cells 0
[lindex [build_tree $sinks] 0] connect $scan_en

# scan mode tree and the rest of the electrical repair
estimate_parasitics -placement
repair_design -case_ports
global_connect
detailed_placement

# timing repair rebuilt the tree as a chain again, so it is kept as built
proc keep_tree {net} {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set output [repeater_output $inst]
    if {$output ne ""} {
      $inst setDoNotTouch 1
      keep_tree [[$inst findITerm $output] getNet]
    }
  }
}
keep_tree $scan_en

lassign [tree_size $scan_en 0] cells sinks levels
puts "stitch: scan_en reaches $sinks scan flops through $cells cells in $levels levels"

save_stage 6_stitch
