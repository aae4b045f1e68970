# spare cells for metal-only changes
# Each cluster holds one of every spare gate and a scan flop, with a tie-low
# cell on the gate inputs and a tie-high cell on the flop's reset, or the
# flop on its domain's reset where spare_flop_reset says so. The flop holds its
# own output, because a flop with a tied data input counts as a constant in
# timing and leaves the next flop's scan input untimed. Each flop takes its
# clock from the branch of the nearest gate that is rarely open, so that it
# costs almost no clock power and still shifts in scan mode. A gate with its
# enable tied low would be simpler, but the timer then reads its output as a
# constant in scan mode too and leaves the chain behind the flop untimed.
# Stitching puts the flops on the chains like any other flop.
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x * $::units)}] [expr {int($y * $::units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc spare_net {name} {
  return [odb::dbNet_create $::block $name]
}

# cluster places in the lane band, at the mouth of the sample channel and
# over the finger engine
set band_x0 [um [$core xMax]]
set band_x1 [um [$core xMin]]
set band_y0 [um [$core yMax]]
set band_y1 [um [$core yMin]]
set channel_x0 0
set channel_x1 0
set channel_y0 0
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    if {[string match lane_* [$region getName]]} {
      set band_x0 [expr {min($band_x0, [um [$box xMin]])}]
      set band_x1 [expr {max($band_x1, [um [$box xMax]])}]
      set band_y0 [expr {min($band_y0, [um [$box yMin]])}]
      set band_y1 [expr {max($band_y1, [um [$box yMax]])}]
    } elseif {[$region getName] eq "sample_channel"} {
      set channel_x0 [um [$box xMin]]
      set channel_x1 [um [$box xMax]]
      set channel_y0 [um [$box yMin]]
    }
  }
}
if {$band_x0 >= $band_x1 || $channel_x1 <= $channel_x0} {
  error "spares: the lane band or the sample channel was not found"
}

set finger_xs {}
set finger_ys {}
foreach inst [$block getInsts] {
  if {[string match u_finger.* [plain_name $inst]]} {
    set box [$inst getBBox]
    lappend finger_xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend finger_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
}
if {[llength $finger_xs] == 0} { error "spares: no finger engine cell was found" }
set finger_xs [lsort -real $finger_xs]
set finger_ys [lsort -real $finger_ys]
set count [llength $finger_xs]
set finger_x0 [lindex $finger_xs [expr {$count / 10}]]
set finger_x1 [lindex $finger_xs [expr {$count * 9 / 10}]]
set finger_y0 [lindex $finger_ys [expr {$count / 10}]]
set finger_y1 [lindex $finger_ys [expr {$count * 9 / 10}]]

set places {}
lassign $spare_grid_lane columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend places [list lane [expr {$band_x0 + ($column + 0.5) * ($band_x1 - $band_x0) / $columns}] \
      [expr {$band_y0 + ($row + 0.5) * ($band_y1 - $band_y0) / $rows}]]
  }
}
for {set column 0} {$column < $spare_channel} {incr column} {
  lappend places [list channel [expr {$channel_x0 + ($column + 0.5) * ($channel_x1 - $channel_x0) / $spare_channel}] \
    [expr {($band_y1 + $channel_y0) / 2}]]
}
lassign $spare_grid_finger columns rows
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend places [list finger [expr {$finger_x0 + ($column + 0.5) * ($finger_x1 - $finger_x0) / $columns}] \
      [expr {$finger_y0 + ($row + 0.5) * ($finger_y1 - $finger_y0) / $rows}]]
  }
}

# clusters beside units that a change may reach, at the median place of
# their cells, each with the clock domain of its flop
if {[info exists spare_units]} {
  foreach {area pattern domain} $spare_units {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [plain_name $inst]]} {
        set box [$inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      }
    }
    if {[llength $xs] == 0} { error "spares: no cell matches $pattern" }
    set middle [expr {[llength $xs] / 2}]
    lappend places [list $area [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle] $domain]
  }
}

# clusters
set reset_by_domain [expr {[info exists spare_flop_reset] && $spare_flop_reset eq "domain"}]
set flops {}
set index 0
foreach place $places {
  lassign $place area x y domain
  if {$domain eq ""} { set domain clk_core }
  set name spare_${area}_$index
  set low [spare_net ${name}_low]
  if {!$reset_by_domain} { set high [spare_net ${name}_high] }
  set tie [spare_cell $tie_low ${name}_tie_low $x $y]
  [$tie findITerm L_LO] connect $low
  if {!$reset_by_domain} {
    set tie [spare_cell $tie_high ${name}_tie_high $x $y]
    [$tie findITerm L_HI] connect $high
  }
  set cells $spare_cells
  if {[info exists spare_cells_$area]} { set cells [set spare_cells_$area] }
  set kinds {}
  foreach master $cells {
    set kind [string map {sg13g2_ {}} $master]
    dict incr kinds $kind
    set count [dict get $kinds $kind]
    set inst [spare_cell $master ${name}_$kind[expr {$count > 1 ? "_$count" : ""}] $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $low }
    }
    $inst setDoNotTouch 1
  }
  set flop [spare_cell $spare_flop ${name}_flop $x $y]
  set hold [spare_net ${name}_flop_q]
  [$flop findITerm Q] connect $hold
  [$flop findITerm D] connect $hold
  if {!$reset_by_domain} { [$flop findITerm RESET_B] connect $high }
  [$flop findITerm SCE] connect [[$block findBTerm scan_en] getNet]
  lappend flops [list $flop $x $y $domain]
  $low setDoNotTouch 1
  [$block findInst ${name}_tie_low] setDoNotTouch 1
  if {!$reset_by_domain} {
    $high setDoNotTouch 1
    [$block findInst ${name}_tie_high] setDoNotTouch 1
  }
  incr index
}

# each flop on the branch of the nearest clock gate of its domain that is
# rarely open
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate} { continue }
  foreach pattern $spare_clock_gates {
    if {[string match $pattern [plain_name $inst]]} {
      set box [$inst getBBox]
      set net [[$inst findITerm GCLK] getNet]
      lappend branches [list $net [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] [clock_source $net]]
      break
    }
  }
}
if {[llength $branches] == 0} { error "spares: no clock gate matches $spare_clock_gates" }
foreach flop $flops {
  lassign $flop inst x y domain
  set best ""
  set best_distance 1e9
  foreach branch $branches {
    lassign $branch net branch_x branch_y branch_domain
    if {[info exists spare_units] && $branch_domain ne $domain} { continue }
    set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "spares: no $domain gate of $spare_clock_gates for [$inst getName]" }
  if {[info exists spare_clock_reach] && $best_distance > $spare_clock_reach} {
    error [format "spares: the nearest %s gate of %s is %.0f um away" $domain [$inst getName] $best_distance]
  }
  [$inst findITerm CLK] connect $best
}

# Each flop takes the reset of its domain from the nearest leaf of that
# reset's tree with room for a load, so that a flop that a change takes into
# use needs no new reset wire and starts at 0. The domain's reset is the root
# behind the buffers that most of its registers share.
proc reset_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} { break }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

if {$reset_by_domain} {
  set domains [dict create]
  set roots [dict create]
  set counts [dict create]
  set registers {}
  foreach inst [$block getInsts] {
    set reset [$inst findITerm RESET_B]
    set clock [$inst findITerm CLK]
    if {$reset eq "NULL" || $clock eq "NULL" || [string match spare_* [$inst getName]]} { continue }
    set net [$reset getNet]
    set clock_net [$clock getNet]
    if {$net eq "NULL" || $clock_net eq "NULL"} { continue }
    if {![dict exists $domains $clock_net]} { dict set domains $clock_net [clock_source $clock_net] }
    if {![dict exists $roots $net]} { dict set roots $net [reset_root $net] }
    set domain [dict get $domains $clock_net]
    set root [dict get $roots $net]
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $tie_high} { continue }
    dict incr counts "$domain [$root getName]"
    set box [$inst getBBox]
    lappend registers [list $domain [$root getName] $net [um [$box xMin]] [um [$box yMin]]]
  }
  foreach flop $flops {
    lassign $flop inst x y domain
    set main ""
    set most 0
    dict for {key count} $counts {
      lassign $key root_domain root
      if {$root_domain eq $domain && $count > $most} {
        set main $root
        set most $count
      }
    }
    if {$main eq ""} { error "spares: no reset of $domain registers for [$inst getName]" }
    set best ""
    set best_distance 1e9
    foreach register $registers {
      lassign $register register_domain root net register_x register_y
      if {$register_domain ne $domain || $root ne $main || [llength [$net getITerms]] > 8} { continue }
      set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} { error "spares: no leaf of $main with room for [$inst getName]" }
    [$inst findITerm RESET_B] connect $best
  }
}
puts [format "spares: %d clusters of %s and %s, flops on %d gated branches" \
  [llength $places] [join $spare_cells ", "] $spare_flop [llength $branches]]
