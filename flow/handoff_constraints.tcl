source [file join [file dirname [info script]] handoff_common.tcl]

if {![info exists view_name]} { set view_name $design }
set handoff_dir $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set source_sdc $::env(HANDOFF_SOURCE)
set period_sdc $::env(HANDOFF_PERIOD)
set grade_dir $::env(HANDOFF_GRADE_DIR)
set output_sdc [file join $grade_dir ${mode}_$corner.sdc]
file mkdir $grade_dir

read_corner_libraries $corner signoff
read_db $layout_dir/12_final.odb
set spef_file [file join $handoff_dir ${view_name}_$corner.spef]
read_spef -corner $corner $spef_file
set ::clock_tree_built 1

# commands the hand-off carries, and the queries that name their objects
set sdc_commands {
  create_clock create_generated_clock set_clock_groups set_clock_latency set_clock_uncertainty
  set_clock_transition set_clock_sense set_propagated_clock set_timing_derate set_case_analysis
  set_logic_zero set_logic_one set_logic_dc set_driving_cell set_drive set_input_transition set_load
  set_fanout_load set_port_fanout_number set_input_delay set_output_delay set_max_delay set_min_delay
  set_false_path set_multicycle_path group_path set_disable_timing set_max_transition
  set_max_capacitance set_min_capacitance set_max_fanout set_max_area set_data_check
  set_clock_gating_check set_min_pulse_width set_ideal_network set_ideal_latency set_ideal_transition
  set_max_time_borrow set_operating_conditions set_wire_load_model set_wire_load_mode set_units
}
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs
  all_inputs all_outputs all_clocks all_registers current_design
}
set quiet_commands {set source proc puts unset incr lappend append global namespace package expr}
set handle {_[0-9a-f]+_p_[A-Za-z]+}

# Every constraint that the source runs at its own top level is recorded with
# its words substituted, so that variables and expressions come out as plain
# numbers. Object lists are written back as the query that made them.
set recorded {}
set query_text {}
set depth 0

proc on_constraint {command op} {
  global depth recorded
  if {$depth == 0 && [uplevel 1 {info level}] == 0} {
    lappend recorded $command
  }
  incr depth
}

proc after_constraint {command code result op} {
  incr ::depth -1
}

proc after_query {command code result op} {
  global depth query_text handle
  if {$depth == 0 && $code == 0 && $result ne "" && ![regexp $handle $command]} {
    dict set query_text $result "\[$command\]"
  }
}

foreach command $sdc_commands {
  if {[info commands $command] ne ""} {
    trace add execution $command enter on_constraint
    trace add execution $command leave after_constraint
  }
}
foreach command $queries {
  trace add execution $command leave after_query
}

# objects and delays of one recorded constraint
proc resolve {command} {
  global query_text handle
  set words [list [list word [lindex $command 0]]]
  set reference {}
  set rest [lrange $command 1 end]
  for {set index 0} {$index < [llength $rest]} {incr index} {
    set word [lindex $rest $index]
    if {$word eq "-reference_pin"} {
      incr index
      set reference [lindex $rest $index]
    } elseif {[regexp $handle $word]} {
      if {![dict exists $query_text $word]} {
        error "no query gives the objects of '$command'"
      }
      lappend words [list query [dict get $query_text $word]]
    } elseif {[dict exists $query_text $word] && [string match {\[current_design*} [dict get $query_text $word]]} {
      lappend words [list query [dict get $query_text $word]]
    } else {
      lappend words [list word $word]
    }
  }
  return [list $words $reference]
}

# source commands with the comments and blank lines ahead of them
set input [open $source_sdc r]
set entries {}
set comments {}
set gap 0
set pending ""
foreach line [split [read $input] "\n"] {
  if {$pending eq ""} {
    if {[string trim $line] eq ""} {
      set gap 1
      continue
    }
    if {[string index [string trimleft $line] 0] eq "#"} {
      lappend comments [string trim $line]
      continue
    }
  }
  append pending $line "\n"
  if {[info complete $pending]} {
    lappend entries [list $gap $comments $pending]
    set comments {}
    set gap 0
    set pending ""
  }
}
close $input
if {$pending ne ""} {
  error "$source_sdc ends inside a command"
}

# The grade's period file only sets variables that the source reads, so it
# runs first and none of its lines is carried.
if {$period_sdc ne ""} {
  uplevel #0 [list source $period_sdc]
}

# run the source
set blocks {}
foreach entry $entries {
  lassign $entry gap comments text
  regexp {^\s*(\S+)} $text -> name
  if {$name ni $sdc_commands && $name ni $quiet_commands} {
    error "$source_sdc: the hand-off cannot carry '[string trim $text]'"
  }
  set recorded {}
  uplevel #0 $text
  if {$name in $sdc_commands && [llength $recorded] != 1} {
    error "$source_sdc: '[string trim $text]' ran [llength $recorded] constraints at the top level"
  }
  set resolved [lmap command $recorded { resolve $command }]
  lappend blocks [list $gap $comments $resolved]
}

# A load set after the first arrival is not seen until the parasitics are
# read again.
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef_file

# mean insertion delay of each clock that a budget counts from
set insertion {}
foreach block $blocks {
  foreach item [lindex $block 2] {
    lassign $item words reference
    if {$reference eq ""} { continue }
    set clock ""
    foreach {kind word} [concat {*}$words] {
      if {$kind eq "word" && $word eq "-clock"} { set clock next } elseif {$clock eq "next"} { set clock $word }
    }
    if {$clock eq "" || $clock eq "next"} {
      error "a port delay counts from [get_full_name $reference] with no clock"
    }
    if {![dict exists $insertion $clock]} {
      dict set insertion $clock [mean_insertion $clock $corner]
    }
    set pin [get_full_name $reference]
    if {![info exists reference_logged($pin)]} {
      set reference_logged($pin) 1
      puts [format "handoff: %s reference pin %s at %.4f ns, mean %.4f ns" $clock $pin \
        [sink_insertion $reference $clock $corner] [dict get $insertion $clock]]
    }
  }
}

# One line of the hand-off. A budget against the mean counts from a clock
# edge that reaches the neighbour one insertion delay late, which delays an
# input's arrival and an output's required time alike.
proc constraint_line {words reference} {
  global insertion
  set name [lindex $words 0 1]
  set parts [list [lindex $words 0]]
  set clock ""
  set period ""
  set waveform 0
  set value_done 0
  set count [llength $words]
  for {set index 1} {$index < $count} {incr index} {
    lassign [lindex $words $index] kind word
    if {$kind eq "query"} {
      lappend parts $word
      continue
    }
    if {$word in {-clock -period -name -lib_cell -pin -from -to -through -library}} {
      lappend parts [list $word]
      incr index
      lassign [lindex $words $index] next_kind next_word
      lappend parts [expr {$next_kind eq "query" ? $next_word : [list $next_word]}]
      if {$word eq "-clock"} { set clock $next_word }
      if {$word eq "-period"} { set period $next_word }
      continue
    }
    if {$word eq "-waveform"} { set waveform 1 }
    if {$reference ne "" && !$value_done && [string is double -strict $word]} {
      set shift [dict get $insertion $clock]
      if {$name eq "set_output_delay"} {
        set shift [expr {-$shift}]
      } elseif {$name ne "set_input_delay"} {
        error "$name counts from a reference pin"
      }
      set word [format %.3f [expr {$word + $shift}]]
      set value_done 1
    }
    lappend parts [list $word]
  }
  if {$reference ne "" && !$value_done} {
    error "no delay value in [join $parts]"
  }
  if {$name eq "create_clock" && !$waveform && $period ne ""} {
    set at [expr {[lindex $words end 0] eq "query" ? "end-1" : "end"}]
    set parts [linsert $parts $at -waveform [list [list 0 [expr {$period / 2.0}]]]]
  }
  return [join [lreplace $parts 0 0 $name]]
}

set output [open $output_sdc w]
set source_name [expr {[info exists ::env(HANDOFF_SOURCE_NAME)] ? $::env(HANDOFF_SOURCE_NAME) : $source_sdc}]
puts $output "# generated by flow/handoff_constraints.tcl from $source_name at the $corner corner"
puts $output "# port delays count from the clock edge at the clock ports, input delays add"
puts $output "# the mean insertion delay of this corner and output delays subtract it:"
puts $output "# [join [lmap {clock value} $insertion { format "%s %.3f ns" $clock $value }] {, }]"
set written 0
set gap_waiting 0
set comments_waiting {}
foreach block $blocks {
  lassign $block gap comments items
  if {$gap} { set gap_waiting 1 }
  lappend comments_waiting {*}$comments
  if {![llength $items]} { continue }
  if {$gap_waiting} { puts $output "" }
  foreach comment $comments_waiting { puts $output $comment }
  foreach item $items {
    puts $output [constraint_line {*}$item]
    incr written
  }
  set gap_waiting 0
  set comments_waiting {}
}
puts $output ""
puts $output "# the port delays hold the block's own tree, which must be timed"
puts $output "set_propagated_clock \[get_clocks [list [lmap clock [all_clocks] { get_name $clock }]]\]"
close $output
puts "handoff: $written constraints in $output_sdc"
