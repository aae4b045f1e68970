source [file join [file dirname [info script]] common.tcl]

if {![info exists view_name]} { set view_name $design }
read_db $layout_dir/12_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]

# every supply pin shape, with its axis and its ends
set shapes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { continue }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x0 [um [$box xMin]]
      set y0 [um [$box yMin]]
      set x1 [um [$box xMax]]
      set y1 [um [$box yMax]]
      if {$x1 - $x0 >= $y1 - $y0} {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] horizontal \
          [expr {$y1 - $y0}] [expr {($y0 + $y1) / 2}] $x0 $x1]
      } else {
        lappend shapes [list [$bterm getName] [[$box getTechLayer] getName] vertical \
          [expr {$x1 - $x0}] [expr {($x0 + $x1) / 2}] $y0 $y1]
      }
    }
  }
}
if {[llength $shapes] == 0} {
  error "supply pins: the layout has no supply pin shapes"
}
# by net, then along the die; lsort keeps the order of equal keys
set shapes [lsort -index 0 [lsort -real -index 4 $shapes]]

set output $::env(SUPPLY_PINS)
file mkdir [file dirname $output]
set file [open $output w]
puts $file "# supply pins of $view_name, die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um"
puts $file "# a horizontal shape is placed by its centre y and runs from x to x, a vertical one the other way"
puts $file ""
puts $file [format "%-4s  %-10s  %-10s  %6s  %8s  %8s  %8s" net layer axis width centre from to]
foreach shape $shapes {
  puts $file [format "%-4s  %-10s  %-10s  %6.2f  %8.2f  %8.2f  %8.2f" {*}$shape]
}

# pitch of each group of equal shapes
puts $file ""
puts $file [format "%-4s  %-10s  %-10s  %6s  %6s  %8s  %8s  %s" net layer axis width count first last pitch]
set groups [dict create]
foreach shape $shapes {
  lassign $shape net layer axis width centre
  dict lappend groups [list $net $layer $axis [format %.2f $width]] $centre
}
dict for {key centres} $groups {
  set steps [lsort -unique [lmap low [lrange $centres 0 end-1] high [lrange $centres 1 end] {
    format %.2f [expr {$high - $low}]
  }]]
  set pitch [expr {[llength $steps] == 1 ? [lindex $steps 0] : [llength $steps] == 0 ? "-" : "uneven"}]
  puts $file [format "%-4s  %-10s  %-10s  %6s  %6d  %8.2f  %8.2f  %s" {*}$key [llength $centres] \
    [lindex $centres 0] [lindex $centres end] $pitch]
}
close $file
puts "supply pins: [llength $shapes] shapes in $output"
