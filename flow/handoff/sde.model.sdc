# CLOCKS
# The trees are built, so the model's arcs carry the top's insertion delay.
create_clock -name clk_core -period 909 [get_ports clk_core]
create_clock -name clk_stream -period 1666.7 [get_ports clk_stream]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_propagated_clock [all_clocks]

# DERATES
# The same as the functional constraints. They stay in the model's arcs, so
# the SoC should not derate the model's cell again.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]

# MODE
# Functional mode: the test clock muxes pass the stream and register clocks.
set_case_analysis 0 [get_ports test_mode]
# Scan enable and the scan inputs stay free, so that the model keeps the
# scan arcs beside the functional ones.
