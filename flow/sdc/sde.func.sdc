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
# Functional mode: the scan inputs are tied low on the board.
set_case_analysis 0 [get_ports {scan_in[*]}]

# PORT ELECTRICALS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set stream_clock [at_mean_arrival clk_stream]
set reg_clock [at_mean_arrival clk_reg]
set core_clock [at_mean_arrival clk_core]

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

# scan chains
# The last scan flops drive scan_out in every mode, though nothing samples
# the ports outside shift. In functional mode they get the share of the
# core period that every partition port leaves outside, 40% (364 ps).
set_output_delay {*}$core_clock -max 364 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Where the top's chain 9 passes from one functional clock to the next, a
# lockup latch clocked by the earlier clock drives the scan input of the
# first flop of the later one. In functional mode scan_en is 0, so no flop
# takes its scan input and these paths carry no data; the shift mode times
# them on its one test clock. In this mode they are clock crossings like the
# ones below, bounded to 900 ps with no hold check. They exist only once the
# chains are stitched.
set lockup_latches [get_cells -quiet scan_lockup_*]
if {[llength $lockup_latches]} {
  set_max_delay 900 -ignore_clock_latency -from $lockup_latches
  set_false_path -hold -from $lockup_latches
}

# CLOCK CROSSINGS
# The three clocks are asynchronous. A crossing ends either in the first flop
# of a two-flop synchronizer or in a register that reads a FIFO entry or a
# held handshake field only after a synchronized pointer or level covers it.
# Each is bounded to 900 ps, within one core period, and has no hold check.

# input FIFO entries into the core head register
set_max_delay 900 -ignore_clock_latency -from [get_cells u_in_fifo.storage*] -to [get_clocks clk_core]
set_false_path -hold -from [get_cells u_in_fifo.storage*] -to [get_clocks clk_core]

# input FIFO write pointer into the core synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_stream] -to [get_cells u_in_fifo.u_wr_ptr_sync.meta*]
set_false_path -hold -from [get_clocks clk_stream] -to [get_cells u_in_fifo.u_wr_ptr_sync.meta*]

# input FIFO read pointer into the stream synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_in_fifo.u_rd_ptr_sync.meta*]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_in_fifo.u_rd_ptr_sync.meta*]

# output FIFO entries into the stream head register
set_max_delay 900 -ignore_clock_latency -from [get_cells u_out_fifo.storage*] -to [get_clocks clk_stream]
set_false_path -hold -from [get_cells u_out_fifo.storage*] -to [get_clocks clk_stream]

# output FIFO write pointer into the stream synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_out_fifo.u_wr_ptr_sync.meta*]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_out_fifo.u_wr_ptr_sync.meta*]

# output FIFO read pointer into the core synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_stream] -to [get_cells u_out_fifo.u_rd_ptr_sync.meta*]
set_false_path -hold -from [get_clocks clk_stream] -to [get_cells u_out_fifo.u_rd_ptr_sync.meta*]

# register request level into the core synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_cells u_regfile.u_req_sync.meta*]
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells u_regfile.u_req_sync.meta*]

# held address, data and write flag, captured behind the synchronized request
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_cells {u_regfile.access_write* u_regfile.access_addr* u_regfile.access_wdata*}]
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells {u_regfile.access_write* u_regfile.access_addr* u_regfile.access_wdata*}]

# acknowledge level into the register synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells u_regs.u_ack_sync.meta*]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells u_regs.u_ack_sync.meta*]

# held read data, captured behind the synchronized acknowledge
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells port_rdata*]
set_false_path -hold -from [get_clocks clk_core] -to [get_cells port_rdata*]

# done request level into the register synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_stream] -to [get_cells u_done.u_req_sync.meta*]
set_false_path -hold -from [get_clocks clk_stream] -to [get_cells u_done.u_req_sync.meta*]

# done acknowledge level back into the stream synchronizer
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_cells u_done.u_ack_sync.meta*]
set_false_path -hold -from [get_clocks clk_reg] -to [get_cells u_done.u_ack_sync.meta*]

# ASYNCHRONOUS RESETS
# Each reset pin only clears the first two flops of its synchronizers, which
# release on a clock edge of their own. The pin is bounded like a crossing
# and has no removal check against any clock.
set_max_delay 900 -ignore_clock_latency -from [get_ports {rst_core_n rst_stream_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_stream_n rst_reg_n}]
