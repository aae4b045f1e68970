source [file join [file dirname [info script]] handoff_common.tcl]

if {![info exists view_name]} { set view_name $design }
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

proc spef_file {corner} {
  global handoff_dir view_name
  return [file join $handoff_dir ${view_name}_$corner.spef]
}

if {[info exists ::env(HANDOFF_CORNER)]} {
  # one corner only, because with several loaded the fast model takes the
  # slow corner's clock-to-output times
  set corner $::env(HANDOFF_CORNER)
  set mode $::env(HANDOFF_MODE)
  set grade_dir $::env(HANDOFF_GRADE_DIR)
  set grade_name $::env(HANDOFF_GRADE_NAME)
  set library_name [expr {$mode eq "func" ? "${grade_name}_$corner" : "${grade_name}_${mode}_$corner"}]
  file mkdir $grade_dir
  read_corner_libraries $corner signoff
  read_db $layout_dir/12_final.odb

  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner $corner [spef_file $corner]

  # the model must not count a source latency that the chip top sets itself
  set_clock_latency -source 0 [all_clocks]

  # A bounded pin gets no arc. The chip times its bound on the netlist with
  # the hand-off's bound constraints instead.
  set bounded [bounded_ports]
  puts "handoff: $mode $corner bounded pins [expr {[llength $bounded] ? $bounded : {none}}]"
  if {[info exists ::env(HANDOFF_BOUNDED)]} {
    set listing [open $::env(HANDOFF_BOUNDED) w]
    puts $listing [join $bounded "\n"]
    close $listing
  }
  foreach port $bounded {
    if {[get_property [get_ports $port] direction] eq "input"} {
      set_false_path -from [get_ports $port]
    } else {
      set_false_path -to [get_ports $port]
    }
  }
  set model_file [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$grade_dir/$library_name.lib"}]
  file mkdir [file dirname $model_file]
  write_timing_model -corner $corner -library_name $library_name -cell_name $design $model_file

} else {
  read_db $layout_dir/12_final.odb

  # abstract
  # the raw abstract, whose supply openings are cut by scripts/lef_supply_openings.py
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)

  # netlist without cells that have no function
  write_verilog -remove_cells [concat $fill_cells $antenna_cell] $handoff_dir/$view_name.v

  # parasitics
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
}
