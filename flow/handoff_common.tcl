source [file join [file dirname [info script]] common.tcl]

# kit views and extraction scale of each hand-off corner
# The platform's rules hold one nominal model, so the slow and fast corners
# scale its capacitance by the spread that sign-off applies to them.
set handoff_corners {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p20V_25C 1}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}

proc read_corner_libraries {names} {
  global handoff_corners kit_dir sram_cells
  define_corners {*}$names
  foreach corner $names {
    if {![dict exists $handoff_corners $corner]} {
      error "unknown corner $corner"
    }
    lassign [dict get $handoff_corners $corner] cell_corner sram_corner
    read_liberty -corner $corner $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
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
