# floorplan of the compact derivative
# The die is the largest 4:1 outline within the next ASIC's slot of
# 2,000,000 um2: 175 rows, and the core width rounded down to whole sites.
set design revelstoke_each
set view_name revelstoke_each_compact
set site CoreSite
set utilization 0.65
set aspect_ratio 4.0
set core_width 2786.88
set core_height 661.50
set core_margin 20.0
set macro_halo 15.0
set channel_width 120.0

# sram row, west to east, against the north edge
set sram_row {
  EG0 RM_IHPSG13_1P_512x32_c2_bm_bist {u_grid\[0\].*}
  EG1 RM_IHPSG13_1P_512x32_c2_bm_bist {u_grid\[1\].*}
  CB0 RM_IHPSG13_1P_512x64_c2_bm_bist {u_port0.*}
  channel
  CB1 RM_IHPSG13_1P_512x64_c2_bm_bist {u_port1.*}
}

# lane band under the read-data band, east of the west column
set lane_pattern {^u_lane\[(\d+)\]\.}
set west_column_end EG1
set staging_band 60.0
set lane_density 0.45

# scan
set scan_chains 8
set scan_strip 50.0
set scan_swap {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
set scan_tree_fanout 8
set scan_tree_buffer sg13g2_buf_4
set scan_tree_leaf sg13g2_buf_2
set tie_high sg13g2_tiehi
set clock_gate sg13g2_slgcp_1
set sync_first_stage {*sync*.stage1*}

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_pitch 4.8
set centre_segment 400.0

# tracks
set track_pitch_x 0.48
set track_pitch_y 0.42

# power grid
set rail_width 0.44
set strap_width 3.0
set strap_pitch 60.48
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set sram_strap_width 2.0
set sram_strap_pitch 15.0

# placement
set place_density_margin 0.15

# spare cells: columns and rows of clusters in the lane band and the finger
# area, clusters at the mouth of the sample channel, and one beside each of
# the link, the report formatter and the combiner's output queue. The finger
# and queue clusters hold two NAND2 and two NOR2, since a change to the soft
# symbols needs five of each within 320 um. Each flop takes its clock from
# the nearest rarely open gate of its cluster's domain, at most
# spare_clock_reach away, and the reset of its domain's registers.
set spare_cells {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_mux2_1}
set spare_cells_finger {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1}
set spare_cells_queue {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1}
set spare_flop sg13g2_sdfrbpq_1
set spare_grid_lane {12 2}
set spare_channel 4
set spare_grid_finger {4 4}
set spare_units {
  link {u_link.*} clk_fab
  report {u_cmd.u_report.*} clk_core
  queue {u_finger.u_combine.g_entry*} clk_core
}
set spare_clock_gates {
  u_lane*.u_lane.u_dump_gate.u_cell u_capture.g_slot*.u_gate.u_cell u_finger.g_bank*.u_gate.u_cell
  u_link.u_cmd_fifo.u_word*.u_gate.u_cell u_link.u_rpt_fifo.u_word*.u_gate.u_cell
  u_finger.u_combine.g_entry*.u_gate.u_cell u_cmd.u_report.u_clipped_gate.u_cell u_cmd.u_report.u_discard_gate.u_cell
}
set spare_clock_reach 400.0
set spare_flop_reset domain
set tie_low sg13g2_tielo

# repair
# Transitions are repaired to 80% of the limits, because detailed routing
# lengthens some nets after the last repair on the global routes, and the
# slow corner's extraction carries 12% more capacitance than the estimates.
set port_buffer sg13g2_buf_4
set transition_margin 20
set hold_margin 0.1

# clock tree
set clock_root_cell sg13g2_buf_16
set clock_branch_root_cell sg13g2_buf_8
set clock_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set clock_fanout 8
set clock_tree_skew 0.3
set clock_sink_slew 0.2
set balance_cell sg13g2_buf_2
set balance_step 0.1
set balance_limit 24

# the configuration registers' gates keep a free load on every leaf
set free_leaf_gates {u_cmd.u_parser.u_settings_gate.u_cell u_cmd.u_parser.u_shadow_gate.u_cell}

# routing
set signal_layers Metal1-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal1 0.8 Metal2 0.55 Metal3 0.4 Metal4 0.1 Metal5 0.1}
set antenna_cell sg13g2_antennanp
set antenna_margin 10
set droute_iterations 64

# fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
