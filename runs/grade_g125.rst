=====================================
1.25 GHz grade: paths, layouts, ECO
=====================================

Release 1.0's paths at 800 ps
=============================

Release 1.0's routed layouts (the CI build of c7599e3, whose layouts equal
those of 435f4f0) were timed flat at SS, with each partition copy read from the
partition's own netlist and parasitics, once at 869 ps and once at 800 ps
(``scripts/path_classes.tcl``, ``GBS_GRADE`` empty and ``g125``). The worst
path at 869 ps reads +42.3 ps, as ``make flat-timing`` recorded (+42.2 ps).
Every one of the 76 endpoints under 69 ps at 869 ps goes negative at 800 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 12 40

   * - class
     - endpoints under 0 at 800
     - 869 ps
     - 800 ps
     - what sets it, and the lever
   * - sort engine totals (``high_total``, ``low_total``)
     - 32
     - +42.3
     - -26.7
     - a ripple of full adders with almost no wire; synthesis for the period
       and Vt
   * - tail loop (``u_tail.stage3_value``)
     - 20
     - +44.0
     - -25.0
     - the stage-3 bypass shares a net with the tail banks' write data, which
       carries six hold buffers (171 ps) for the macros; placement and hold
       repair on the macro branch, Vt
   * - bank mux and macro paths
     - 27
     - +49.9
     - -19.1
     - the macro's 240 ps derated clock to output and a gated read clock 27 ps
       after the registers; 15 of 17 cells already SLVT, so sizing of the mux
   * - merge crossing (``u_merge.g_queue.line_q``)
     - 19
     - +57.2
     - -11.8
     - the grant's select tree (six buffers, 173 ps) and two hold buffers at
       the D pins; sizing, Vt, the fallback of the plan if both fail
   * - histogram, distributor
     - 0
     - +69.1, +73.3
     - +0.1, +4.3
     - carry chains; Vt
   * - partition boundary
     - 0
     - +99.5
     - +30.5
     - repeater chain with 66 ps of wire; none needed
   * - port paths
     - 0
     - +72.5
     - +31.5
     - the input budget falls by 28 ps with the period; none needed
   * - drain gather
     - 0
     - +130.5
     - +61.5
     - none needed

Hold at FF reads at least +11.0 ps in every class at 800 ps, the worst on
scan-stitch paths into SI pins. TT, SS hold and the shift mode were not run
here. Macro paths rest on the macros' typical-only Liberty.

Every class that misses is register to register logic with little wire, so
the grade starts from synthesis for 800 ps, Vt swaps and sizing, as the plan
says, with no floorplan change.

The grade's partition
=====================

All runs are ``make GRADE=g125 THREADS=8``.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - stage (SS setup, FF hold)
     - untimed netlist
     - timed netlist
     - release 1.0 at 869
     - note
   * - synthesis
     - 0.2% SLVT
     - 5.0% SLVT, 800 missed by 5 ps (estimate)
     - 4.2% SLVT
     - the untimed build came from the grade table that synthesis could not
       read (design review G1)
   * - placement
     - +33.7 ps, 4.2% SLVT
     - +46.2 ps, 2.3% SLVT
     - +67.3 ps, 2.5% SLVT
     -
   * - clock tree
     - +13.4 / +8.0 ps
     - +26.4 / +8.0 ps
     - +48.4 / +8.0 ps
     - mean insertion 292.0 ps (timed), 294.0 ps (release)
   * - global route
     - +11.4 / +8.0 ps
     - +10.5 / +4.0 ps
     - +8.7 / +8.0 ps
     - 0 gcell edges over capacity in each
   * - detailed route
     - 0 violations
     - 0 violations
     - 0 violations
     -
   * - ECO, extracted before
     - +20.1 / +7.6 ps
     - -1.4 / +7.7 ps, 4 slews
     - +42.3 / +7.3 ps
     -
   * - ECO, after
     - +20.1 / +9.9 ps, clean
     - see below
     - +42.2 / +11.0 ps, clean
     -

The ECO of the timed layout repairs setup at one endpoint
(``u_queue.entry_line[0][111]``), four slews and hold to 8 ps at FF, which
adds about 1,100 cells. Its incremental detailed route did not close:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - attempt
     - router violations left
   * - incremental route of the changed nets
     - 15, all at the lower corners and pin edges of the register-file banks
       at y = 98 um (x = 135, 164 and 172 to 181 um)
   * - a further call on the same wires
     - 14
   * - the nets in violation routed afresh
     - 51
   * - hold repaired to 6 ps only (403 cells), then a further call
     - 25 and 25
   * - every signal net routed again on the global routes
     - 0, but -85.2 ps at SS: the clock nets, routed afresh, lost their
       balance
   * - every data net routed again, the clock wires kept
     - 0, at -38.7 ps at SS and +9.4 ps hold at FF

The violations sit where the ECO's new cells reach the banks' pins, which the
route stage's own detailed route, with every net free, had routed clean. The
partition ECO now routes every data net again when its incremental route
leaves violations (``flow/partition/eco.tcl``); release 1.0's ECO routes clean
and never takes that branch. Each such ECO takes about 36 minutes.

The layout it gave misses setup only at three line outputs, against the
partition's 335 ps port budget:

.. code-block:: text

   out_line[81] (output)   607.25  645.91  -38.66 (VIOLATED)
   out_line[186] (output)  607.25  633.94  -26.69 (VIOLATED)
   out_line[241] (output)  607.25  632.84  -25.59 (VIOLATED)
   u_queue.entry_line[0][279]$_DFFE_PP_/D   1048.68 1033.12   15.55 (MET)

Register paths keep +15.5 ps. This is design review G6, so the grade now gives
the partition 55% of the period at its ports and the top 45% (360 ps), and
the partition flow runs again from synthesis with that budget.

Routing at the 55% share
========================

Every run here is ``make GRADE=g125 THREADS=8`` from synthesis with the 55%
share (commit 1b5aeec for the first, 54bd3f0 for the density bound), or, where
the table says so, a script of the same steps on that run's database in a
scratch folder at eight threads. Placement at four threads gave the same
layout and figures as at eight.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - run
     - placed, SS
     - tree, SS / FF hold
     - global route, SS / FF hold
     - detailed route
   * - flow of release 1.0
     - +69.0 ps, 3.7% SLVT
     - +52.3 / +8.0 ps
     - -39.5 / +8.0 ps
     - 68 violations
   * - the same, every data net routed again (clock wires kept)
     - 
     - 
     - 
     - 131
   * - the same tree, 30% of M2 to M4 taken off global routing at each bank
       channel's mouths (global route only)
     - 
     - 
     - -23.1 / +5.0 ps, 506 gcell edges over
     - not run
   * - placement density bounded at 0.70 (54bd3f0)
     - +65.2 ps, 4.3% SLVT
     - +37.5 / +8.0 ps
     - +36.7 / +8.0 ps
     - 38, then 33 after a further call
   * - the bound, and every AO32 cell padded by a site on each side
     - +58.6 ps, 2.9% SLVT
     - +6.6 / +8.0 ps
     - -50.0 / +8.0 ps, 22 gcell edges over
     - 2,177
   * - the bound's 33, the 24 cells at the violations padded and legalized
       again, their nets routed again (scratch script)
     - 
     - 
     - 
     - 28
   * - the same on those 28 with 87 cells padded and every cell within 2.5 um
       free to move
     - 
     - 
     - 
     - 31
   * - the bound, the gather channel's M2 to M4 capacity cut by 20% for
       placement and global route (scratch scripts)
     - +50.1 ps, 3.1% SLVT
     - +14.8 / +8.0 ps
     - -23.9 / +8.1 ps, 672 gcell edges over
     - 0 (+21.3 ps at SS, +6.3 ps hold at FF extracted)
   * - the bound, and timing-driven placement weighting nets up to 2 instead
       of 5 (07beea4, kept)
     - +58.1 ps, 3.1% SLVT
     - +28.8 / +7.9 ps
     - -33.3 / +8.1 ps, no crowded routes
     - 0 (+17.1 ps at SS, +7.4 ps hold at FF extracted)

The first run's router named a passage beside the banks at (128.8, 98.0) um
as the cause: the mouth of the 12 um channel between bucket slots 3 and 4,
where the channel meets the gather channel. Its global route had warned that
9% of the partition asked for more than detailed routing can fill, up to 139%.
Across the line y = 98.0 um between the two banks (x = 122.8 to 134.8 um), the
routed wires counted 312 on M3 and 233 on M5, against about 333 and 250
tracks, where release 1.0's layout has 281 and 213. M2 and M4 do not pass
between the banks, and M6 is the top's. Of the grade's 337 wires there that
reach no bank pin, 272 go to cells in the channel above the mouth, mostly the
line queue's entry registers and the gather multiplexers; release 1.0 has 289
and 255. Global placement's routability mode had raised its target density
from 0.65 to 0.83 as it met the timing-driven pass's misses (release 1.0 went
to 0.69).

Bounding that density at 0.70 (``PARTITION_PLACE_MAX_DENSITY``, for the grade
alone) removed the global router's warning and turned the global route's
-39.5 ps into +36.7 ps. The mouth then carries 271 wires on M3 and 210 on M5.
Its detailed route still left 38 violations, 34 of them on a column of more
than 20 gather multiplexers (AO32x1) that legalization stacked at x = 151.2 um
in the gather channel, on the line of bucket slot 5's pin edge, and four at
(132.1, 42.2) um. The router's further call (also with ``-spread_off_track`` or
a time limit for more starts), padding those multiplexers and spreading the
cells at the violations each left about as many; padding every AO32 cell took
the placement far from timing and overflowed global routing.

Release 1.0's layout has the same columns (22 AO32 cells at x = 151.2 um, 22
at 122.0 um and 21 at 163.4 um) and routes clean, so the column is not the
cause. What differs is the load of the gather channel east of x = 100 um: cell
area there is 22 to 37% of the channel in the grade against 10 to 29% in
release 1.0, and the line queue's registers take 167 um2 of it against 92 um2
(AO221 multiplexers 59 against 18 um2). The timing-driven placement, which
weights nets by slack up to five times by default, drew the queue's registers
toward the bank read paths, the class that misses most at 800 ps. Two changes
of placement each routed clean: taking 20% of the gather channel's M2 to M4
capacity off global routing, which the placer's routability mode reads, and
weighting nets by slack up to two times. The second is kept
(``PARTITION_PLACE_TD_WEIGHT``, for the grade alone): its global route reads no
crowded routes and it ends nearer timing after the tree (+28.8 against
+14.8 ps). Release 1.0's placement with the changed script, at the release
settings, gave the same DEF as its CI build, byte for byte.

The kept run's ECO repaired two slews and hold to 8 ps at FF with 1,248
cells, and its incremental route closed with no violation in 76 s. The final
partition reads +21.4 ps at SS and +10.5 ps hold at FF (stage figures of
``make GRADE=g125`` at 8a64eed).

The grade's top
===============

The first top layout on the routed partition's views (LVT crossing repeaters,
as in release 1.0) read -4.4 ps placed, -63.0 ps after the tree, and -10.9 ps
at SS after the ECO, on two paths alike: a partition's line valid output
(``out_valid``, 575 ps from the partition's clock pin) over the crossing's
74.5 ps of wire, 224 ps of slew at the far repeater, to a skid entry's clock
gate, whose check takes the gate's early clock. The crossings' repeaters are
``dont_touch``, so repair cannot swap them. With SLVT repeaters for the grade
(``TOP_CROSSING_VT``, 8a64eed):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - stage (SS setup, FF hold)
     - LVT repeaters
     - SLVT repeaters (8a64eed)
   * - placement
     - -4.4 ps
     - +3.9 ps
   * - clock tree
     - -63.0 / +7.4 ps
     - -38.2 / +10.0 ps (listed in ``signoff/pending``)
   * - global route
     - -329.9 / +7.4 ps
     - +9.8 / +10.0 ps
   * - detailed route
     - 0 violations
     - 0 violations
   * - ECO, before (extracted)
     - -215.0 / +7.6 ps
     - +23.6 / +8.8 ps
   * - final
     - -10.9 / +12.1 ps
     - +23.3 / +12.4 ps

The LVT run's global-route repair buffered the longer wires for their edges
over the partitions and took the merge's valid path to -331 ps, which the ECO
could only bring back to -10.9 ps.

``make GRADE=g125 ci-grade-checks`` on these layouts passed: the floorplan and
early sign-off checks of both levels, both equivalence proofs of the final
netlists, the scan-shift and reset netlist simulations of both levels, the
stage checks (with the two stage rows of ``signoff/pending``) and the counts
(SLVT 3.1% placed, 2.6% after the tree, 2.7% routed and 2.6% final in the
partition; 11.1, 17.4, 20.1 and 19.6% at the top; 6.2% in all, final).

Whole runs
==========

``make GRADE=g125 THREADS=8 signoff SIGNOFF_RECORD=1`` at 96e141f (the
layouts of 8a64eed, views committed in ``views/g125``), started at 00:25 on
the machine where release 1.0's whole runs had just ended, with no other
whole run beside it.

``gbs_partition_g125``: ``SIGNOFF FAIL`` in 20 minutes at 25.8 GB peak, 28
checks passed and ``clocks`` failed on one item, port skew at SS of 41.0 ps
against 40 ps (two queue registers on a two-sink LVT leaf buffer, 2 of 616
port registers; TT 35.9 ps, FF 32.6 ps). Setup +30.5 ps at SS (an engine's
high total), output setup +78.1 ps, hold +9.9 ps, static IR drop 0.483% on
VDD and 0.460% on VSS, 56.71 mW at SS on the workload run at 800 ps, mutants
28 of 30 and 20 of 20, bench, coverage, gate-level simulation, DRC on 52
sampled windows and LVS passing. ``--record`` wrote its figures to
``runs/signoff.csv``.

``gbs_top_g125``: ``SIGNOFF FAIL`` in 76 minutes at 42.2 GB peak (four checks
at a time), 27 checks passed; ``slack``, ``ir`` and ``levels`` (the
partition's verdict) failed. Mutants 27 of 30 and 20 of 20, every proof step
finished; DRC on sampled windows, LVS, clocks, electrical, gate-level
simulation and bench passed; 273.8 mW at SS on the workload run. The own
scripts of ``make signoff`` then passed except ``views-check``: clock
insertion at SS 505.4 to 595.4 ps, skew 90.0 ps over 58,387 sinks; flat timing
at SS, TT and FF (setup +21.4 ps at SS, hold +10.5 ps at FF); counts; the scan
and reset netlist simulations; ``ir-partition-load`` (1.68% on VDD, 1.28% on
VSS) and its bad input; the reset sweep. ``views-check`` failed: the top's
view reads +23.3 ps of setup against sign-off's -15.0 ps, and 9.4 ps of hold
against the final stage's 12.4 ps.

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 572 s
         fail setup/func/SS: -0.015042 ns (at least 0), u_partition_2/out_valid to g_lane[2].u_line_skid.g_entry[1].u_entry_gate.u_icg/ENA; 3 of 26391 endpoints miss, by 0.04427 ns in all
   PASS  clocks       16 of 16 items passed, 1290 s
   FAIL  ir           0 of 2 items passed, 1955 s
         fail drop/VDD: 3.6417 % (at most 2), 22.9 mV at u_partition_2 (206.987, 50.696)
         fail drop/VSS: 3.5078 % (at most 2), 22.1 mV at u_partition_0 (206.303, 223.272)

The top's setup miss is on the path that the flow's final stage reads at
+32.8 ps: the far crossing repeater with the crossing's wire takes 137.7 ps
in sign-off against 87.3 ps in the flow's extraction. In release 1.0 the same
class read better in sign-off than in the flow (+63.7 against +55.8 ps), so
the grade's SLVT repeater at the end of a long wire is the first suspect. The
IR miss is release 1.0's tool fault, now listed as ``gbs_top_g125:ir``: the run's voltage file holds one
terminal node per rail for each partition (u_partition_2's VDD node at
(206.987, 50.696) um), the worst partition node reads 3.64% on VDD and 3.51%
on VSS, and every other node is within 2% (worst 1.565% on VDD at a clock
pad buffer, 1.070% on VSS).

Closing the two misses
======================

Both whole runs ended on one real miss each. Each was traced to its cause
before any change.

The partition's port skew
-------------------------

Sign-off holds every port register within 5% of the period of the mean
clock arrival over all sinks. The partition's port registers were found as
the timer finds them (the registers that paths from the data inputs end on,
and those that paths to the outputs start from): 616, the count that
sign-off gives. On the routed layout their clocks ran from -11.7 to +38.2 ps
of the mean of 11,537 sinks in the router's timing, where sign-off read
+41.0 ps. Thirty of them, all ``u_queue.entry_line[0][*]``, were more than
30 ps late, behind five leaf buffers and one buffer nine levels down, each
about 35 to 40 ps per stage and up to 44 um from its parent.

The partition ECO now swaps, after repair, the LVT clock buffers on the paths
of port registers later than a bound (``PORT_CLOCK_BOUND``, 30 ps in the
grade, none in release 1.0) to their SLVT twins, leaf first, until none is
late (``flow/partition/port_clocks.tcl``). A twin has the same outline and
pins, so no cell moves and no wire is taken out.

A first version swapped ahead of repair. Repair then added 1,260 cells in
place of 1,248, the ECO's route left one violation, the fallback that
routes every data net again ran, and extraction then found two faults in the
layout, so the stage failed. The
kept version swaps after repair and counts the swapped buffers as unchanged:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - partition, ``make GRADE=g125`` at 13b0a50
     - before
     - after
   * - latest port register, ECO's timing at SS
     - +38.2 ps
     - +28.4 ps
   * - clock buffers swapped
     - -
     - 6 (5 leaves, 1 at level 9)
   * - ECO route
     - 0 violations
     - 0 violations
   * - final, SS setup / FF hold
     - +21.4 / +10.5 ps
     - +21.4 / +10.4 ps

Release 1.0's partition ECO with the changed scripts wrote the same
``5_eco.def`` byte for byte.

The top's clock-gate enables
----------------------------

Sign-off's run read the crossing of ``u_partition_2/out_valid`` 50 ps slower
than the flow. Its parasitics (``parasitics/SS.spef`` of the run) give the
crossing's straight M6 wire, 198 um over ``u_partition_3``, one resistor of
2,352 ohm, with 42 fF of its coupling on the far node; the flow's extraction
of the same layout, with the same rules and with sign-off's cut
resistances, splits it into 52 resistors and spreads the coupling along them
(2,511 ohm and 46.8 fF in all). Reading sign-off's SPEF into the flow's timer
on the same database gave -15.15 ps on the same path, so the timer agrees and
the difference is the extraction. In release 1.0 this class had margin.

From then on each top layout was also extracted from its DEF by the
extractor that sign-off runs, with sign-off's cut resistances and rules, and
that SPEF timed in the flow's timer at SS (a probe in a scratch folder, not a
committed check). Figures below are SS setup.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - top layout (``make GRADE=g125``)
     - final, flow
     - sign-off's extraction
     - kept
   * - before (8a64eed layouts, 96e141f whole run)
     - +23.3 ps
     - -15.2 ps (run: -15.0)
     - -
   * - valid crossings at twice the width and spacing
     - -2.7 ps
     - not read
     - no: the router ran the wide wire in short jogs on M7 (4.8 kohm)
   * - BUFx16f far repeater on the valid crossings
     - -2.6 ps
     - -7.0 ps
     - yes (skid gates +8.8 and +9.2 ps)
   * - and the ECO's repair at a lower area price
     - -2.2 ps
     - not read
     - no: repair stopped at -2.1 ps on the same path
   * - and the clock gates early at placement (84660d5)
     - +26.2 ps
     - +9.2 ps
     - yes

With the far repeater the skid gates closed in sign-off's extraction, and the
worst path became the merge's line gate enable (``line_ready`` to
``u_merge.u_line_gate.u_icg/ENA``), which had read +26 ps in the previous
layout: its 110 um wire now went through four repair buffers and three gates
(143 ps) where the earlier layout had two and two (84 ps). Both classes end
on a clock gate, whose check takes the gate's own clock. Once the tree is
built, that clock comes 75 to 245 ps ahead of the gate's registers (80 ps and
about 0.26 ps for each gated register, read on the routed top), but with
ideal clocks placement gave those enables the whole period. Placement now
gives each gate's clock pin that early latency where the grade sets
``TOP_GATE_EARLY`` (the registers keep the ideal clock), so that
timing-driven placement and its repair see the budgets. The grade's top at
84660d5:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - stage (SS setup, FF hold)
     - 84660d5
   * - placement (gates early)
     - -4.4 ps (listed in ``signoff/pending``)
   * - clock tree
     - -52.6 / +8.4 ps (listed in ``signoff/pending``)
   * - global route
     - +6.0 / +10.0 ps
   * - detailed route
     - 0 violations
   * - ECO, before (extracted)
     - +26.3 / +7.9 ps
   * - final
     - +26.2 / +12.2 ps
   * - final, sign-off's extraction
     - +9.2 ps at SS (skid data ``line_q[0]`` over ``crossing31``); line gate
       +17.6 ps, skid gates +20.2 ps

Release 1.0's top placement with the changed script is the same DEF byte for
byte (``3_place.def`` of the CI build of 54bd3f0).

On these layouts: clock insertion at SS 499.4 to 593.3 ps with 93.8 ps of
skew over 58,387 sinks (``make GRADE=g125 clock-top``, pass), at TT 365.9 to
437.5 ps (71.6 ps) and at FF 289.9 to 349.4 ps (59.5 ps) (``make GRADE=g125
clock-top-corners``); SLVT 2.7% of the partition's instances, 17.1% of the
top's and 5.7% of the chip's, final (``make GRADE=g125 counts``); 275,673
instances in all. ``make GRADE=g125 views-check`` fails: the top's view reads
+29.0 ps of setup against the final stage's +26.2 ps, and 7.7 ps of hold at
FF against 12.2 ps.

Whole runs on the closed layouts
================================

On the layouts of 84660d5, with the views committed in ``views/g125``, one
whole run at a time on this machine. The local CI run of e9d2de5 on a clean clone (``make ci``, with the grade's flow
and layout checks, 78 minutes, ``CI PASS``) rebuilt the same layouts: every
stage figure of both levels came out as above.

``gbs_partition_g125``, ``signoff run ... -j 6 --record`` at 668bb74 (the
port skew row still listed), beside the local CI run's layout stages:
``SIGNOFF FAIL`` with 28 checks passed and ``clocks`` failing only on that
row, under which nothing failed: port skew 31.5 ps at SS, 31.5
ps at TT and 30.8 ps at FF against 40 ps, 0 of 616 port registers over.
``--record`` renewed two figures (power 56.72 mW, wire length 514,455 um).
The row was removed (33d7b06), and ``signoff run ... -j 6 --release`` at
6ab87cd ended ``SIGNOFF PASS gbs_partition_g125: 30 passed`` in 27 minutes at
27.2 GB peak: setup +30.5 ps at SS, hold +9.9 ps at FF, static IR 0.483% on
VDD and 0.460% on VSS, 56.72 mW at SS on the workload run, DRC on sampled
windows (52 of 260) and LVS passing, mutants 28 of 30 and 20 of 20, its
``record`` check holding all 21 recorded figures.

.. code-block:: text

   PASS  clocks       11 of 11 items passed
         port_skew/func/SS/core_clk: 0.031501 ns (at most 0.04), u_queue.entry_line[0][156]$_DFFE_PP_/CLK at 0.3211, mean 0.2896; 0 of 616 port registers over
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS gbs_partition_g125: 30 passed; not applicable: frozen, antenna, levels, faults

``gbs_top_g125``, ``signoff run ... -j 4 --record`` at 6ab87cd (the setup
row still listed): ``SIGNOFF FAIL gbs_top_g125 (not signed off): 28 passed;
failed: slack; open: ir`` in 72 minutes at 46.2 GB peak, 8 minutes in. Every
slack item passed (setup +9.3 ps at SS, ``u_partition_0/out_line[0]`` to
``g_lane[0].u_line_skid.g_entry[1].line_q[0]``; hold +11.9 ps at FF) and
``slack`` failed only on the ``gbs_top_g125:slack`` row, removed in 616e75c.
``ir`` read 3.64% on VDD and 3.51% on VSS at the partitions' terminals (the
tool row); ``make GRADE=g125 ir-partition-load`` on this run read 1.69% and
1.28% (pass) and its bad input failed as it must. ``levels`` passed on the
partition's release run, clocks passed (port skew 26.3 ps), DRC on 297 of
1,484 windows and LVS passed, 273.7 mW at SS. Mutants 27 of 30 and 20 of 20
rest on the bench alone: the proof step that tries survivors for equivalence
was killed (``yosys exited with -9``) at the run's memory peak. ``--record``
renewed the top's figures in ``runs/signoff.csv``.

.. code-block:: text

   FAIL  slack        48 of 49 items passed, 751 s
         fail pending/*: nothing fails under the pending row gbs_top_g125:slack: remove the row
   FAIL  ir           0 of 2 items passed
         fail drop/VSS: 3.5081 % (at most 2), 22.1 mV at u_partition_0 (206.303, 223.272) [open: tool: ...]
   SIGNOFF FAIL gbs_top_g125 (not signed off): 28 passed; failed: slack; open: ir; not applicable: frozen, antenna, faults, record

The own scripts of ``make signoff`` ran by hand beside it: ``check-partition``,
``check-top``, ``flat-timing`` (setup +21.4 ps at SS, hold +9.6 ps at FF),
the scan and reset netlist simulations of both levels passed;
``views-check`` failed (the top's view reads 7.7 ps of hold at FF against the
final stage's 12.2 ps). The reset sweep was not run for the grade (G8). Not
run: ``make signoff`` for the grade from a clean checkout, and the top's
``--release`` run.
