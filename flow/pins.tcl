source [file join [file dirname [info script]] common.tcl]
source $layout_dir/pins_plan.tcl

open_stage 2_scan
set block [ord::get_db_block]

# a port without a place would be left where the router puts it
set planned [dict create]
foreach pin $plan_pins { dict set planned [lindex $pin 0] 1 }
foreach bterm [$block getBTerms] {
  if {![dict exists $planned [plain_name $bterm]]} { error "port [plain_name $bterm] has no place in the pin plan" }
}

# pins on tracks, as planned
set file [open $layout_dir/pins.txt w]
foreach pin $plan_pins {
  lassign $pin port edge segment layer x y
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
  set box [[$block findBTerm $port] getBBox]
  puts $file [format "%-14s %-6s %-8s %s %.2f %.2f" $port $edge $segment $layer \
    [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $file

save_stage 3_pins
