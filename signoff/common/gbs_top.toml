# gbs_top: the parts of its sign-off configuration that every speed grade
# shares. Each grade's configuration, signoff/gbs_top*.toml, includes this
# file beside its own limits.

# The mutant proofs on the whole unit took longer than the default time-out of
# 15 minutes on this machine, which left two mutants that change no output as
# survivors.
patience = 3

[files]
synth = "$build/gbs_top/synth.v"
def = "$build/gbs_top/6_final.def"
gds = "$build/gbs_top/6_final.gds"

# Port budgets beyond the specification's that no grade changes: the fabric
# reset is released with fabric clock timing, the scan ports have a fifth of
# the shift period each way in the shift mode, and the AHB-Lite ports keep
# their functional budgets there. Every port has the same driver and load.
[[timing.port]]
name = "fab_rst_n"
input_ns = [0.0, 0.670]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.670]
output_ns = [0.0, 0.670]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# The chip grid feeds the M9 straps at points 40 um apart. The straps of each
# net stand 5 um apart, VDD centred on x = 2 + 5k and VSS on x = 4.5 + 5k,
# so these points move with the strap offsets of the power grid script.
[power]
sources.VDD = [
  ["M9", 2.0, 20.0], ["M9", 42.0, 20.0], ["M9", 82.0, 20.0], ["M9", 122.0, 20.0], ["M9", 162.0, 20.0], ["M9", 202.0, 20.0], ["M9", 242.0, 20.0], ["M9", 282.0, 20.0], ["M9", 322.0, 20.0], ["M9", 362.0, 20.0], ["M9", 402.0, 20.0], ["M9", 442.0, 20.0], ["M9", 482.0, 20.0], ["M9", 522.0, 20.0],
  ["M9", 2.0, 60.0], ["M9", 42.0, 60.0], ["M9", 82.0, 60.0], ["M9", 122.0, 60.0], ["M9", 162.0, 60.0], ["M9", 202.0, 60.0], ["M9", 242.0, 60.0], ["M9", 282.0, 60.0], ["M9", 322.0, 60.0], ["M9", 362.0, 60.0], ["M9", 402.0, 60.0], ["M9", 442.0, 60.0], ["M9", 482.0, 60.0], ["M9", 522.0, 60.0],
  ["M9", 2.0, 100.0], ["M9", 42.0, 100.0], ["M9", 82.0, 100.0], ["M9", 122.0, 100.0], ["M9", 162.0, 100.0], ["M9", 202.0, 100.0], ["M9", 242.0, 100.0], ["M9", 282.0, 100.0], ["M9", 322.0, 100.0], ["M9", 362.0, 100.0], ["M9", 402.0, 100.0], ["M9", 442.0, 100.0], ["M9", 482.0, 100.0], ["M9", 522.0, 100.0],
  ["M9", 2.0, 140.0], ["M9", 42.0, 140.0], ["M9", 82.0, 140.0], ["M9", 122.0, 140.0], ["M9", 162.0, 140.0], ["M9", 202.0, 140.0], ["M9", 242.0, 140.0], ["M9", 282.0, 140.0], ["M9", 322.0, 140.0], ["M9", 362.0, 140.0], ["M9", 402.0, 140.0], ["M9", 442.0, 140.0], ["M9", 482.0, 140.0], ["M9", 522.0, 140.0],
  ["M9", 2.0, 180.0], ["M9", 42.0, 180.0], ["M9", 82.0, 180.0], ["M9", 122.0, 180.0], ["M9", 162.0, 180.0], ["M9", 202.0, 180.0], ["M9", 242.0, 180.0], ["M9", 282.0, 180.0], ["M9", 322.0, 180.0], ["M9", 362.0, 180.0], ["M9", 402.0, 180.0], ["M9", 442.0, 180.0], ["M9", 482.0, 180.0], ["M9", 522.0, 180.0],
  ["M9", 2.0, 220.0], ["M9", 42.0, 220.0], ["M9", 82.0, 220.0], ["M9", 122.0, 220.0], ["M9", 162.0, 220.0], ["M9", 202.0, 220.0], ["M9", 242.0, 220.0], ["M9", 282.0, 220.0], ["M9", 322.0, 220.0], ["M9", 362.0, 220.0], ["M9", 402.0, 220.0], ["M9", 442.0, 220.0], ["M9", 482.0, 220.0], ["M9", 522.0, 220.0],
  ["M9", 2.0, 260.0], ["M9", 42.0, 260.0], ["M9", 82.0, 260.0], ["M9", 122.0, 260.0], ["M9", 162.0, 260.0], ["M9", 202.0, 260.0], ["M9", 242.0, 260.0], ["M9", 282.0, 260.0], ["M9", 322.0, 260.0], ["M9", 362.0, 260.0], ["M9", 402.0, 260.0], ["M9", 442.0, 260.0], ["M9", 482.0, 260.0], ["M9", 522.0, 260.0],
]
sources.VSS = [
  ["M9", 24.5, 20.0], ["M9", 64.5, 20.0], ["M9", 104.5, 20.0], ["M9", 144.5, 20.0], ["M9", 184.5, 20.0], ["M9", 224.5, 20.0], ["M9", 264.5, 20.0], ["M9", 304.5, 20.0], ["M9", 344.5, 20.0], ["M9", 384.5, 20.0], ["M9", 424.5, 20.0], ["M9", 464.5, 20.0], ["M9", 504.5, 20.0],
  ["M9", 24.5, 60.0], ["M9", 64.5, 60.0], ["M9", 104.5, 60.0], ["M9", 144.5, 60.0], ["M9", 184.5, 60.0], ["M9", 224.5, 60.0], ["M9", 264.5, 60.0], ["M9", 304.5, 60.0], ["M9", 344.5, 60.0], ["M9", 384.5, 60.0], ["M9", 424.5, 60.0], ["M9", 464.5, 60.0], ["M9", 504.5, 60.0],
  ["M9", 24.5, 100.0], ["M9", 64.5, 100.0], ["M9", 104.5, 100.0], ["M9", 144.5, 100.0], ["M9", 184.5, 100.0], ["M9", 224.5, 100.0], ["M9", 264.5, 100.0], ["M9", 304.5, 100.0], ["M9", 344.5, 100.0], ["M9", 384.5, 100.0], ["M9", 424.5, 100.0], ["M9", 464.5, 100.0], ["M9", 504.5, 100.0],
  ["M9", 24.5, 140.0], ["M9", 64.5, 140.0], ["M9", 104.5, 140.0], ["M9", 144.5, 140.0], ["M9", 184.5, 140.0], ["M9", 224.5, 140.0], ["M9", 264.5, 140.0], ["M9", 304.5, 140.0], ["M9", 344.5, 140.0], ["M9", 384.5, 140.0], ["M9", 424.5, 140.0], ["M9", 464.5, 140.0], ["M9", 504.5, 140.0],
  ["M9", 24.5, 180.0], ["M9", 64.5, 180.0], ["M9", 104.5, 180.0], ["M9", 144.5, 180.0], ["M9", 184.5, 180.0], ["M9", 224.5, 180.0], ["M9", 264.5, 180.0], ["M9", 304.5, 180.0], ["M9", 344.5, 180.0], ["M9", 384.5, 180.0], ["M9", 424.5, 180.0], ["M9", 464.5, 180.0], ["M9", 504.5, 180.0],
  ["M9", 24.5, 220.0], ["M9", 64.5, 220.0], ["M9", 104.5, 220.0], ["M9", 144.5, 220.0], ["M9", 184.5, 220.0], ["M9", 224.5, 220.0], ["M9", 264.5, 220.0], ["M9", 304.5, 220.0], ["M9", 344.5, 220.0], ["M9", 384.5, 220.0], ["M9", 424.5, 220.0], ["M9", 464.5, 220.0], ["M9", 504.5, 220.0],
  ["M9", 24.5, 260.0], ["M9", 64.5, 260.0], ["M9", 104.5, 260.0], ["M9", 144.5, 260.0], ["M9", 184.5, 260.0], ["M9", 224.5, 260.0], ["M9", 264.5, 260.0], ["M9", 304.5, 260.0], ["M9", 344.5, 260.0], ["M9", 384.5, 260.0], ["M9", 424.5, 260.0], ["M9", 464.5, 260.0], ["M9", 504.5, 260.0],
]

# The kit's register-file model has other ports, so both SRAMs use the
# project's own models with the Liberty's pin names.
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# The partition is hardened on its own and placed four times. Its abstract
# and its timing views, one session for each corner, are written from its
# layout by the top's flow.
[[macro]]
name = "gbs_partition"
lef = "$build/gbs_top/partition/gbs_partition.lef"
gds = "$build/gbs_partition/6_final.gds"
lib = { slow = "$build/gbs_top/partition/gbs_partition_SS.lib", typical = "$build/gbs_top/partition/gbs_partition_TT.lib", fast = "$build/gbs_top/partition/gbs_partition_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the functional flops in the floorplan, and the top's eight chains are stitched after the first placement"

# row_ready and line_valid are gated by the raw core_rst_n, so its falling
# edge reaches the ingress and merge registers that take or offer a transfer
# without a synchronizer. The reset synchronizer asserts at the same instant
# and every one of these registers is cleared by the synchronous reset two
# edges later, so a value that the edge catches half-way never outlives the
# reset.
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_ingress.*", "u_merge.*"]
modes = ["func"]
reason = "port gating by the asynchronous reset, flushed by the synchronous reset two edges later"

# core_rst_n is asserted asynchronously and released through the reset
# synchronizer of the core clock.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
reason = "asynchronous reset pin, released by gbs_reset_sync"

# The AHB-Lite request and acknowledge of the four-phase handshake, and each
# domain's reset indication and its acknowledge, pass through two-flop
# synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.u_slave.req", "u_ahb.u_bridge.ack", "u_ahb.u_slave.fab_reset_ind", "u_ahb.u_bridge.fab_reset_ack",
        "u_ahb.u_bridge.core_reset_ind", "u_ahb.u_slave.core_reset_ack"]
reason = "handshake and reset indications, each through gbs_sync2"

# Address, direction and write data stay in the fabric side's registers from
# the request until its acknowledge, and the core side takes them when the
# synchronized request rises. Read data stays in the core side's register
# until the fabric side takes it on the synchronized acknowledge.
[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_slave.req_addr", "u_ahb.u_slave.req_write", "u_ahb.u_slave.req_wdata"]
to = ["u_ahb.u_bridge.access_addr", "u_ahb.u_bridge.access_write", "u_ahb.u_bridge.access_wdata"]
reason = "held for the handshake, taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.u_regs.read_data"]
to = ["u_ahb.u_slave.hrdata"]
reason = "held for the handshake, taken on the synchronized acknowledge"

# Lines are 64-byte aligned, so the six low bits of their address are 0.
[[allow]]
what = "constant_output"
names = ["line_addr[0]", "line_addr[1]", "line_addr[2]", "line_addr[3]", "line_addr[4]", "line_addr[5]"]
reason = "line addresses count 64-byte lines, so the byte address ends in six zero bits"

# The slave treats every beat as a single access and ignores protection, and
# HTRANS bit 0 only tells SEQ from NONSEQ, which start an access alike.
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "AHB-Lite inputs that the slave has no use for: burst type, protection, and SEQ against NONSEQ"

# A short run can't reach the saturation of the stray count.
[[coverage.exclude]]
module = "gbs_regs"
text = ["end else if (stray_sum[32]) begin"]
reason = "the stray count saturates only after 2^32 - 1 stray rows, over a billion cycles at four rows a cycle, beyond any bench run"
