# FrontageRoad-GBS partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 128000

# Core clock, 1.15 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.869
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

# Outline, fixed at RTL freeze: the outline of 191.8 x 126.1 um that 62% utilization gives, with 2% allowance
[[goal]]
figure = "die_area_um2"
max = 24700
