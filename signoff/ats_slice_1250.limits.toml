# ATS interleaved regulator, regulator slice partition, 1.25 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 140000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Register-file power scaled with the clock, 2.0 mW x 840 / 800
[power]
macro_mw = { fakeregfile_128x64 = 2.1 }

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

# Outline fixed at RTL freeze: 136.944 x 185.000 um
[[goal]]
figure = "die_area_um2"
max = 25340
