source [file join [file dirname [info script]] .. flow handoff_common.tcl]
source [file join [file dirname [info script]] worst_paths.tcl]

if {![info exists view_name]} { set view_name $design }
set view $::env(PINS_VIEW)
set corner $::env(PINS_CORNER)
set sdc $::env(PINS_SDC)
set data_transition $::env(PINS_DATA_TRANSITION)
set clock_transition $::env(PINS_CLOCK_TRANSITION)
set handoff_dir $::env(HANDOFF_DIR)
set result_file $::env(PINS_RESULT)
file mkdir [file dirname $result_file]

read_corner_libraries $corner signoff

# the routed netlist with its parasitics, or the timing model in a wrapper
# whose ports run straight to the pins of the block
set spef_file $handoff_dir/${view_name}_$corner.spef
if {$view eq "netlist"} {
  read_verilog $handoff_dir/$view_name.v
  link_design $design
  read_spef -corner $corner $spef_file
} elseif {$view eq "model"} {
  read_liberty -corner $corner $::env(PINS_MODEL)
  set wrapper [file rootname $result_file]_wrapper.v
  write_wrapper $handoff_dir/$view_name.v $design $wrapper
  read_verilog $wrapper
  link_design ${design}_wrapper
} else {
  error "unknown view $view"
}

# The hand-off constraints without their driving cells: the chip's wire sets
# the transition at each pin instead, one value for the data pins and one for
# the clock pins.
set input [open $sdc r]
set text [read $input]
close $input
set undriven [file rootname $result_file].sdc
set output [open $undriven w]
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  puts $output $line
}
close $output
if {$dropped == 0} {
  error "$sdc has no driving cell to replace"
}
set ::clock_tree_built 1
read_sdc $undriven
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set data_ports {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} { lappend data_ports $port }
}
set_input_transition $data_transition $data_ports
set_input_transition $clock_transition [get_ports $clock_ports]
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
if {$view eq "netlist"} {
  read_spef -corner $corner $spef_file
}

# worst path from every input and to every output, in the max and min checks
set output [open $result_file w]
puts $output [join {pin direction check slack bounded far clock} \t]
set count 0
foreach port [concat $data_ports [all_outputs]] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach row [worst_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port] {
    puts $output [join [concat [list $name $direction] $row] \t]
    incr count
  }
}
close $output
puts "pins: $view $corner data $data_transition ns clock $clock_transition ns, $count rows in $result_file"
