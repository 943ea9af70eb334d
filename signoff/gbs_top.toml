# gbs_top, with the four hardened partitions: release 1.0, core clock at 1.15 GHz
include = ["signoff/gbs_top.limits.toml", "signoff/common/gbs_top.toml"]
design = "designs/gbs_top.json"

# The build folder can be moved with -D build=PATH.
[vars]
build = "build"

[[mode]]
name = "func"
sdc = ["constraints/gbs_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gbs_top_shift.sdc"]

# Port budgets of this grade beyond the specification's: the scan ports keep
# the shift mode's share of the core period (a fifth each way) while idle in
# the functional mode, and the shift mode keeps the row and line ports'
# functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.174]
output_ns = [0.0, 0.174]

[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.390]

[[timing.port]]
name = "line_*"
modes = ["shift"]
input_ns = [0.0, 0.350]
output_ns = [0.0, 0.390]

# The committed abstract, timing models and hand-off constraints equal the
# ones that make views (make views-commit copies them) has just built.
[[rebuilt]]
committed = "views/gbs_top.lef"
built = "$build/views/gbs_top/gbs_top.lef"

[[rebuilt]]
committed = "views/gbs_top_*.lib"
built = "$build/views/gbs_top/gbs_top_*.lib"

[[rebuilt]]
committed = "views/gbs_top_*.sdc"
built = "$build/views/gbs_top/gbs_top_*.sdc"
