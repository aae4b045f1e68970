source [file join [file dirname [info script]] common.tcl]

open_stage 6_stitch
file mkdir $layout_dir/reports

# a buffer at every port, by hand on scan_mode, which buffer_ports passes
# over while case analysis holds it (scan_en already ends in its own tree)
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net scan_mode -buffer_cell $port_buffer -buffer_name scan_mode_port -net_name scan_mode_held
estimate_parasitics -placement
repair_transitions repair

# setup, then hold into the srams, before the clock tree
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
check_placement -verbose
save_stage 7_placed

# reports
estimate_parasitics -placement
report_stage_timing {}

# supply drop with the straps fed throughout, a lower bound until the bumps are known
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow
