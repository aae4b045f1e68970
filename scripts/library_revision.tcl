set libraries $::env(REVISION_LIBERTY)
set netlist $::env(REVISION_NETLIST)
set spef_file $::env(REVISION_SPEF)
set sdc_files $::env(REVISION_SDC)
set mode $::env(REVISION_MODE)
set corner $::env(REVISION_CORNER)
set role $::env(REVISION_ROLE)
set root $::env(REVISION_ROOT)
set result_file $::env(REVISION_RESULT)
set design revelstoke_each

set output [open $result_file.tmp w]
proc emit {args} { puts $::output [join $args \t] }
proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }

# the cell library first, then the srams, each with the revision in its header
foreach library $libraries {
  set input [open $library r]
  set header [read $input 4000]
  close $input
  set revision -
  regexp {revision\s*:\s*"\$Revision:\s*([^ $]+)\s*\$"} $header -> revision
  emit library $library $revision
  read_liberty $library
}

read_verilog $netlist
link_design $design
read_spef $spef_file

# The sign-off's helper leaves the macros out of the tree's mean arrival, and
# asks the layout database for them. The timer has none, so answer it with
# the sram masters, or their clock pins would move every port budget.
namespace eval ::revision { variable macros $::env(REVISION_MACROS) }
proc ::revision::master {name method} {
  switch $method { isBlock { return 1 } getName { return $name } }
  error "no $method on a macro"
}
proc ::revision::library {method} {
  lmap name $::revision::macros { interp alias {} ::revision::master_$name {} ::revision::master $name }
}
proc ::revision::database {method} { return ::revision::library }
if {[info commands ::ord::get_db] eq ""} {
  namespace eval ::ord { proc get_db {} { return ::revision::database } }
}

# constraints as the sign-off applies them: the port budgets count from the
# built tree, so the parasitics are read ahead of them
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
set here [pwd]
cd $root
foreach sdc $sdc_files {
  emit sdc $sdc
  uplevel #0 [list source $sdc]
}
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} { set_propagated_clock $clock }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# A load set after the first arrival reaches a net only when its parasitics
# are read again, as the sign-off does.
read_spef $spef_file
set_cmd_units -time ns -capacitance fF -resistance kohm
write_sdc -no_timestamp -digits 6 [file rootname $result_file].sdc

# worst of every path and the worst path of each endpoint
foreach side {max min} {
  emit worst $side [ns [sta::worst_slack_cmd $side]]
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    emit slack $side [$end check_role] [[$end pin] is_top_level_port] [ns [$end slack]] \
      [get_full_name [$end pin]] [get_full_name [get_property $end startpoint]]
  }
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

# every port but the clocks belongs to an interface
set listed {}
foreach {interface direction patterns} $interfaces {
  set ports [get_ports -quiet $patterns]
  if {![llength $ports]} { error "no port matches $patterns" }
  foreach port $ports {
    dict set listed [get_full_name $port] 1
    emit port $interface $direction [get_full_name $port]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set listed [get_full_name $source] 1 }
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {![dict exists $listed [get_full_name $port]]} { error "port [get_full_name $port] belongs to no interface" }
}

# worst path from or to the ports of each interface, over every path group
foreach {interface direction patterns} $interfaces {
  set key [expr {$direction eq "in" ? "-from" : "-to"}]
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths $key [get_ports $patterns] -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      if {$worst ne "" && [$end slack] >= $worst} continue
      set worst [$end slack]
      set row [list [ns $worst] [$end check_role] [get_full_name [get_property $end startpoint]] [get_full_name [$end pin]]]
    }
    if {$worst eq ""} { set row [list none - - -] }
    emit interface $interface $direction $side {*}$row
  }
}

emit end
close $output
file rename -force $result_file.tmp $result_file
puts "revision: $mode $corner [lindex $libraries 0] done"
