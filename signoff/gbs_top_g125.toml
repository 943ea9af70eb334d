# gbs_top, with the four hardened partitions: the 1.25 GHz speed grade (make GRADE=g125),
# on release 1.0's outline, pins, partitions, macros and RTL
include = ["signoff/gbs_top_g125.limits.toml", "signoff/common/gbs_top.toml"]

# release 1.0's design file with the grade's core period (make designs)
design = "designs/gbs_top_g125.json"

# The build folder can be moved with -D build=PATH.
[vars]
build = "build/g125"

[[mode]]
name = "func"
sdc = ["constraints/gbs_top_func.sdc"]
vars = { GBS_GRADE = "g125" }

[[mode]]
name = "shift"
sdc = ["constraints/gbs_top_shift.sdc"]
vars = { GBS_GRADE = "g125" }

# Port budgets of this grade beyond the specification's: the scan ports keep
# the shift mode's share of the core period (a fifth each way) while idle in
# the functional mode, and the shift mode keeps the row and line ports'
# functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.160]
output_ns = [0.0, 0.160]

[[timing.port]]
name = "row_*"
modes = ["shift"]
input_ns = [0.0, 0.322]
output_ns = [0.0, 0.359]

[[timing.port]]
name = "line_*"
modes = ["shift"]
input_ns = [0.0, 0.322]
output_ns = [0.0, 0.359]

# The committed abstract, timing models and hand-off constraints equal the
# ones that make GRADE=g125 views (make GRADE=g125 views-commit copies them) has just built.
[[rebuilt]]
committed = "views/g125/gbs_top.lef"
built = "$build/views/gbs_top/gbs_top.lef"

[[rebuilt]]
committed = "views/g125/gbs_top_*.lib"
built = "$build/views/gbs_top/gbs_top_*.lib"

[[rebuilt]]
committed = "views/g125/gbs_top_*.sdc"
built = "$build/views/gbs_top/gbs_top_*.sdc"
