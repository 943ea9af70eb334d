===================================
Crossing repairs and the new top
===================================

Three faults of the top's own logic were found against ``interface.rst`` and
``crossings.rst`` in simulation after release 1.0, and two of its constraints
were wider or weaker than the crossing document says. The RTL freeze was
reopened for them, the top was synthesized and laid out again from the mended
RTL, and both levels were signed off again. The partition is unchanged.

The faults and the tests
========================

``make crossing-tests`` runs ``tb/gbs_crossing_tb.sv``, a testbench of its own
beside the locked bench. Each of its three runs was first made to fail on the
RTL of 8fd4cda, before the mend (seed 1):

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - run
     - RTL of 8fd4cda
     - RTL of 0adcf09
   * - ``core_reset_pair``
     - 51 of 1,312 pairs with a fault, 35 reads with wrong data. First lines:
       "read of 1268 sampled at 19104100 ps answered ERROR after the core
       carried it out", "a read answered OKAY returned 23456789, expected
       47425301"
     - pass, 0 faults; every probe OKAY from edge 9 after the second release
   * - ``fab_reset_pair``
     - "the core carried out the read of 0008 sampled at 299469 ps at 315882
       ps, 11.09 fab_clk cycles after fab_rst_n cut it"
     - pass
   * - ``stray_clear``
     - STRAY_COUNT reads 0x00000129 and ERROR.STRAY 1, expected 0; strays
       counted 4 to 7 edges after their beat
     - pass; ROW_COUNT and LINE_COUNT at edge 2, STRAY_COUNT and ERROR.STRAY
       at edge 3

The causes were those of the design review's rows C1 to C3. The core side
lowered its reset indication on an acknowledge that could still be the
previous handshake's, and then took a request that the fabric side answered
with ERROR. A ``fab_rst_n`` pulse between two edges reached only the
synchronized reset, and a waiting state taken between two such pulses
survived. The distributor queued a beat's strays and reported one a cycle, so
a run of strays was counted hundreds of cycles late. The mend (0adcf09) raises
each reset indication only once the previous acknowledge is seen low, with
the acknowledge and request synchronizers unreset; lets ``fab_rst_n`` set and
clear the response flops and the request flop asynchronously; and counts a
beat's 0 to 4 strays in the registers as rows are counted.

The plan of the changed handshakes was reviewed before the layout
(``design_review.rst``, C4 to C10). Two of its findings changed the RTL before
the layout: the request flop is cleared by the pin too (C7), and the request
synchronizer is unreset (C6).

``make bench`` (13 runs) and ``make reset-sweep`` pass on the mended RTL, and
the sweep's recovery figures are the same as on the RTL of 63ea317. The bench's
``core_reset`` run judges the edge at which the core indication falls after a
long reset, the fifth ``core_clk`` edge after the release. A first version of
the mend with unreset synchronizers lowered it at the third edge, and that
run failed ("a read sampled 4.915 ns after core_rst_n rose was answered
OKAY, before the reset indication could be seen low at 6.248 ns"). The
indication now waits two edges after a reset, as the reset synchronizer of
the acknowledge made it wait.

Constraints and the fabric reset
================================

Both mode constraints of the top bound the four crossing groups of
``crossings.rst`` instead of the whole clocks (79e225d). ``make
crossing-report`` on the routed top:

.. code-block:: text

   group fab_to_core_sync: 3 flops
   group core_to_fab_sync: 3 flops
   group request_fields: 44 flops
   group read_fields: 32 flops
   fab_clk -> core_clk max: fab_to_core_sync 3 core_to_fab_sync 0 request_fields 44 read_fields 0 other 0
   fab_clk -> core_clk min: fab_to_core_sync 0 core_to_fab_sync 0 request_fields 0 read_fields 0 other 0
   core_clk -> fab_clk max: fab_to_core_sync 0 core_to_fab_sync 3 request_fields 0 read_fields 32 other 0
   core_clk -> fab_clk min: fab_to_core_sync 0 core_to_fab_sync 0 request_fields 0 read_fields 0 other 0

Every path between the clocks lies in a group, and no hold path between them
is timed. ``fab_rst_n`` reaches five pins, all asynchronous, and no data
input:

.. code-block:: text

   fab_rst_n max: 5 endpoints                                     (SS)
     fab_rst_n -> u_ahb.u_slave.req$_DFFE_PN0P_/RESETN, slack 435.9 ps
     fab_rst_n -> u_ahb.u_fab_reset_sync.stage2$_DFF_PN0_/RESETN, slack 435.9 ps
     fab_rst_n -> u_ahb.u_fab_reset_sync.stage1$_DFF_PN0_/RESETN, slack 436.0 ps
     fab_rst_n -> u_ahb.u_slave.hreadyout$_DFFE_PN1P_/SETN, slack 479.2 ps
     fab_rst_n -> u_ahb.u_slave.hresp$_DFFE_PN0P_/RESETN, slack 489.0 ps
   fab_rst_n min: 5 endpoints                                     (FF)
     fab_rst_n -> u_ahb.u_slave.hresp$_DFFE_PN0P_/RESETN, slack 23.6 ps
     fab_rst_n -> u_ahb.u_slave.hreadyout$_DFFE_PN1P_/SETN, slack 25.5 ps
     fab_rst_n -> u_ahb.u_fab_reset_sync.stage1$_DFF_PN0_/RESETN, slack 50.4 ps
     fab_rst_n -> u_ahb.u_fab_reset_sync.stage2$_DFF_PN0_/RESETN, slack 50.5 ps
     fab_rst_n -> u_ahb.u_slave.req$_DFFE_PN0P_/RESETN, slack 50.5 ps

The max paths are recovery checks and the min paths removal checks. Before the
mend the pin reached the data inputs of ``hreadyout``, ``hresp`` and
``taken_early`` as an AHB-Lite input. Sign-off's ``crossings``, ``structure``,
``constrained``, ``exceptions`` and ``sdc`` checks passed on the first layout
of the mended RTL (before C7), run with ``--only`` in a folder of their own.

The layout
==========

The top was laid out again by a new run of the flow from synthesis
(``make final-top``, eight threads), with the partition's layout of release
1.0 rebuilt unchanged (its stage figures are equal to release 1.0's). The same
flow on the RTL of 03c9b61 on this machine gives release 1.0's figures again,
so the change in the top's figures comes from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - stage, SS setup (ps)
     - release 1.0 RTL
     - mended, first layout
     - mended, final RTL
     - sign-off
   * - placed
     - +70.2
     - \-
     - +48.4
     -
   * - after the tree
     - +16.7
     - +11.7
     - +11.3
     -
   * - global route
     - +46.3
     - \-
     - -112.5
     -
   * - routed, before the ECO
     - +57.6
     - \-
     - -40.2
     -
   * - final
     - +55.8
     - +8.9
     - +4.5
     - +10.2 (``--only slack``)
   * - final hold at FF
     - +12.0
     - +12.1
     - +12.2
     - +11.9

The placed top now starts with less slack on the registers' line counter
(``u_regs.line_q`` to ``line_count[31]``, +48.4 ps), and after routing the
worst paths run from the descriptor table's access index
(``u_desc_table.access_index[8]``, on a gated clock padded to the balance
target) through the table's address and forwarding logic into a descriptor
macro's address and the merge's line registers. The global route stage's
repair rebuilt 24 logic cones and left a line skid's count into the busy
history at -112.5 ps, which detailed routing did not keep. The stage miss
stands in ``signoff/pending`` (``gbs_top_route_setup``). The ECO closes the
routed layout to +5.0 ps, and the final stage reads +4.5 ps. This is a
smaller margin than release 1.0's +55.8 ps from a small RTL change, and the
layout was not worked on to win it back.

The slew limit
==============

The first whole run of the top (``make signoff SIGNOFF_RECORD=1``, started at
d13adf2) failed ``electrical`` on one pin:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1202 s
           fail slew/func/SS: 1 pins over; worst load_slew50885/A 0.324 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst load_slew50885/A 0.324 ns (at most 0.32)

The pin ends 221 um of M6 and M7 of the scan enable's buffer tree, driven by a
BUFx12f in the channel west of ``u_partition_1`` straight across that
partition to the east strip. The flow's extraction reads 209 ps there, so no
repair sees a fault, and no buffer can stand over the partition. Sign-off's
extraction reads long straight wires slower than the flow's (design review
G11). Two attempts on the routed database, each checked with sign-off's
``electrical`` and ``slack`` checks in a folder of their own:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ECO stage
     - pins over 320 ps at SS
     - worst (ps)
     - final setup at SS (ps)
   * - release 1.0's, 15% of the limit in hand
     - 1
     - 324
     - +4.5
   * - 40% of the limit in hand (68c13ee)
     - 1
     - 324
     - +5.7
   * - also a BUFx12f in the channel at the nearest partition edge on each of
       382 single-load wires over a partition
     - 13
     - 401
     - +3.6

A larger margin cannot reach a wire that the flow reads well inside it, and
the channel buffers made each half longer than the straight wire, since the
channel lies 63 um or more from the wire's midpoint. Neither was kept
(970b24d), and the miss stands in ``signoff/pending`` as
``gbs_top:electrical``. Routing the scan enable's eastern branches along the
channel between the partition rows, with buffers in it, from the tree's start
is the fix not yet tried.

Whole runs
==========

On the layouts that 970b24d builds (the same flow as d13adf2's, stage for
stage), one whole run at a time:

.. code-block:: text

   SIGNOFF PASS gbs_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
   peak memory: 28.4 GB at 9 of 23 min (started at d13adf2, -j 8)
   SIGNOFF OPEN gbs_top (not signed off): 28 passed; open: ir, electrical; not applicable: frozen, antenna, faults, record
   peak memory: 43.4 GB at 12 of 84 min (970b24d, -j 4)

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - partition
     - top
   * - setup at SS, hold at FF
     - +47.3 ps, +10.9 ps
     - +10.2 ps, +11.9 ps
   * - static IR drop at SS
     - 0.399%
     - 3.59% VDD, 3.46% VSS (tool row); 1.67% and 1.26% by ``make
       ir-partition-load``, whose bad input fails as it must
   * - power at SS, workload run
     - 56.0 mW
     - 268.9 mW in all
   * - mutants
     - 28 of 30, 20 of 20
     - 27 of 30, 20 of 20, every proof step finished; the three survivors
       lie in the partition's RTL, as before
   * - slew
     - pass
     - one pin 324 ps against 320 ps (``gbs_top:electrical``)

The partition's figures equal release 1.0's. The top's first whole run, started
at d13adf2 on the same layouts, read the same slack, IR, power and electrical
figures, but the ECO trial of 68c13ee rebuilt the top's final stage while its
last checks ran, so the second run is the record. Own checks on these layouts,
all passing: ``make clock-top`` 516.0 to 584.1 ps, skew 68.1 ps over 58,360
sinks; ``make flat-timing`` setup +1.5 ps at SS on ``line_valid``, hold +9.9 ps
at FF; ``make counts`` 282,531 instances, 3.6% SLVT; the floorplan and
withdrawn-macro checks; the scan-shift and reset netlist simulations; the reset
sweep; the crossing tests and report; ``make views-check``; and the
equivalence proof of the top's final netlist. A clean clone of 68c13ee passed
CI in 49 minutes; 970b24d differs from it only in the ECO's slew margin and a
pending row.

What was not done or stays weak
===============================

* The top is not signed off: ``electrical`` (one scan-enable pin, 324 ps
  against 320 ps) and ``ir`` (the tool row of release 1.0) are open.
* The top's setup margin fell from release 1.0's +63.7 ps to +10.2 ps in
  sign-off and +1.5 ps in flat timing at SS, and its global route stage reads
  -112.5 ps (``gbs_top_route_setup``). The layout was not worked on to win the
  margin back.
* The crossing tests are a testbench of the project's own. They are not a
  bench of sign-off's, because they observe which accesses the core side
  carries out inside the design, so sign-off's mutants in the new handshake
  logic are judged by the locked bench alone, which has no reset pairs.
* The tests run with synchronizers that settle at the first edge, so the
  recovery bound of 18 cycles after two or more close core resets and the
  review's cases C5 and C6, which need path skew, rest on the review's
  reasoning and its model, not on simulation.
* Short simulations made for the documents found that the partition's tail
  pipeline assertions ``a_stall_holds`` and ``a_stall_keeps_tail_row`` fire
  at the release edge of a two-cycle partition reset that arrives during a
  stall (5 of 20 sub-cycle ``core_rst_n`` pulses in mid-traffic): the
  assertion's reset qualifier already reads high while ``$past`` still sees
  the state before the reset. The lines were right. The partition is outside
  this change, so the assertions stay as they are; the bench's
  ``reset_pulse`` and ``core_reset`` runs do not reach the case. (Mended
  later, in assertion code only, at d6a3361: ``runs/stall_assertions.rst``.)
* The 1.25 GHz grade was not laid out again on the mended RTL.
