set out_dir $::env(SYNTH_DIR)
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}

set_thread_count $::env(SYNTH_THREADS)

# slow corner, standard cells first since the first library sets the units
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach cell $sram_cells {
  read_liberty $kit_dir/sg13g2_sram/lib/${cell}_slow_1p08V_125C.lib
}

# the technology lef gives real wire loads in place of the liberty wire load model
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit_dir/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach cell $sram_cells {
  read_lef $kit_dir/sg13g2_sram/lef/$cell.lef
}

# scan flops and lockup latches are put in by the layout flow, and fill,
# decap, antenna and bus-holder cells are physical only
set_dont_use {
  sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold
  sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
}

# registers keep the names and polarity of the rtl, so the register-level
# checks can pair them and the scan swap finds plain flops
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top revelstoke_each {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 40 > $out_dir/paths.txt
report_checks -path_count 400 -format end > $out_dir/endpoints.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/revelstoke_each.v
