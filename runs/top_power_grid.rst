Top power grid: the strip's SRAMs and the partitions' load
==========================================================

The first full pass read 15.4% of static drop on VDD and 15.6% on VSS at the
top (whole run of 7cf0f7e, at TT), against the top's 2% share. Two causes were
named in its records: the west strip's register files (10.5 to 12.7%) and the
partitions, whose whole current the analysis took on at a few nodes.

Where the drop was taken
------------------------

We read ``ir/VDD.current.csv`` and ``ir/VDD.voltage.csv`` of that run. A strip
register file's 11 mA left the macro through six M5-to-M6 vias and ran up to
10 um along M6 to the top's M7 straps, 21.6 um apart, before it reached M8.
Each partition (u_partition_0, 166.8 mW) showed one terminal at its centre on
M1 at 0.5927 V. Its current entered the top's copy of the partition's M5 strap
pins at one node of each strap, all on one horizontal line (y = 206.14 um for
u_partition_0), about 7 mA a node, and ran 4 to 6 um along the 0.12 um strap
to the nearest via stack: the segments below and above that line carried 3.9
and 3.1 mA, and the M5-to-M6 vias of the partition's region 0.2197 A in all,
the partition's whole current. Inside the partition the same current is spread
over the whole length of every strap by the partition's own M5-to-M2 vias, as
its own analysis shows.

Plan and resistance budget
--------------------------

With the macro clocks gated (``runs/memory_clock_gating.rst``), a register file
draws about 3 mA at SS and a partition about 89 mA. The budget of 12.6 mV (2%
of 0.63 V) was split as about 2 mV from a macro's M4 bars to M7, about 3 mV in
the M7-to-M8 stacks and the M8 straps, and the rest along M9 to the feed
points 40 um apart. That asked for M5 reaching M6 within 3 um and M6 reaching
M7 within about 2 um over every SRAM, so each SRAM got M6 straps 5.4 um apart
and M7 straps 4.32 um apart of its own, joined to the M8 straps (0316197).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - run (layout, what it loaded)
     - VDD
     - VSS
     - worst
   * - 7cf0f7e, TT, ungated, whole run
     - 15.4%
     - 15.6%
     - partition terminal
   * - gated SRAMs, SRAM straps, M8 and M9 1.6 um / 10 um, partitions at 0 mW
     - 1.50%
     - 1.95%
     - west strip register file
   * - as above with M8 and M9 1.5 um / 5 um, partitions at 0 mW
     - 1.28%
     - 1.07%
     - a channel buffer, a strip clock buffer
   * - final, whole run of 9a0b9be
     - 3.59%
     - 3.46%
     - partition terminal

The trials at 0 mW for the partitions were ``--only power,ir`` runs that found
no partition run on the same GDS, so the partitions counted nothing: they show
the top's own loads alone. The second trial read 1.95% on VSS with most of the
drop along M8 and M9, so those straps went from 1.6 um 10 um apart to 1.5 um
5 um apart, the least pitch for both nets, which also doubled the via stacks
onto every partition strap pin (one every 5 um on every strap). The feed points
were then extended to the east edge (955594b): they had stopped 60 to 80 um
short of it.

The final layout
----------------

In the whole run of 9a0b9be the four partitions' terminals read 3.59% (VDD,
u_partition_2) and 3.46% (VSS, u_partition_0). Every other node is the top's
own: the worst VDD node is a clock buffer in the vertical channel at 9.24 mV
(1.47%), the worst VSS node 6.21 mV (0.99%), and the strip's register files
read at most 7.71 mV (1.22%) and 5.66 mV (0.90%). The partitions' figure is
the analysis putting 89 mA on one line of nodes, with 2.6 mA a node running up
to 2.5 um along a 0.12 um strap: that line alone costs about 10 mV that the
distributed load does not. It stays open in ``signoff/pending`` as a ``tool:``
row, and ``make ir-partition-load`` stands in for that part (below).

The stand-in check
------------------

``make ir-partition-load`` (``scripts/partition_load_ir.py`` and ``.tcl``)
takes, from the partition's own whole run, the current that each M5 strap pin
delivers into the partition grid, sums it in 1 um bins along each strap, and
draws each bin at its place on the top's copy of the strap pins, with the top's
own instance powers, layer resistances, supply and feed points taken from the
top's whole run. With each partition loaded as sign-off loads it, the same
session gave sign-off's 15.38% and 15.58% on the layout of 7cf0f7e exactly,
which shows that the two set up the same grid. On that layout the spread load
still read about 12.4%: the current ran along the 0.12 um strap pins over the
register file columns between stacks 10 um apart.

On the final layout (whole runs of 3c7c292 and 9a0b9be, SS):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - VDD
     - VSS
   * - sign-off, each partition one load
     - 3.59%
     - 3.46%
   * - ``make ir-partition-load``, worst node (a partition strap pin)
     - 1.67%
     - 1.26%
   * - worst top instance in that run
     - 1.25%
     - 0.90%
   * - ``make bad-inputs-ir`` (every stack via cut to one cut)
     - 3.37%
     - 2.70%

The check passes against the top's 2% share and fails, as it must, on the
database with thinned stacks. It draws each bin as a fixed current, so no
current is shared between straps inside a partition, which makes its hot spots
somewhat pessimistic. Loads that the solver merged into a via-stack node are
checked by position only (1,636 of 16,484 on VSS).

Sign-off 1.6d on the same layout
--------------------------------

``signoff run signoff/gbs_top.toml --only ir`` with signoff 1.6d on the final
layout of 9a0b9be (SS) read the same 3.5927% on VDD (22.6 mV, u_partition_2)
and 3.4608% on VSS (21.8 mV, u_partition_0). Its ``ir/VDD.current.csv`` shows
where the partition's current enters: one node on each of the 36 M5 strap pins
of u_partition_2 (placed at 62.016, 5.166, 192.24 x 126.09 um), all at
y = 68.2 um, the partition's middle row, drawing 2.34 to 2.63 mA each
(88.8 mA in all). Summed over the partition, the current down the top's
M7-to-M8 stacks by M8 strap row is:

.. list-table::
   :header-rows: 1
   :widths: 30 30

   * - M8 strap row (y, um)
     - current into u_partition_2 (mA)
   * - 56.8
     - 1.58
   * - 61.8
     - 9.46
   * - 66.8
     - 47.58
   * - 71.8
     - 23.04
   * - 76.8
     - 3.78
   * - the other 20 rows over the partition
     - 4.60
   * - all 25 rows
     - 90.04

So 80 of the partition's 90 mA go down the three strap rows nearest its middle
row, where the partition's own run draws them over all 25. The row
``gbs_top:ir`` stays with its ``tool:`` reason; nothing in the top's grid was
changed for this run.

What wider strap pins would change, by estimate only: on the strap at
x = 240.708 um the last segment, 1.09 um of 0.12 um M5 from the via stack at
y = 67.12 um to the load node, carries 1.80 mA. At sign-off's 0.463 ohm a square
that is about 4.2 ohm and 7.6 mV, a third of the 22.6 mV. Straps three times
as wide would take about 5 mV of it and leave about 17.5 mV (2.8%), still over
the 2% share, because the rest is the top's M8 and M9 carrying the
partition's whole current to one row. No layout was built for this estimate,
and the partition grid was left as it is.

Whole run on a newly installed signoff 1.6d
-------------------------------------------

The machine was replaced and signoff 1.6d installed afresh, so the ``tool:``
row was tried once more. ``make signoff THREADS=8 SIGNOFF_RECORD=1`` on a
clean checkout of 166a274, on the build that its CI run had just made (the
layouts of release 1.0, not an empty build folder), read the
same 3.5927% on VDD (22.6 mV, u_partition_2 at 206.987, 50.696) and 3.4608%
on VSS (21.8 mV, u_partition_0), fed at the same 98 and 91 points. The row
stays open with its ``tool:`` reason.
