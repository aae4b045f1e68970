source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
read_timing
set block [ord::get_db_block]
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

# spare cells and tie nets are held; they are freed while their pins change
set held {}
proc free {object} {
  if {$object ne "NULL" && [$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::held $object
  }
}

proc find_iterm {inst pin} {
  set cell [find_inst $inst]
  free $cell
  set iterm [$cell findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $inst/$pin" }
  return $iterm
}

set cells_before [llength [$block getInsts]]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}

# the connections, in the order the patch script wrote them
set touched [dict create]
set file [open $::env(ECO_CHANGES)]
while {[gets $file line] >= 0} {
  set words [split $line " "]
  switch [lindex $words 0] {
    net {
      odb::dbNet_create $block [stored [lindex $words 1]]
      dict set touched [lindex $words 1] 1
    }
    disconnect {
      set iterm [find_iterm [lindex $words 1] [lindex $words 2]]
      set net [$iterm getNet]
      free $net
      if {$net ne "NULL"} { dict set touched [plain_name $net] 1 }
      $iterm disconnect
    }
    connect {
      set net [find_net [lindex $words 3]]
      free $net
      [find_iterm [lindex $words 1] [lindex $words 2]] connect $net
      dict set touched [lindex $words 3] 1
    }
    default {
      error "eco: cannot read '$line'"
    }
  }
}
close $file
foreach object $held { $object setDoNotTouch 1 }

# a metal-only change keeps every cell, its master, place and orientation
if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the cell count changed from $cells_before to [llength [$block getInsts]]"
}
foreach inst [$block getInsts] {
  set before [dict get $places [$inst getName]]
  if {$before ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    error "eco: [$inst getName] moved or changed"
  }
}
puts "eco: [dict size $touched] nets touched, no cell added, moved or resized"

# the touched nets are routed again
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set nets [dict create]
dict for {name value} $touched {
  set net [$block findNet [stored $name]]
  if {$net ne "NULL"} { dict set nets $name $net }
}
route_again $nets $layout_dir/reports/eco_route_violations.rpt \
  -congestion_report_file $layout_dir/reports/congestion_eco.rpt
check_antennas -report_file $layout_dir/reports/antenna_eco.rpt

set file [open $layout_dir/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
save_stage 12_final
write_verilog -remove_cells [concat $fill_cells $antenna_cell] $layout_dir/final.v

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
report_stage_timing eco_
set slow_nets [slow_transition_nets]
puts "eco: [llength $slow_nets] nets over the transition limits"
