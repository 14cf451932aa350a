set period 909

# CLOCK
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it is derated twice as hard.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# MODE
# Functional mode: the test pins are held low at the top.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable is held low at the top.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every port is registered inside the partition, so a crossing of the top is
# register to register in one cycle. The top keeps 40% of the period on each
# side (364 ps: clock to output, about 200 um of buffered wire and setup at
# SS), and the partition keeps the other 545 ps between its port and its
# register.
set outside [expr {0.4 * $period}]
source /opt/signoff/sdc.tcl
set at_clock [at_mean_arrival clk_core]

# sequencer broadcast
set_input_delay {*}$at_clock -max $outside [get_ports {cmd_valid cmd_word[*] cmd_coef[*]}]
set_input_delay {*}$at_clock -min 0 [get_ports {cmd_valid cmd_word[*] cmd_coef[*]}]

# crossbar request and write data
set_output_delay {*}$at_clock -max $outside [get_ports {xb_req_* xb_wdata[*]}]
set_output_delay {*}$at_clock -min 0 [get_ports {xb_req_* xb_wdata[*]}]

# crossbar read return
set_input_delay {*}$at_clock -max $outside [get_ports {xb_rdata[*] xb_rvalid}]
set_input_delay {*}$at_clock -min 0 [get_ports {xb_rdata[*] xb_rvalid}]

# decimator load
set_input_delay {*}$at_clock -max $outside [get_ports {ld_*}]
set_input_delay {*}$at_clock -min 0 [get_ports {ld_*}]

# readout
set_input_delay {*}$at_clock -max $outside [get_ports {rd_valid rd_addr[*]}]
set_input_delay {*}$at_clock -min 0 [get_ports {rd_valid rd_addr[*]}]
set_output_delay {*}$at_clock -max $outside [get_ports {rd_data[*] rd_data_valid}]
set_output_delay {*}$at_clock -min 0 [get_ports {rd_data[*] rd_data_valid}]

# reset, partition index and scan
set_input_delay {*}$at_clock -max $outside [get_ports {rst_core_n part_id[*] scan_in[*]}]
set_input_delay {*}$at_clock -min 0 [get_ports {rst_core_n part_id[*] scan_in[*]}]
set_output_delay {*}$at_clock -max $outside [get_ports {scan_out[*]}]
set_output_delay {*}$at_clock -min 0 [get_ports {scan_out[*]}]
