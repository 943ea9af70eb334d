# gbs_partition, hardened four times in gbs_top: the 1.25 GHz speed grade
# (make GRADE=g125), on release 1.0's outline, pins, macros and RTL
include = ["signoff/gbs_partition_g125.limits.toml", "signoff/common/gbs_partition.toml"]

# release 1.0's design file with the grade's core period (make designs)
design = "designs/gbs_partition_g125.json"

# The grade builds in its own folder: signoff run ... -D build=BUILD/g125
[vars]
build = "build/g125"

# constraints/grade.tcl gives the constraints the grade's period.
[[mode]]
name = "func"
sdc = ["constraints/gbs_partition_func.sdc"]
vars = { GBS_GRADE = "g125" }

[[mode]]
name = "shift"
sdc = ["constraints/gbs_partition_shift.sdc"]
vars = { GBS_GRADE = "g125" }

# The top keeps 55% of the period for its own wires, as in release 1.0, so
# the partition's budget is the other 45% of 800 ps.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.440]
output_ns = [0.0, 0.440]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# The committed abstract, timing models and hand-off constraints equal the
# ones that make GRADE=g125 views has just built.
[[rebuilt]]
committed = "views/g125/gbs_partition.lef"
built = "$build/views/gbs_partition/gbs_partition.lef"

[[rebuilt]]
committed = "views/g125/gbs_partition_*.lib"
built = "$build/views/gbs_partition/gbs_partition_*.lib"

[[rebuilt]]
committed = "views/g125/gbs_partition_*.sdc"
built = "$build/views/gbs_partition/gbs_partition_*.sdc"
