source [file join [file dirname [info script]] common.tcl]

open_stage 2_scan
set block [ord::get_db_block]

# pin order
set order [dict create]
set file [open [file join $flow_dir pin_order.txt]]
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} { continue }
  lassign $line edge segment port
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      dict lappend order "$edge $segment" "$bus\[$bit\]"
    }
  } else {
    dict lappend order "$edge $segment" $port
  }
}
close $file

# every port exactly once
set listed [concat {*}[dict values $order]]
foreach bterm [$block getBTerms] {
  set name [plain_name $bterm]
  set count [llength [lsearch -all -exact $listed $name]]
  if {$count != 1} { error "port $name is listed $count times in pin_order.txt" }
}
if {[llength $listed] != [llength [$block getBTerms]]} {
  error "pin_order.txt lists ports that the netlist lacks"
}

# segments from the floorplan
set die [$block getDieArea]
set core [$block getCoreArea]
set sram_y0 [um [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_y0 [expr {min($sram_y0, [um [[$inst getBBox] yMin]])}]
  }
}

# the channel lies between the srams on either side of it in the row
set entries [sram_entries]
set at [lsearch -exact $entries channel]
set west_box [[find_sram {*}[lrange [lindex $entries [expr {$at - 1}]] 1 2]] getBBox]
set east_box [[find_sram {*}[lrange [lindex $entries [expr {$at + 1}]] 1 2]] getBBox]
set channel [list [expr {[um [$west_box xMax]] + $macro_halo}] [expr {[um [$east_box xMin]] - $macro_halo}]]
set centre [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
set segments [dict create \
  "north channel" [list {*}$channel [um [$die yMax]]] \
  "south centre" [list [expr {$centre - $centre_segment / 2}] [expr {$centre + $centre_segment / 2}] [um [$die yMin]]] \
  "west logic" [list [um [$core yMin]] [expr {$sram_y0 - $macro_halo}] [um [$die xMin]]] \
  "east logic" [list [um [$core yMin]] [expr {$sram_y0 - $macro_halo}] [um [$die xMax]]]]

# place each segment's pins centred, on tracks
set file [open $layout_dir/pins.txt w]
dict for {key ports} $order {
  lassign $key edge segment
  lassign [dict get $segments $key] low high side
  set count [llength $ports]
  set pitch [expr {min($pin_pitch, ($high - $low) / $count)}]
  set start [expr {($low + $high) / 2 - $pitch * ($count - 1) / 2}]
  if {$edge in {north south}} {
    set layer $pin_layer_vertical
    set grid $track_pitch_x
  } else {
    set layer $pin_layer_horizontal
    set grid $track_pitch_y
  }
  set position $start
  foreach port $ports {
    set along [expr {round($position / $grid) * $grid}]
    if {$edge in {north south}} {
      set location [list $along $side]
    } else {
      set location [list $side $along]
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set box [[$block findBTerm $port] getBBox]
    puts $file [format "%-14s %-6s %-8s %s %.2f %.2f" $port $edge $segment $layer \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set position [expr {$position + $pitch}]
  }
}
close $file

save_stage 3_pins
