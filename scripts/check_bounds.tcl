# Times the pins that the hand-off timing models leave out, on the block's
# netlist and SPEF, once for every copy of the block in the chip. Set these
# variables before sourcing this file, or name a file that sets them in
# BOUNDS_SETTINGS:
#   bounds_libraries    Liberty files of the corner, cells and SRAMs
#   bounds_netlist      the hand-off netlist
#   bounds_spef         the hand-off SPEF of the corner
#   bounds_constraints  bounds_<corner>.sdc of the grade
#   bounds_copies       copy name, then a list of pin and transition (ns), for
#                       each copy: {u_copy0 {rst_core_n 0.21 rst_fab_n 0.18 ...} ...}
#   bounds_report       the report to write
if {[info exists ::env(BOUNDS_SETTINGS)]} {
  source $::env(BOUNDS_SETTINGS)
}
foreach name {bounds_libraries bounds_netlist bounds_spef bounds_constraints bounds_copies bounds_report} {
  if {![info exists $name]} {
    error "check_bounds: $name is not set"
  }
}
if {![info exists bounds_design]} { set bounds_design revelstoke_each }

# the bounded pins, as the constraint file lists them
set input [open $bounds_constraints r]
set text [read $input]
close $input
if {![regexp {(?n)^# pins that the timing models leave out: (.*)$} $text -> bounded]} {
  error "check_bounds: $bounds_constraints lists no bounded pin"
}

foreach library $bounds_libraries { read_liberty $library }
read_verilog $bounds_netlist
link_design $bounds_design
read_spef $bounds_spef
set ::clock_tree_built 1
read_sdc $bounds_constraints
set_operating_conditions -analysis_type on_chip_variation

set report [open $bounds_report w]
puts $report [join {copy pin transition slack endpoint clock} \t]
set failed 0
foreach {copy transitions} $bounds_copies {
  foreach pin $bounded {
    if {![dict exists $transitions $pin]} {
      error "check_bounds: copy $copy gives no transition for $pin"
    }
    set_input_transition [dict get $transitions $pin] [get_ports $pin]
  }
  foreach pin $bounded {
    set worst ""
    foreach end [find_timing_paths -from [get_ports $pin] -path_delay max -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_path_delay]} {
        error "check_bounds: the worst path from $pin is not bounded in $bounds_constraints"
      }
      set slack [get_property $end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set endpoint [get_full_name [get_property $end endpoint]]
        set clock [get_name [get_property $end endpoint_clock]]
      }
    }
    if {$worst eq ""} {
      error "check_bounds: no bounded path from $pin"
    }
    puts $report [join [list $copy $pin [dict get $transitions $pin] [format %.4f $worst] $endpoint $clock] \t]
    set verdict [expr {$worst < 0 ? "FAIL" : "met"}]
    if {$worst < 0} { incr failed }
    puts [format "check_bounds: %s %s %s, %.4f ns at %s" $verdict $copy $pin $worst $endpoint]
  }
}
close $report
if {$failed} {
  error "check_bounds: $failed bounds missed"
}
puts "check_bounds: every bound met"
