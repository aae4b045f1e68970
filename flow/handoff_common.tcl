source [file join [file dirname [info script]] common.tcl]

# kit views and extraction scale of each hand-off corner
# The platform's rules hold one nominal model, so the slow and fast corners
# scale its capacitance by the spread that sign-off applies to them.
set handoff_corners {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p20V_25C 1}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

# The sign-off times every layout on the platform's copy of the cell library
# (revision 0.1.3), where the flow reads the kit's (0.1.4). The timing models,
# the hand-off constraints and their checks read the sign-off's copy. Both
# read the kit's SRAM views, whose figures the sign-off's copies share.
proc read_corner_libraries {names {revision kit}} {
  global handoff_corners kit_dir platform_dir sram_cells
  if {$revision eq "signoff"} {
    set cell_dir $platform_dir/lib
  } elseif {$revision eq "kit"} {
    set cell_dir $kit_dir/sg13g2_stdcell/lib
  } else {
    error "unknown library revision $revision"
  }
  define_corners {*}$names
  foreach corner $names {
    if {![dict exists $handoff_corners $corner]} {
      error "unknown corner $corner"
    }
    lassign [dict get $handoff_corners $corner] cell_corner sram_corner
    read_liberty -corner $corner $cell_dir/sg13g2_stdcell_$cell_corner.lib
    foreach cell $sram_cells {
      read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${cell}_$sram_corner.lib
    }
  }
}

# register and sram clock pins of a clock, clock gates aside
proc clock_sinks {clock} {
  global clock_gate
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ne $clock_gate} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# The insertion delay of a sink is taken midway between its early and late
# rising arrival, where the symmetric derates of the constraints cancel.
proc sink_insertion {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# rising-edge flops of a clock, srams, latches and clock gates aside
proc flop_clock_pins {clock} {
  global sram_cells clock_gate
  set pins {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master ni $sram_cells && $master ne $clock_gate} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    error "$clock reaches no flop"
  }
  return $pins
}

# the port budgets count from the mean insertion delay of the flops
proc mean_insertion {clock corner} {
  set total 0.0
  set pins [flop_clock_pins $clock]
  foreach pin $pins {
    set total [expr {$total + [sink_insertion $pin $clock $corner]}]
  }
  return [expr {$total / [llength $pins]}]
}

# ports whose paths the constraints bound by set_max_delay, which no arc of a
# timing model can carry because the arc holds the clock insertion
proc bounded_ports {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in $sources} { continue }
    set key [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach end [find_timing_paths $key $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
      if {[$end is_path_delay]} {
        lappend ports [get_full_name $port]
        break
      }
    }
  }
  return $ports
}

# a wrapper netlist whose ports run straight to the pins of the block, so
# that the block's own constraints can time its timing model
proc write_wrapper {netlist design wrapper} {
  set input [open $netlist r]
  set header ""
  set declarations {}
  while {[gets $input line] >= 0} {
    if {![string match {*);*} $header]} {
      append header $line " "
    } elseif {[regexp {^\s*(input|output|inout)\s} $line]} {
      lappend declarations [string trim $line]
    } elseif {[string trim $line] ne ""} {
      break
    }
  }
  close $input
  if {![regexp "^module $design \\((\[^)\]*)\\);" $header -> port_list] || ![llength $declarations]} {
    error "no port list of $design in $netlist"
  }
  set ports [lmap port [split $port_list ,] { string trim $port }]
  set output [open $wrapper w]
  puts $output "module ${design}_wrapper ([join $ports {, }]);"
  foreach declaration $declarations { puts $output "  $declaration" }
  puts $output "  $design block ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
  puts $output "endmodule"
  close $output
}
