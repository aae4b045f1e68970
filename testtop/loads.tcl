source [file join [file dirname [file normalize [info script]]] .. flow handoff_common.tcl]
source $layout_dir/plan/plan.tcl

set corner $::env(TESTTOP_CORNER)
set grade $::env(TESTTOP_GRADE)
set grade_dir $::env(HANDOFF_GRADE_DIR)
set grade_name $::env(HANDOFF_GRADE_NAME)
if {![dict exists $handoff_corners $corner]} { error "unknown corner $corner" }
lassign [dict get $handoff_corners $corner] cell_corner

read_liberty $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $grade_dir/${grade_name}_$corner.lib
read_verilog $layout_dir/views/$plan_design.v
link_design $plan_design
set ::clock_tree_built 1
read_sdc $::env(TESTTOP_SDC)
set_operating_conditions -analysis_type on_chip_variation

# wire and total capacitance of a pin's net, the larger where the timer gives a range
proc net_load {pin} {
  set net [get_full_name [get_nets -of_objects $pin]]
  with_output_to_variable text [list report_net -digits 6 $net]
  set values {}
  foreach label {Wire Total} {
    if {![regexp "$label capacitance:\\s*(\[0-9.e\]+)(?:-(\[0-9.e\]+))?\n" $text -> low high]} {
      error "no [string tolower $label] capacitance in the report of net $net"
    }
    lappend values [expr {$high eq "" ? $low : max($low, $high)}]
  }
  return $values
}

# every copy pin, first at the buffer alone, then through the top's wires
set pins [get_pins -of_objects [get_cells u_copy*]]
if {[llength $pins] != [llength $plan_copy_pins]} {
  error "the timer sees [llength $pins] copy pins, the plan has [llength $plan_copy_pins]"
}
set bare [dict create]
foreach pin $pins {
  dict set bare [get_full_name $pin] [get_property $pin slew_max]
}
read_spef $layout_dir/views/${plan_design}_$corner.spef
report_parasitic_annotation

set clocks {clk_core clk_fab}
set reports [expr {[info exists ::env(TESTTOP_REPORTS)] ? $::env(TESTTOP_REPORTS) : "$layout_dir/reports"}]
set loads $reports/loads${grade}_$corner.tsv
set file [open $loads.tmp w]
puts $file [join {copy pin kind transition_bare_ns transition_ns transition_min_ns wire_pf total_pf} \t]
foreach pin $pins {
  set name [get_full_name $pin]
  lassign [split $name /] copy port
  set direction [get_property $pin direction]
  if {$direction eq "input"} {
    set kind [expr {$port in $clocks ? "clock" : "data"}]
  } elseif {$direction eq "output"} {
    set kind output
  } else {
    error "pin $name is $direction"
  }
  lassign [net_load $pin] wire total
  set low [expr {min([get_property $pin slew_min_rise], [get_property $pin slew_min_fall])}]
  puts $file [join [list $copy $port $kind [format %.6f [dict get $bare $name]] \
    [format %.6f [get_property $pin slew_max]] [format %.6f $low] [format %.6f $wire] [format %.6f $total]] \t]
}
close $file

# pins over the limits of the models and the library
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
set file [open $reports/limits${grade}_$corner.rpt w]
puts $file $limits
close $file
file rename -force $loads.tmp $loads
puts "loads: [llength $pins] copy pins, [regexp -all {\(VIOLATED\)} $limits] limits broken at $corner"
