source [file join [file dirname [info script]] .. flow common.tcl]

set clock_name $::env(SKEW_CLOCK)
set limit $::env(SKEW_LIMIT)
set report $::env(SKEW_REPORT)

read_libraries
read_db $::env(SKEW_DB)
read_timing
set_propagated_clock [all_clocks]
if {$::env(SKEW_PARASITICS) eq "routed"} {
  extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

# register and sram clock pins, clock gates aside
set sinks {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master ne $clock_gate} { lappend sinks $pin }
}
set sram_pins [lmap pin $sinks {
  expr {[get_property [get_cells -of_objects $pin] ref_name] in $sram_cells ? $pin : [continue]}
}]

# the latency of a sink is taken midway between its early and late rising
# arrival, so the derates of the constraints do not count as skew
proc latency {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp "\\($::clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising arrival of $::clock_name at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set file [open $report w]
set failed 0
foreach corner {slow fast} {
  set times {}
  foreach pin $sinks { lappend times [list [latency $pin $corner] [get_full_name $pin]] }
  set times [lsort -real -index 0 $times]
  lassign [lindex $times 0] earliest earliest_pin
  lassign [lindex $times end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set verdict [expr {$skew <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  set lines [list \
    [format "%s %s corner %s: %d sinks, %d of them sram clock pins" $verdict $clock_name $corner [llength $sinks] [llength $sram_pins]] \
    [format "  earliest %.3f ns at %s" $earliest $earliest_pin] \
    [format "  latest   %.3f ns at %s" $latest $latest_pin] \
    [format "  skew     %.3f ns, limit %.3f ns" $skew $limit]]
  foreach pin $sram_pins {
    lappend lines [format "  sram     %.3f ns at %s" [latency $pin $corner] [get_full_name $pin]]
  }
  foreach line $lines {
    puts $line
    puts $file $line
  }
}
close $file

set srams [llength [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]]
if {[llength $sram_pins] != $srams} {
  puts "FAIL $clock_name reaches [llength $sram_pins] of the $srams sram clock pins"
  exit 1
}
if {$failed} { exit 1 }
