Release 1.0: make signoff from a clean checkout
===============================================

Commit 435f4f0, checked out clean into a new folder whose ``build/`` was an
empty folder, with signoff 1.6d. ``make signoff THREADS=8 SIGNOFF_RECORD=1``
ran from 02:39 to 03:53 (74 minutes): the flow of both levels to GDS with the
ECO stage (11 minutes), the hand-off views (2), the partition's whole sign-off
run (15), the top's (37) and the project's own checks (9). It ended
``signoff: FAIL: gbs_top``, the top's verdict being ``SIGNOFF OPEN``; no own
check failed.

What was compared with the earlier build
----------------------------------------

- Stage figures in the make log, against the local CI runs of bf78424 and
  a45dc8d: partition tree stage +48.4 ps, final +42.2 ps (hold 11.0 ps at FF);
  top tree stage +16.7 ps, global route +46.3 ps, final +55.8 ps (hold
  12.0 ps at FF). All equal.
- ``build/views/MANIFEST`` against the one of the earlier build of the same
  flow (layouts of 7607afb): every checksum equal except the two GDS files,
  whose 10.8 and 21.6 million records were compared one by one: 177 and 252
  records differ, all of them the time stamps of the library and structure
  headers.
- ``runs/signoff.csv``: both ``--record`` runs wrote exactly the figures it
  held, so ``git status`` showed no change; the file stands as the record of
  these runs.

Sign-off reports (excerpts)
---------------------------

The check lines of the partition's whole run (``build/signoff/whole/
gbs_partition.log``):

.. code-block:: text

   signoff 1.6d: gbs_partition (block, asap7); logs in build/signoff/whole/gbs_partition
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      6 of 6 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 25 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    6 of 6 items passed, 35 s
   PASS  grid         7 of 7 items passed, 43 s
   PASS  design       14 of 14 items passed, 65 s
   PASS  lvs          7 of 7 items passed, 124 s
   PASS  equiv        6 of 6 items passed, 141 s
   PASS  parasitics   3 of 3 items passed, 229 s
   PASS  electrical   13 of 13 items passed, 229 s
   PASS  slack        36 of 36 items passed, 230 s
   PASS  corners      11 of 11 items passed, 230 s
   PASS  crossings    2 of 2 items passed, 304 s
   PASS  macros       11 of 11 items passed, 520 s
   PASS  exceptions   3 of 3 items passed, 584 s
   PASS  constrained  19 of 19 items passed, 585 s
   PASS  clocks       10 of 10 items passed, 585 s
   PASS  sdc          20 of 20 items passed, 587 s
   PASS  coverage     3 of 3 items passed, 676 s
   PASS  bench        15 of 15 items passed, 697 s
   PASS  drc          3 of 3 items passed, 803 s
   PASS  power        3 of 3 items passed, 829 s
   PASS  gatesim      24 of 24 items passed, 829 s
   PASS  routing      6 of 6 items passed, 861 s
   PASS  ir           2 of 2 items passed, 895 s
   PASS  rtl          7 of 7 items passed, 910 s
   PASS  mutants      2 of 2 items passed, 921 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gbs_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record

Selected items of ``report.json``: setup/func/SS 0.047285 ns, hold at FF
0.010862 ns, drop/VDD 0.39937% at ``clkbuf_7_6_0_core_clk``, drop/VSS
0.38397%, mutants 28 of 30 (survivors: a line queue entry's bucket bit, a
histogram count bit) and 20 of 20, router 0 violations, 0 of 56,418 signal
nets open, LVS 0 of 621 ports without their label.

The check lines of the top's whole run (``build/signoff/whole/gbs_top.log``):

.. code-block:: text

   signoff 1.6d: gbs_top (block, asap7); logs in build/signoff/whole/gbs_top
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 33 s
   PASS  placement    4 of 4 items passed, 34 s
   PASS  structure    7 of 7 items passed, 37 s
   PASS  grid         7 of 7 items passed, 72 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  crossings    7 of 7 items passed, 112 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  rtl          6 of 6 items passed, 381 s
   PASS  parasitics   3 of 3 items passed, 393 s
   PASS  electrical   13 of 13 items passed, 398 s
   PASS  slack        48 of 48 items passed, 400 s
   PASS  corners      11 of 11 items passed, 401 s
   PASS  coverage     4 of 4 items passed, 490 s
   PASS  macros       15 of 15 items passed, 586 s
   PASS  lvs          7 of 7 items passed, 660 s
   PASS  bench        16 of 16 items passed, 664 s
   PASS  power        4 of 4 items passed, 752 s
   PASS  clocks       16 of 16 items passed, 817 s
   PASS  constrained  19 of 19 items passed, 817 s
   PASS  exceptions   3 of 3 items passed, 817 s
   PASS  sdc          23 of 23 items passed, 818 s
   PASS  routing      6 of 6 items passed, 847 s
   PASS  gatesim      24 of 24 items passed, 1069 s
   OPEN  ir           0 of 2 items passed, 1085 s
   PASS  mutants      2 of 2 items passed, 1655 s
   PASS  drc          3 of 3 items passed, 2197 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN gbs_top (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, faults, record

Selected items: setup/func/SS 0.063673 ns
(``u_merge.queue_count[0]`` to ``u_merge.g_queue[2].line_q[433]``), hold at
FF 0.011901 ns, drop/VDD 3.5927% at u_partition_2, drop/VSS 3.4608% at
u_partition_0 (open, ``tool:`` row), core_clk port skew 22.0 ps at SS (limit
43.45), router 0 violations, 0 of 63,618 signal nets open, DRC deck on 297 of
1,484 windows. The mutant check noted that yosys was stopped with signal 9
in its ``spread`` proof step (memory, with DRC running beside it), so the four
survivors were not tried for equivalence; the bench caught 26 of 30, the bar.

Own checks
----------

From the same make log: floorplan checks of both levels PASS (channels 12.00
and 11.83 um, no withdrawn macro in 29 and 57 files); clock insertion at SS
512.0 to 581.5 ps, skew 69.5 ps; flat timing func SS/FF/TT and shift SS/FF
PASS (func setup +42.2 ps, hold +9.7 ps at ``line_data[109]`` at FF);
counts PASS (277,007 final, 114 macros); scan shift of 8 and 40 chains and
the reset simulations of both netlists PASS; ``make ir-partition-load`` 1.67%
VDD and 1.26% VSS PASS, and its bad input failing as it must; reset sweep
PASS (worst recovery 5.56 fabric cycles); views check PASS.

Release runs
------------

On the same checkout and build, ``signoff run signoff/gbs_partition.toml
--release`` and then ``signoff run signoff/gbs_top.toml --release``, each
alone with 8 jobs and an output folder of its own, the top's beside the
partition's so that its ``levels`` check read the partition's release run.

- ``gbs_partition``: ``SIGNOFF PASS``, 30 checks passed in 25 minutes, its
  ``record`` check holding the 21 recorded figures; ``frozen``, ``antenna``,
  ``levels`` and ``faults`` not applicable.
- ``gbs_top``: ``SIGNOFF FAIL``, 30 checks passed in 36 minutes, ``ir`` failed:
  with ``--release`` the open pending row counts as a failure. Its ``record``
  check held the 22 recorded figures, ``levels`` read the partition's PASS,
  and the mutant check caught 27 of 30 (two more proved equivalent), with the
  proof step for the survivors again stopped by signal 9.

The check lines of the top's release run:

.. code-block:: text

   signoff 1.6d: gbs_top (block, asap7); logs in build/signoff/release/gbs_top
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 4 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 35 s
   PASS  placement    4 of 4 items passed, 35 s
   PASS  structure    7 of 7 items passed, 42 s
   PASS  grid         7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  rtl          6 of 6 items passed, 167 s
   PASS  parasitics   3 of 3 items passed, 224 s
   PASS  electrical   13 of 13 items passed, 225 s
   PASS  slack        48 of 48 items passed, 231 s
   PASS  corners      11 of 11 items passed, 232 s
   PASS  crossings    7 of 7 items passed, 238 s
   PASS  coverage     4 of 4 items passed, 624 s
   PASS  lvs          7 of 7 items passed, 763 s
   PASS  bench        16 of 16 items passed, 769 s
   PASS  power        4 of 4 items passed, 790 s
   PASS  clocks       16 of 16 items passed, 812 s
   PASS  exceptions   3 of 3 items passed, 812 s
   PASS  constrained  19 of 19 items passed, 812 s
   PASS  sdc          23 of 23 items passed, 813 s
   FAIL  ir           0 of 2 items passed, 993 s
   PASS  routing      6 of 6 items passed, 1035 s
   PASS  gatesim      24 of 24 items passed, 1057 s
   PASS  macros       15 of 15 items passed, 1061 s
   PASS  mutants      2 of 2 items passed, 1556 s
   PASS  drc          3 of 3 items passed, 2157 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL gbs_top (not signed off): 30 passed; failed: ir; not applicable: frozen, antenna, faults
