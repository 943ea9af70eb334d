=============
Design review
=============

Before any design work the plan was reviewed against the requirements. Each case
was worked through the plan step by step, and every budget was computed again.
Only faults shown by a failing case are listed. The plan, and with it
``spec.rst``, was fixed as the table says, and each finding has a bench run
(``+test=NAME``) or a record in ``runs/`` that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Bucket state read in stage 1 without forwarding. Two rows of one bucket
       with different keys, one cycle apart, at slot count 6. The second reads
       count 6 and overwrites the row that the first evicted into slot 6. At
       count 7 a line drains with an undefined slot and drains again with
       duplicates, about 1 row in 64 on random keys.
     - serious
     - Open flag and slot count pass through the stage 2 bypass with the tail
       row, and the drain decision uses the bypassed count.
     - ``+test=buckets`` (distinct keys in one bucket back to back and every
       other cycle, across the slot 7 to 0 wrap and from an empty bucket),
       ``+test=workload`` (row count and value sum kept)
   * - R2
     - A FIFO entry was exactly one row, so the end of a table could not reach
       a partition without a row in the last beat. With ``row_keep`` 0011 on
       that beat partitions 2 and 3 never flush, and with 0000 none does. Two
       small pass-2 buckets in one FIFO run together.
     - serious
     - Last and no-row flags on every FIFO entry, ``in_empty`` at the partition
       port, and in pass 1 the end mark goes into all four FIFOs.
     - ``+test=endmark`` (last beats reaching 0 to 4 partitions, ``row_keep``
       0000 included, and two small pass-2 buckets in one partition)
   * - R3
     - A pass-2 row of the wrong bucket is steered by its own key bits 31 to 30
       to another partition, which starts a load with no end mark and hangs, or
       sums the row into a later bucket. The row is lost silently.
     - serious
     - The whole bucket goes to the partition of its first row. The distributor
       checks key bits 31 to 23 of every later row, drops a row that differs and
       counts it (ERROR.STRAY, STRAY_COUNT).
     - ``+test=stray`` (strays aimed at each other partition, mid-bucket and in
       the last beat)
   * - R4
     - A core reset of a few cycles during an AHB write. The fabric side answers
       ERROR, but the restarted core synchronizer still sees the request and
       writes. The next access then completes with the previous acknowledge, and
       every later one is shifted.
     - serious
     - The core takes a request only after seeing it low since its reset ended,
       the fabric side raises a request only while the synchronized acknowledge
       is low, and the core-reset indication is stretched until the fabric side
       has seen it.
     - ``+test=core_reset`` (pulses of 1 to 6 core cycles at several phases
       across a write followed by a read)
   * - R5
     - The first AHB transfer after ``fab_rst_n`` rises is sampled while the
       synchronized reset still clears the slave, and the master gets OKAY for a
       write that never happened.
     - serious
     - Address-phase flops cleared by ``fab_rst_n`` directly capture the
       transfer, and the data phase waits until the internal reset ends.
     - ``+test=fab_reset`` (a write then a read in each of the first three
       fabric cycles after the release)
   * - R6
     - ``row_ready`` and ``line_valid`` as synchronously reset registers. At the
       first core edge after ``core_rst_n`` falls a beat is counted as taken and
       then lost.
     - serious
     - Both are gated by the reset pin and by a reset synchronizer of the
       port's own, which is cleared with the pin and released two edges after
       it. The pin alone let a beat and a line through at the first edge after
       a pulse that fell and rose between two edges; ``+test=reset_pulse``
       found that in the RTL, and the port synchronizers close it.
     - ``+test=core_reset`` (reset at random phases with ``row_valid`` high,
       beats taken checked against the model) and ``+test=reset_pulse``
       (pulses shorter than a cycle, across one edge and of one to four
       cycles, at random phases, during traffic)
   * - R7
     - During a stall the held stage-1 row keeps reading the tail memory, so the
       held stage-2 row compares against another bucket's open row when the
       stall ends.
     - moderate
     - Macro enables are gated by the pipeline advance and the held read data is
       kept in a hold register, also for the engine buffers and the descriptor
       read.
     - ``+test=backpressure`` (``line_ready`` low for 1, 2 and 500 cycles with
       two rows of different buckets in one bank, models driving unknown data
       when not read)
   * - R8
     - Pass 2 with buckets in address order keeps one partition busy and the
       others idle, about 0.48 rows per cycle against 1.92 interleaved.
     - moderate
     - ``interface.rst`` states the interleaved bucket order that the DMA keeps.
     - ``+test=pass2`` in both orders, rates recorded in
       ``runs/bench_workload.rst``
   * - R9
     - The end-of-table flush brings the end-to-end pass-1 rate on 16,384 rows
       down to 3.3 to 3.5 rows per cycle, and a round robin of 0, 1, 2, 3 sends
       consecutive grants to the same descriptor macro.
     - moderate
     - The rate is measured from the first beat to the last on at least 32,768
       rows, with the end-to-end rate beside it. The merge grants in the order
       0, 2, 1, 3.
     - ``+test=workload`` (both FIGURE lines)
   * - R10
     - The partition outline was sized at 0.085 um\ :sup:`2` an instance, but
       9,100 scan flops alone take about 3,300 um\ :sup:`2`, which leaves 0.039
       um\ :sup:`2` for each other instance. The cells would fill 84% of the
       free area.
     - serious
     - First cut of about 205 x 122 um from a counted flop list, derived again
       from trial synthesis.
     - ``runs/trial_synthesis.rst``, ``runs/partition_floorplan.rst``,
       ``scripts/check_floorplan.py`` in CI (utilization of the placed
       partition)
   * - R11
     - The macros did not fit the thirds drawn for them. Sixteen banks need 74 um
       of width in a 63 um third, and the engine buffers' pin edges faced their
       neighbours' backs 4 um away, with no room for hold buffers.
     - moderate
     - Bank block of two rows of back-to-back pairs around a gather channel,
       engine tiles with ping and pong facing across the engine logic, and the
       outline derived from a macro-by-macro drawing.
     - ``runs/partition_floorplan.rst`` (global route without overflow),
       ``runs/partition_routing.rst`` (routed without violations),
       ``scripts/check_floorplan.py`` in CI (keep-outs and pin sides)
   * - R12
     - The top's strips were 68 um wide in all, less than the 70 um of macros
       drawn in them before any logic or hold buffers.
     - moderate
     - Die of about 515 x 256 um, west strip about 62 um, east strip about 30
       um. As built the east strip is 64.6 um, because the merge side holds
       about 11,000 flops of line skids.
     - ``runs/top_placement.rst``, ``runs/top_routing.rst`` (global route
       without overflow), ``scripts/check_floorplan.py`` in CI (strip
       utilization at most 62%)
   * - R13
     - The partition's cells ceiling of 128,000 lies above what sign-off fits on
       the machine (about 110,000), so a trial synthesis of 118,000 would pass
       the ceiling and then fail to sign off.
     - moderate
     - The ceiling stays at twice the estimate, and ``spec.rst`` states that a
       partition above about 105,000 synthesized cells cannot be signed off
       here, the only case in which ``ENGINES`` may go below its range.
     - the synthesis step reports the count at every run and stops above
       105,000, ``runs/trial_synthesis.rst``

The review also worked through and found sound the tail bypass depth for rows
back to back and every other cycle (``+test=merge``), the cost of the drain hold,
the skid FIFO depth, the descriptor read-modify-write capacity in steady state,
the pass-2 cycle budget, the macro count, the port and boundary budgets, the tail
loop, the M6 tracks over a partition, the pin counts per edge, the insertion-delay
plan and the partition's own drop.

Second review
=============

The decisions on descriptors and on register access across the clocks were
reviewed in the same way before the RTL was written. Its five cases and their
resolutions follow.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 32 22

   * - case
     - failing case
     - severity
     - resolution
     - covered by
   * - 1
     - Pass 2 cannot tell the valid rows of a bucket's last pass-1 line, since
       ``line_keep`` is not stored, so the DMA would send the unused rows of a
       partial line as rows.
     - serious
     - The descriptor's ROWS field counts the valid rows written, and the DMA
       derives pass-2 ``row_keep`` and ``row_last`` from it.
     - ``+test=desc``, ``+test=pass2``
   * - 2
     - A short fabric reset while a core access is pending. The fabric side
       restarts and raises a new request while the core side still holds the
       old acknowledge, so the new access takes it.
     - serious
     - After a fabric reset the fabric side sends a reset indication, which the
       core side returns only when it is idle with its acknowledge low. The
       fabric side holds a captured transfer in wait states until then and
       raises no request before.
     - ``+test=fab_reset`` (fabric reset pulses while a core access is pending)
   * - 3
     - The flops that capture the first transfer after ``fab_rst_n`` rises are
       cleared by the pin directly, so a release at any phase can leave some of
       them cleared and others loaded.
     - moderate
     - Address, direction and write data are held in flops without reset until
       the acknowledge. ``fab_rst_n`` must be released synchronously to
       ``fab_clk``, and the constraints give it an input delay, so that the flops
       it drives directly are timed.
     - ``+test=fab_reset``, timing of ``fab_rst_n`` at sign-off
   * - 4
     - A write answered ERROR while the core domain is in reset is carried out
       after all.
     - serious
     - The core side takes no request until the fabric side has acknowledged the
       core-reset indication and the request has then been seen low.
       ``interface.rst`` states that a descriptor write interrupted by a core
       reset may have taken effect, since the descriptor SRAM is not reset.
     - ``+test=core_reset``
   * - 5
     - A descriptor written during a pass. The 32-bit halves of an AHB write
       interleave with the merge's read-modify-write, which then writes back a
       half-updated or stale descriptor over the new one.
     - serious
     - A LO write is staged and the HI write commits all 64 bits. An AHB access
       waits for a cycle with no merge update of its macro in flight and blocks
       new merge reads of that macro until it completes.
     - ``+test=desc``, ``+test=ahb``

Memory clock review
===================

Gating every macro clock per access (``spec.rst``, Memory clocks) changes the
clocking plan, so the changed plan was reviewed against the requirements before
its RTL, with cases worked through the RTL, the cell and macro Liberty and the
clock tree scripts. Timing figures in the failing cases are estimates from the
Liberty tables and from static timing of the layouts before the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The wrapper's gate (ICGx1) drives a 25 fF macro clock pin directly. Its
       slew there is 220 to 246 ps at TT, four times sign-off's 60 ps at a
       clock pin, and 357 to 399 ps at SS, past the macro's own table.
     - serious
     - Each gate drives its macro pin through a BUFx12f beside the pin edge.
     - ``flow/partition/cts.tcl`` and ``flow/top/cts.tcl``, sign-off
       ``clocks`` and ``electrical`` at both levels
   * - M2
     - With the gate hung where the macro buffer hung before, the gate's delay
       comes on top: the tail loop loses about 180 ps and the bucket bank data
       hold about 175 ps, and insertion reaches 600 to 790 ps.
     - serious
     - In the partition the gate hangs one tree level higher than the macro
       buffer did. At the top each gate is trimmed to the registers' arrival
       like any other group.
     - sign-off ``slack`` and ``clocks``, ``make clock-top``
   * - M3
     - The clock tree scripts of both levels took the macro clock pins off
       their nets. With the gates in, the partition's script finds no leaf
       buffer below the gate's output and stops, and the top's finds no SRAM
       and leaves 34 gates as ordinary gate groups.
     - serious
     - Both scripts now take the macro gates off the clock before the tree is
       built and hang them on the register tree after it.
     - the flow at both levels in CI
   * - M4
     - The plan said the bench models keep driving unknown data when a port is
       not read. Once the clock is gated, the models see no edge without an
       access and hold their last word, so a use of stale read data would no
       longer show.
     - moderate
     - The text is corrected, and the tail pipeline and the bucket buffer
       assert that bank data is taken only in the cycle after its read.
     - bench runs (assertions ``a_bank0_data_read``, ``a_bank1_data_read``,
       ``a_gather_after_read``)
   * - M5
     - Mutants of the hold-register selects (tail stage 2, engine hold) can no
       longer be caught by unknown data during a stall, because the held word
       equals the hold register.
     - moderate
     - The assertions of M4 catch the tail's. The engine's ``read_pending`` is
       the registered read itself, so an assertion there would repeat the
       register, and a survivor of that select is listed with the mutant
       results.
     - sign-off ``mutants``
   * - M6
     - The plan's power figure was wrong: 1.345 pJ on both edges is 3.1 mW a
       pin at 1.15 GHz, not 6 mW.
     - minor
     - Corrected in ``spec.rst``. The power before and after is recorded from
       sign-off's power check in ``runs/memory_clock_gating.rst``.
     - ``runs/memory_clock_gating.rst``
   * - M7
     - The engine memories already sit behind the engine's idle gate, so their
       own gates save nothing in pass 1 and about 1.1 mW a busy engine in
       pass 2, with a second gate in series on their clock path.
     - minor
     - Kept, so that every macro is gated the same way in its wrapper. The
       engine gate's output net feeds the memory gate, and the partition's
       routed timing shows the added stage (``runs/memory_clock_gating.rst``).
     - sign-off ``slack``
   * - M8
     - No check sees a gate that never closes: the bench, equivalence and the
       fixed IR figures all pass a gate whose enable is stuck high.
     - minor
     - Each wrapper asserts that no clock edge reaches its macro in a cycle
       without an access, outside scan.
     - bench runs (assertions ``a_read_gate``, ``a_write_gate``,
       ``a_access_gate``)
   * - M9
     - The plan said the gate's setup check replaces the macro's enable setup.
       The macro's enable pins stay connected and keep their own checks.
     - minor
     - Reworded: the gate adds a tighter check.
     - ``spec.rst``

The review also worked through and found sound the sources of every gate
enable (core-clock registers, never a macro output or an input port), glitches
on an enable while the clock is high (the latch is closed), every use of read
data in the RTL (each in the cycle after a read), scan shift and capture, both
resets, and the two-port collision rule.

Review of the first full pass
=============================

The first full pass (layouts of commit 3349168, whole sign-off runs of 9adba0d
and 7cf0f7e) was reviewed against the requirements once the locked limits moved
power and static drop to SS. Each row names the report that showed the fault
and the run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - Every SRAM clock pin toggles in every cycle. The partition's power check
       at SS read 165.7 mW with 156.6 mW in macros, and its drop 1.259%
       against the 1% share, where a bucket bank sees about one access in
       sixteen cycles.
     - serious
     - Each macro clock pin is gated per access in the memory wrappers
       (63ea317, review M1 to M9). The partition reads 55.9 mW and 0.399%.
     - ``runs/memory_clock_gating.rst``, sign-off ``power`` and ``ir``
   * - P2
     - The top's grid did not reach its loads. The west strip's register
       files read 10.5 to 12.7% through six M5-to-M6 vias each and M7 straps
       21.6 um apart, and each partition's current entered the analysis on one
       line of nodes, 15.4% in all against the 2% share.
     - serious
     - Each SRAM has M6 and M7 straps of its own, and M8 and M9 straps stand
       5 um apart, with a stack onto every partition strap pin every 5 um. The
       partitions' one-line load is a fault of the analysis, listed as a
       ``tool:`` row, with ``make ir-partition-load`` standing in.
     - ``runs/top_power_grid.rst``, sign-off ``ir``,
       ``make ir-partition-load``
   * - P3
     - The top's whole run caught 25 of 30 mutants against the bar of 26,
       because its equivalence proofs (about 17 GB each) were killed for memory
       while the DRC deck ran beside them. From the bench alone the top catches
       25 of 30.
     - moderate
     - The interface now states when the top raises a partition's
       ``out_ready`` again after a stall, and the bench holds the eleven lines
       held on the path to the 16 cycles derived from it, which catches the
       skid's arrivals survivor (19 cycles). The other survivors change only
       behaviour that the interface leaves free (packer order) or that cannot
       reach a port. Run alone the top's check reads 27 of 30 with a peak of
       17.2 GB in its proof step.
     - sign-off ``mutants`` in the whole run, ``+test=backpressure``
   * - P4
     - The top's clock balance target was the latest gated group's mean, so a
       small change of placement moved the partition taps by about 15 ps
       between similar layouts.
     - moderate
     - The target is a stated 560 ps at SS (``TOP_CLOCK_TARGET`` in
       ``flow/top.mk``), and the tree stage stops if a group comes later.
     - ``make clock-top``, ``build/gbs_top/4_cts_clock_groups.rpt``
   * - P5
     - The top's tree stage read -3.4 ps at SS (-43.8 ps once the SRAM gates
       were in). The port reset synchronizer of the row ingress reached the
       ``row_ready`` gate only after the repeaters of its unit-wide clear.
     - moderate
     - Placement gives the port gate the synchronizer's output through a cell
       of its own beside the pin, and puts the other loads behind a buffer.
     - stage check of ``4_cts.log`` in CI (+5.3 ps at SS)

Review of release 1.0
=====================

The last review of release 1.0 read its whole runs and the bench changes that
followed it. Its three findings change no design.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - In every whole run of the top (at 9a0b9be, 435f4f0 and 166a274, eight
       checks at a time) one proof step of the mutant check was killed with
       signal 9 while the DRC deck ran beside it, so the top's 26 of 30 caught
       mutants rest on the bench alone.
     - moderate
     - ``make signoff`` runs the top four checks at a time
       (``SIGNOFF_TOP_JOBS``) and writes each run's peak memory, summed over its
       process tree, to ``memory.log``. A killed or timed-out proof is written
       down as such.
     - the mutant items and ``memory.log`` of each later whole run of the top
   * - V2
     - The start offset patterns' own dispatch entry (``+test=offsets``) was
       run by no make target and no sign-off run, so it could break unseen. The
       same patterns run inside the pass2 run.
     - minor
     - ``make bench`` runs it with the other entries, and CI runs it alone
       (``make bench-offsets``).
     - CI
   * - V3
     - ``offset_rows`` in ``tb/gbs_tb.sv`` repeats the digit shuffle of
       ``spread_rows``, beside the shared ``shuffle_rows`` for rows.
     - minor
     - None for now. The bench is locked as released while the 1.25 GHz grade
       is judged on it, so the repeat stays until the bench is next opened.
     - none

1.25 GHz grade review
=====================

The plan of the 1.25 GHz grade (``spec.rst``, 1.25 GHz speed grade) was
reviewed against the requirements by working the worst path classes of release
1.0, hold, the tail loop, the drain gather and merge, the clock limits, scan
shift and the partition boundary through it at 800 ps, partly on the grade's
first partition layout. Figures of the grade's layouts are in
``runs/grade_g125.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Synthesis could not read the grade table (its Tcl has no ``dict
       with``), so ``create_clock`` failed and both grades, release 1.0
       included, were synthesized untimed for area (0.2% SLVT against 4.2%).
     - serious
     - The table sets its entries one by one, and any warning about the
       constraints now fails synthesis. Release 1.0's netlists rebuild
       byte-equal to its CI build.
     - the synthesis recipe in CI, at both grades
   * - G2
     - The tree stage's skew report puts an engine RAM clock at 141 ps (early)
       and a bucket bank read clock at 379 ps (late) in the grade's partition,
       which read as a spread of about 166 ps inside one partition against
       the 120 ps limit.
     - serious
     - Release 1.0's tree stage read alike (143 to 361 ps) and its routed flat
       spread was 64 ps in each partition, since that report mixes early and
       late derates. The grade is judged on its routed layouts, with no
       derate, over all 58,387 sinks.
     - ``make GRADE=g125 clock-top``
   * - G3
     - Sign-off holds port registers within 5% of the period of their mean
       arrival, 40 ps at 800 ps, while the plan said no skew limit changes. An
       early routed partition read 42.5 ps.
     - serious
     - The plan states the 40 ps limit. Release 1.0 read 26.7 ps in the
       partition and 22.0 ps at the top.
     - sign-off ``clocks`` of the grade's runs
   * - G4
     - The top's worst class at 869 ps, the merge grant into the line queue
       (+55.8 ps routed, +63.7 ps in sign-off), becomes -13.2 ps at 800 ps, and
       moved by about 75 ps between similar layouts of release 1.0.
     - serious
     - The plan states the fallback, a register on the grant (one more cycle
       of merge latency, pass 2 at about 1,587 of 1,600 cycles), taken only if
       sizing and Vt fail on the grade's top.
     - the top's stage checks at 800 ps in CI
   * - G5
     - The plan gave the tail loop 535 ps for its logic. Counting the tail
       bank's gated read clock (about 43 ps late) and the capture setup leaves
       about 475 ps.
     - minor
     - The plan's figure is corrected. A timed netlist needs about 300 ps.
     - sign-off ``slack`` of the grade's partition
   * - G6
     - The 45% partition share leaves the line outputs little margin (+11.4 ps
       at global route in the first grade layout) while a top-side crossing
       uses about 140 to 170 ps of its 440 ps.
     - minor
     - The routed partition did miss (``out_line[81]`` at -38.7 ps after the
       ECO), so in the grade the partition has 55% and the top 45% (360 ps,
       about twice what its longest crossing needs).
     - the grade partition's port items in sign-off
   * - G7
     - The plan said scan shift does not change with the grade, but the shift
       constraints keep the functional row, line and reset bounds.
       ``core_rst_n`` to ``line_valid`` goes from +153.8 to about +116 ps.
     - minor
     - The plan says so.
     - ``make GRADE=g125 flat-timing`` in the shift mode
   * - G8
     - The reset sweep's bench fixes the core period at 869 ps and builds in
       release 1.0's folder, so the grade's 800:1333 phases are not swept.
     - minor
     - None in this release: the bench is locked as released. The sweep's
       bound of 12 fabric cycles is easier at the shorter core period.
     - none, listed in the README
   * - G9
     - The top's pending IR row names ``gbs_top``, so the grade's top would end
       FAIL and not OPEN on the same tool fault.
     - minor
     - A ``gbs_top_g125:ir`` row, only with the evidence from the grade's own
       run and ``make GRADE=g125 ir-partition-load`` passing.
     - the grade's whole run of the top
   * - G10
     - The plan said synthesis maps to LVT and repair acts only where paths
       miss. Synthesis takes SLVT for late paths, and repair after the tree
       resized 2,820 cells, 1,256 of them Vt swaps.
     - minor
     - The plan's text is corrected.
     - ``make GRADE=g125 counts``
   * - G11
     - Sign-off's extraction gives a long straight crossing wire one resistance
       with its coupling on the far node, and read the valid crossing into the
       skid entries' clock gates 50 ps slower than the flow's extraction
       (-15.0 ps in the grade's whole run, +32.8 ps in the flow).
     - serious
     - The valid crossings end on a BUFx16f far repeater, and each top layout
       of the grade was also extracted as sign-off extracts it and timed
       (``runs/grade_g125.rst``). The flow's own figures stay optimistic on
       such wires; the whole run judges them.
     - sign-off ``slack`` of the grade's top
   * - G12
     - With ideal clocks, top placement gave each clock gate's enable the whole
       period, though the gate's clock comes 75 to 245 ps ahead of its
       registers once the tree is built; the skid and line gates' enables
       missed after routing.
     - serious
     - Placement clocks each gate early by an estimate of its tree
       (``TOP_GATE_EARLY``); the routed top then read +26.2 ps at SS.
     - the top's stage checks in CI
   * - G13
     - Port skew is held to the mean over all sinks, macros included, and one
       leaf of the partition's line queue read 41.0 ps against 40 ps at SS.
     - moderate
     - The partition ECO swaps the late port registers' clock buffers to SLVT
       until none is more than 30 ps late in the flow's timing
       (``PARTITION_PORT_CLOCK_BOUND``).
     - sign-off ``clocks`` of the grade's partition

Review of the crossing reset handshakes
=======================================

Three faults of the AHB-Lite crossing (C1 to C3) were found against
``crossings.rst`` by simulation after release 1.0. The changed handshakes and the
asynchronous set and clear of the response flops change the architecture, so the
plan for them was reviewed against the requirements before its layout, in the
same way as the first plan. The review worked its cases by hand and in a timed
model of the handshakes built from the plan's rules alone, with path delays up
to a core period and an extra cycle at any synchronizer (the model is not part
of the project). Its findings are C4 to C10.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Two core resets a few fabric cycles apart, each shorter than a core
       cycle. After the second, the core side's acknowledge synchronizer still
       shows the first handshake's acknowledge, so it lowers the indication at
       once and takes the next request, which the fabric side answers with
       ERROR. A read answered ERROR is carried out and the next reads take the
       data of the read before.
     - serious
     - The core reset indication rises only once the acknowledge of the
       previous handshake is seen low, and has no reset value of its own. The
       synchronizers of the acknowledge and the request into the core domain
       have no reset, and the indication does not fall in the two edges after
       a reset. The fabric reset handshake is built the same way.
     - ``make crossing-tests`` (``core_reset_pair``), which failed 51 of 1,312
       pairs before the fix
   * - C2
     - Two ``fab_rst_n`` pulses between edges, one cycle apart. No edge samples
       the pin low, so a waiting state taken between them survives the second
       pulse, and the transfer that the master dropped is carried out.
     - serious
     - ``fab_rst_n`` sets and clears the response flops asynchronously, which
       drops every waiting and ERROR state at the fall. The logic that dropped
       stale waiting states while the synchronized reset was low is removed.
     - ``make crossing-tests`` (``fab_reset_pair``)
   * - C3
     - ``fab_rst_n`` falling 10 ps before a ``fab_clk`` edge changes the data
       inputs of the response flops inside their setup window, so
       ``ahb_hreadyout`` can go metastable on the bus. Timing saw the pin as an
       AHB-Lite input and reported nothing.
     - moderate
     - The asynchronous set and clear of C2. The pin reaches no data input, and
       its release is timed as recovery and removal.
     - ``make crossing-report``
   * - C4
     - Two fabric pulses with a transfer taken between them, if the record of
       the held transfer were kept outside the flops that the pin clears.
     - serious in the plan as first written
     - The waiting state is the two response flops alone, and the address
       taken in the address phase is used only from a waiting state, so the
       asynchronous clear drops the whole record.
     - ``make crossing-tests`` (``fab_reset_pair``, pulses 1 to 14 cycles
       apart)
   * - C5
     - A fabric reset just after a request rises, with the request arriving at
       the core more than 464 ps later than the fabric reset indication. The
       core side takes the request at the edge at which it returns the
       indication, and a later read takes that access's acknowledge.
     - serious in the plan as first written
     - The core side takes no request at an edge at which it sees the fabric
       reset indication, and ``crossings.rst`` says so.
     - reasoning on the plan; zero-delay simulation cannot show it
   * - C6
     - The core indication falls at the second edge after a reset, when the
       acknowledge is a real sample but the request's synchronizer still shows
       its reset value. A write answered ERROR is then carried out if the
       request path is slower than the acknowledge path by more than a core
       period.
     - moderate
     - The request's synchronizer has no reset either, and the indication does
       not fall in the two edges after a reset, so both are samples taken at
       the same edges after the reset.
     - reasoning on the plan; ``core_reset_pair`` runs the changed handshake
       with zero delays
   * - C7
     - ``fab_rst_n`` falls in the setup window of the edge that launches a
       request. The request flop and the gate of the 44 request-field flops
       settle apart, and the core side carries out an access that mixes two
       transfers' address and data.
     - moderate
     - The pin also clears the request flop asynchronously, so no request is
       raised from that edge, and the next launch loads every field again.
     - ``make crossing-report`` (recovery and removal of the request flop)
   * - C8
     - A removal check against the release alone lets an early release load a
       wait state at the edge before it.
     - minor
     - ``fab_rst_n`` keeps a minimum input delay of 0, and removal is met at
       the four flops that it sets or clears.
     - ``make crossing-report``, sign-off ``slack``
   * - C9
     - A second core pulse just after the indication falls needs one more
       round trip. A transfer sampled 12.7 cycles after the last release got
       ERROR in the model, 17.4 cycles with slow paths and metastability.
     - minor
     - ``crossings.rst`` gives 18 ``fab_clk`` cycles after the last of two or
       more such pulses, and 12 after a single pulse.
     - ``make crossing-tests`` (worst probe at edge 9 with seed 1)
   * - C10
     - A fabric reset released before the core indication has a known value
       leaves an unknown circulating through the handshake in four-state
       simulation.
     - minor
     - Both resets are held low together for at least four ``fab_clk`` cycles
       at power-on and after scan shift (``integration.rst``, Resets).
     - ``make reset-sim-top``

The review also worked through and found sound the claim that every
acknowledge seen high after a rise of an indication answers that rise, every
placement of one, two and three pulses of either reset at each transition of
the handshakes, overlapping resets, and the recovery of 12 cycles after a
single core pulse.
