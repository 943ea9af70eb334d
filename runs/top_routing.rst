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

Round 3: far repeaters, line pins, channel pins on track
--------------------------------------------------------

Run at commit 7ff92c1 (flow) with the partition rebuilt by the same commit,
eight threads. Four causes read from round 2's reports were fixed together.

* Slew. The 2,049 failing pins were the skid entry inputs of lanes 0 and 2.
  Each line bit of the west partitions ended its wire across the east
  partition on its four skid entries, wherever placement had put them in the
  strip (one net read 443 um, from the channel at y = 13 um to entries at
  y = 214 um). Every output crossing now gets a second repeater held at the
  strip's edge beside the crossing, and the channel repeater is a BUFx12f.
* Merge timing. With the entries drawn to the far repeaters, the line pins
  spread over the whole east edge and pulled the merge queue with them; the
  queue's select tree from ``u_merge.s2_valid`` grew to 12 buffers and the
  routed top missed by 42.9 ps. The line pins now take the middle 100 um of
  the edge (``TOP_LINE_PIN_SPAN``), between the bands where the lines enter.
* Router violations. The partition's 22 channel-facing pins stood four M5
  tracks apart in two gaps. They now share the middle tile's gap, 1.44 um
  apart, which left 50 violations, 44 of them M5 shorts at the pins of the
  mirrored pair only. Those pins ended 24 nm past their nearest M6 track, so
  a via's M5 enclosure reached 3 nm outside the partition. The lower pair now
  moves up by 0.144 um (three M4 pitches) so that a track runs 40 nm inside
  its edge, and the channel between the rows is 11.83 um.
* Skew. The partitions' own spread fell from 101.6 to 87.1 ps with the new
  clock pin place, and a trim step holds the four partition arrivals within
  half a delay buffer of each other (it added none in this layout).

==================== ========= ========= ========= ========= ========
stage                WNS (ps)  TNS (ps)  hold (ps) overflow  DRC
==================== ========= ========= ========= ========= ========
placed               +72.7     0         -         -         -
after the tree       +4.4      0         +10.0     -         -
global route         +17.6     0         +10.0     0         -
routed, extracted    +33.7     0         +8.1      -         0
==================== ========= ========= ========= ========= ========

The flow's final report lists no slew, capacitance or fanout violation.
``make clock-top`` (``scripts/clock_insertion.tcl``) timed every sink flat
at SS:

=============== ======= ============== ============= =========
sinks           count   earliest (ps)  latest (ps)   skew (ps)
=============== ======= ============== ============= =========
top             12,239  504.6          562.3         57.7
partitions 0, 2 11,537  502.3          589.5         87.1
partitions 1, 3 11,537  496.1          584.6         87.1
all             58,387  496.1          589.5         93.3
=============== ======= ============== ============= =========

The layouts between round 2 and this run, built from the same scripts as
each fix went in, read as follows. The channel repeater became a BUFx12f in
the third row.

=============================== ========== ======== =========== =========
layout                          routed WNS DRC      slew (flow) skew (ps)
=============================== ========== ======== =========== =========
round 2                         +22.1      180      1,719       123.6
far repeaters, spread pins      -42.9      50       16          105.6 (CTS)
line pins in the middle         +24.2      46       not read    146.4 (CTS)
lower pair on track (this run)  +33.7      0        0           93.3
=============================== ========== ======== =========== =========

The middle layout's clock balance target came from a late gated group, which
pushed the partitions' taps later and widened the tree; the track fix moved
the placement enough that the balance settled again. That sensitivity of the
balance target is not fixed and is worth watching in later layouts.

Round 4: fabric clock taps, stronger crossings, via stacks onto the partitions
------------------------------------------------------------------------------

The first whole ``signoff run signoff/gbs_top.toml`` (on round 3's layout)
failed four checks besides the IR drop:

.. code-block:: text

   FAIL  structure  6 constant outputs (line_addr[5:0]), 8 unread inputs (HBURST, HPROT, HTRANS[0])
   FAIL  clocks     port_skew/func/SS/fab_clk: 0.0685 ns (at most 0.0667)
   FAIL  drc        rule/M6.W.2: 320, rule/V6.S.1-2-3: 19636 (297 of 1,484 windows)
   FAIL  levels     gbs_partition: its last whole run said FAIL

The structure findings are the design's intent and are now allowed with
their reasons. The fabric clock's free-running registers hung near its pin
at about 55 ps and its gated ones at about 160 ps, so the free-running
registers now have a tap of their own, delayed to the gated ones' mean. The
DRC markers all came from the M5 to M8 via stacks onto the partitions'
straps: V6 cuts 34 nm apart and M6 landings 1.6 um tall. The stacks now take
a 78 nm cut pitch and at most six rows. With the fabric clock's buffers in,
three far-repeater inputs read up to 0.334 ns of slew at SS, so the channel
repeater of each output crossing became a BUFx16f. The ``levels`` finding
went once the partition's own whole run ended OPEN on its IR row alone.

Run at commit 3349168 (flow), eight threads:

==================== ========= ========= ========= ========= ========
stage                WNS (ps)  TNS (ps)  hold (ps) overflow  DRC
==================== ========= ========= ========= ========= ========
placed               +46.1     0         -         -         -
after the tree       -3.4      -3.4      +10.0     -         -
global route         +23.4     0         +9.9      0         -
routed, extracted    +33.1     0         +7.2      -         0
==================== ========= ========= ========= ========= ========

``make clock-top`` read insertion 495.2 to 594.4 ps and skew 99.3 ps over
all 58,387 sinks. The tree stage misses by 3.4 ps on placement parasitics and
is listed in ``signoff/pending``; global route and the routed layout meet
setup.

``signoff run signoff/gbs_top.toml --record`` on this layout (commit 7cf0f7e,
with the structure allowances) ended as follows:

.. code-block:: text

   PASS  structure    7 of 7     PASS  clocks       16 of 16
   PASS  slack        48 of 48   PASS  electrical   13 of 13
   PASS  routing       6 of 6    PASS  drc (297 of 1,484 windows)
   PASS  lvs           7 of 7    PASS  gatesim      24 of 24
   FAIL  mutants      25 of 30 (proofs killed for lack of memory)
   OPEN  ir           drop/VDD 15.38 %, drop/VSS 15.58 % (at most 2)
   OPEN  levels       gbs_partition's whole run is OPEN
   figures: setup_slack_ns=0.0283 hold_slack_ns=0.0078 port_skew_ns=0.0414
            power_mw=812.8 macro_power_mw=804.1 router_violations=0

The IR drop rose from 13.4% to 15.4% with the via stacks cut to six rows.
Its worst nodes are the four partitions, whose 166.8 mW each the analysis
takes as one load at one node, and the west strip's register files at 10.5 to
12.7%. The mutant check ran out of memory in its equivalence proofs while the
DRC deck ran beside it, so two mutants that the proofs replace in a run of
its own stayed survivors; run alone, the check caught 27 of 30.
