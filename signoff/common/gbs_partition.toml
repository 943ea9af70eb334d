# gbs_partition: the parts of its sign-off configuration that every speed
# grade shares. Each grade's configuration, signoff/gbs_partition*.toml,
# includes this file beside its own limits.

[files]
synth = "$build/gbs_partition/synth.v"
def = "$build/gbs_partition/6_final.def"
gds = "$build/gbs_partition/6_final.gds"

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
