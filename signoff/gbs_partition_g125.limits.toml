# FrontageRoad-GBS partition, 1.25 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 128000

# Core clock, 1.25 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.025]

# Scan shift, 100 MHz
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
# The specification states its targets at SS, 0.63 V, 100 C, the IR drop among them.
mode = "func"
corner = "SS"
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

# Outline: the outline of release 1.0 (191.8 x 126.1 um at 62% utilization, with 2% allowance), so that
# the grade takes the same place in the top
[[goal]]
figure = "die_area_um2"
max = 24700
