# Boulia-MGT slice: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000

[timing]

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "tck"
modes = ["shift"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[limits]
ir_drop_pct = 0.4

[power]
macro_mw = { fakeram_256x64 = 2.5 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at the 53% slice utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 11100
