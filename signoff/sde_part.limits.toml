# Partition sde_part: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                  # ceiling: twice the planned 26,000

[limits]
ir_drop_pct = 1.0              # partition share of the 2.5% per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[power]
corner = "SS"                  # every target holds at SS, 0.63 V, 100 C, the static drop too
macro_mw.fakeram_256x128 = 4.0

# Outline frozen with the RTL: 135.864 x 151.200 um, the outline that 54%
# utilization gives for the synthesized partition.
[[goal]]
figure = "die_area_um2"
max = 20543
