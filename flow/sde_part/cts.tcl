source [file dirname [info script]]/../common/kit.tcl
source $::flow/common/rules.tcl
source $::flow/common/clock.tcl
source $::flow/common/hold.tcl

set_thread_count $::env(THREADS)

load_stage stitch {SS FF}
read_sdc $::flow/sdc/sde_part.func.sdc
unset_case_analysis [get_ports scan_en]

set_cell_padding
set_clock_trunk_layers

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own and clock
# them well ahead of the registers. They come off the clock net here and go
# onto the register tree afterwards.
set sram_pins [detach_macro_clock_pins]

# CLOCK TREE
# Trunks are estimated on M5, where the router puts them. Buffers are LVT,
# as are the flops.
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets \
  -dont_use_dummy_load

set ::clock_tree_built 1
split_wide_leaf_nets 24

# GATED BRANCHES
# Half a BUFx2 delay at SS as tolerance, so that a branch ends within about
# 10 ps of the latest one either way. The SRAMs are hung 10 ps ahead of the
# registers' mean, at the early edge of the balanced window.
balance_gated_branches clk_core BUFx2_ASAP7_75t_L 9 6
read_sdc $::flow/sdc/sde_part.func.sdc
attach_macro_clock_pins $sram_pins clk_core 10

# CONSTRAINTS WITH THE TREE
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# REPAIR
# Hold is repaired at FF without margin here, on placement's parasitic
# estimate; the global-route stage repairs it again with a 5 ps margin on
# the routed guides. With a 5 ps margin here, P15 inserted 2,195 hold
# buffers in this stage; without it, and with the hold buffers of
# flow/common/hold.tcl, the probe on P15's stitched database inserted 948
# (design area 12,459 against 12,550 um2).
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_hold 0 30

# LEGALIZATION
detailed_placement
check_placement -verbose
global_connect

save_stage cts

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set report $::build/cts_timing.rpt
report_clock_skew -digits 1 > $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build/cts_drv.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
