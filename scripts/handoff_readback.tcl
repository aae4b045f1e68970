source [file join [file dirname [info script]] .. flow handoff_common.tcl]
source [file join [file dirname [info script]] worst_paths.tcl]

if {![info exists view_name]} { set view_name $design }
set view $::env(READBACK_VIEW)
set corner $::env(READBACK_CORNER)
set sdc $::env(READBACK_SDC)
set handoff_dir $::env(HANDOFF_DIR)
set grade_dir $::env(HANDOFF_GRADE_DIR)
set grade_name $::env(HANDOFF_GRADE_NAME)
set result_file $::env(READBACK_RESULT)

read_corner_libraries $corner signoff

# the routed netlist with its parasitics, or the timing model in a wrapper
# that ties every port of the block straight to a port of the same name
set spef_file $handoff_dir/${view_name}_$corner.spef
if {$view eq "netlist"} {
  read_verilog $handoff_dir/$view_name.v
  link_design $design
  read_spef -corner $corner $spef_file
} elseif {$view eq "model"} {
  read_liberty -corner $corner $grade_dir/${grade_name}_$corner.lib
  set wrapper [file join [file dirname $result_file] ${design}_wrapper.v]
  write_wrapper $handoff_dir/$view_name.v $design $wrapper
  read_verilog $wrapper
  link_design ${design}_wrapper
} else {
  error "unknown view $view"
}

# The block's own constraints count their budgets from the built tree, at
# the parasitics read ahead of them. A load set after the first arrival is
# not seen until the parasitics are read again.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# on-chip variation with pessimism removal, as the sign-off times the block
set_operating_conditions -analysis_type on_chip_variation
if {$view eq "netlist"} {
  read_spef -corner $corner $spef_file
}

set interfaces {
  samples in {smp_*}
  symbols in {sym_ready}
  symbols out {sym_valid sym_data[*] sym_first sym_header sym_last}
  link in {cmd_valid cmd_data[*] rpt_ready}
  link out {cmd_ready rpt_valid rpt_data[*]}
  scan in {scan_mode scan_en scan_in[*]}
  scan out {scan_out[*]}
  resets in {rst_core_n rst_fab_n}
}

# the clock of each port delay, and the register that a budget counts from,
# as the timer holds them
set written [file join [file dirname $result_file] [file rootname [file tail $result_file]].sdc]
write_sdc -no_timestamp $written
set input [open $written r]
set delay_clock {}
set references {}
foreach line [split [read $input] "\n"] {
  if {![regexp {^set_(input|output)_delay\s} $line]} { continue }
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
      || ![regexp {\[get_ports \{([^\}]+)\}\]\s*$} $line -> names]} {
    error "cannot read the port delay '$line' of $written"
  }
  foreach name $names { dict set delay_clock $name $clock }
  if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      error "$clock counts from both [dict get $references $clock] and $pin"
    }
    dict set references $clock $pin
  }
}
close $input

set output [open $result_file w]
dict for {clock pin} $references {
  with_output_to_variable text [list report_arrival -digits 6 [get_pins $pin]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
    error "no rising arrival of $clock at $pin"
  }
  set mean [mean_insertion $clock $corner]
  puts $output [join [list reference $clock $pin $early $late [format %.6f $mean]] \t]
  puts [format "readback: %s counts from %s, %.4f:%.4f ns, mean of the flops %.4f ns" $clock $pin $early $late $mean]
}

# every port but the clocks belongs to an interface
set listed {}
foreach {interface direction patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} {
    error "no port matches $patterns"
  }
  foreach port $ports { dict set listed [get_full_name $port] 1 }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set listed [get_full_name $source] 1 }
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {![dict exists $listed [get_full_name $port]]} {
    error "port [get_full_name $port] belongs to no interface"
  }
}

# worst slack of every path from or to the ports of each interface
foreach {interface direction patterns} $interfaces {
  set ports [get_ports $patterns]
  foreach port $ports {
    puts $output [join [list port $interface $direction [get_full_name $port]] \t]
  }
  set key [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach side {max min} {
    set end [worst_path_end $key $ports $side]
    if {$end eq ""} {
      set row [list none - - - - -]
    } else {
      set start [get_full_name [get_property $end startpoint]]
      set finish [get_full_name [get_property $end endpoint]]
      set port [expr {$direction eq "in" ? $start : $finish}]
      set far [expr {$direction eq "in" ? $finish : $start}]
      set clocks [lmap name [list $port $far] {
        expr {[dict exists $delay_clock $name] ? [dict get $delay_clock $name] : "-"}
      }]
      set row [list [format %.4f [get_property $end slack]] $port $far [$end is_path_delay] {*}$clocks]
    }
    puts $output [join [list slack $interface $direction $side {*}$row] \t]
    puts [format "readback: %-8s %-3s %s %s" $interface $direction $side [join $row]]
  }
}
close $output
