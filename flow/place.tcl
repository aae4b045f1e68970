source [file join [file dirname [info script]] common.tcl]

open_stage 4_grid
set block [ord::get_db_block]

# density from the floorplan: the cells' share of the free rows, with a margin
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set density [expr {min(0.9, $cell_area / $row_area + $place_density_margin)}]
puts [format "place: cells %.0f um2 in %.0f um2 of rows, density %.2f" $cell_area $row_area $density]

global_placement -timing_driven -density $density

source [file join [file dirname [info script]] spares.tcl]

save_stage 5_place
