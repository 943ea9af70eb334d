==============================
FrontageRoad-GBS specification
==============================

FrontageRoad-GBS is the group-by aggregating radix sort unit of the analytics
accelerator. The accelerator carries eight of these units, each fed by its own
column-scan DMA. A row is a 32-bit group key and a 32-bit value. The unit works
in two passes. Pass 1 scatters a table into 512 buckets by the top nine key
bits, sums rows of equal key on the way, and writes each bucket out as 512-bit
lines at addresses taken from a descriptor table. Pass 2 reads one bucket of up
to 256 rows back in, sorts it on the remaining 23 key bits and writes it out
with equal keys summed. Configuration and status go over AHB-Lite.

The unit is built on ASAP7 at 1.15 GHz as four identical hardened partitions
under a top. What is seen at the ports and registers, with the order of every
request that can meet another, is specified in ``interface.rst``. Chip
integration finds its rules in ``integration.rst``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - item
     - name
   * - top level, module and sign-off name
     - ``gbs_top``
   * - partition level, module and sign-off name
     - ``gbs_partition``, four copies ``u_partition_0`` to ``u_partition_3``
   * - sizing parameter
     - ``ENGINES`` of ``gbs_partition``, default 3, range 1 to 4
   * - core clock, 1.15 GHz (869 ps)
     - ``core_clk``
   * - fabric clock, 750 MHz (1333 ps), asynchronous to ``core_clk``
     - ``fab_clk``
   * - resets, active low
     - ``core_rst_n``, ``fab_rst_n``
   * - timing modes
     - ``func`` and ``shift`` (scan shift at 100 MHz on both clocks)
   * - corners
     - SS (0.63 V, 100 C) for setup and hold, FF for hold, TT typical

Operation
=========

The key is split into fields that every unit uses in the same way.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - key bits
     - use
   * - 31:30
     - partition
   * - 29:23
     - bucket within the partition (``out_bucket``)
   * - 31:23
     - descriptor index b, which is 128 times the partition plus the bucket
   * - 22:0
     - sort key of pass 2

Pass 1
------

In pass 1 the DMA streams a table of rows, four to a beat on the row port, and
marks the last beat with ``row_last``. The distributor sends each valid row to
the partition named by key bits 31 to 30 through that partition's skid FIFO, and
keeps the input order within a partition. At the beat with ``row_last`` every
FIFO receives an end mark, either as a flag on the last row it gets from that
beat or as an entry without a row.

A partition takes one row a cycle. The tail memory holds the open row of each of
its 128 buckets. A row with the open row's full 32-bit key is added into it,
modulo 2\ :sup:`32`. A row with any other key evicts the open row into the bucket
buffer and becomes the open row itself. The bucket buffer keeps up to eight
evicted rows of each bucket in eight slots. When the eighth slot is written the
bucket drains as one 512-bit line, slot 0 in the low bits. At the end mark the
partition flushes. Every open row is evicted, and every bucket that holds rows
drains a partial line.

The top gives each line its address from the descriptor of its bucket, advances
the descriptor and merges the four partitions onto the line port. Each bucket of
the table ends up as a run of lines at consecutive 64-byte locations, all full
but the last. Pass 1 sums each run of equal keys within a bucket. A key that
comes back after another key of its bucket opens a new row, and pass 2 completes
the aggregation.

Pass 1 must sustain 3.8 rows per cycle on uniformly random keys with
``line_ready`` high. Each partition takes at most one row a cycle, so four is
the ceiling, and random keys load the four FIFOs unevenly from beat to beat. The
256-entry FIFOs absorb that, and the drain collision hold below costs about 0.1% of cycles. The
testbench measures the rate on at least 32,768 rows, from the first beat accepted
to the beat with ``row_last``, and prints ``FIGURE pass1_rows_per_cycle``. It
prints the rate that includes the flush beside it, which is lower on small tables
because the flush adds one line for every bucket that received a row.

Worked example
--------------

Take bucket 5 of partition 1, whose key bits 31 to 23 are 0b01_0000101, so its
descriptor is 133. The bucket is odd, so its open row lives in tail bank 1 at
address 2 (bucket bits 6 to 1), and its slots are in bank 1 of each slot-bank
pair, also at address 2. Before the example the open row is (0x42800007, 4) and
slots 0 to 5 are filled, so the count is 6. Five rows enter the partition input
register in consecutive cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 8 34 30

   * - row
     - key, value
     - enters in cycle
     - writes in cycle
     - stage 2 sees and decides
     - stage 3 writes
   * - R1
     - 0x42800007, 1
     - 0
     - 3
     - open row (0x42800007, 4) from tail bank 1, count 6, merge
     - tail (0x42800007, 5)
   * - R2
     - 0x42800007, 2
     - 1
     - 4
     - open row (0x42800007, 5) bypassed from R1, merge
     - tail (0x42800007, 7)
   * - R3
     - 0x42800011, 9
     - 2
     - 5
     - open row (0x42800007, 7) and count 6 bypassed from R2, evict
     - slot 6, tail (0x42800011, 9), count 7
   * - R4
     - 0x42800022, 3
     - 3
     - 6
     - open row and count 7 bypassed from R3, evict
     - slot 7, tail (0x42800022, 3), count 0, drain requested
   * - R5
     - 0x42800033, 6
     - 4
     - 8
     - open row (0x42800022, 3) and count 0 bypassed from R4, evict
     - slot 0, tail (0x42800033, 6), count 1

R3 issues its tail read in cycle 3, the cycle in which R1 writes the same word,
so that read data is undefined. R3 takes its open row from the bypass of R2 and
ignores the read data. In cycle 7 the drain reads bank 1 of all eight slot banks at
address 2. The line with slots 0 to 7 and ``line_keep`` 0xFF enters the output
queue in cycle 8 and is offered at ``out_valid`` in cycle 9, while the queue is
empty and ``out_ready`` is high. R5 would write slot bank 0 at address 2 in
cycle 7, which is the word being drained, so its write is held to cycle 8 and the
pipeline holds behind it. The next line of bucket 5 starts with (0x42800022, 3). If the
end mark came with R5, the flush would evict (0x42800033, 6) into slot 1 and
drain a partial line with ``line_keep`` 0x03.

Pass 2
------

In pass 2 the DMA sends one bucket at a time, its valid rows ended by
``row_last``. The distributor sends the whole bucket to the partition of its
first row, compares key bits 31 to 23 of every later row with the first row's,
and drops and counts a row that differs. The partition streams the bucket into
an idle sort engine at one row a cycle and holds its FIFO while every engine is
busy. The engine sorts the rows on key bits 22 to 0, sums rows of equal key and
returns them in ascending order to the partition's line packer, which packs eight
rows to a line. The top addresses and merges these lines as in pass 1.

Because ``row_ready`` serves all four partitions, a partition with no idle engine
holds the whole input. The DMA therefore interleaves buckets across partitions,
in the order given in ``interface.rst``. With ``ENGINES`` = 3 a partition sorts
3 x 256 rows in about 1,600 cycles, 0.48 rows per cycle, and the four together
reach about 1.92 rows per cycle. In address order one partition works at a time
and the unit runs at about a quarter of that rate.

Top
===

The top holds five units, all on ``core_clk`` except the AHB-Lite slave.

::

   row_* -> ingress -> distributor -> FIFO 0..3 -> u_partition_0..3
                                                      |
   line_* <- line register <- merge <- skid 0..3 <----+
                                |
                         descriptor table (2 x 256x64)

   ahb_* -> AHB-Lite slave (fab_clk) -> crossing -> registers (core_clk)

The row ingress registers each beat. The distributor steers each valid row to its
partition in row order (row 0 of a beat first), and writes the end mark into the
FIFOs as described above. Each partition has a skid FIFO of four 64x64 two-port
banks, 256 entries in all, written with up to four rows a cycle in rotation and
read one row a cycle, so a beat whose four rows go to one partition is still taken
in one cycle. Every entry carries a last flag and a no-row flag. ``row_ready`` is
a registered signal computed from the FIFOs' free counts with room for the beats
in flight.

The line merge keeps a four-entry skid for each partition and grants the
partitions round robin in the order 0, 2, 1, 3, skipping empty skids. Partitions
0 and 1 use descriptor macro 0 and partitions 2 and 3 use macro 1, so consecutive
grants alternate between the macros. For each granted line the merge reads the
descriptor of its bucket, drives the line port from a register and writes the
advanced descriptor back, forwarding it to a following line of the same bucket.
The AHB-Lite slave, the crossing and the configuration and status registers
complete the top.

Partition
=========

A partition takes one entry a cycle from its FIFO into its input register. In
pass 1 the row goes down the tail pipeline. In pass 2 it goes to the engine
loader, and the line packer takes the sorted rows of one engine at a time. The
packer builds its lines in the slot banks of the bucket buffer, which pass 1
leaves idle once its table has ended, and drains them to the output queue like
pass-1 lines.

::

   in_* -> input register -+-> tail pipeline ----> bucket buffer -> output queue -> out_*
                           |   (tail memory)       (8 slot banks)
                           |                             ^
                           +-> loader -> engines -> line packer

Tail pipeline
-------------

The bucket state of each of the 128 buckets is an open flag and a three-bit slot
count, held in flops. The open rows are in the tail memory.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 0
     - partition input register
   * - 1
     - bucket decode, tail-memory read issued to the bank of the bucket's low bit
   * - 2
     - bank mux, bypass of tail row and bucket state from the two youngest
       updates, key compare, 32-bit add, merge or evict decision
   * - 3
     - tail-memory write, eviction write into the bucket buffer, bucket state
       update

A row reaches its tail-memory write three cycles after it enters the partition
input register, plus one cycle for each drain collision hold that it meets. A
hold always follows a slot-7 write by the row just ahead, so at most two holds
fall within one row's stages, and the write comes at most five cycles after the
input, which is the limit. Output back-pressure can hold a row longer, so the
limit applies while the output side has room.

The tail loop is stage 2. A row merges with a same-key row of the cycle before
through the stage 2 bypass, and this is the one single-cycle loop of the block.
The bypass takes the two youngest updates because a row's read is issued while
the row two ahead writes. A read and a write of one tail-memory address in the
same cycle give undefined read data, and the bypass makes the design independent
of it. The open flag and slot count go through the same bypass as the tail row,
because the flops are updated only in stage 3, and the drain decision uses the
bypassed count.

Bucket buffer and drain
-----------------------

The bucket buffer has eight slot banks, each a pair of 64x64 two-port macros
split by the bucket's low bit, 16 macros in all. An eviction writes slot
``count[bucket]`` of its bucket. One cycle after slot 7 is written, the bucket is
drained by reading all eight banks of its half at one address, and the 512-bit
line goes to the partition's output queue with ``out_keep`` 0xFF. The count
wraps to 0.

An eviction into the bucket being drained in that cycle would write slot 0 at the
address being read, so it is held one cycle. Evictions into any other bucket go
ahead, since they write another address or another macro.

Stalls and hold registers
-------------------------

The pipeline advances only while the output queue has room for every line that
the rows in flight can produce. During a stall the whole pipeline holds,
bypass registers included. Every macro read and write enable is gated by the
advance, so a held row issues no second read and writes nothing. A held row's read
data is kept in a hold register from the first stall cycle, because the design
never relies on a macro keeping its output while it is not read. The same rule
holds for the FIFO banks, the engines' buffers and the descriptor read. Since
the macro clocks are gated per access, a macro that is not read keeps its last
word, and so do the behavioural models, so the tail pipeline and the bucket
buffer assert in every run that bank data is taken only in the cycle after its
read.

Flush
-----

An end mark (``in_last`` on a row, after that row, or ``in_empty``) starts the
flush. The open row of every bucket is evicted, and every bucket then holding
rows drains, as a partial line with ``out_keep`` equal to (1 << count) - 1, or
as a full line when the eviction filled slot 7. A bucket holds rows only after a
row opened it, so every bucket that received a row in the table gives exactly
one more line, at most 512 for the unit. Afterwards every open flag and count is
zero. Rows after the end mark belong to the next table and never merge with rows
before it.

Sort engines
------------

A partition has ``ENGINES`` sort engines. Each has two 256x64 single-port buffers
used as ping and pong, and flop histograms of 128 bins of 9 bits, since a count
can reach 256. While a bucket loads into ping, the engine counts digit 0. Each of
the four LSD passes turns the counts into start offsets and then moves the rows
from one buffer to the other at one row a cycle while counting the next digit.
The digits are key bits 6:0, 13:7, 20:14 and 22:21, and every move is stable.
After four moves the rows are back in ping in order, and the write-out reads them
in order, sums adjacent rows of equal 32-bit key (value modulo 2\ :sup:`32`) and
sends the result to the line packer. A row beyond 256 in a bucket is dropped and
flagged, and an empty bucket produces no line. An idle engine has its clock
gated.

The cycle budget for a lone 256-row bucket follows from one row a cycle in each
streaming phase.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - phase
     - cycles
   * - load, counting digit 0
     - 256
   * - offsets of digits 0, 1 and 2 (128 bins each), at most 8 each
     - 24
   * - offsets of digit 3 (4 bins)
     - 2
   * - four moves
     - 1,024
   * - write-out with summing
     - 256
   * - pipeline fill, at most 3 in each of the six streaming phases
     - 18
   * - engine total
     - 1,580
   * - top path, row port to partition and partition to line port
     - about 15
   * - at the ports
     - about 1,595

The goal is at most 1,600 cycles. The testbench measures a lone 256-row bucket
from its first row accepted at ``row_*`` to its last line accepted at ``line_*``
and prints ``FIGURE pass2_bucket_cycles``.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 22 24 20

   * - use
     - macro
     - wrapper
     - count
   * - tail memory
     - ``fakeregfile_64x64``
     - ``gbs_rf64x64``, two-port
     - 2 per partition
   * - bucket buffer, eight slot banks
     - ``fakeregfile_64x64``
     - ``gbs_rf64x64``, two-port
     - 16 per partition
   * - engine ping and pong
     - ``fakeram_256x64``
     - ``gbs_ram256x64``, single-port
     - 2 per engine, 6 per partition
   * - skid FIFOs
     - ``fakeregfile_64x64``
     - ``gbs_rf64x64``, two-port
     - 4 per FIFO, 16 at the top
   * - descriptor table, partitions 0 and 1, 2 and 3
     - ``fakeram_256x64``
     - ``gbs_ram256x64``, single-port
     - 2 at the top

That is 24 macros in each partition and 18 at the top, 114 in all. A
``fakeregfile_64x64`` is 8.36 x 28.0 um and a ``fakeram_256x64`` is 16.72 x
42.0 um. Every macro sits behind its wrapper in ``rtl/mem``. Both wrappers return
read data one cycle after the read. The data is unknown when the word was not
read, and in the two-port macro also when the same word is written in the read
cycle. The project keeps its own behavioural model of each macro with the
Liberty's pin names, because the kit's register-file model has other ports. The
models drive unknown data whenever the output is not defined. Macro timing comes
from a typical view only, so sign-off derates it by 10%, and every figure on a
path through a macro is an estimate.

Memory clocks
-------------

Every macro clock pin is gated per access. The macro's Liberty charges 1.345 pJ
on each edge of a clock pin, both edges, whether or not the port is used. That
is 3.1 mW a pin at 1.15 GHz, 6.2 mW for a two-port macro, while a bucket bank
sees about one access in sixteen cycles. The wrappers therefore clock each port
through its own clock gate (``gbs_clock_gate``, a latch-based integrated clock
gate).

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - wrapper
     - macro pin
     - gate enable
     - test enable
   * - ``gbs_rf64x64``
     - ``wclk``
     - ``wr_en``
     - ``scan_en``
   * - ``gbs_rf64x64``
     - ``rclk``
     - ``rd_en``
     - ``scan_en``
   * - ``gbs_ram256x64``
     - ``clk``
     - ``en``
     - ``scan_en``

The enable is the same signal that drives the macro's own enable pin, which
stays connected and keeps its own setup and hold checks. Every enable is logic
of core-clock registers that settles within the cycle which ends at the gated
edge, and none comes from a macro output or an input port. The gate's latch is
open while the clock is low, so the enable adds a setup check against the
gate's clock pin, tighter than the macro's by the gate's clock-to-output delay.
The engine memories already sit behind the engine's idle gate, so in pass 1
their own gates change nothing and in pass 2 they save the cycles without an
access.

A port that is not accessed sees no edge, so its read data holds the last word
read. The design takes read data only in the cycle after a read of that port
(see `Stalls and hold registers`_). The behavioural models hold the word too,
so assertions at the tail pipeline's bank select and the bucket buffer's gather
check that rule in every run, and an assertion in each wrapper checks that no
edge reaches a macro in a cycle without an access outside scan. During scan
shift ``scan_en`` opens every gate, so the macros are clocked as before. Reset
needs nothing of its own, because the enables are low from the first reset
edge, and every macro is on ``core_clk``, so a fabric reset alone leaves them
alone.

A gate drives a macro pin of about 25 fF badly (a slew of over 200 ps at TT for
the smallest gate, against sign-off's 60 ps at a clock pin), so each gate
drives its pin through a BUFx12f. Gate and buffer stand just outside the
macro's pin edge. In the partition the gate hangs on the register tree one
level higher than the macro buffer did before, so that the macro's clock
arrives about as before. At the top each gate hangs on a register tree net
about 85 ps ahead of the target and is then trimmed to the registers' arrival
like any other group, so the macros' insertion delay stays inside the
specification's 640 ps and their skew to the registers inside 120 ps.

Rebanked memories
-----------------

The block was first planned around a 128x64 two-port macro,
``fakeregfile_128x64``, one word per bucket, for the tail memory and for each of
the eight slot banks. The memory release withdraws that macro. Each of those
memories is now a pair of ``fakeregfile_64x64`` macros split by the bucket's low
bit, so bucket b lives in macro b[0] at address b[6:1].

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - memory
     - with 128x64
     - with 64x64 pairs
   * - tail memory
     - 1
     - 2
   * - bucket buffer
     - 8
     - 16
   * - engine buffers (256x64, unchanged)
     - 6
     - 6
   * - per partition
     - 15
     - 24

The latency is kept. Stage 1 issues the read to the macro of the row's bucket
only, the data still returns one cycle later, and stage 2 selects it by the
registered low bit. The bank mux adds one 2:1 level to the tail loop, which has
room for it (see `Timing budgets`_). A row still reaches its tail-memory write
three cycles after the partition input, and still merges with a same-key row of
the cycle before. A drain reads the eight macros of one half at one address. The
skid FIFOs at the top use the same 64x64 shape, four per FIFO, so that a beat of
four rows for one partition is written in one cycle.

The technology set-up removes the withdrawn macro from the build's copy of the
platform, so no step can pick it up, and a check in the flow shows that no
netlist, DEF or GDS of either level names it.

Clocks and resets
=================

``core_clk`` clocks everything but the AHB-Lite slave, which runs on ``fab_clk``.
The two clocks are asynchronous. Each AHB access becomes a request that a
four-phase handshake with two-flop synchronizers carries to the core domain,
where it reads or writes a register or a descriptor. Each reset is asserted
asynchronously and released through a synchronizer in its own domain, and the
logic behind it uses synchronous resets, so that every other flop can be a scan
flop. The partitions receive ``core_rst_n`` from a top register driven by the
synchronized core reset. The behaviour of each reset and of the crossing is
specified in ``interface.rst``.

Timing budgets
==============

Port budgets are what is left of the period after the specification's external
delay and the setup uncertainty. Both port groups on ``core_clk`` carry 350 ps of
input delay and 390 ps of output delay, and the AHB-Lite ports carry 670 ps each
way.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - budget
   * - ``row_*`` and ``line_ready`` in, to the first register
     - 869 - 350 - 25 = 494 ps
   * - last register to ``line_*`` and ``row_ready`` out
     - 869 - 390 - 25 = 454 ps
   * - ``ahb_*`` either way
     - 1333 - 670 - 40 = 623 ps
   * - tail loop (tail read, bank mux, bypass, compare, add)
     - one cycle, 869 - 25 = 844 ps less derates
   * - partition boundary, top side
     - 55% of 869 = 478 ps, flop to flop
   * - partition boundary, inside the partition
     - 869 - 478 - 25 = 366 ps, pin to flop through buffers only
   * - crossings between ``core_clk`` and ``fab_clk``
     - at most one core period, 869 ps

The tail loop starts at the tail-memory clock pin. The macro's 218 ps clock to
output at SS, derated by 10% to 240 ps, leaves about 600 ps for the bank mux, the
bypass mux, the 32-bit compare and add and the decision, at the 5% cell derate.

Every partition port is registered inside the partition with only buffers between
pin and flop, and the top drives and receives each one from a register, so every
path across the boundary is flop to flop. The partition's own port budgets give
the top 55% of the period on each side, 478 ps, because the top's side carries the
long wires. The rows for partitions 1 and 3 and the lines from partitions 0 and 2
cross a neighbouring partition.

Each path between the two clocks is bounded by a maximum delay of one core
period, with the clock latency left out and no hold check. The handshake keeps
the address and data still from request to acknowledge, and the request passes
two flops of the receiving clock, whose period is at least 800 ps in either
grade, so the data has settled before the request is seen.

The core insertion delay, partitions included, must be at most 640 ps at SS with
skew at most 120 ps, to balance with the neighbouring scan and DMA units. We plan
about 280 ps inside a partition from its clock pin and about 300 ps of top trunk
to the partition pins, 580 ps in all, and balance the top's own registers and
macros to the same arrival. That leaves 60 ps for the difference between the
routed partitions and their timing views. Flat timing across the hierarchy checks
the result.

The top's trunk runs from the ``core_clk`` pin at the north centre down the
vertical channel and along the horizontal channel, to a tap buffer at each
partition clock pin and in the middle of each strip. The trees of the top's own
registers grow below the strip taps, and each group is balanced to the latest
group's mean arrival. Inside the partition the engine RAMs are clocked two tree
levels early, so they lead the registers by 55 to 70 ps at SS and need fewer
hold buffers at their pins. The figures below are at SS, the last two from
timing the routed top flat with each partition copy from its own netlist and
parasitics.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - figure
     - plan
     - as built
     - record
   * - partition, clock pin to its sinks, mean
     - about 280 ps
     - 280 ps at the registers
     - ``runs/partition_routing.rst``
   * - top trunk to the partition clock pins
     - about 300 ps
     - 292 to 299 ps
     - ``runs/top_routing.rst``, round 3
   * - ``core_clk`` pin to every sink (58,387)
     - at most 640 ps
     - 496 to 590 ps
     - ``runs/top_routing.rst``, round 3
   * - skew over the same sinks
     - at most 120 ps
     - 93.3 ps
     - ``runs/top_routing.rst``, round 3

The partition's SRAM clock pins lead its registers, so the partition alone
spreads its sinks over 87 ps. The four partitions must therefore reach their
clock pins within a few picoseconds of each other, and the top's tree trims an
early one with a delay buffer.

The fabric clock serves the AHB-Lite slave alone. Its free-running registers
and its clock gates hang on two taps beside its pin, and the free-running tap
is delayed to the mean arrival of the gated registers (about 160 ps at SS), so
that the port registers of both kinds stay within the port skew limit of 5% of
the fabric period.

Floorplan
=========

The die is a rectangle of about 2:1 with the long side east-west, and its data
flows west to east. Rows come in on the west edge and lines leave on the east edge.
The AHB-Lite, clock and reset pins are centred on the north edge and the scan
pins are on the south edge.

::

    north:            ahb_*, core_clk, fab_clk, resets (centred)
    +-------+-------------------+--+-------------------+-------+
    | FIFO0 |  u_partition_0    |  |  u_partition_1    | merge |
    | FIFO1 |  (R0)             |AH|  (R0)             | desc  |
    |       |                   |B |                   | table |
    | dist  +-------------------+--+-------------------+ line  |
    | FIFO2 |  u_partition_2    |  |  u_partition_3    | reg   |
    | FIFO3 |  (MX)             |  |  (MX)             |       |
    +-------+-------------------+--+-------------------+-------+
    west: row_*                                  east: line_*
    south: scan_*

Partition outline
-----------------

The first cut of the partition comes from a counted flop list and the macro
sizes. Every macro is counted with about 2 um of clearance on each side for its
halo and the hold buffers at its pins.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - item
     - count
     - um\ :sup:`2` each
     - um\ :sup:`2`
   * - scan flops
     - 9,100
     - 0.36
     - 3,276
   * - other instances
     - 55,000
     - 0.075
     - 4,125
   * - cells at 62% utilization
     -
     -
     - 11,937
   * - ``fakeregfile_64x64`` with clearance (12.36 x 32.0 um)
     - 18
     - 395.5
     - 7,119
   * - ``fakeram_256x64`` with clearance (20.72 x 46.0 um)
     - 6
     - 953.1
     - 5,719
   * - partition
     -
     -
     - 24,775
   * - synthesized logic, ``ENGINES`` = 3 (``runs/trial_synthesis.rst``)
     - 45,521 cells
     -
     - 6,869

The die's 2:1 shape then fixes the partition's shape. With a partition of W x H,
the die is 62 + 2W + 12 + 30 um wide and 2H + 12 um high. Setting the width to
twice the height gives W = 2H - 40, and W x H = 25,000 um\ :sup:`2` gives
H = 122 um and W = 205 um. That was the first cut. The outline as built is
191.81 x 126.09 um, drawn from the macros and sized for the synthesized logic.
The cells fill 61.7% of the free area at the floorplan and 69.9% of the core with
the macros after routing (``runs/partition_routing.rst``).

Inside a partition the tail-memory pair sits at the west side beside the tail
pipeline. The 16 bucket banks form a block at the north-east, as two rows of four
back-to-back pairs with 12 um channels between the pairs. The south row is
mirrored, so that the read pins of both rows face the 16 um gather channel
between them, where the drain collects its line. Four pairs are 66.9 um of
macro, and two rows are 56 um. A 12 um channel separates the bucket block from
the engine row. The three engine tiles line the south edge, each with its ping
and pong buffers facing each other across the engine's own logic, so the
partition's height is the stack of the bucket block, that channel and an engine
tile. The tiles are 45.5, 69.6 and 76.8 um wide, sized for the logic that each
holds, and the middle tile keeps at least 36 um between its two RAMs. Macros
stand upright with their pin edges facing the logic, and every pin edge keeps
room for about five hold buffers per input, because the macros need about 50 ps
of hold at every corner. The control, clock and scan pins are on the south edge,
which faces the top's horizontal channel once the lower copies are mirrored. All
22 share the gap of the middle engine tile, 1.44 um apart and clear of the M5
straps, so that the top's router has room to land on each of them from M6. The
partition is drawn macro by macro in the floorplan script, which finds the
macros by query, and the outline follows from that drawing.

Top outline
-----------

The partitions stand in a 2 x 2 grid with channels of at most 12 um. The lower
two are mirrored about the x axis, so every partition keeps its row input on the
west edge, its line output on the east edge and its control and clock pins on the
edge that faces the horizontal channel. Every partition origin sits on the 48 nm
pitch of M4 and M5, so the pins of both orientations are on the top's tracks. The
channel-facing pins are only 84 nm deep, and an M6 track must run 30 to 54 nm
inside the partition's edge for the router's via to land within them, so the
lower pair is moved up by whole M4 pitches until it does (0.144 um, which leaves
11.83 um between the rows). The as-built figures are from
``runs/top_routing.rst``.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - dimension
     - plan
     - as built
   * - width
     - about 515 um, west strip 62 + partition 205 + channel 12 + partition
       205 + east strip 30 = 514 um
     - 523.1 um, west strip 62.0, two partitions of 192.24, channel 12.0 and
       east strip 64.6 um
   * - height
     - about 256 um, partition 122 + channel 12 + partition 122 = 256 um
     - 274.3 um, two partitions of 126.09, channel 11.83 and pin margins of
       about 5 um at the north and south edges, rounded up to whole rows
   * - shape
     - 2:1
     - 1.91:1
   * - west strip
     - about 62 um, 16 FIFO macros as four columns of four, 4 x 8.36 = 33.4 um,
       with the pin channels and their hold buffers, the ingress and the
       distributor
     - 62.0 um
   * - east strip
     - about 30 um, the two descriptor macros in one column, 16.72 um, with the
       merge and the line register
     - 64.6 um, at 32% strip utilization
   * - channels
     - at most 12 um, with the AHB-Lite slave and the synchronizers at the
       north end of the vertical channel, under their pins
     - 12.0 um between the columns, 11.83 um between the rows

Each FIFO is a row of four banks across the four columns, level with its
partition's half. The east strip is the tighter one. Its area is 30 x 256 =
7,680 um\ :sup:`2`, and the two descriptor macros with clearance take 1,906, which
leaves 5,774 um\ :sup:`2`. The merge's four skids of four entries of 527 bits are
about 8,400 flops, 3,036 um\ :sup:`2`, or 4,897 um\ :sup:`2` at 62%, so the line
data must wait in the skids while the descriptor is read rather than in further
register stages. As built the merge side holds about 11,000 flops of line skids
(``runs/top_placement.rst``). Each strip is now as wide as its macros and its
unit's cells need at 32% of its area, and no narrower than the plan's width,
which gives the east strip 64.6 um and leaves the west strip at 62.0 um. A check
in CI holds each strip to at most 62% on the placed top.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - edge
     - pins
     - ports
   * - top west
     - 263
     - ``row_*``
   * - top east, middle 100 um
     - 562
     - ``line_*``
   * - top north, centred
     - 101
     - ``ahb_*``, clocks and resets
   * - top south
     - 81
     - ``scan_*``
   * - partition west
     - 68
     - ``in_*``
   * - partition east
     - 529
     - ``out_*``
   * - partition south, facing the channel
     - 22
     - ``cfg_*``, ``status_*``, clock, reset, scan

Layers
------

The partitions route and strap on M1 to M5. The top routes its signals on M1 to
M7, and the rows for partitions 1 and 3 and the lines from partitions 0 and 2
cross the neighbouring partition on M6 and M7, which the partitions leave free. M8
and M9 carry power only.

Each crossing net gets a strong repeater in the vertical channel beside its
partition pin, and each line of partitions 0 and 2 a second one at the east
strip's edge level with it, so the wire over the partition is a straight run of
about 200 um between two buffers. Repair leaves these nets alone. The line pins
take the middle 100 um of the east edge, between the bands where the north and
south partitions' lines enter the strip, so the merge that joins the four lanes
stays in one piece beside them.

Power grid
==========

The partition grid has M1 and M2 rails and M5 straps, which are also its supply
pins and cross the macros' M4 supply bars. The top's grid has rails and M5 to M7
straps over its own cells, M6 and M7 straps over each SRAM, and M8 and M9
straps over everything, 1.5 um wide and 5 um apart for each net. The
M8 straps drop to the partitions' M5 pins through a via stack at every
crossing. The chip grid feeds the M9 straps at points 40 um apart over the
whole outline.

The static drop limit is 3% per rail. A cell in a partition sees the drop of the
top grid down to the partition's M5 pins plus the partition's own drop from those
pins, because the two grids are in series. The limit is therefore shared as 1%
inside a partition and 2% at the top, which carries the current of all four
partitions over the longer distances. The drop is computed with 2.5 mW for each
active 256x64 macro and 1.5 mW for each 64x64 two-port macro, which is 42 mW of
macro power in each partition and 29 mW at the top. Sign-off adds the macros'
Liberty clock-pin power to those figures, which per-access gating keeps small
(`Memory clocks`_). Logic power comes from the activity of the sustained
workload run. The sign-off analysis of the top draws each partition's whole
current on one line of nodes across its strap pins, so the top's share is also
judged with the partitions' current at their strap pins, as each partition's
own analysis draws it (``make ir-partition-load``).

Scan
====

Every flop except the reset and crossing synchronizers and the three AHB-Lite
flops that ``fab_rst_n`` sets or clears is a scan flop. Scan shifts
at 100 MHz on both clocks.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - level
     - chains
     - clock
     - top scan ports
   * - each partition
     - 8
     - ``core_clk``
     - 8p to 8p + 7 for partition p
   * - top, own flops
     - 6
     - ``core_clk``
     - 32 to 37
   * - top, own flops
     - 2
     - ``fab_clk``
     - 38 and 39

The 32 partition chains run straight from top scan ports, which gives 40 chains at
the top, and no chain changes clock. A partition's chains hold about 1,140 flops
each, about 11 us of shift per load. Clock gates take ``scan_en`` as their test
enable. Chains are stitched by placement after synthesis, and the RTL ties the
top's own scan outputs to 0. A scan shift simulation passes a pattern through
every chain.

Sizes
=====

``ENGINES`` sets the size of a partition and the pass-2 rate. Each engine adds two
256x64 macros and about 11,600 synthesized cells. The rates below come from the
cycle budget, with buckets interleaved across partitions, and are estimates. The
cell counts come from synthesis of the partition at SS with the engine count
given as a parameter (``runs/trial_synthesis.rst``). Without engines the
partition is 12,819 cells.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - ``ENGINES``
     - synthesized cells
     - macros per partition
     - macros in all
     - pass 2, rows per cycle
   * - 1
     - 24,455
     - 20
     - 98
     - 0.64
   * - 2
     - 35,589
     - 22
     - 106
     - 1.28
   * - 3 (default)
     - 47,065
     - 24
     - 114
     - 1.92
   * - 4
     - 58,692
     - 26
     - 122
     - 2.56

.. list-table::
   :header-rows: 1
   :widths: 28 24 16 16 16

   * - level
     - instances
     - macros
     - cells limit
     - synthesized cells
   * - ``gbs_partition``
     - 64,000, estimate
     - 24
     - 128,000
     - 45,521, with 6,869 um\ :sup:`2` of logic
   * - ``gbs_top``, own logic
     - 25,000, estimate
     - 18
     - 50,000
     - 25,344, with 22 macros (its 18 SRAMs and the four partitions)

The synthesized cells are from the project's synthesis script at the default
``ENGINES`` (``runs/trial_synthesis.rst``). The cells limit is a ceiling at twice
the estimate. Trial synthesis counts the cells, and ``ENGINES`` is set within
its range to come nearest the estimate, as far as the macros allow. Four engines
come nearest 64,000 cells, but they give 26 macros, and the memory release fixes
a partition at 24. ``ENGINES`` therefore stays at 3. The sign-off run fits about
110,000 synthesized cells in one level on the sign-off machine, so a partition
above about 105,000 synthesized cells cannot be signed off here. Only in that
case may ``ENGINES`` go below its range.

As placed, the four partitions and the top come to 246,210 instances before the
clock trees and repair, and to 277,007 once routed (fillers, taps and decaps left
out), within 10% of the 280,000 of the plan (``make counts`` on the layouts of
7607afb, with the macro clocks gated and the ECO stage). Nothing is added to
reach the estimate.

RTL freeze
==========

The RTL is frozen at commit d6a3361. From there on an RTL change needs a reason
from a report, a review or a failing test, which its commit message names.

The freeze at 0adcf09 was reopened for assertion code alone: the partition's
assertions that compare values sampled at several edges failed at the edge
that releases a two-cycle partition reset during an output stall (``make
stall-reset-tests``). d6a3361 qualifies each of them by ``rst_n`` sampled at
every edge that it spans. Synthesis drops assertion code, so the partition's
synthesized netlist is that of 0adcf09 byte for byte and both levels keep
their layouts.

The freeze at 63ea317 was reopened for three faults of the top's AHB-Lite
crossing and stray counting that the crossing tests showed
(``crossings.rst``, design review C1 to C10). 0adcf09 changes only the top's
reset handshakes, the fabric reset of the response and request flops, and the
counting of strays; it left the partition's RTL as it was at 63ea317.

The first freeze, at 6da6d51, was reopened once before. The partition's IR report at
SS showed 156.6 mW of macro power, most of it the macros' clock pins switching
in every cycle, so 63ea317 gates each macro clock per access in the memory
wrappers (`Memory clocks`_, design review M1 to M9). The same commit folds the
assertion enable, which nine modules repeated, into ``gbs_check_enable``. Before
the first freeze the last changes were the port reset synchronizers of the row
ingress and the line merge (cb517e5, design review R6) and the reset
qualification of the assertions (a90689d and 6da6d51).

1.25 GHz speed grade
====================

The grade ``g125`` is the same block with ``core_clk`` at 1.25 GHz (800 ps). It
keeps the outline, pin map, partitions, macros, channels and RTL of release 1.0
and every target but the core period, and it builds beside release 1.0 with
``make GRADE=g125``. The fabric clock, scan shift, uncertainties, insertion and
skew limits, hold margin at FF, SLVT cap and IR shares do not change.

Constraints
-----------

``constraints/grade.tcl`` holds the core period and the row and line budgets of
each grade, and both levels' constraints read it, so the two grades share every
other line. The neighbouring units keep their shares of the cycle, so the
budgets scale with the period.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - path
     - release 1.0, 869 ps
     - grade, 800 ps
   * - ``row_*`` and ``line_ready`` in, to the first register
     - 869 - 350 - 25 = 494 ps
     - 800 - 322 - 25 = 453 ps
   * - last register to ``line_*`` and ``row_ready`` out
     - 869 - 390 - 25 = 454 ps
     - 800 - 359 - 25 = 416 ps
   * - tail loop, one cycle
     - 844 ps less derates
     - 775 ps less derates
   * - partition boundary, top side (55%, then 45%)
     - 478 ps
     - 360 ps
   * - partition boundary, inside the partition
     - 366 ps
     - 415 ps
   * - top scan ports in the functional mode (a fifth)
     - 174 ps
     - 160 ps
   * - crossings between ``core_clk`` and ``fab_clk``
     - 869 ps
     - 800 ps

In the grade the partition has 55% of the period at its ports and the top
45%, the other way round from release 1.0. Inside the partition a port reaches
its register through buffers only, but the line outputs leave from the
queue's entry registers through a QN pin and two buffers, about 280 ps, and
the grade's routed partition missed 335 ps on three of them by up to 39 ps.
The top's longest crossing, a 200 um run on M6 and M7 between two repeaters,
needs about 170 ps of its 360 ps.

The tail loop loses 69 ps. The tail bank's read clock comes through its access
gate about 40 ps after the registers' mean, and with the macro's 240 ps of
derated clock to output at SS and the capture setup, about 475 ps remain for
the bank mux, the bypass, the compare and the add. Synthesized for the period,
that logic needs about 300 ps.

The shift mode keeps the functional row and line budgets and the one-period
bound on ``core_rst_n``, so its constraints change with the grade too. Its
closest path, ``core_rst_n`` to ``line_valid``, read +153.8 ps flat in release
1.0 and loses 38 ps.

Sign-off holds the registers of port paths within 5% of the period of their
mean clock arrival, which is 40 ps at 800 ps against 43 ps. Release 1.0's
whole runs read 26.7 ps in the partition and 22.0 ps at the top.

Clocking
--------

The tree keeps release 1.0's structure: the top trunk to a tap at each partition
clock pin and strip, the engine RAMs clocked two levels early inside the
partition, and the macro clocks gated per access. The insertion limit of 640 ps
and the skew limit of 120 ps do not depend on the period, so the top balances
every group to the same stated mean arrival as release 1.0, 560 ps at SS, unless
the grade's routed partition moves its insertion. ``make GRADE=g125 clock-top``
measures the result on the routed layouts.

Vt and sizing
-------------

Synthesis maps to LVT and takes SLVT for its latest paths, and timing repair at
each stage swaps cells between the two and resizes them by slack, on paths that
meet as well as those that miss. SLVT is a cap of 25% of the instances, not a
target, and ``make counts`` reports its share for each level and in all at
each stage. A faster cell also shortens the paths that hold checks at FF, so
the hold margins stay as in release 1.0: 8 ps inside the partition, which covers
the 4 to 6 ps by which flat timing reads hold worse than the partition alone,
and 10 ps at the top.

Changes
-------

The plan needed no floorplan, tree or RTL change. The partition
routed at 869 ps with 42 ps of setup slack at SS and the top with 56 ps, so both
start about 27 and 13 ps short of 800 ps, which is within reach of Vt swaps and
sizing. An RTL change would need a timing report that sizing, Vt, placement and
useful skew cannot close, and could not change the latency at the ports or the
tail loop's behaviour. The top's worst class at 869 ps, the merge grant into the
line queue, starts 13 ps short and moved by about 75 ps between similar layouts
of release 1.0. Should sizing and Vt not close it, a register on the grant
would add a cycle of merge latency, which the pass-2 budget can take (1,586 of
1,600 cycles), but it changes the line port's timing and needs a review.

The grade's layouts take six settings of their own, each from a run
that failed without it (``runs/grade_g125.rst``); release 1.0 keeps its
settings. The partition's global placement may raise its target density to
0.70 at most (``PARTITION_PLACE_MAX_DENSITY``): without the bound it packed
cells to 0.83 and the mouths of the bucket-bank channels could not be routed.
Its timing-driven placement weights nets by slack up to twice, not five times
(``PARTITION_PLACE_TD_WEIGHT``): at the default weight it drew the line
queue's registers into the gather channel toward the late bank read paths,
and the router left violations beside the banks' pin edges. The top's
crossing repeaters, which repair may not change, are SLVT
(``TOP_CROSSING_VT``): with LVT the partitions' line outputs into the skid
entries' clock gates missed by 11 ps. The west partitions' valid crossings,
which fan out to the four skid entries' clock gates, end on a BUFx16f far
repeater in place of a BUFx6f (``TOP_CROSSING_STRONG``). Top placement clocks
each clock gate early by an estimate of the tree below it, 80 ps and 0.26 ps
for each gated register (``TOP_GATE_EARLY``): with ideal clocks it gave the
gates' enables the whole period, and the enables missed once the gates'
clocks came 75 to 245 ps ahead of their registers. The partition ECO swaps
the LVT clock buffers above port registers whose clock comes more than 30 ps
after the mean arrival to their SLVT twins (``PARTITION_PORT_CLOCK_BOUND``):
sign-off holds port registers within 40 ps of the mean at 800 ps, and one
leaf of the line queue read 41.0 ps. No floorplan, tree or RTL change was
needed.

Release
=======

Release 1.0 of this specification's design is commit 435f4f0, with the RTL
frozen at 63ea317. Its sign-off verdicts, the pending row that stands and the
runs that made them are in the release note (``doc/release.rst``).
