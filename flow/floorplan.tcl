source [file join [file dirname [info script]] common.tcl]
source $layout_dir/floorplan_plan.tcl

read_layers
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design $design

set block [ord::get_db_block]

initialize_floorplan -site $site -die_area $plan_die -core_area $plan_core

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# the layer parasitics of the timing setup are saved with the database
read_timing

# sram row
foreach placement $plan_srams {
  lassign $placement label name x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
  puts [format "floorplan: %s %s at %.2f %.2f" $label $name $x $y]
}

# halos
foreach halo $plan_halos {
  lassign $halo name box
  create_blockage -inst $name -region $box
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# sample channel and lanes
foreach region_plan $plan_regions {
  lassign $region_plan name type box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach member $members {
    set inst [$block findInst $member]
    if {$inst eq "NULL"} { error "region $name names $member, which the netlist lacks" }
    $group addInst $inst
  }
}

save_stage 1_floorplan
