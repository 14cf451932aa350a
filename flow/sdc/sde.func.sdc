# CLOCKS
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_stream -period 1666.7 [get_ports clk_stream]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both SRAMs have typical views only, so they are derated twice as hard.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# MODE
# Functional mode: the test clock muxes pass the stream and register clocks.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set stream_clock [at_mean_arrival clk_stream]
set reg_clock [at_mean_arrival clk_reg]

# frame input, south edge
set_input_delay {*}$stream_clock -max 700 [get_ports {in_valid in_sof in_data[*]}]
set_input_delay {*}$stream_clock -min 0 [get_ports {in_valid in_sof in_data[*]}]
set_output_delay {*}$stream_clock -max 700 [get_ports in_ready]
set_output_delay {*}$stream_clock -min 0 [get_ports in_ready]

# scatter output, south edge
set_output_delay {*}$stream_clock -max 750 [get_ports {out_valid out_sof out_eof out_data[*]}]
set_output_delay {*}$stream_clock -min 0 [get_ports {out_valid out_sof out_eof out_data[*]}]
set_input_delay {*}$stream_clock -max 750 [get_ports out_ready]
set_input_delay {*}$stream_clock -min 0 [get_ports out_ready]

# register port and done, west edge
set_input_delay {*}$reg_clock -max 5000 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_clock -max 5000 [get_ports {reg_ack reg_rdata[*] done}]
set_output_delay {*}$reg_clock -min 0 [get_ports {reg_ack reg_rdata[*] done}]

# CLOCK CROSSINGS
# The three clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer, a Gray-coded FIFO pointer or held handshake data, so each is
# bounded to 900 ps, within one core period, and has no hold check.
# stream FIFO write side into the core
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_stream] -to [get_clocks clk_core]
# stream FIFO write side into the core
set_false_path -hold -from [get_clocks clk_stream] -to [get_clocks clk_core]
# output FIFO and core reset bridge into the stream side
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_stream]
# output FIFO and core reset bridge into the stream side
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_stream]
# register request level and held address and data into the core
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# register request level and held address and data into the core
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# acknowledge level and held read data back to the register port
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# acknowledge level and held read data back to the register port
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
# done toggle into the register side
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_stream] -to [get_clocks clk_reg]
# done toggle into the register side
set_false_path -hold -from [get_clocks clk_stream] -to [get_clocks clk_reg]
# register reset bridge into the stream side
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_stream]
# register reset bridge into the stream side
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_stream]

# ASYNCHRONOUS RESETS
# Each reset pin only clears the first two flops of its synchronizers, which
# release on a clock edge of their own. The pin is bounded like a crossing
# and has no removal check against any clock.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_core_n rst_stream_n rst_reg_n}]
# reset pins are asynchronous to every clock
set_false_path -hold -from [get_ports {rst_core_n rst_stream_n rst_reg_n}]
