# CLOCKS
create_clock -name clk_core -period 5000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both SRAMs have typical views only, so they are derated twice as hard.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# MODE
# Shift mode: the test clock muxes drive every domain from clk_core and the
# reset synchronizers are held inactive.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the tester holds the functional inputs low.
set_case_analysis 0 [get_ports {in_valid in_sof in_data[*] out_ready reg_req reg_write reg_addr[*] reg_wdata[*]}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# scan chains
set_input_delay {*}$core_clock -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

