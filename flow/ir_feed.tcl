source [file join [file dirname [info script]] common.tcl]

# the corner of the sign-off power figure, and its supply from the Liberty
set corner typ_1p20V_25C
define_corners typ
set cell_library $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty -corner typ $cell_library
foreach cell $sram_cells {
  read_liberty -corner typ $kit_dir/sg13g2_sram/lib/${cell}_$corner.lib
}
set file [open $cell_library]
set header [read $file 20000]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $header -> supply]} {
  error "no nom_voltage in $cell_library"
}

# Read the routed DEF with the technology LEF, not the stage database. Every
# stage sources setRC.tcl, whose fitted wire values the router keeps in the
# database's layers, and the grid analysis would take them as sheet and via
# resistances (Metal1 ten times the LEF's, the vias a tenth).
read_layers
read_def $layout_dir/final.def
set block [ord::get_db_block]
set report_dir [file dirname $::env(IR_REPORT)]
file mkdir $report_dir

# each instance takes its power on the workload from the sign-off run
set names [dict create]
foreach inst [$block getInsts] {
  dict set names [plain_name $inst] [$inst getName]
}
set file [open $::env(IR_POWER)]
gets $file header
if {[lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w"} {
  error "$::env(IR_POWER) has no instance and total_w columns"
}
set total 0.0
set count 0
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  set name [lindex $fields 0]
  set power [lindex $fields end]
  if {![dict exists $names $name]} {
    error "$::env(IR_POWER) names $name, which the layout lacks"
  }
  set_pdnsim_inst_power -inst [dict get $names $name] -power $power -corner typ
  set total [expr {$total + $power}]
  incr count
}
close $file
if {$count != [dict size $names]} {
  error "$::env(IR_POWER) gives $count instances, the layout has [dict size $names]"
}
puts [format "ir feed: %.3f mW over %d instances, %.3f mA at %.2f V" \
  [expr {$total * 1e3}] $count [expr {$total / $supply * 1e3}] $supply]

# A chip strap reaches a supply pin shape only at its ends, through the
# openings of the abstract's TopMetal2 from each end to the outline. Each feed
# point is a source square of the pin's width at one end of a shape: both
# ends, or the west (south) end only.
proc feed_points {net feed} {
  set points {}
  foreach bpin [[[ord::get_db_block] findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      set horizontal [expr {$x1 - $x0 >= $y1 - $y0}]
      set width [expr {$horizontal ? $y1 - $y0 : $x1 - $x0}]
      set across [expr {$horizontal ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      set ends [list \
        [expr {$horizontal ? "west" : "south"}] [expr {($horizontal ? $x0 : $y0) + $width / 2}] \
        [expr {$horizontal ? "east" : "north"}] [expr {($horizontal ? $x1 : $y1) - $width / 2}]]
      if {$feed eq "west"} {
        set ends [lrange $ends 0 1]
      }
      foreach {end position} $ends {
        set x [expr {$horizontal ? $position : $across}]
        set y [expr {$horizontal ? $across : $position}]
        lappend points [list $end $x $y $width $across]
      }
    }
  }
  return [lsort -real -index 4 $points]
}

set results {}
set feed_listing {}
foreach feed {ends west} {
  foreach {net volts} [list VDD $supply VSS 0] {
    set_pdnsim_net_voltage -net $net -voltage $volts -corner typ
    set points [feed_points $net $feed]
    set sources $report_dir/ir_${feed}_$net.vsrc
    set file [open $sources w]
    foreach point $points {
      lassign $point end x y width
      puts $file [format "%.3f, %.3f, %.3f, %.4f" $x $y $width $volts]
      lappend feed_listing [format "%-5s  %-4s  %-5s  %9.3f  %8.3f  %5.2f" $feed $net $end $x $y $width]
    }
    close $file

    set voltages $report_dir/ir_${feed}_$net.csv
    analyze_power_grid -net $net -corner typ -vsrc $sources -voltage_file $voltages

    # worst instance pin, from the voltage file
    set file [open $voltages]
    gets $file
    set worst ""
    while {[gets $file line] >= 0} {
      set fields [split $line ,]
      if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
        error "unread line in $voltages: $line"
      }
      set drop [expr {abs($volts - [lindex $fields end])}]
      if {$worst eq "" || $drop > [lindex $worst 0]} {
        set worst [list $drop {*}[lrange $fields 0 end-1]]
      }
    }
    close $file
    if {$worst eq ""} {
      error "analyze_power_grid wrote no voltages to $voltages"
    }
    lappend results [list $feed $net [llength $points] {*}$worst]
  }
}

set tech [[ord::get_db] getTech]
set resistances {}
foreach name {Metal1 Via1 TopVia2 TopMetal2} {
  lappend resistances [format "%s %g" $name [[$tech findLayer $name] getResistance]]
}

set file [open $::env(IR_REPORT) w]
puts $file [format "# static drop at %s, %.3f mW from the sign-off power run, %.3f mA at %.2f V" \
  $corner [expr {$total * 1e3}] [expr {$total / $supply * 1e3}] $supply]
puts $file "# technology LEF resistances (ohm a square, ohm a cut): [join $resistances {, }]"
puts $file "# ends: every supply pin shape fed at both ends; west: at its west (south) end only"
puts $file [format "%-6s  %-4s  %6s  %8s  %7s  %s" feed net points "drop mV" "drop %" "worst pin"]
foreach result $results {
  lassign $result feed net points drop
  puts $file [format "%-6s  %-4s  %6d  %8.3f  %7.4f  %s" $feed $net $points [expr {$drop * 1e3}] \
    [expr {$drop / $supply * 100}] [join [lrange $result 4 end] ,]]
}
puts $file ""
puts $file "# feed points: a source square as wide as the pin shape, its edge on the end of the shape"
puts $file [format "%-5s  %-4s  %-5s  %9s  %8s  %5s" feed net end x y size]
puts $file [join $feed_listing \n]
close $file
puts "ir feed: [llength $results] runs in $::env(IR_REPORT)"
