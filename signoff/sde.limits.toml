# Top sde: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the planned 18,000 top-level cells

[limits]
ir_drop_pct = 1.5              # top share of the 2.5% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.9             # every crossing and asynchronous input, within one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_stream"
modes = ["func"]
period_ns = 1.6667
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.70]
output_ns = [0.0, 0.70]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "done"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[power]
corner = "SS"                  # every target holds at SS, 0.63 V, 100 C, the static drop too
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_64x28 = 1.0

[[goal]]
figure = "bench_iteration_cycles"
max = 56000

# Outline frozen with the RTL: the L of 516.840 x 323.040 um less the
# northeast notch of 180.906 x 145.380 um (140,660 um2). The figure is the
# bounding box.
[[goal]]
figure = "die_area_um2"
max = 166961
