set tester_period 40.0

# clocks
# both clock ports carry the same 25 MHz tester clock, so the two clocks have
# one waveform and no groups: every path between them is timed as synchronous
create_clock -name clk_core -period $tester_period [get_ports clk_core]
create_clock -name clk_fab -period $tester_period [get_ports clk_fab]
set_clock_uncertainty -setup 0.3 [get_clocks {clk_core clk_fab}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fab}]

# transition limits
# the functional limits, because both modes time the same nets
set_max_transition 1.0 [current_design]
set_max_transition 0.3 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tester holds scan mode and shift enable for the whole shift, which
# bypasses the reset synchronizers and forces every clock gate open
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {sym_valid sym_data[*] sym_first sym_header sym_last scan_out[*]}]
set_load 0.020 [get_ports {cmd_ready rpt_valid rpt_data[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]
set tester_budget [expr {0.25 * $tester_period}]

# core side ports
# the resets come from the tester in this mode, so they are timed like any input
set core_inputs [get_ports {rst_core_n smp_* sym_ready scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max $tester_budget $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set core_outputs [get_ports {sym_valid sym_data[*] sym_first sym_header sym_last scan_out[*]}]
set_output_delay {*}$outside -max $tester_budget $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# link side ports
set fab_inputs [get_ports {rst_fab_n cmd_valid cmd_data[*] rpt_ready}]
set_input_delay {*}$fab_outside -max $tester_budget $fab_inputs
set_input_delay {*}$fab_outside -min 0.0 $fab_inputs
set fab_outputs [get_ports {cmd_ready rpt_valid rpt_data[*]}]
set_output_delay {*}$fab_outside -max $tester_budget $fab_outputs
set_output_delay {*}$fab_outside -min 0.0 $fab_outputs
