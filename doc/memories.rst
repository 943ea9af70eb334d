==================
Rebanked memories
==================

The block was planned around a 128x64 two-port register file,
``fakeregfile_128x64``, with one word for each of a partition's 128 buckets.
The memory release withdraws that macro, so every memory that used it is now
built from the 64x64 two-port macro ``fakeregfile_64x64``. This note explains
what moved and why the pipeline behaves as before. The design itself is
described in ``spec.rst`` (sections Tail pipeline, Bucket buffer and drain,
Memories and Rebanked memories), which remains the reference for the detail.

What the withdrawn macro held
=============================

Each partition used nine of the withdrawn macros.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - memory
     - 128x64 macros
     - content, one word per bucket
   * - tail memory
     - 1
     - the bucket's open row (32-bit key and 32-bit value), read in stage 1 of
       the tail pipeline and written in stage 3
   * - bucket buffer
     - 8
     - slot s of every bucket in slot bank s, written by an eviction and read
       across all eight banks when the bucket drains as one 512-bit line

The engine buffers (six ``fakeram_256x64``) and the descriptor table (two
``fakeram_256x64`` at the top) were never on the withdrawn shape and are
unchanged.

Banking with 64x64 macros
=========================

Each 128-word memory becomes a pair of 64x64 macros split by the bucket's low
bit. Bucket b lives in macro b[0] at address b[6:1]. For example bucket 5 is
in macro 1 of every pair at address 2.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - memory
     - macros
     - instances
   * - tail memory
     - 2
     - ``u_tail.g_tail[0..1].u_tail_bank``, one pair, read through a 2:1 bank
       mux in stage 2
   * - bucket buffer
     - 16
     - ``u_buffer.g_slot[0..7].g_half[0..1].u_bank``, eight slot banks of two
   * - skid FIFOs at the top
     - 16
     - four banks for each partition's FIFO, written with up to four rows a
       cycle in rotation and read one row a cycle

A partition therefore holds 18 ``fakeregfile_64x64`` and six ``fakeram_256x64``,
24 macros against the 15 of the original plan. The top holds its 16 FIFO banks
and two descriptor macros, 18 in all, so the block has 114 macros. A drain
reads the eight macros of one half at one address, so a line still gathers in
one read cycle. The top's FIFOs use the same shape because a beat of four rows
for one partition must be written in one cycle, which needs four write ports.

Tail latency
============

A row still reaches its tail-memory write three cycles after it enters the
partition input register. Stage 1 issues the read to the macro of the row's
bucket only, the data comes back one cycle later as before, and stage 2 picks
it with the registered low bit. The bank mux adds one 2:1 level to the tail
loop, which has room for it at SS (``spec.rst``, Timing budgets).

A drain collision hold adds one cycle. It follows only a slot-7 write by the
row just ahead, so at most two of them fall within one row's stages, and the
write comes at most five cycles after the input. Output back-pressure can hold
a row longer, which is why the bound applies while the output side has room.

Back-to-back merging
====================

A row with the same key as the row of the cycle before still merges into it in
one cycle. Stage 2 takes the open row, open flag and slot count from the two
youngest updates (stages 3 and 4) whenever they hit its bucket, and ignores the
bank data then. Two updates are needed because a row issues its read while the
row two ahead writes, and a read and a write of one address in the same cycle
give undefined data. Splitting the memory into two banks changes none of this,
since the bypass compares the whole bucket number.

Checks in the bench
===================

The assertions below run in every testbench run on the RTL. Each is off while
the unit's ``rst_n`` is low. One that compares values sampled at several edges
(``$past``) also needs ``rst_n`` sampled high at every edge that it spans, so
that it never compares a register across its reset; ``make stall-reset-tests``
resets a partition for two cycles in an output stall and in free traffic with
all of them on.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - assertion
     - module
     - checks that
   * - ``a_tail_latency``
     - ``gbs_tail_pipeline``
     - a row taken from the port writes the tail memory three cycles later when
       no stall intervenes
   * - ``a_stall_holds``, ``a_stall_no_access``
     - ``gbs_tail_pipeline``
     - a stall (drain collision or output queue) holds every stage and the
       bypass registers and issues no access, so a hold delays every stage
       alike
   * - ``a_bank0_data_read``, ``a_bank1_data_read``
     - ``gbs_tail_pipeline``
     - stage 2 takes tail bank data only in the cycle after its read
   * - ``a_gather_after_read``, ``a_no_collision``
     - ``gbs_bucket_buffer``
     - the drain takes slot bank data only after its read, and no slot bank
       is read and written at one word in one cycle
   * - ``a_read_gate``, ``a_write_gate``, ``a_access_gate``
     - ``gbs_rf64x64``, ``gbs_ram256x64``
     - no clock edge reaches a macro port in a cycle without an access, outside
       scan

The testbench (``tb/gbs_tb.sv``) drives the cases that exercise them.
``+test=merge`` sends one key in full beats (four rows a cycle into one
partition), runs of equal keys broken by other keys of the bucket, equal keys
every other cycle, and equal keys alternating with another bucket in the same
tail bank and in the other one. ``+test=buckets`` sends distinct keys of one
bucket back to back across the slot wrap, which causes the drain collision
hold. Every line is compared with the reference model, so a missed merge or a
wrong bypass shows up as a wrong row.

At commit 3337088, seed 1, the four-state simulator gave the following.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - run
     - result
   * - ``+test=merge``
     - ``merge: 2351 rows, 1039 merged into the open row``, BENCH PASS
   * - ``+test=buckets``
     - BENCH PASS at core cycle 3235
   * - ``+test=workload``
     - ``pass1_rows_per_cycle 4.000``, ``pass2_bucket_cycles 1586``, BENCH PASS

Memory clocks and power
=======================

Each macro port is clocked through its own clock gate in the wrapper, enabled
by the same signal as the port's enable (``spec.rst``, Memory clocks). The
register file's Liberty charges 1.345 pJ on both edges of every clock pin, so
an ungated two-port macro costs 6.2 mW at 1.15 GHz while a bucket bank sees
about one access in sixteen cycles. Because a port that is not accessed keeps
its last word, the design takes read data only in the cycle after a read, and
the assertions above hold it to that.

``runs/memory_clock_gating.rst`` records the effect, from sign-off's power check
at SS on the workload run. The partition went from 165.7 to 55.9 mW, with macro
power from 156.6 to 47.3 mW, and its static drop from 1.259% to 0.399% on VDD
against its 1% share. The top's own logic and SRAMs went from 145.3 to
44.8 mW. Most of the remaining macro power is the fixed 1.5 and 2.5 mW a macro
that the limits add whatever the activity. The "after" figures come from a
trial layout of the gated RTL (63ea317), and the macro timing behind them rests
on typical-only Liberty, so they are estimates.

Withdrawn macro check
=====================

The build's copy of the platform leaves out every view of
``fakeregfile_128x64``, so no step can pick it up. ``scripts/check_withdrawn_macro.py``
then reads every netlist, DEF and GDS under the build folders of both levels
and fails when any file names the macro, or when it finds no file to read. CI
runs it in ``make check-partition`` and ``make check-top``, and ``make
bad-inputs`` shows that it fails on ``tests/cases/withdrawn_macro/``. On the
layouts in ``build/`` at commit 3337088 it read 57 files and found no mention.
