source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_timing
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $layout_dir/reports

# the database keeps brackets escaped in names
proc stored {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc find_inst {name} {
  set inst [$::block findInst [stored $name]]
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet [stored $name]]
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

# held nets and cells (the scan enable tree) are freed while their pins change
set held {}
set held_cells {}
proc free_net {net} {
  if {$net ne "NULL" && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend ::held $net
  }
}

proc find_iterm {inst pin} {
  set cell [find_inst $inst]
  if {[$cell isDoNotTouch]} {
    $cell setDoNotTouch 0
    lappend ::held_cells $cell
  }
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $inst/$pin" }
  return $iterm
}

remove_fillers
set start_cells [$block getInsts]

# the patch, in the order the netlist script wrote it
set touched [dict create]
set added {}
set removed 0
set file [open $::env(ECO_CHANGES)]
while {[gets $file line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      odb::dbNet_create $block [stored [lindex $words 1]]
    }
    cell {
      lassign $words - name master_name x y
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "eco: no master $master_name" }
      set inst [odb::dbInst_create $block $master [stored $name]]
      set width [$master getWidth]
      set height [$master getHeight]
      set dbu [$block getDbUnitsPerMicron]
      $inst setLocation [expr {round($x * $dbu - $width / 2)}] [expr {round($y * $dbu - $height / 2)}]
      $inst setPlacementStatus PLACED
      lappend added $inst
    }
    disconnect {
      set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
      set net [$iterm getNet]
      free_net $net
      if {$net ne "NULL"} { dict set touched [$net getName] 1 }
      $iterm disconnect
    }
    connect {
      set net [find_net [lindex $words 3]]
      free_net $net
      [find_iterm [lindex $words 1] [lindex $words 2]] connect $net
      dict set touched [$net getName] 1
    }
    port {
      set bterm [$block findBTerm [lindex $words 1]]
      set old [$bterm getNet]
      if {$old ne "NULL"} { dict set touched [$old getName] 1 }
      $bterm disconnect
      set net [find_net [lindex $words 2]]
      $bterm connect $net
      dict set touched [$net getName] 1
    }
    remove {
      set inst [find_inst [lindex $words 1]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
    default {
      error "eco: cannot read '$line'"
    }
  }
}
close $file
foreach net $held { $net setDoNotTouch 1 }
foreach cell $held_cells { $cell setDoNotTouch 1 }
puts "eco: [llength $added] cells added, $removed removed, [dict size $touched] nets touched"

# nets left without pins go
set emptied 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr emptied
  }
}
puts "eco: $emptied empty nets removed"
global_connect

# only the new cells move into free sites
place_only $added
dict for {name net} [cell_nets $added] { dict set touched $name 1 }

# the touched nets are routed again
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set nets [dict create]
dict for {name value} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} { dict set nets $name $net }
}
puts "eco: [dict size $nets] nets routed again"
route_again $nets $layout_dir/reports/eco_route_violations.rpt \
  -congestion_report_file $layout_dir/reports/congestion_eco.rpt
check_antennas -report_file $layout_dir/reports/antenna_eco.rpt

set file [open $layout_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file [string map {\\ {}} $name] }
close $file

write_db $layout_dir/eco_routed.odb
write_def $layout_dir/eco_routed.def
