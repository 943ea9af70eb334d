==========================
FrontageRoad-GBS interface
==========================

FrontageRoad-GBS takes rows from a column-scan DMA on a 256-bit valid/ready port
and writes lines of eight rows with their addresses on a 512-bit valid/ready port.
Software configures it and reads its status and descriptors over AHB-Lite. This
document specifies what is seen at the ports of ``gbs_top`` and of
``gbs_partition``, fully enough to verify from. The operation behind it is
described in ``spec.rst``.

Top ports
=========

Every port but the AHB-Lite group and ``fab_rst_n`` is on ``core_clk``.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.15 GHz
   * - ``core_rst_n``
     - in
     - 1
     - none
     - core reset, active low, asserted and released at any time
   * - ``fab_clk``
     - in
     - 1
     -
     - fabric clock, 750 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - ``fab_clk``
     - fabric reset, active low, asserted at any time, released synchronously
       to ``fab_clk``
   * - ``row_valid``
     - in
     - 1
     - ``core_clk``
     - a beat is offered
   * - ``row_ready``
     - out
     - 1
     - ``core_clk``
     - the unit takes the beat, registered
   * - ``row_data``
     - in
     - 256
     - ``core_clk``
     - four rows, row i in bits 64i+63 to 64i
   * - ``row_keep``
     - in
     - 4
     - ``core_clk``
     - bit i marks row i valid, any pattern
   * - ``row_last``
     - in
     - 1
     - ``core_clk``
     - last beat of a table in pass 1, of a bucket in pass 2
   * - ``line_valid``
     - out
     - 1
     - ``core_clk``
     - a line is offered, from a register
   * - ``line_ready``
     - in
     - 1
     - ``core_clk``
     - the receiver takes the line
   * - ``line_data``
     - out
     - 512
     - ``core_clk``
     - eight rows, row j in bits 64j+63 to 64j
   * - ``line_keep``
     - out
     - 8
     - ``core_clk``
     - bit j marks row j valid, always 0x01, 0x03, 0x07 and so on to 0xFF
   * - ``line_addr``
     - out
     - 40
     - ``core_clk``
     - byte address of the line, 64-byte aligned
   * - ``ahb_hsel``
     - in
     - 1
     - ``fab_clk``
     - slave select
   * - ``ahb_haddr``
     - in
     - 16
     - ``fab_clk``
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``fab_clk``
     - transfer type, NONSEQ and SEQ start an access
   * - ``ahb_hwrite``
     - in
     - 1
     - ``fab_clk``
     - write when 1
   * - ``ahb_hsize``
     - in
     - 3
     - ``fab_clk``
     - must be 2 (word)
   * - ``ahb_hburst``
     - in
     - 3
     - ``fab_clk``
     - not used, every beat of a burst is a single access
   * - ``ahb_hprot``
     - in
     - 4
     - ``fab_clk``
     - not used
   * - ``ahb_hwdata``
     - in
     - 32
     - ``fab_clk``
     - write data
   * - ``ahb_hready``
     - in
     - 1
     - ``fab_clk``
     - the previous transfer has completed on the bus
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``fab_clk``
     - low for wait states while an access crosses to the core domain
   * - ``ahb_hresp``
     - out
     - 1
     - ``fab_clk``
     - OKAY (0) or ERROR (1)
   * - ``ahb_hrdata``
     - out
     - 32
     - ``fab_clk``
     - read data
   * - ``scan_en``
     - in
     - 1
     - both
     - scan shift enable and clock-gate test enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 40
     - both
     - chain inputs, 8p to 8p + 7 for partition p, 32 to 37 for the top's
       ``core_clk`` chains, 38 and 39 for its ``fab_clk`` chains
   * - ``scan_out``
     - out
     - 40
     - both
     - chain outputs, numbered as ``scan_in``

Rows and lines
==============

A row is 64 bits, the key in bits 63 to 32 and the value in bits 31 to 0. Row i of
a beat is ``row_data[64i+63:64i]``, so its key is ``row_data[64i+63:64i+32]``. A
line holds eight rows in the same way, row j in ``line_data[64j+63:64j]``. Rows
outside ``line_keep`` carry no defined value. ``line_addr`` is the line's byte
address, and its low six bits are 0.

A beat is taken at a rising edge of ``core_clk`` where ``row_valid`` and
``row_ready`` are both high, and a line is taken where ``line_valid`` and
``line_ready`` are both high. ``row_ready`` is driven from a register and does
not depend on ``row_valid``. It is low while the core domain is in reset, while
``CTRL.ENABLE`` is 0, and while the FIFOs lack room. ``row_valid`` may fall, and
the beat change, before the beat is taken. ``line_valid`` is driven from
a register, does not depend on ``line_ready``, and once high it stays high with
the line unchanged until the line is taken.

Rows are handled in beat order and, within a beat, from row 0 to row 3. A beat
with ``row_keep`` 0000 and no ``row_last`` has no effect. In pass 1 the lines of a
bucket hold its rows in eviction order, slot 0 in the low bits. In pass 2 they
hold the bucket's rows in ascending key order with equal keys summed, and the
last line of a bucket can be partial.

Partition ports
===============

Every partition port is on ``core_clk`` and is registered inside the partition
with only buffers between pin and flop. The top drives and receives every port
from a register.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 12 54

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous reset from a top register, active low, low for at least
       two ``core_clk`` cycles
   * - ``in_valid``
     - in
     - 1
     - ``core_clk``
     - an entry is sent, one a cycle at most
   * - ``in_ready``
     - out
     - 1
     - ``core_clk``
     - room for entries, registered (see below)
   * - ``in_row``
     - in
     - 64
     - ``core_clk``
     - the row, undefined when ``in_empty`` is 1
   * - ``in_last``
     - in
     - 1
     - ``core_clk``
     - the entry ends a table (pass 1) or a bucket (pass 2)
   * - ``in_empty``
     - in
     - 1
     - ``core_clk``
     - an end mark without a row, ``in_last`` is then 1 too. In pass 2 an end
       mark while no bucket is loading has no effect.
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - a line is sent, one a cycle at most, a transfer on its own
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - room for lines at the top, registered by the top (see below)
   * - ``out_line``
     - out
     - 512
     - ``core_clk``
     - eight rows, as ``line_data``
   * - ``out_keep``
     - out
     - 8
     - ``core_clk``
     - valid rows, a prefix as ``line_keep``
   * - ``out_bucket``
     - out
     - 7
     - ``core_clk``
     - bucket within the partition, key bits 29 to 23
   * - ``cfg_pass2``
     - in
     - 1
     - ``core_clk``
     - pass 2 when 1, static during a pass
   * - ``status_busy``
     - out
     - 1
     - ``core_clk``
     - an entry, row, line or bucket is in flight or an engine is busy. Open
       rows, and evicted rows that wait in the bucket buffer for an end mark,
       do not count.
   * - ``status_overflow``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse for each pass-2 row dropped beyond the 256th of its bucket
   * - ``scan_en``
     - in
     - 1
     - ``core_clk``
     - scan shift enable and clock-gate test enable
   * - ``scan_in``
     - in
     - 8
     - ``core_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``core_clk``
     - chain outputs, tied to 0 in the RTL until the chains are stitched

Ready latency
-------------

At the partition ports neither receiver qualifies a transfer with its own ready.
The partition takes every
entry that comes with ``in_valid``, and the top takes every line that comes with
``out_valid``. The ready signals only ask the sender to stop, and the sender sees
them late.

``in_valid`` can still be high at each of the three ``core_clk`` edges after the
edge at which ``in_ready`` falls, because the top registers ``in_ready`` and
drives ``in_valid`` from a register. With the entry already at the pin when the
partition chooses ``in_ready``, six entries can follow an ``in_ready`` that is
high for one cycle, so the partition raises it only while six entries of room
remain. A line can still come at each of
the two ``core_clk`` edges after the edge at which the top lowers ``out_ready``,
and the top keeps a four-entry skid for each partition to take them.

Restart after a stall
~~~~~~~~~~~~~~~~~~~~~

The top raises a partition's ``out_ready`` as soon as the partition's skid has
room for every line that can still arrive. At each rising edge it adds up the
lines in the skid after that edge, one line if ``out_ready`` was high in the
last or second-last cycle before the edge, one line if it was high in the
second-last or third-last cycle, and two lines for the level that the edge
sets. ``out_ready`` is high in the next cycle when the sum is at most four. The
count allows a line to reach the skid three or four edges after the edge that
set ``out_ready`` high.

Once ``out_ready`` has been low for three cycles, only the two lines of the new
level are left in the count, so ``out_ready`` rises at the first edge after which
the skid holds two lines or fewer. During a long stall of ``line_ready`` the skid
therefore fills to three lines and waits. Let T be the edge at which the first
line is taken when ``line_ready`` rises again. The merge moves the oldest line of
the skid into its queue at T+1, and ``out_ready`` rises at that same edge.

A long stall leaves eleven lines of one partition on the way to the line port:
one in the line register, three in the merge queue, three in the skid and four
in the partition's output queue. The merge reads a descriptor for every line
that it grants. A descriptor memory serves no read in the cycle before it takes
a write-back, which comes two cycles after the grant, so a partition that sends
alone is granted at most twice in four cycles, at T+1, T+2, T+5, T+6 and so on.
A granted line is taken three cycles after its grant while ``line_ready`` stays
high. With ``out_ready`` high from T+1, the partition's four queued lines reach
the skid at T+4, T+5, T+9 and T+10, each before its grant, and the eleven lines
are taken at T to T+5, T+8, T+9, T+12, T+13 and T+16. As long as ``line_ready``
stays high, the other partitions send nothing and no register access holds the
descriptor table, the eleventh line is therefore taken at most 16 cycles after
the first. The lines after these wait for the tail pipeline, which resumes once
the output queue has room, and their timing depends on the rows.

Registers
=========

The registers are 32 bits wide and take word accesses only. An access with
``ahb_hsize`` other than 2, with ``ahb_haddr`` bits 1 and 0 not 0, or to an
address not listed below gets an ERROR response and has no effect. A write to a
read-only register (ID, STATUS) is ignored and gets OKAY. Unused bits read 0 and
ignore writes. Every other access is carried to the core domain and completed
there before its response, with wait states meanwhile.

.. list-table::
   :header-rows: 1
   :widths: 14 16 18 14 38

   * - address
     - name
     - access
     - reset
     - content
   * - 0x0000
     - ID
     - RO
     - 0x47425301
     - block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0x00000000
     - bit 0 ENABLE, bit 1 PASS2
   * - 0x0008
     - STATUS
     - RO
     - 0x00000010
     - bits 3:0 PART_BUSY, bit 4 IDLE, bit 5 PASS2
   * - 0x000C
     - ERROR
     - W1C
     - 0x00000000
     - bit 0 STRAY, bit 1 OVERFLOW, bit 2 LIMIT
   * - 0x0010
     - STRAY_COUNT
     - RO, write clears
     - 0x00000000
     - rows dropped as strays, saturating at 0xFFFFFFFF
   * - 0x0014
     - ROW_COUNT
     - RO, write clears
     - 0x00000000
     - valid rows taken at the row port, strays included, wrapping
   * - 0x0018
     - LINE_COUNT
     - RO, write clears
     - 0x00000000
     - lines taken at the line port, wrapping
   * - 0x1000 + 8b
     - DESC[b].LO
     - RW, staged
     - undefined
     - descriptor b, bits 31:0, b from 0 to 511
   * - 0x1004 + 8b
     - DESC[b].HI
     - RW, commits
     - undefined
     - descriptor b, bits 63:32

The reset values are those seen after a core reset. STATUS reads 0x00000010 once
the datapath is empty. Each sort engine clears its histograms for eight cycles
after its reset and is busy meanwhile, so STATUS reads 0x0000000F (PART_BUSY
1111, IDLE 0) up to the 15th ``core_clk`` edge after ``core_rst_n`` rises, and
the first read that the AHB-Lite path lets through can see it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - field
     - meaning
   * - CTRL.ENABLE
     - The row port takes beats only while it is 1. Clearing it stops the row
       port, and the rows already taken are processed to the end. In pass 2
       software clears it only after the ``row_last`` beat of a bucket has been
       taken.
   * - CTRL.PASS2
     - Selects pass 2. Software changes it only while STATUS.IDLE is 1 and
       CTRL.ENABLE is 0, and the behaviour is undefined otherwise. A pass-1
       table must have ended with ``row_last`` before, because pass 2 builds
       its lines in the bucket buffer and the rows of a table left open are
       lost.
   * - STATUS.PART_BUSY
     - Bit p is ``status_busy`` of partition p. It reaches STATUS through two
       registers, so it lags the partition by three ``core_clk`` cycles.
   * - STATUS.IDLE
     - Nothing is in flight anywhere, whatever CTRL.ENABLE is. The ingress, the
       FIFOs, the merge and every partition are empty. Open rows, and evicted
       rows that wait in the bucket buffer for an end mark, do not count, so
       IDLE can be 1 in the middle of a pass-1 table. Apart from those rows,
       IDLE is 0 while any line of a beat taken before the read's address phase
       is still to be taken.
   * - STATUS.PASS2
     - CTRL.PASS2, which drives ``cfg_pass2`` of the partitions through a
       register. It shows a change at once, and the partitions take the change
       two ``core_clk`` cycles later.

Writing 1 to an ERROR bit clears it, and writing 0 leaves it. When an error occurs
in the cycle of the clearing write, the bit stays set. A write of any value to a
counter clears it, and the rows, lines or strays of that same cycle are counted
after the clear, so none is lost. A beat's rows reach ROW_COUNT at the second
``core_clk`` edge after the edge at which the row port takes the beat, and its
strays reach STRAY_COUNT and ERROR.STRAY at the third. A line reaches LINE_COUNT
at the second edge after the line port takes it. A clearing write that takes
effect at that edge keeps them, and one at a later edge clears them.

Descriptors
===========

Each bucket b of the unit (128 times the partition plus the bucket, which is key
bits 31 to 23) has a 64-bit descriptor. Descriptor macro 0 holds b from 0 to 255
and macro 1 holds b from 256 to 511, each at entry b mod 256. The descriptors are
not reset.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 33:0
     - ADDR
     - address of the next line in 64-byte units, ``line_addr`` is ADDR
       followed by six zero bits
   * - 47:34
     - LEFT
     - lines that the bucket's region can still take
   * - 63:48
     - ROWS
     - valid rows written so far, saturating at 0xFFFF

For each line of bucket b, in the order the merge handles them, one of two things
happens.

* If LEFT is 0, the line is dropped. It never appears at the line port and is not
  counted in LINE_COUNT, ERROR.LIMIT is set, and the descriptor is unchanged.
* Otherwise the line goes out with ``line_addr`` from ADDR, and ADDR + 1 (modulo
  2\ :sup:`34`), LEFT - 1 and ROWS plus the number of ones in ``line_keep``
  (stopping at 0xFFFF) are written back.

Software writes a descriptor in two steps. A write of DESC[b].LO goes to a staging
register, which all descriptors share, and changes no descriptor. A write of
DESC[b].HI then commits its data with the staged bits 31:0 to descriptor b in one
SRAM write. The staging register keeps its value, so a second HI write commits
the same low half again. Software reads a descriptor in two steps too. A read of
DESC[b].LO reads all 64 bits of descriptor b in one SRAM read, returns bits 31:0
and keeps bits 63:32 in a read-hold register. A read of DESC[b].HI returns the
read-hold register, whatever b is. Software therefore writes LO before HI and
reads LO before HI of the same descriptor, and then each 64-bit descriptor is
written and read whole. The staging and read-hold registers have no reset, so
they are undefined after power-up until the first LO write or LO read.

Pass 2 and the DMA
==================

In pass 2 a bucket is the rows from the first valid row after ``CTRL.ENABLE`` is
set or after a beat with ``row_last``, up to and including the next beat with
``row_last``. The bucket goes whole to the partition of its first row, key bits 31
to 30. A later row whose key bits 31 to 23 differ from the first row's is dropped
as a stray. The end mark goes to the bucket's partition. A beat with ``row_last``
and no valid row ends the open bucket, and is ignored when no bucket is open. A
bucket without a row produces no line.

A partition holds ``row_ready`` low for the whole unit while all its engines are
busy, so the DMA must send the buckets interleaved across the four partitions:
b, b + 128, b + 256, b + 384, then b + 1, b + 129, b + 257, b + 385, and so on,
where b is the descriptor index. In address order one partition works at a time
and the unit runs at about a quarter of the interleaved rate.

The DMA sizes each bucket from its descriptor's ROWS field after pass 1. With the
descriptor written before the table, ROWS is the number n of valid rows written
for the bucket, and they lie at consecutive 8-byte positions from the bucket's
start address, because only a bucket's last line is partial. This holds when the
pass sent one table, and software writes the descriptors again before each
further table. The DMA sends the rows in n / 4 beats, rounded up. Every beat but
the last has ``row_keep`` 1111. The last beat has the low n mod 4 bits of
``row_keep`` set, or all four when n is a multiple of 4, and carries
``row_last``. A bucket with n = 0 is skipped. A bucket with n above 256 cannot be
sorted in one load, and the partition drops its rows beyond the 256th.

Order of requests
=================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - where requests meet
     - outcome
   * - an AHB commit or LO read of a descriptor and the merge's
       read-modify-write of a descriptor in the same macro
     - They never interleave. The AHB access waits for a cycle with no merge
       update of that macro in flight and blocks new merge reads of the macro
       until it completes. A commit falls between two line updates, so the line
       before it used the old value and the line after it uses the committed
       value. A LO read returns the value between two line updates.
   * - two lines of one bucket back to back at the merge
     - The second line uses the descriptor written back by the first, so their
       addresses are consecutive and both count in LEFT and ROWS.
   * - a tail-memory read and write of one address in one cycle
     - The read data is undefined and never used, and the row comes from the
       stage 2 bypass. At the ports, rows of one key in one bucket are summed
       whatever their spacing, as long as no row of another key of that bucket
       comes between them.
   * - an eviction into a bucket that drains in the same cycle
     - The eviction waits one cycle. The drained line holds the eight earlier
       rows, and the held row is slot 0 of the bucket's next line.
   * - the rows of a new table and the flush of the previous one
     - Rows after an end mark never merge with rows before it, and every line of
       a bucket from the earlier table goes out before any line of that bucket
       from the later table.
   * - pass-2 buckets and engines of one partition
     - Each bucket goes to an idle engine in arrival order, and which engine it
       is has no effect at the ports. Buckets sorted at the same time can finish
       in any order. A partition sends each bucket's lines together, so two
       loads of one descriptor index each go out at consecutive addresses, in
       either order.
   * - lines of different buckets or partitions
     - The order is free.
   * - lines of one bucket
     - They go out in order (eviction order in pass 1, ascending keys in pass
       2) at consecutive addresses, until a line is dropped for LEFT = 0, after
       which every later line of the bucket is dropped too.
   * - a CTRL write that clears ENABLE and the row port
     - No beat is taken after the write has completed on AHB-Lite.
   * - an error and a write that clears its ERROR bit, in one cycle
     - The bit stays set.
   * - a counter increment and a write that clears the counter, in one cycle
     - The increment counts after the clear.
   * - two AHB accesses
     - One at a time in bus order. Each completes in the core domain before its
       response, and the next starts only after that.

Errors
======

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - flag
     - set when
     - cleared by
   * - STRAY
     - in pass 2 the distributor drops a row whose key bits 31 to 23 differ from
       the first row's of its bucket, and STRAY_COUNT counts it
     - writing 1, core reset
   * - OVERFLOW
     - a partition drops a pass-2 row beyond the 256th of its bucket
       (``status_overflow``)
     - writing 1, core reset
   * - LIMIT
     - the merge drops a line because its descriptor's LEFT is 0
     - writing 1, core reset

An AHB access refused with an ERROR response sets no flag.

Reset of one clock domain
=========================

When ``core_rst_n`` falls, ``row_ready`` and ``line_valid`` go low before the
next ``core_clk`` edge, because both are gated by the reset pin itself, so
neither port transfers at that edge. Each port also has a reset synchronizer
of its own, cleared with the pin and released at the second edge after it, so
a pulse of any length, one that falls and rises between two edges included,
keeps both ports closed until the synchronous reset has emptied the port
registers. The datapath is then emptied, which loses
the rows taken, the open rows and the lines not yet taken. CTRL, ERROR and the
counters are cleared, and the staging and read-hold registers keep their values,
since they have no reset. The descriptor SRAM is not cleared. A descriptor commit that was in flight may have taken effect, and
so may the descriptor update of a line that was lost, so software rewrites the
descriptors before the next pass. While the core domain is in reset, every AHB
access gets ERROR and is not carried out. An access soon after the release still
gets ERROR and is not carried out, up to the edge that `Reset handshakes`_ gives,
and from then on gets OKAY and is carried out. After the release ``row_ready``
stays low until software sets CTRL.ENABLE.

While ``fab_rst_n`` is low the AHB-Lite slave takes no transfer, and the core
domain carries on. Rows and lines keep flowing and no register, counter or memory
changes. An access that had reached the core domain is finished there exactly
once, so a write in flight may have taken effect, and its response is lost. A
transfer in the first cycles after the release is held with wait states until the
core domain has answered the fabric reset, and is then carried out.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - item
     - ``core_rst_n`` alone
     - ``fab_rst_n`` alone
   * - row port
     - ``row_ready`` low from the first edge, beats in flight lost, low after
       the release until CTRL.ENABLE is set
     - unaffected
   * - line port
     - ``line_valid`` low from the first edge, lines in flight lost
     - unaffected
   * - AHB-Lite port
     - every access gets ERROR and is not carried out
     - no transfer taken, the first one after the release waits
   * - partition ports
     - ``in_ready`` and ``out_valid`` low from the second ``core_clk`` edge that
       samples the partition's ``core_rst_n`` low, for as long as it stays low.
       An entry or line before that is lost with the reset.
     - unaffected
   * - CTRL, ERROR, counters
     - cleared
     - unchanged
   * - staging and read-hold registers
     - kept, since they have no reset
     - unchanged
   * - FIFOs, pipelines, bucket state, engines, merge skids, line register
     - emptied, open flags and counts cleared
     - unaffected
   * - FIFO banks, tail memory, bucket buffer, engine buffers
     - contents kept but unused, since the state that points into them is
       cleared
     - unaffected
   * - descriptor table
     - not cleared, an update in flight may have taken effect
     - not cleared, a write in flight may have taken effect

.. include:: crossings.rst
