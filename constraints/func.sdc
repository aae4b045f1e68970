set fab_period 10.0

# clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_fab -period $fab_period [get_ports clk_fab]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.3 [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_fab}]

# transition limits
# Data nets are held to an eighth of the core period, so that every delay
# stays inside the characterized tables and clock-gate enables and SRAM
# inputs switch cleanly. The clock limit leaves the tree about a quarter of
# margin at the slow corner.
set_max_transition 1.0 [current_design]
set_max_transition 0.3 -clock_path [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan is idle in functional use, so the chains, the reset bypass and the
# forced clock-gate enables are held off here and timed in the shift mode
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {sym_valid sym_data[*] sym_first sym_header sym_last scan_out[*]}]
set_load 0.020 [get_ports {cmd_ready rpt_valid rpt_data[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set fab_outside [at_mean_arrival clk_fab]

# samples
set_input_delay {*}$outside -max 3.8 [get_ports {smp_valid smp_ant0_* smp_ant1_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid smp_ant0_* smp_ant1_*}]

# soft symbols
set_input_delay {*}$outside -max 3.4 [get_ports sym_ready]
set_input_delay {*}$outside -min 0.0 [get_ports sym_ready]
set_output_delay {*}$outside -max 3.4 [get_ports {sym_valid sym_data[*] sym_first sym_header sym_last}]
set_output_delay {*}$outside -min 0.0 [get_ports {sym_valid sym_data[*] sym_first sym_header sym_last}]

# command and report link
set_input_delay {*}$fab_outside -max 5.0 [get_ports {cmd_valid cmd_data[*] rpt_ready}]
set_input_delay {*}$fab_outside -min 0.0 [get_ports {cmd_valid cmd_data[*] rpt_ready}]
set_output_delay {*}$fab_outside -max 5.0 [get_ports {cmd_ready rpt_valid rpt_data[*]}]
set_output_delay {*}$fab_outside -min 0.0 [get_ports {cmd_ready rpt_valid rpt_data[*]}]

# scan ports
set scan_budget [expr {0.25 * $core_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# resets
# both reset pins are asynchronous and reach only reset synchronizers and the
# flush, so they are bounded to one core period with no hold check
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_fab_n}]

# clock domain crossings
# clk_core and clk_fab are asynchronous. The FIFO Gray pointers pass through
# two-flop synchronizers and the FIFO words are read only behind them, so every
# path between the clocks is bounded to one core period and its hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
