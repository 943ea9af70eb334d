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

# The top keeps 45% of the period for its own wires, 360 ps of 800, which
# is twice what its longest crossing needs, so the partition has the other
# 55%: its line outputs leave through the queue's entry registers and two
# buffers, which at 800 ps missed a 335 ps budget.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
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
