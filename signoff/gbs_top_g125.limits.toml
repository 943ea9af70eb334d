# FrontageRoad-GBS top level, 1.25 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[timing]
max_delay_ns = 0.800

# Core clock, 1.25 GHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.025]

# Fabric clock, 750 MHz, asynchronous
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.333
uncertainty_ns = [0.010, 0.040]

# Scan shift, 100 MHz on both clocks
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# Row input, core clock: the neighbours keep their shares of the cycle,
# 350 and 390 ps of 869 ps at 1.15 GHz, so 322 and 359 ps of 800 ps
[[timing.port]]
name = "row_*"
modes = ["func"]
input_ns = [0.0, 0.322]
output_ns = [0.0, 0.359]

# Line output, core clock, the same shares
[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.322]
output_ns = [0.0, 0.359]

# AHB-Lite, fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# The specification states its targets at SS, 0.63 V, 100 C, the IR drop among them.
mode = "func"
corner = "SS"
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

# Pass 1 on uniformly random keys
[[goal]]
figure = "bench_pass1_rows_per_cycle"
min = 3.8

# Pass 2, one 256-row bucket
[[goal]]
figure = "bench_pass2_bucket_cycles"
max = 1600

# Outline: the outline of release 1.0 (522.3 x 274.3 um, with 2% allowance), so that the grade takes
# the same place in the chip
[[goal]]
figure = "die_area_um2"
max = 146000
