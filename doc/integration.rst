=================
Integration notes
=================

FrontageRoad-GBS is delivered as the hardened block ``gbs_top``, which holds four
copies of the hardened partition ``gbs_partition``. The accelerator places eight
of these units, each with its own column-scan DMA on the row port and a memory
path on the line port. The block is 523.1 x 274.3 um (1.91:1), with the long
side east-west. Ports and registers are specified in ``interface.rst`` and the
design in ``spec.rst``. The block is not signed off yet, and ``signoff/pending``
lists each open miss with its figure and cause.

Unless a figure names another source, it was read from the routed top in
``build/`` at commit 3337088 (``6_final.def`` and ``views/gbs_top.lef``).

Pins
====

Every signal pin is a 24 x 84 nm shape at the die edge, on M4 on the west and
east edges and on M5 on the north and south edges. Pins are at least 96 nm apart
(two M4 or M5 tracks). The pin placer orders the pins inside each span by wire
length, so a bus is not in bit order. ``views/gbs_top.lef`` gives the place of
every pin.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 8 38

   * - edge
     - ports
     - pins
     - layer
     - span (um)
   * - west
     - ``row_data``, ``row_keep``, ``row_last``
     - 261
     - M4
     - y = 79.6 to 206.6
   * - west
     - ``row_valid``, ``row_ready``
     - 2
     - M4
     - y = 262.4 to 262.5, at the north end
   * - east
     - ``line_data``, ``line_keep``, ``line_addr``
     - 560
     - M4
     - y = 87.2 to 187.1, the middle 100 um
   * - east
     - ``line_valid``, ``line_ready``
     - 2
     - M4
     - y = 262.4 to 262.5, at the north end
   * - north
     - ``ahb_*``, ``core_rst_n``, ``fab_rst_n``
     - 99
     - M5
     - x = 230.3 to 290.2, centred over the vertical channel
   * - north
     - ``core_clk``, ``fab_clk``
     - 2
     - M5
     - x = 260.268 and 262.668
   * - south
     - ``scan_in``, ``scan_out``, ``scan_en``
     - 81
     - M5
     - x = 2.0 to 521.0

The valid and ready pins stand at the north ends of their edges because
``row_ready`` and ``line_valid`` are gated by the raw ``core_rst_n``, which
enters at the north edge. The clock pins stand over the vertical channel,
where the core clock trunk starts. Both clock pins are fixed in the floorplan.
Every other pin is placed by the flow inside its span (``flow/top/pins.tcl``),
so the spans hold from layout to layout while the positions inside them can
move.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - clock
     - frequency
     - setup uncertainty
     - logic
   * - ``core_clk``
     - 1.15 GHz (869 ps)
     - 25 ps
     - rows, lines, datapath, registers and descriptors
   * - ``fab_clk``
     - 750 MHz (1333 ps)
     - 40 ps
     - AHB-Lite slave only, asynchronous to ``core_clk``
   * - both, ``shift`` mode
     - 100 MHz
     - as above
     - scan shift, ``scan_en`` high

Hold uncertainty is 10 ps on both clocks. The port delays of the block's
constraints count from the mean clock arrival at its registers, so the chip
must delay the clocks of the neighbouring scan and DMA units by about the
block's insertion delay. The specification limits the core insertion delay,
partitions included, to 640 ps at SS with skew of at most 120 ps. The figures below cover all
58,387 sinks on ``core_clk`` (registers and SRAM clock pins), with each
partition timed flat from its own netlist and parasitics and no derates. They
come from ``make clock-top`` (SS, judged) and ``make clock-top-corners`` (TT
and FF, reported only) at 3337088, which write
``build/gbs_top/6_final_clock.rpt``, ``6_final_clock_TT.rpt`` and
``6_final_clock_FF.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - corner
     - earliest sink (ps)
     - latest sink (ps)
     - skew (ps)
     - limit
   * - SS
     - 512.0
     - 581.5
     - 69.5
     - 640 ps, skew 120 ps, pass
   * - TT
     - 374.8
     - 428.3
     - 53.4
     - not judged
   * - FF
     - 296.7
     - 340.8
     - 44.1
     - not judged

The latest sinks are the bucket-bank read clocks of the partitions, and the
earliest are the engine RAMs, which the partition clocks two tree levels early
for hold. The platform has one set of extraction rules, so the three corners
differ only in their cell delays. The fabric clock serves the AHB-Lite slave
alone and has no insertion limit of its own.

Resets
======

``core_rst_n`` can be asserted and released at any time. ``fab_rst_n`` can be
asserted at any time but must be released synchronously to ``fab_clk``, since
it sets and clears the AHB-Lite response flops and the request flop directly,
and the constraints time its release as recovery and removal with the AHB-Lite
input delay (670 ps). ``fab_rst_n`` is the reset
of the AHB-Lite layer, so the master is reset with the slave. Each reset is
released through a two-flop synchronizer of its own domain, so a pulse of any
length resets its domain fully, provided its clock runs. ``core_clk`` must run
while the unit is accessed, and an access made while it is stopped waits until
it runs. At power-on and after scan shift both resets are held low together
for at least four ``fab_clk`` cycles with both clocks running, because the reset
indications of the crossing have no reset value of their own.

Either reset can be asserted alone. The table in ``interface.rst`` (Reset of one
clock domain) states what that does at every port, register and memory, and
``crossings.rst`` (Reset handshakes) gives the recovery of the AHB-Lite path.
The main effects are these.

* A core reset alone empties the datapath and loses the rows and lines in
  flight. It clears CTRL, ERROR and the counters, but not the descriptor table,
  so software writes the descriptors again. ``row_ready`` and ``line_valid``
  go low as soon as the pin falls, even without a clock, and ``row_ready``
  stays low after the release until software sets CTRL.ENABLE. AHB-Lite
  accesses get ERROR and are not carried out until the core reset handshake
  is over.
* A fabric reset alone stops the AHB-Lite slave and leaves the core domain
  running. Rows and lines keep flowing, and no register or memory changes. An
  access that had already reached the core domain is finished there once,
  and its response is lost.

A mapped word transfer sampled 12 or more ``fab_clk`` cycles after
``core_rst_n`` rises gets OKAY and is carried out, whatever the pulse length.
The reset-pulse sweep (``make reset-sweep``, seed 1 at 63ea317, 1,024 core
pulses and 768 fabric pulses) measured the first OKAY at the sixth
``fab_clk`` edge at worst (5.56 cycles after the release). After a fabric
reset with the bus idle, the first transfer ended 17 ``fab_clk`` cycles after
the release, and up to 21 when a descriptor commit was waiting. The sweep
works on the RTL, so the margin to 12 cycles is left for metastability at
the synchronizers.

Registers and software
======================

The register map and the descriptor format are in ``interface.rst``, sections
Registers and Descriptors. The registers are at 0x0000 to 0x0018 and the 512
descriptors at 0x1000 to 0x1FFC, with word accesses only. Any other access gets
an ERROR response. A register access takes about eight ``fab_clk`` cycles at
the nominal clocks, with wait states while it crosses to the core domain.

The block needs the following from its DMA and from software.

* Before each table, every bucket's descriptor is written with the start address
  of its region, the region's size in lines and ROWS = 0, each by a write of LO
  and then HI.
* CTRL.PASS2 is changed only while STATUS.IDLE is 1 and CTRL.ENABLE is 0, so it is
  written with ENABLE at 0, and ENABLE is set by a later write.
* Pass 1 sends a whole table with ``row_last`` on its last beat, any
  ``row_keep`` pattern allowed, and software waits for STATUS.IDLE before it
  reads the results.
* Between the passes software reads each descriptor's ROWS, by a read of LO and
  then HI, before it writes the descriptors for pass 2.
* Pass 2 sends one bucket at a time, ended by ``row_last``, with ``row_keep``
  and ``row_last`` derived from ROWS and empty buckets skipped. The buckets are
  interleaved across the partitions (b, b + 128, b + 256, b + 384, b + 1 and
  so on), or the unit runs at about a quarter of its pass-2 rate.
* A bucket of more than 256 rows cannot be sorted in one load.

To reach 3.8 rows per cycle in pass 1, the DMA offers a beat every cycle and the
line port's receiver keeps ``line_ready`` high. Pass 1 gives about one line for
every eight rows, plus one line for each bucket at the end of the table.

Port timing
===========

The chip must meet these external delays. Minimum delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - ports
     - clock
     - input delay
     - output delay
     - left to the block
   * - ``row_*``, ``line_*``
     - ``core_clk``
     - 350 ps
     - 390 ps
     - 494 ps in, 454 ps out
   * - ``ahb_*``, ``fab_rst_n``
     - ``fab_clk``
     - 670 ps
     - 670 ps
     - 623 ps each way
   * - ``scan_*``, ``shift`` mode
     - ``core_clk`` (chains 0 to 37), ``fab_clk`` (38 and 39)
     - 2000 ps
     - 2000 ps
     - about 8 ns each way

Every port on ``core_clk`` goes to or comes from a register of the top.

Scan
====

The block has 40 scan chains on ``scan_in`` and ``scan_out``. No chain changes
clock. Every flop is a scan flop except the crossing and reset synchronizers
and the three flops that ``fab_rst_n`` sets or clears directly.
The lengths below are those that the stitch printed in
``build/gbs_partition/3_place.log`` and ``build/gbs_top/3_place.log``.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 36

   * - chains
     - clock
     - flops each
     - content
   * - 8p to 8p + 7
     - ``core_clk``
     - 1,433 to 1,440
     - partition p
   * - 32 to 37
     - ``core_clk``
     - 2,034 to 2,035
     - the top's core flops
   * - 38 and 39
     - ``fab_clk``
     - 47 and 48
     - the AHB-Lite slave

In the ``shift`` mode ``scan_en`` is high and both clocks run at 100 MHz. The
longest chain then takes about 20.4 us to load. ``scan_en`` is also the test
enable of every clock gate, the SRAM clock gates included, so during shift
every macro is clocked in every cycle. ``scan_en`` must be 0 in functional
mode. ``constraints/gbs_top_shift.sdc`` holds the shift constraints.

Power grid
==========

The supply pins are the block's M9 straps, 1.5 um wide, 5 um apart for each net
and running the full height. VDD straps are centred on x = 2 + 5k um (105
straps, up to x = 522) and VSS straps on x = 4.5 + 5k um (104 straps, up to
x = 519.5). The chip grid must feed them at points at most 40 um apart. The
block's sign-off uses the points that ``signoff/gbs_top.toml`` lists under
``power.sources``, one for each 40 um in x and y on every fed strap.

The static drop limit is 3% per rail from those feed points to any cell. The
partition and the top grid are in series, so it is shared as 1% inside a
partition and 2% at the top. The drop on the chip's side of the feed points
belongs to the chip's own budget. The partition read 0.399% on VDD and 0.384%
on VSS in a trial layout of the gated RTL (``runs/memory_clock_gating.rst``).
The top's figure with the partitions loaded is open, because the drop analysis
loads each partition's current on one line of nodes (``signoff/pending``,
row ``gbs_top:ir``). With each partition's current drawn at its strap pins as
the partition's own analysis draws it, the top's grid reads 1.67% on VDD and
1.26% on VSS (``make ir-partition-load``, ``runs/top_power_grid.rst``).

The drop limit assumes 2.5 mW for each active ``fakeram_256x64`` and 1.5 mW for
each ``fakeregfile_64x64``, which is 197 mW for the 26 and 88 of the block.
Sign-off's power check on the workload run at SS gave 55.9 mW for a partition
and 44.8 mW for the top's own cells and SRAMs, about 270 mW for the block, in
the same trial layouts. Those figures rest on typical-only SRAM views and are
estimates.

Memory clock gating
===================

Every SRAM clock pin is gated per access inside the memory wrappers
(``spec.rst``, Memory clocks). Without the gates the register files' clock pins
cost 6.2 mW a macro at 1.15 GHz, and a partition read 165.7 mW instead of
55.9 mW. A port that is not accessed keeps its last word, which the design
allows for. The gated SRAM clock pins are among the sinks of the insertion
figures above. ``memories.rst``
describes the rebanked memories and the per-access gating in more detail.

Layers and keep-outs
====================

The block routes signals on M1 to M7 and carries power on M8 and M9, with no
signal above M7. Its abstract blocks M1 to M9 over the whole outline, so the
chip routes around the block, reaches the signal pins from outside the edges on
M4 and M5, and connects only to the M9 pin shapes of the supply straps. The
abstract has no halo of its own. Inside the block, the top keeps a 2 um halo
around every partition and SRAM and a 5 um margin for pins and buffers at the
north and south edges.

Timing models
=============

``make views`` writes the abstract, the timing models at SS, TT and FF, the
parasitics and the hand-off constraints of both levels, and ``handoff.rst``
lists every file and the checks that read them. A few points matter to the
chip's timing.

* Each timing model is written in a session with one corner loaded, from a
  copy of the functional constraints without ``set_driving_cell`` and without
  case analysis. A model written with several corners loaded would take the
  slow clock-to-output at every corner, and a driving cell would be counted
  into every arc. The scan arcs stay in the model for the chip's shift mode.
* The models include the full insertion delay of the core clock tree (512 to
  582 ps at SS), so a port's hold figure in ``gbs_top_SS.lib`` is large until
  the chip's own clock latency is set against it.
* The models leave out exceptions that name an endpoint, here the bounds
  between the two clocks, so a port path that one of them covers is timed
  tighter in the model than in the block.
* Hold inside a partition reads 4 to 6 ps worse when the block is timed flat
  than when the partition is timed alone. The partition therefore repairs hold
  with 8 ps in hand and the top with 10 ps (``runs/eco_stage.rst``), and a chip
  flow that times the block flat should expect the same shift.
* Paths through the SRAMs rest on their typical-only Liberty, derated by 10%
  at sign-off, so their figures are estimates.

Eight copies
============

Each copy of the unit is self-contained. It has its own AHB-Lite slave select
(``ahb_hsel``) and 16-bit byte address space, its own descriptor table and its
own scan chains, and no signal passes between copies. The chip balances each
copy's clock with that copy's DMA and scan unit, as described under `Clocks`_.
Across the accelerator this gives 912 SRAM macros and 320 scan chains. Rows
enter on the west edge and lines leave on the east edge, so the accelerator's
floorplan is simplest with each DMA west of its unit and the memory path east
of it.

1.25 GHz grade
==============

The 1.25 GHz grade (``make GRADE=g125``) has the same outline, pins, power pins,
macros, reset and AHB-Lite behaviour as release 1.0. Only ``core_clk`` and the
budgets that follow from it differ.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - item
     - release 1.0
     - 1.25 GHz grade
   * - ``core_clk`` period
     - 869 ps
     - 800 ps
   * - input delay, ``row_*`` and ``line_ready``
     - 350 ps
     - 322 ps
   * - output delay, ``line_*`` and ``row_ready``
     - 390 ps
     - 359 ps
   * - scan ports in the functional mode, each way
     - 174 ps
     - 160 ps
   * - bound on the crossings and on ``core_rst_n``
     - 869 ps
     - 800 ps
   * - ``fab_clk``, AHB-Lite budgets, shift mode
     - as above
     - the same

The grade's views are committed in ``views/g125/``, from the layouts of
84660d5 (``runs/grade_g125.rst``). On the layouts of 8a64eed the partition
drew 56.7 mW at SS on the workload run at 800 ps and the whole block 273.8 mW
(whole runs at 96e141f). The grade's top balances every group of sinks to the
same mean arrival of 560 ps at SS as release 1.0. On the layouts of 84660d5,
core clock insertion over all 58,387 sinks is 499.4 to 593.3 ps at SS (93.8 ps
of skew, ``make GRADE=g125 clock-top``), 365.9 to 437.5 ps at TT (71.6 ps) and
289.9 to 349.4 ps at FF (59.5 ps) (``make GRADE=g125 clock-top-corners``).

Hand-off
========

``handoff.rst`` describes the views of both levels that ``make views``
gathers in ``build/views/``, the committed copies in ``views/``, how the
views are checked, and the whole sign-off run of ``make signoff``.
