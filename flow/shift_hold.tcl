source [file join [file dirname [info script]] common.tcl]

# hold against the shift constraints as well, which time the paths between
# the two clocks that the functional constraints leave out
set ::clock_tree_built 1
open_stage 8_cts $::env(SHIFT_SDC)
file mkdir $layout_dir/reports

estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "shift hold: %s worst %.3f total %.3f before repair" $corner \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
save_stage 9_shift

estimate_parasitics -placement
set file [open $layout_dir/reports/shift_timing.txt w]
foreach {corner side} {slow max fast min slow min fast max} {
  set line [format "%s %s worst %.3f total %.3f" $corner $side \
    [worst_slack -$side -corner $corner] [total_negative_slack -$side -corner $corner]]
  puts "shift: $line"
  puts $file $line
}
close $file
