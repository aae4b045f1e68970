set kit_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}
read_def $::env(PICTURE_DEF)

# cells, srams and pins, with the signal layers once routed, never the grid
set shown {}
if {$::env(PICTURE_ROUTES)} {
  set shown {Metal1 Metal2 Metal3 Metal4 Metal5}
}
set options {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE)
