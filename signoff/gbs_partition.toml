# gbs_partition, hardened four times in gbs_top
include = "signoff/gbs_partition.limits.toml"
design = "designs/gbs_partition.json"

# The build folder is make's BUILD: signoff run ... -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/gbs_partition/synth.v"
def = "$build/gbs_partition/6_final.def"
gds = "$build/gbs_partition/6_final.gds"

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

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
against = "mean"

# The kit's register-file model has other ports, so both macros use the
# project's own models with the Liberty's pin names.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops after the floorplan and are stitched after the first placement"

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
