=================
Integration notes
=================

FrontageRoad-GBS is delivered as the hardened block ``gbs_top``, which holds four
copies of the hardened partition ``gbs_partition``. The accelerator places eight
of these units, each with its own column-scan DMA on the row port and a memory
path on the line port. The block is 522.3 x 274.3 um (1.90:1) with the long side
east-west (``runs/top_routing.rst``). Ports and registers are specified in
``interface.rst`` and the design in ``spec.rst``.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - clock
     - frequency
     - notes
   * - ``core_clk``
     - 1.15 GHz (869 ps)
     - rows, lines, datapath and registers, setup uncertainty 25 ps
   * - ``fab_clk``
     - 750 MHz (1333 ps)
     - AHB-Lite slave only, asynchronous to ``core_clk``, setup uncertainty 40
       ps
   * - both, scan shift
     - 100 MHz
     - ``shift`` mode, ``scan_en`` high

Hold uncertainty is 10 ps on both clocks. The core insertion delay from the
``core_clk`` pin to every sink, partitions included, is at most 640 ps at SS,
with skew at most 120 ps. Timed flat on the routed block at SS, the insertion is
497 to 628 ps over 58,383 sinks, and the skew is 130.2 ps, which misses its
limit and is open (``runs/top_routing.rst``). The chip balances the
neighbouring scan and DMA units to this insertion. Both clock pins are centred
on the north edge.

Resets
======

``core_rst_n`` can be asserted and released at any time, since the block
synchronizes its release. ``fab_rst_n`` can be asserted at any time but must be
released synchronously to ``fab_clk``, because some AHB-Lite capture flops are
cleared by the pin directly. The block's constraints time it as an input on
``fab_clk``. Either reset can be asserted alone, and ``interface.rst`` states what
that does at every port, register and memory. A pulse of any length resets its
domain fully, because the synchronizer holds the internal reset for two edges
after the release, but the clock must run for the reset to take effect.
``row_ready`` and ``line_valid`` go low as soon as ``core_rst_n`` falls, even
without a clock.

Port timing
===========

The block's constraints carry these external delays, and the chip must meet them.
Minimum delays are 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 36

   * - ports
     - clock
     - input delay
     - output delay
     - edge
   * - ``row_*``
     - ``core_clk``
     - 350 ps
     - 390 ps
     - west
   * - ``line_*``
     - ``core_clk``
     - 350 ps
     - 390 ps
     - east
   * - ``ahb_*``
     - ``fab_clk``
     - 670 ps
     - 670 ps
     - north, centred
   * - ``scan_*``
     - both
     - shift mode only
     - shift mode only
     - south

That leaves the block 494 ps from an input pin to its first register, 454 ps from
its last register to an output pin, and 623 ps each way on AHB-Lite. Every port
on ``core_clk`` goes to or comes from a register of the top.

DMA and software
================

The block needs the following from its DMA and from software.

* Before each pass, every bucket's descriptor is written with the start address
  of its region, the region's size in lines and ROWS = 0, each by a write of LO
  and then HI.
* CTRL.PASS2 is changed only while STATUS.IDLE is 1 and CTRL.ENABLE is 0, so it is
  written with ENABLE at 0, and ENABLE is set by a later write.
* Pass 1 sends a whole table with ``row_last`` on its last beat, any
  ``row_keep`` pattern allowed, and software waits for STATUS.IDLE before it
  reads the results.
* Between the passes software reads each descriptor's ROWS, by a read of LO and
  then HI, before it writes the descriptors for pass 2.
* Pass 2 sends one bucket at a time, ended by ``row_last``, with ``row_keep`` and
  ``row_last`` derived from ROWS and empty buckets skipped. It sends the buckets
  interleaved across the partitions (b, b + 128, b + 256, b + 384, b + 1 and so
  on), or the unit runs at about a quarter of its pass-2 rate. The exact rules
  are in ``interface.rst``.
* A bucket of more than 256 rows cannot be sorted in one load.

To reach 3.8 rows per cycle in pass 1, the DMA offers a beat every cycle and the
line port's receiver keeps ``line_ready`` high. Pass 1 gives about one line for
every eight rows, plus one line for each bucket at the end of the table.

Power and layers
================

The block routes signals on M1 to M7 and carries power on M8 and M9, so the chip
routes around it. Its supply pins are the M9 straps, and the chip grid must feed
them at points at most 40 um apart. The static drop limit of 3% per rail inside
the block assumes that feed, and is shared as 1% inside a partition and 2% at the
top. The macros draw about 197 mW when active, 2.5 mW for each of the 26
``fakeram_256x64`` and 1.5 mW for each of the 88 ``fakeregfile_64x64``.

Scan
====

The block has 40 scan chains on ``scan_in`` and ``scan_out``. Chains 8p to 8p + 7
belong to partition p, chains 32 to 37 to the top's ``core_clk`` flops and chains
38 and 39 to its ``fab_clk`` flops. No chain changes clock. ``scan_en`` must be 0
in functional mode, and it also enables every clock gate during shift. The chain
lengths come from the stitched netlist.

Hand-off views
==============

The block is not signed off. ``README.rst`` gives its targets against the
measured results, and ``signoff/pending`` lists every miss with its figure and
cause. The views below come from the routed database of each level, and the
layout results of every run are recorded in ``runs/``.

``make views`` gathers every view below in ``build/views/``, and ``make signoff``
runs the whole sign-off of both levels; :doc:`handoff` describes both.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - view
     - content
     - built by
   * - GDS
     - ``build/gbs_partition/6_final.gds``, and ``build/gbs_top/6_final.gds``
       with the partitions merged in
     - ``make final-partition final-top``
   * - netlist
     - routed gate-level Verilog of each level, ``6_final.v`` beside the GDS
     - ``make final-partition final-top``
   * - SPEF
     - parasitics of each level, ``6_final.spef`` beside the GDS
     - ``make final-partition final-top``
   * - LEF
     - abstract of the partition, in ``build/gbs_top/partition/``
     - ``make views-partition``
   * - Liberty
     - timing model of the partition at SS, TT and FF, one session for each
       corner, in ``build/gbs_top/partition/``
     - ``make views-partition``
   * - SDC
     - constraints of each level for the ``func`` and ``shift`` modes
     - ``constraints/*.sdc`` in the repository

The top's own LEF and Liberty views are not built yet, and neither is a
``make views`` target that would gather them with the views above.

The macros' timing comes from typical views only, so every figure on a path
through a macro is an estimate, derated by 10% at sign-off.

Withdrawn macro
===============

The memory release withdraws the 128x64 two-port macro ``fakeregfile_128x64``
that the block was first planned around. The tail memory and the bucket buffer
moved to pairs of ``fakeregfile_64x64`` split by the bucket's low bit, with the
same latency, as ``spec.rst`` describes under Rebanked memories. The build removes
the withdrawn macro from its own copy of the platform, and a check in the flow
shows that no netlist, DEF or GDS of either level names it. The block uses 88
``fakeregfile_64x64`` and 26 ``fakeram_256x64``, 114 macros in all.
