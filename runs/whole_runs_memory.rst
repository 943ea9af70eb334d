===========================================
Release 1.0 whole runs with the top at -j 4
===========================================

Release 1.0's last whole run of the top ran eight checks at a time, and one of
the mutant check's two proof steps was killed for memory while the DRC deck
ran beside it, so its catches rested on the bench alone. ``make signoff`` now
runs the top four checks at a time and writes each whole run's peak memory,
summed over all of its processes, to ``build/signoff/whole/memory.log``
(``scripts/peak_memory.py``).

The run
=======

``make signoff THREADS=8`` (no ``SIGNOFF_RECORD``) in the checkout and build of
the local CI run of 54bd3f0, a clean clone whose ``build/`` had been filled by
``make ci`` alone, with signoff 1.6d. Release 1.0's layouts there are those of
435f4f0: its partition placement with the current scripts is the same DEF
byte for byte, and ``make counts`` gives 435f4f0's counts. The grade's flows
ran beside it on the same machine (47 GB, 15 cores), but no other whole
sign-off run.

.. list-table::
   :header-rows: 1
   :widths: 18 14 14 24 30

   * - level
     - checks at a time
     - time
     - peak memory
     - verdict
   * - ``gbs_partition``
     - 8
     - 20 min
     - 27.5 GB, 6 min in
     - ``SIGNOFF PASS``, 30 passed
   * - ``gbs_top``
     - 4
     - 72 min
     - 41.6 GB, 9 min in
     - ``SIGNOFF OPEN``, 30 passed, ``ir`` open on its ``tool:`` row

``make signoff`` ran from 22:49 to 00:30 (101 minutes, the layouts being
built already) and ended ``signoff: FAIL: gbs_top``, the top's verdict being
``SIGNOFF OPEN``; every own script that follows the two runs passed (clock
insertion at SS 512.0 to 581.5 ps with 69.5 ps of skew over 58,387 sinks, flat
timing at SS, TT and FF, counts, the scan and reset netlist simulations, the
partition-load IR check and its bad input, the reset sweep and the views
checks).

Both levels' ``record`` checks held every figure of ``runs/signoff.csv``. The
top's peak came while parasitics and slack ran (extraction and timing of the
flat top), not in a proof step. Every proof step of the top's mutant check
finished: 27 of 30 mutants caught (90%, two of the others proved equivalent)
and 20 of 20 control mutants (100%), as in CI, where the check runs alone.
The top's DRC (297 sampled windows) took 72 of its minutes at four checks a
time. The partition's figures are those of 435f4f0: setup +47.3 ps at SS,
IR drop 0.399% on VDD and 0.384% on VSS, 28 of 30 and 20 of 20 mutants.

Excerpt of the top's report (``build/signoff/whole/gbs_top.log``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 176 s
   PASS  slack        48 of 48 items passed, 682 s
   OPEN  ir           0 of 2 items passed, 1106 s
   PASS  gatesim      24 of 24 items passed, 1856 s
   PASS  mutants      2 of 2 items passed, 3456 s
   PASS  drc          3 of 3 items passed, 4340 s
   SIGNOFF OPEN gbs_top (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, faults

``memory.log``:

.. code-block:: text

   peak memory: 27.5 GB at 6 of 20 min, exit 0: signoff run signoff/gbs_partition.toml -D build=build -j 8 --out build/signoff/whole/gbs_partition
   peak memory: 41.6 GB at 9 of 72 min, exit 0: signoff run signoff/gbs_top.toml -D build=build -j 4 --out build/signoff/whole/gbs_top
