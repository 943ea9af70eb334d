# gbs_partition, hardened four times in gbs_top: release 1.0, core clock at
# 1.15 GHz
include = ["signoff/gbs_partition.limits.toml", "signoff/common/gbs_partition.toml"]
design = "designs/gbs_partition.json"

# The build folder is make's BUILD: signoff run ... -D build=FOLDER
[vars]
build = "build"

[[mode]]
name = "func"
sdc = ["constraints/gbs_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbs_partition_shift.sdc"]

# The top drives and takes every port from a register and keeps 55% of the
# period for its own wires, so the partition's budget is the other 45%.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.478]
output_ns = [0.0, 0.478]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# The committed abstract, timing models and hand-off constraints equal the
# ones that make views has just built (make views-commit copies them).
[[rebuilt]]
committed = "views/gbs_partition.lef"
built = "$build/views/gbs_partition/gbs_partition.lef"

[[rebuilt]]
committed = "views/gbs_partition_*.lib"
built = "$build/views/gbs_partition/gbs_partition_*.lib"

[[rebuilt]]
committed = "views/gbs_partition_*.sdc"
built = "$build/views/gbs_partition/gbs_partition_*.sdc"
