set flow_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings_file $::env(FLOW_SETTINGS) {
    source $settings_file
  }
} else {
  source [file join $flow_dir settings.tcl]
}

set layout_dir $::env(LAYOUT_DIR)
set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform_dir $::env(PLATFORM_DIR)
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

proc read_libraries {} {
  global kit_dir sram_cells
  define_corners slow fast
  read_liberty -corner slow $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach cell $sram_cells {
    read_liberty -corner slow $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
    read_liberty -corner fast $kit_dir/sg13g2_sram/lib/${cell}_fast_1p32V_m55C.lib
  }
}

# the platform's technology LEF is read in place of the kit's, because
# sign-off cannot read back a DEF that names the kit's via rules (viaTop1Array)
proc read_layers {} {
  global kit_dir platform_dir sram_cells
  read_lef $platform_dir/lef/sg13g2_tech.lef
  read_lef $platform_dir/lef/sg13g2_stdcell.lef
  foreach cell $sram_cells {
    read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
  }
}

# stages behind the clock tree set ::clock_tree_built first, so that the
# port budgets of the constraints count from the built tree
proc read_timing {{sdc ""}} {
  global platform_dir signal_layers clock_layers
  if {$sdc eq ""} { set sdc $::env(FLOW_SDC) }
  read_sdc $sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc open_stage {name {sdc ""}} {
  global layout_dir
  read_libraries
  read_db $layout_dir/$name.odb
  read_timing $sdc
}

proc save_stage {name} {
  global layout_dir
  write_db $layout_dir/$name.odb
  write_def $layout_dir/$name.def
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the database keeps the netlist's escapes in names (u_lane\[0\].u_lane)
proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

# worst paths and slack summary of a stage, prefix names the report files
proc report_stage_timing {prefix} {
  global layout_dir
  report_checks -corner slow -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded > $layout_dir/reports/${prefix}setup_slow.rpt
  report_checks -corner fast -path_delay min -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -format full_clock_expanded > $layout_dir/reports/${prefix}hold_fast.rpt
  set file [open $layout_dir/reports/${prefix}timing.txt w]
  foreach {corner side} {slow max fast min slow min fast max} {
    set line [format "%s %s worst %.3f total %.3f" $corner $side \
      [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
    puts $line
    puts $file $line
  }
  close $file
  report_design_area
}

# nets whose transition breaks a limit of the constraints or the library
# Case analysis holds the scan ports constant in both modes, which hides the
# transitions of their nets from the timer and from repair, while sign-off
# holds every net to the limits. Both procs free the ports while they work
# and hold them at the functional value again afterwards.
proc slow_transition_nets {} {
  set scan_ports [get_ports {scan_mode scan_en}]
  unset_case_analysis $scan_ports
  with_output_to_variable text { report_check_types -max_slew -violators }
  set_case_analysis 0 $scan_ports
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      set pin [get_pins -quiet $pin_name]
      if {$pin eq ""} { set pin [get_ports -quiet $pin_name] }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} { dict set nets [get_full_name $net] 1 }
    }
  }
  return [dict keys $nets]
}

proc repair_transitions {stage} {
  set before [llength [slow_transition_nets]]
  set area [rsz::design_area]
  set scan_ports [get_ports {scan_mode scan_en}]
  unset_case_analysis $scan_ports
  repair_design -slew_margin $::transition_margin
  set_case_analysis 0 $scan_ports
  puts [format "%s: %d nets over the transition limits before repair, %d after, %+.0f um2 of cells" \
    $stage $before [llength [slow_transition_nets]] [expr {([rsz::design_area] - $area) * 1e12}]]
}

# clock domain: the port behind buffers, inverters and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { break }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { break }
    set net [[lindex $inputs 0] getNet]
  }
  return "unknown"
}

# master of every cell, and the cells added or resized since
proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_cells {masters} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# detailed placement in which only the given cells move
proc place_only {cells} {
  set free [dict create]
  foreach inst $cells { dict set free $inst 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
}

# signal nets of the given cells, by name
proc cell_nets {cells} {
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

# wires of the given nets removed and routed again, inside an incremental
# global route that the caller has started
proc route_again {nets report args} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental {*}$args
  global_connect
  if {[dict size $nets] > 0} {
    detailed_route -output_drc $report -droute_end_iter $::droute_iterations -verbose 1
  }
}
