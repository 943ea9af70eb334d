===========
Release 1.0
===========

Release 1.0 of FrontageRoad-GBS is commit **435f4f0** (RTL frozen at 63ea317,
flow, constraints, benches and sign-off configurations as of 435f4f0). The
commits after it up to the grade's work change documentation, run records and
the testbench: 8c42435 adds start offset patterns to the ``pass2`` run, which
leave the design, its layouts and the partition's mutant result as they were
(``runs/bench_offsets.rst``). The crossing repairs from 0adcf09 on change the
top's RTL, constraints and layout, and d6a3361 the partition's assertions;
neither is part of this release (``runs/crossing_repairs.rst``,
``runs/stall_assertions.rst``). 00c975a adds a bench of the AHB-Lite transfer
types and changes no design file (``runs/ahb_transfer_types.rst``).

How it was made
===============

On a clean checkout of 435f4f0 with an empty build folder, ``make signoff
THREADS=8 SIGNOFF_RECORD=1`` synthesized and laid out both levels to GDS
through the ECO stage, wrote the hand-off views, ran the whole sign-off of
``gbs_partition`` and then of ``gbs_top`` (one at a time, ``--record``), and
then the project's own checks. It took 74 minutes on 8 threads and ended
``signoff: FAIL: gbs_top``, because the top's verdict is ``SIGNOFF OPEN`` and
the target asks for ``SIGNOFF PASS`` at both levels. Every own check passed.
Both runs wrote the same figures as ``runs/signoff.csv`` already held, so the
file is unchanged and is the record of this commit's runs. The stage slacks,
the netlists, the SPEF, the Liberty and LEF views and the hand-off constraints
came out identical to the earlier build of the same flow; the two GDS files
differ only in the time stamps of their library and structure records.

Verdicts
========

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - level
     - verdict
     - main figures
   * - ``gbs_partition``
     - ``SIGNOFF PASS``, 29 checks passed (``frozen``, ``antenna``,
       ``levels``, ``faults`` not applicable; ``record`` written)
     - setup +47.3 ps at SS, hold +10.9 ps at FF, static IR 0.399% VDD and
       0.384% VSS (limit 1%), power 55.97 mW at SS, die 24,240 um2, mutants
       28 of 30 and 20 of 20
   * - ``gbs_top``
     - ``SIGNOFF OPEN``, 29 checks passed, ``ir`` open (``frozen``,
       ``antenna``, ``faults`` not applicable; ``record`` written)
     - setup +63.7 ps at SS, hold +11.9 ps at FF, static IR 3.59% VDD and
       3.46% VSS at the partitions' terminals (limit 2%, open), power
       268.75 mW at SS, die 143,496 um2, mutants 26 of 30 and 20 of 20,
       ``levels`` PASS on the partition's run above

The ``--release`` runs on the same build are under `Release runs`_.

The pending row that stands
===========================

``gbs_top:ir`` (``signoff/pending``), reason ``tool:``. The command's IR
analysis loads each hardened partition as one instance and draws its 90 mA at
one node on each of its 36 M5 strap pins, all on the partition's middle row,
so that 80 mA go down the top's stacks on the three M8 strap rows nearest that
row, where the partition's own analysis spreads the current over every strap
and all 25 rows. Every other node of the top is within the 2% share in the
same run (worst top instance 1.47% VDD, 0.99% VSS). ``make
ir-partition-load`` stands in for the partition part: it draws each
partition's current at its strap pins as the partition's own run draws it and
reads 1.67% VDD and 1.26% VSS (pass, release run), and ``make
bad-inputs-ir`` fails as it must on the grid with its stacks cut to one cut.
The record is ``runs/top_power_grid.rst``, which also gives the earlier grids
(10.5 to 12.7% before the macro clocks were gated and the grid replanned) and
the same figures from signoff 1.6d.

Own checks of the release run
=============================

All passed in ``make signoff`` at 435f4f0:

- floorplan checks of both levels (``check-partition``, ``check-top``);
- ``make clock-top``: core clock insertion at SS 512.0 to 581.5 ps, skew
  69.5 ps over 58,387 sinks (limits 640 ps and 120 ps);
- ``make flat-timing``, both netlists timed flat with their SPEF: in the
  functional mode at SS, FF and TT, setup at least +42.2 ps and hold at least
  +9.7 ps (a port, ``line_data[109]`` at FF; +11.0 ps inside a partition); in
  the shift mode at SS and FF, setup at least +153.8 ps (the port path from
  ``core_rst_n`` to ``line_valid``; +459.0 ps between registers) and hold at
  least +9.7 ps;
- ``make counts``: 277,007 instances final (246,210 placed), 114 macros, SLVT
  3.7% of all instances;
- scan-shift simulation of 8 partition chains and 40 top chains, four-state
  reset simulation of both final netlists;
- ``make ir-partition-load`` and its bad input, as above;
- ``make reset-sweep``: worst recovery 5.56 fabric cycles after a core reset
  pulse against the bound of 12;
- ``make views-check``: both abstracts placed and timed in a fresh session,
  and the hand-off constraints' slack equal to the final stage's.

Release runs
============

On the same checkout and build, one at a time:

- ``signoff run signoff/gbs_partition.toml --release``: ``SIGNOFF PASS``, 30
  checks passed, its ``record`` check holding the 21 recorded figures.
- ``signoff run signoff/gbs_top.toml --release``: ``SIGNOFF FAIL``, 30 checks
  passed and ``ir`` failed, the release bars counting the open item as a
  failure; its ``record`` check held the 22 recorded figures and ``levels``
  read the partition's release run.

``runs/release_1_0.rst`` has the runs and short excerpts of each report.

What this release does not claim
================================

- The top is not signed off: its IR item is open as above.
- The DRC deck ran on the windows that sign-off draws (52 of the partition's
  260, 297 of the top's 1,484), not on the whole die.
- In the top's whole run the kernel stopped one of the mutant check's proof
  steps for memory while DRC ran beside it, so its four survivors were not
  tried for equivalence; the bench alone caught 26 of 30, the bar.
- The project's IR check draws each 1 um bin of a partition as a fixed
  current, so no current is shared between straps inside a partition.
- The sort engine's hold-select survivor (``hold_valid`` stuck at 0) is
  equivalent under the memory clock gating and has no assertion.
- The partition's two survivors are not caught by any test: one changes an
  offset histogram port that only ever carries a zero offset, the other an
  empty queue entry that the top never takes (``runs/bench_offsets.rst``).
  Sign-off's proofs stopped at their frame limit on both.
