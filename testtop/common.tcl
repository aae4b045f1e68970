source [file join [file dirname [file normalize [info script]]] .. flow handoff_common.tcl]

set block_lef $::env(TESTTOP_LEF)
file mkdir $layout_dir/reports $layout_dir/logs

# the stdcell LEF only gives the site of initialize_floorplan
proc read_top_views {} {
  global platform_dir block_lef
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  read_lef $block_lef
}

proc open_top {name} {
  global layout_dir
  read_db $layout_dir/$name.odb
}

# centre of a pin's shapes as placed, in microns
proc box_centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc same_place {first second} {
  foreach a $first b $second {
    if {abs($a - $b) > 0.0005} { return 0 }
  }
  return 1
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# a box of a master as an instance of R0 or MY places it, in database units
proc placed_box {inst box} {
  set placed [$inst getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set orientation [$inst getOrient]
  if {$orientation eq "MY"} {
    set width [[$inst getMaster] getWidth]
    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
  } elseif {$orientation ne "R0"} {
    error "[$inst getName] is placed $orientation"
  }
  return [list [expr {[$placed xMin] + $x0}] [expr {[$placed yMin] + [$box yMin]}] \
    [expr {[$placed xMin] + $x1}] [expr {[$placed yMin] + [$box yMax]}]]
}

proc overlap_area {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  set dx [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set dy [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$dx > 0 && $dy > 0 ? wide($dx) * $dy : 0}]
}

# the router's counts, from what a command prints
proc count_in {text pattern what} {
  if {![regexp $pattern $text -> count]} {
    error "no count of $what in the router's output"
  }
  return $count
}

# die, the block's tracks, and the copies fixed where the plan puts them
proc build_floorplan {} {
  global plan_design plan_die plan_tracks plan_copies plan_copy_pins layout_dir
  read_verilog $layout_dir/plan/$plan_design.v
  link_design $plan_design
  set block [ord::get_db_block]

  # The floorplan needs a site, but the top holds no cells, so its rows are
  # dropped again before any step can align tracks to them.
  initialize_floorplan -site CoreSite -die_area $plan_die -core_area $plan_die
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }

  foreach track $plan_tracks {
    lassign $track layer x_offset x_pitch y_offset y_pitch
    make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
  }
  make_tracks TopMetal1
  make_tracks TopMetal2

  foreach copy $plan_copies {
    lassign $copy name orientation x y
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s %s at %.2f %.2f" $name $orientation $x $y]
  }

  # every signal pin of every copy on a net, and where the plan has it
  set planned [dict create]
  foreach pin $plan_copy_pins {
    lassign $pin name pin_name layer x y
    dict set planned $name/$pin_name [list $x $y]
  }
  set count 0
  foreach copy $plan_copies {
    set inst [$block findInst [lindex $copy 0]]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set key [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL"} { error "pin $key has no net" }
      if {![dict exists $planned $key]} { error "pin $key is not in the plan" }
      set centre [box_centre [$iterm getBBox]]
      if {![same_place $centre [dict get $planned $key]]} {
        error "pin $key lies at $centre, the plan has [dict get $planned $key]"
      }
      incr count
    }
  }
  if {$count != [dict size $planned]} {
    error "the copies have $count signal pins, the plan [dict size $planned]"
  }
  puts "floorplan: $count copy pins on nets, each where the plan puts it"
}

# top pins at the plan's centres
proc place_top_pins {} {
  global plan_pins
  set block [ord::get_db_block]
  foreach pin $plan_pins {
    lassign $pin port layer x y width height edge
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height]
    set centre [box_centre [[$block findBTerm $port] getBBox]]
    if {![same_place $centre [list $x $y]]} {
      error "port $port was placed at $centre, the plan has $x $y"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place" }
  }
  puts "pins: [llength $plan_pins] top pins placed"
}

# the router's access to every signal pin of the copies, by its own counts
proc check_pin_access {label report log} {
  set pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} { incr pins }
    }
  }
  set failed [catch {tee -file $log { pin_access }} message]
  set file [open $log]
  set text [read $file]
  close $file
  if {$failed} {
    set errors [lsearch -all -inline -regexp [split $text \n] {^\[ERROR }]
    puts $report "$label: FAIL [join [concat $errors $message] {; }]"
    flush $report
    error "pin access, $label: $message"
  }
  set points [count_in $text {#access points\s*=\s*(\d+)} "access points"]
  set without [count_in $text {#stdCellPinNoAp\s*=\s*(\d+)} "pins without access"]
  set line "$label: $pins pins on nets, $points access points, $without pins without one"
  if {$without > 0 || $points < $pins} {
    puts $report "$label: FAIL $line"
    flush $report
    error "pin access, $line"
  }
  puts $report $line
  puts "pin access: $line"
}
