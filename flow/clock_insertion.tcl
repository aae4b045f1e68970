source [file join [file dirname [info script]] handoff_common.tcl]

if {![info exists view_name]} { set view_name $design }
set handoff_dir $::env(HANDOFF_DIR)
set table_file [file join $handoff_dir clock_insertion.rst]
set corner_names {slow typ fast}
set clocks {clk_core clk_fab}

read_corner_libraries $corner_names
read_db $layout_dir/12_final.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner $corner_names {
  read_spef -corner $corner [file join $handoff_dir ${view_name}_$corner.spef]
}

# every sink of each clock at each corner
set rows {}
foreach clock $clocks {
  set sinks [clock_sinks $clock]
  set flops [lmap pin [flop_clock_pins $clock] { get_full_name $pin }]
  set srams 0
  foreach pin $sinks {
    if {[get_property [get_cells -of_objects $pin] ref_name] in $sram_cells} { incr srams }
  }
  foreach corner $corner_names {
    set times {}
    foreach pin $sinks {
      dict set times [get_full_name $pin] [sink_insertion $pin $clock $corner]
    }
    set ranked [lsort -real -stride 2 -index 1 $times]
    lassign [lrange $ranked 0 1] earliest_pin earliest
    lassign [lrange $ranked end-1 end] latest_pin latest
    set total 0.0
    foreach pin $flops { set total [expr {$total + [dict get $times $pin]}] }
    set mean [expr {$total / [llength $flops]}]
    puts [format "insertion: %s %s %d sinks, %d flops, %d srams, earliest %.3f ns at %s, latest %.3f ns at %s, mean %.3f ns" \
      $clock $corner [llength $sinks] [llength $flops] $srams $earliest $earliest_pin $latest $latest_pin $mean]
    lappend rows [list $clock $corner [llength $sinks] $srams $earliest $latest $mean]
  }
}

set output [open $table_file w]
puts $output "Clock insertion delays of the routed block, written by flow/clock_insertion.tcl from"
puts $output "12_final.odb and the hand-off SPEF of each corner. Each delay counts from the clock"
puts $output "edge at the input of the driving cell (sg13g2_buf_4) that the constraints set on the clock port, and"
puts $output "is taken midway between the early and late arrival of the rising edge. The sinks are"
puts $output "every register, latch and SRAM clock pin. The mean is over the flops alone, as the"
puts $output "port delays of the hand-off constraints count it."
puts $output ""
puts $output ".. list-table::"
puts $output "   :header-rows: 1"
puts $output ""
set header {Clock Corner Sinks "SRAM clock pins" "Earliest (ns)" "Latest (ns)" "Mean of the flops (ns)"}
set table [list $header]
foreach row $rows {
  lassign $row clock corner sinks srams earliest latest mean
  lappend table [list "``$clock``" $corner $sinks $srams {*}[lmap value [list $earliest $latest $mean] { format %.3f $value }]]
}
foreach cells $table {
  set first 1
  foreach cell $cells {
    puts $output [format "   %s %s" [expr {$first ? "* -" : "  -"}] $cell]
    set first 0
  }
}
puts $output ""
set targets [lmap row $rows { format "%s %.3f ns (%s)" [lindex $row 0] [lindex $row 6] [lindex $row 1] }]
puts $output "The chip's tree must clock the neighbouring registers of each clock one mean insertion"
puts $output "delay after the input of the buffer that drives the block's clock pin:"
puts $output "[join $targets {, }]."
close $output
