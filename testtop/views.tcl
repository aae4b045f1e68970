source [file join [file dirname [info script]] common.tcl]
source $layout_dir/plan/plan.tcl

open_top 5_route
set views $layout_dir/views
file mkdir $views

write_def $views/$plan_design.def
write_verilog $views/$plan_design.v

# parasitics, typical extraction with the hand-off's capacitance scale at the slow and fast corners
proc spef_file {corner} {
  global views plan_design
  return $views/${plan_design}_$corner.spef
}
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef [spef_file typ]
set input [open [spef_file typ] r]
set text [read $input]
close $input
if {![regexp -indices {\*C_UNIT 1 PF} $text unit]} {
  error "[spef_file typ] has no capacitance unit of 1 PF to scale"
}
dict for {corner parts} $handoff_corners {
  set scale [lindex $parts 2]
  if {$scale == 1} continue
  set output [open [spef_file $corner] w]
  puts -nonewline $output [string replace $text {*}$unit "*C_UNIT $scale PF"]
  close $output
}

report_wire_length -net * -detailed_route -file $layout_dir/reports/wire_length.txt
