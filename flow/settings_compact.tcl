# compact derivative: the settings that differ from flow/settings.tcl, which
# the flow reads first

# floorplan
# The die is the largest 4:1 outline within the next ASIC's slot of
# 2,000,000 um2: 175 rows, and the core width rounded down to whole sites.
# The channel still holds the 34 sample registers and their 38 nets south,
# and leaves 132 um to each of the two gaps.
set view_name revelstoke_each_compact
set utilization 0.65
set core_width 2786.88
set core_height 661.50
set channel_width 120.0

# spare cells
# Clusters also go beside the link, the report formatter and the combiner's
# output queue. The finger and queue clusters hold two NAND2 and two NOR2,
# since a change to the soft symbols needs five of each within 320 um. Each
# flop takes its clock from the nearest rarely open gate of its cluster's
# domain, at most spare_clock_reach away, and the reset of its domain's
# registers, so that a flop taken into use needs no new reset wire.
set spare_cells_finger {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1}
set spare_cells_queue {sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1}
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

# clock tree
# the configuration registers' gates keep a free load on every leaf
set free_leaf_gates {u_cmd.u_parser.u_settings_gate.u_cell u_cmd.u_parser.u_shadow_gate.u_cell}
