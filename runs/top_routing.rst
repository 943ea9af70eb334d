Top routing: clock trunk, crossings and the partition pins
==========================================================

The top was taken from placement to a routed, filled GDS merged with the
routed partition (191.81 x 126.09 um, 0 router violations). The die is
522.3 x 274.3 um, 1.90:1, with a west strip of 62.0 um and an east strip of
64.6 um at 32% strip utilization; ``scripts/check_floorplan.py top`` passes.
All figures here are from the flow's logs and from two ``signoff run
signoff/gbs_top.toml`` runs limited to timing groups, on the layout of commit
a0fa90a built with 4 threads.

The clock runs as a drawn trunk from the north-centre pin down the vertical
channel and along the horizontal channel, with a tap buffer at each partition
clock pin and in the middle of each strip. The builder grows the register
trees below the taps and every clock gate, and each group is padded with delay
buffers to the latest group's mean arrival, the partitions' insertion taken
from their timing view.

==================== ========= ========= ========= ========= ========
stage                WNS (ps)  TNS (ps)  hold (ps) overflow  DRC
==================== ========= ========= ========= ========= ========
placed               -112.8    -7,602    -         -         -
after the tree       -206.1    -53,525   +10.0     -         -
global route         -108.5    -4,189    +10.0     0         -
routed, extracted    -144.6    -3,352    +8.9      -         181
==================== ========= ========= ========= ========= ========

Sign-off read setup -156.4 ps at SS (113 endpoints), hold +8.8 ps, and 1,659
pins over the 0.32 ns slew limit, worst 1.58 ns:

.. code-block:: text

   slack: setup/func/SS  -0.1564 ns  u_partition_2/out_line[72] -> g_lane[2].u_line_skid
   slack: output setup   -0.0606 ns  line_valid
   electrical: slew      1659 pins over 0.32 ns, worst 1.58 ns

The failing paths are the lines that cross a partition on M6 and M7. Each
crossing net has one buffer in the vertical channel and an unbuffered wire
across the partition, because repair had filled the channels with repeaters
before; one 6-drive buffer then drives up to about 400 um. The placed and
tree-stage figures read worse than routed ones because the 1,097 crossing nets
are estimated at the mean layer resistance, not on M6 and M7.

The 181 router violations all lie at the partitions' channel-facing pin rows
(y about 131 and 143 um): M5 shorts against the partition abstract and M6
end-of-line and spacing. The control and scan pins there are 84 nm deep at a
two-track pitch, so the top's router cannot land on them cleanly. Closing M6
over them from the top made it worse (268).

``scripts/clock_insertion.tcl`` timed the routed top flat at SS with each
partition copy from its own netlist and SPEF:

=============== ======= ============== ============= =========
sinks           count   earliest (ps)  latest (ps)   skew (ps)
=============== ======= ============== ============= =========
top             12,235  527.2          584.8         57.6
partitions 0, 2 11,537  497.4          599.4         101.6
partitions 1, 3 11,537  526.0          627.6         101.6
all             58,383  497.4          627.6         130.2
=============== ======= ============== ============= =========

The top trunk from the ``core_clk`` pin to the partition clock pins takes
about 280 to 293 ps, against a plan of 300 ps, and the partition's own tree
190 to 335 ps from its pin (SS view with derates; its mean at the registers is
262 to 268 ps). Insertion is within 640 ps; skew is 10 ps over its 120 ps
limit. The
partition's SRAM clock pins arrive about 100 ps before its registers, which
alone uses most of the budget, and the east partitions arrive about 28 ps
after the west ones once routed, since the balance is done on placement
estimates.

Next: buffer the far end of each crossing inside the east strip (a first try
with one column of buffers at the strip edge failed global route on
congestion), deepen or spread the partition's channel-facing pins, hang the
partition's SRAM clock pins lower on its tree, balance the top's clock on
global-route parasitics, and place the register block next to the AHB bridge,
where a -103 ps path ran in an earlier layout.

Round 2: held crossing repeaters and a reset path of its own
------------------------------------------------------------

Run at commit fa4e6b3 (flow) on the partition of commit 894dfa5's flow, eight
threads. The crossing repeaters took free sites beside their partition pins,
and the port resets ran from the pin through a root buffer, a channel
repeater and a strip repeater on nets that repair leaves alone. Placed WNS
+22.9 ps at SS, -45.5 ps after the tree, -2.4 ps at global route after
repair, +22.1 ps routed and extracted (flow report), hold +9.2 ps at FF, 180
router violations at the partitions' pin rows, core skew 125.4 ps in the
flow's report. ``signoff run signoff/gbs_top.toml --only
slack,electrical,clocks`` read setup +16.2 ps and hold +8.9 ps; slew failed
on 2,049 pins (worst 0.893 ns, lane 2 skid inputs) and the clock check passed
all its items.

Two trials before it failed: one placement of the same scripts left the
reset gates behind 15 repair buffers that wandered through the horizontal
channel (placed -279 ps, on the port reset alone), and regions that held the
line skid entries to the half of the east strip facing their partition
overflowed global routing (up to 151% of the tracks at (489, 139) um, where
the merge packed); with the regions over the full strip width the
legalizer could not place 10,087 cells, and padding the merge's cells left no
room at all. Neither was kept.
