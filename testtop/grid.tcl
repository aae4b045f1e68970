source [file join [file dirname [info script]] common.tcl]
source $layout_dir/plan/plan.tcl

open_top 2_pins
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supply nets on every copy's pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# trunks, stubs into the opened strips and the cuts between them
set wires [dict create]
foreach net {VDD VSS} {
  dict set wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
}
set trunk_layer [$tech findLayer $plan_trunk_layer]
set stub_layer [$tech findLayer $plan_stub_layer]
foreach trunk $plan_trunks {
  lassign $trunk net side x0 y0 x1 y1
  odb::dbSBox_create [dict get $wires $net] $trunk_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}
foreach stub $plan_stubs {
  lassign $stub copy net side x0 y0 x1 y1
  odb::dbSBox_create [dict get $wires $net] $stub_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}
set via [$tech findVia $plan_trunk_via]
foreach cut $plan_vias {
  lassign $cut net x y
  odb::dbSBox_create [dict get $wires $net] $via [dbu $x] [dbu $y] STRIPE
}

# top supply pins at the ends of the trunks
foreach pin $plan_supply_pins {
  lassign $pin net x0 y0 x1 y1
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setIoType INOUT
    $bterm setSigType [[$block findNet $net] getSigType]
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $trunk_layer [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  $bpin setPlacementStatus FIRM
}

# the tool's own connectivity check of each net
set report [open $layout_dir/reports/grid.txt w]
foreach net {VDD VSS} {
  tee -variable text [list check_power_grid -net $net -error_file $layout_dir/reports/grid_$net.rpt]
  if {![regexp {PSM-0040\] ([^\n]*)} $text -> result]} {
    error "check_power_grid gave no result for $net"
  }
  puts $report "$net: check_power_grid: $result"
}

# Each stub must stay clear of its copy's obstruction and end on a pin shape
# of its net, so that the grid joins the copy only where the strips are open.
foreach copy $plan_copies {
  set inst [$block findInst [lindex $copy 0]]
  set obstructions {}
  foreach obstruction [[$inst getMaster] getObstructions] {
    if {[$obstruction getTechLayer] eq $stub_layer} { lappend obstructions [placed_box $inst $obstruction] }
  }
  if {![llength $obstructions]} {
    error "[$inst getName]: the abstract has no obstruction on $plan_stub_layer"
  }
  foreach net {VDD VSS} {
    set shapes {}
    foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $stub_layer} { lappend shapes [placed_box $inst $box] }
      }
    }
    set joined [dict create west 0 east 0]
    foreach stub $plan_stubs {
      lassign $stub name stub_net side x0 y0 x1 y1
      if {$name ne [$inst getName] || $stub_net ne $net} { continue }
      set box [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
      foreach obstruction $obstructions {
        if {[overlap_area $box $obstruction] > 0} {
          error "[$inst getName]: the $side stub of $net at y $y0 to $y1 runs into the abstract's obstruction on $plan_stub_layer"
        }
      }
      set ends 0
      foreach shape $shapes {
        if {[overlap_area $box $shape] > 0} { incr ends }
      }
      if {$ends != 1} {
        error "[$inst getName]: the $side stub of $net at y $y0 to $y1 meets $ends pin shapes"
      }
      dict incr joined $side
    }
    set line [format "%s %s: %d pin shapes, %d joined at the west end and %d at the east end" \
      [$inst getName] $net [llength $shapes] [dict get $joined west] [dict get $joined east]]
    if {[dict get $joined west] != [llength $shapes] || [dict get $joined east] != [llength $shapes]} {
      error "grid: $line"
    }
    puts $report $line
    puts "grid: $line"
  }
}

close $report

save_stage 3_grid
