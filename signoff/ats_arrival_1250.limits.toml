# ATS interleaved regulator, arrival partition, 1.25 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Flow table power scaled with the clock, 2.5 mW x 840 / 800
[power]
macro_mw = { fakeram_256x64 = 2.625 }

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline fixed at RTL freeze: 80.352 x 185.000 um
[[goal]]
figure = "die_area_um2"
max = 14870
