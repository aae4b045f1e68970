set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}
read_db $::env(LAYOUT_DB)

# fill, decap and antenna cells have no logic and no liberty function
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(LAYOUT_NETLIST)
