source [file join [file dirname [file normalize [info script]]] .. flow handoff_common.tcl]
source [file join [file dirname [file normalize [info script]]] .. scripts worst_paths.tcl]
source $layout_dir/plan/plan.tcl

set view $::env(TIMING_VIEW)
set corner $::env(TIMING_CORNER)
set result $::env(TIMING_RESULT)
file mkdir [file dirname $result]

# the block as the grade's timing model, or as its netlist with each copy's parasitics
read_corner_libraries $corner signoff
if {$view eq "models"} {
  read_liberty -corner $corner $::env(TIMING_MODEL)
  read_verilog $layout_dir/views/$plan_design.v
  link_design $plan_design
} elseif {$view eq "flat"} {
  read_verilog $layout_dir/views/$plan_design.v
  read_verilog $::env(TIMING_NETLIST)
  link_design $plan_design
} else {
  error "unknown view $view"
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef -corner $corner $layout_dir/views/${plan_design}_$corner.spef
if {$view eq "flat"} {
  foreach copy $plan_copies {
    read_spef -corner $corner -path [lindex $copy 0] $::env(TIMING_SPEF)
  }
}

# Every driver must carry parasitics except the block's spare cells, whose
# outputs are left open.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  error "no count of unannotated drivers"
}
set open_drivers [regexp -all -line {^\s*\S+/spare_\S+$} $text]
if {$count != $open_drivers} {
  error "[expr {$count - $open_drivers}] drivers without parasitics, not counting $open_drivers spare cells"
}
puts "timing: $view $corner, parasitics on every driver but $open_drivers of spare cells"

# nets of the plan, top ports and nets from copy to copy
set input [open $layout_dir/plan/nets.tsv]
gets $input header
if {$header ne [join {net kind copy pin direction copy_edge route copy_x copy_y far far_edge far_x far_y length_um} \t]} {
  error "unread header of nets.tsv: $header"
}
set nets {}
while {[gets $input line] >= 0} {
  lappend nets [split $line \t]
}
close $input

# worst path of each check from an input, to an output, or through a net
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set output [open $result.tmp w]
puts $output [join {kind name pin direction check slack bounded far clock} \t]
set count 0
foreach net $nets {
  lassign $net name kind copy pin direction
  if {$kind eq "port"} {
    if {$name in $clock_ports} { continue }
    set rows [worst_paths [expr {$direction eq "input" ? "-from" : "-to"}] [get_ports $name]]
    set at $copy/$pin
  } else {
    set at [lindex $net 9]
    set rows [worst_paths -through [get_pins $at]]
  }
  foreach row $rows {
    puts $output [join [concat [list $kind $name $at $direction] $row] \t]
    incr count
  }
}
close $output

# Transitions at the copy pins. The timer gives a hierarchical pin the
# transition of its net's driver, so the flat view reads each input at the
# cells behind it in the copy, and each output at the cell that drives it.
set transitions [file rootname $result]_transitions.tsv
set output [open $transitions.tmp w]
puts $output [join {pin direction transition_max transition_min} \t]
foreach copy $plan_copies {
  set inst [lindex $copy 0]
  foreach pin [get_pins $inst/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$view eq "models"} {
      set ends [list $pin]
    } else {
      set ends {}
      foreach end [get_pins -of_objects [get_nets $name]] {
        if {[get_property $end is_hierarchical]} { continue }
        if {[get_property $end direction] eq ($direction eq "input" ? "input" : "output")} { lappend ends $end }
      }
      if {![llength $ends]} { error "no cell behind $name" }
    }
    set high 0.0
    set low ""
    foreach end $ends {
      set high [expr {max($high, [get_property $end slew_max_rise], [get_property $end slew_max_fall])}]
      foreach value [list [get_property $end slew_min_rise] [get_property $end slew_min_fall]] {
        if {$low eq "" || $value < $low} { set low $value }
      }
    }
    puts $output [join [list $name $direction [format %.4f $high] [format %.4f $low]] \t]
  }
}
close $output
file rename -force $transitions.tmp $transitions
file rename -force $result.tmp $result
puts "timing: $view $::env(TIMING_MODE) $corner, $count rows in $result"
