Memory clock gating: power and static drop before and after
===========================================================

The first full pass left the static drop open at both levels. The partition's
IR check read 1.259% on VDD against its 1% share once the limits judged power
and drop at SS, and the power report showed why: of the partition's 165.7 mW,
156.6 mW was macro power. The register file's Liberty charges 1.345 pJ on each
edge of ``rclk`` and ``wclk``, and every macro clock pin toggled in every cycle,
although a bucket bank sees about one access in sixteen cycles. Sign-off adds
the limits' 1.5 and 2.5 mW a macro on top.

Commit 63ea317 gates each macro clock pin per access in the memory wrappers
(``spec.rst``, Memory clocks), after the review in ``design_review.rst`` (M1 to
M9). The clock tree scripts of both levels hang each gate on the register tree
with a BUFx12f to its pin (9fc616a, 94f0dc3).

All figures come from sign-off's power check (``--only power`` or
``power,ir``), mode func, corner SS, on the run ``test=workload,seed=1``
(40,134 ns of simulated time, core clock at 0.869 ns). The top's figures here
leave the partitions out: those runs found no partition run on the same GDS,
so each partition counted 0 mW, and the figures are the top's own cells and
its 18 SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - figure
     - partition before
     - partition after
     - top before
     - top after
   * - power (mW)
     - 165.7
     - 55.9
     - 145.3
     - 44.8
   * - macro power (mW)
     - 156.6
     - 47.3
     - 136.7
     - 36.5
   * - clock power (mW)
     - 2.84
     - 2.33
     - 2.34
     - 1.93
   * - static drop VDD / VSS (%)
     - 1.259 / 1.092
     - 0.399 / 0.384
     - not run
     - see below

"Before" is the layout of the first full pass (flow commit 3349168, RTL
6da6d51), read with the locked limits of 9e5e059. "After" is a trial layout of
the gated RTL with the partition tree of 9fc616a and the top tree of 94f0dc3,
built outside the project's build folder. The macro power that remains is
mostly the limits' fixed 1.5 and 2.5 mW a macro (42 mW in a partition, 29 mW at
the top), which sign-off adds whatever the activity.

The partition's worst node moved from a bucket bank's pins (7.93 mV) to a
clock buffer in the engine area (2.51 mV, 0.399%), so its drop is now well
inside its 1% share and the pending row for it is gone. The short row piece
at the north edge between two bucket bank pairs, the worst node of the first
pass, reads less than that.

At the top the gated SRAMs alone did not close the strip. The first trial
with the SRAM macro grid of M6 and M7 straps (0316197) read 1.50% on VDD and
1.95% on VSS without the partitions' current, the VSS worst at a west strip
register file, most of it taken along M8 and M9 to feed points 40 um apart.
M8 and M9 then went from 1.6 um straps 10 um apart to 1.5 um straps 5 um
apart. The top's figures with the partitions loaded are in
``runs/top_power_grid.rst``.

Timing cost of the gates, from the flow's logs of the trial layouts: the
partition's tree stage read +48.4 ps at SS (+51.7 before), routed +42.3 ps
(+71.9 before the gates, +42.2 after the ECO stage), FF hold +7.3 ps before
the ECO stage and +11.0 after it; the engine memories sit behind two gates in
series and their paths were not the worst.
