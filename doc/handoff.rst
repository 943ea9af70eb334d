========
Hand-off
========

The block goes to chip integration as the routed top ``gbs_top`` with the
routed partition ``gbs_partition`` inside it four times. ``make views`` gathers
the views of both levels in ``build/views/``, and ``make signoff`` rebuilds both
levels to GDS and judges them. The block is not signed off yet, and
``signoff/pending`` lists each miss with its figure.

Views
=====

Every view is copied from the stage that writes it, so ``make views`` runs only
what is out of date. A ``SHA256SUMS`` file in the folder lists them all.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - file
     - content
     - written by
   * - ``gbs_partition.gds``, ``gbs_top.gds``
     - layout of each level, the top with the partition's layout merged in
     - final stage
   * - ``gbs_partition.v``, ``gbs_top.v``
     - routed netlist, without fillers, taps and decaps
     - final stage
   * - ``gbs_partition.spef``, ``gbs_top.spef``
     - extracted parasitics of each level
     - final stage
   * - ``gbs_partition.lef``
     - abstract of the routed partition
     - partition views
   * - ``gbs_partition_SS.lib``, ``_TT``, ``_FF``
     - timing model of the routed partition at each corner
     - partition views
   * - ``gbs_top.lef``
     - abstract of the routed top
     - top views
   * - ``gbs_top_SS.lib``, ``_TT``, ``_FF``
     - timing model of the routed top at each corner, with the partitions by
       their own models
     - top views
   * - ``gbs_partition_func.sdc``, ``_shift.sdc``, ``gbs_top_func.sdc``,
       ``_shift.sdc``
     - constraints of each level and mode
     - the repository

Each timing model is written in a session with one corner loaded, because with
several corners loaded the fast model takes the slow clock-to-output. The models
are timed from a copy of the functional constraints without
``set_driving_cell``, which the model would otherwise count into every arc, and
without case analysis, so that the scan arcs stay in the model for the chip's
shift mode. Note that the models see the full insertion delay of the top's clock
tree (about 600 ps at SS), so a port's hold figure in ``gbs_top_SS.lib`` is
large until the chip's own clock latency is set against it.

The constraints of both levels source the sign-off command's helper for port
delays at the mean clock arrival (``/opt/signoff/sdc.tcl``), so a chip flow
that reads them needs that helper or the resolved delays.

Flat timing
===========

The top's sign-off times the partitions by their timing models, so no path is
seen through a partition's own clock tree and wires. ``make flat-timing`` reads
the top's routed netlist and parasitics and the partition's routed netlist with
its parasitics at each of the four instances, and times the whole block against
the top's functional constraints, with the sign-off derates. SS, FF and TT run
in a session each. The script reports the worst setup and hold path over the
paths between registers, from the inputs, to the outputs, inside the
partitions and through a partition pin, and fails on negative slack between
registers. The port budgets of the constraints count from the mean clock
arrival of every register loaded, which in the flat view takes in the
partitions' own registers, about 20 ps later than the top's. The port paths
are therefore reported here but judged by the top's sign-off, which sees the
top's registers alone. Paths through the SRAM macros rest on their
typical-only Liberty, so their figures are estimates.

On the routed database of both levels of commit 3349168 the figures were as
follows (ps, ``make flat-timing``).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 14

   * - check
     - registers
     - from inputs
     - to outputs
     - inside partitions
     - through a partition pin
   * - setup at SS
     - 33.1
     - 4.7
     - 80.0
     - 71.9
     - 63.4
   * - hold at SS
     - 23.3
     - 24.5
     - -20.9
     - 23.3
     - 70.8
   * - setup at TT
     - 225.9
     - 138.8
     - 183.8
     - 225.9
     - 255.4
   * - hold at TT
     - 12.8
     - 13.9
     - -19.5
     - 12.8
     - 41.4
   * - setup at FF
     - 301.0
     - 217.8
     - 239.8
     - 301.0
     - 342.7
   * - hold at FF
     - 7.2
     - 8.8
     - -19.4
     - 7.7
     - 21.5

Every register path meets setup and hold at all three corners. The worst hold
inside a partition is 7.7 ps at FF, against 7.4 ps for the partition timed
alone. The negative hold to the outputs is the shifted reference described
above (the line port registers are clocked about 15 ps before the top's mean on
purpose, for setup); the top's sign-off passes every port budget.

Counted targets
===============

``make counts`` holds the placed and the final layout of both levels to the
targets that the sign-off command does not measure. The chip counts four
partitions and the top. Fillers, taps and decaps are left out of every count,
while taps take their row area in the utilization, as in the floorplan check.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - target
     - limit
     - measured
   * - instances, chip
     - about 280,000, read as within 10%, judged on the final layout
     - 263,778 final (240,959 placed, before the clock trees and repair)
   * - instances, partition and top
     - no limit of their own
     - 51,715 and 56,918 final
   * - macros
     - 24 a partition, 18 at the top, 114 in all
     - 24, 18 and 114, placed and final
   * - SLVT share of instances
     - at most 25% at each level and over the chip
     - 2.7% partition, 15.1% top, 5.3% chip (final)
   * - partition utilization
     - 62% as placed, 57 to 67%
     - 60.0% placed, 62.0% final
   * - outline
     - about 2:1 (1.8 to 2.2), long side east-west
     - 522.3 x 274.3 um, 1.90 to 1

Each own check is seen to fail on a bad input. ``make bad-inputs`` runs the
counts on ``tests/cases/counts/``, the withdrawn-macro check on
``tests/cases/withdrawn_macro/`` and the floorplan check on
``tests/cases/floorplan/``, and fails unless each of them reports a missed
target.

Sign-off
========

``make signoff`` builds both levels to GDS and the views, runs the sign-off
command in full on ``signoff/gbs_partition.toml`` and then on
``signoff/gbs_top.toml``, and then the own scripts: the floorplan and
withdrawn-macro checks of both levels, the core clock insertion, flat timing,
counts, and the scan-shift and reset simulations of both netlists. Every step
runs even after another fails. The target passes only when the command gives
SIGNOFF PASS at both levels and every script passes, and it names each step
that failed. It takes hours, so it runs outside CI, from a clean checkout.
