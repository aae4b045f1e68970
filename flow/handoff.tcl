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
  set grade_dir $::env(HANDOFF_GRADE_DIR)
  set grade_name $::env(HANDOFF_GRADE_NAME)
  file mkdir $grade_dir
  read_corner_libraries $corner
  read_db $layout_dir/12_final.odb

  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef -corner $corner [spef_file $corner]

  # the model must not count a source latency that the chip top sets itself
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -corner $corner -library_name ${grade_name}_$corner -cell_name $design \
    $grade_dir/${grade_name}_$corner.lib

} else {
  read_db $layout_dir/12_final.odb

  # abstract
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$view_name.lef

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
