Bench: start offsets of the sort engines
========================================

The partition's mutant check at 166a274 left two survivors (``signoff run
signoff/gbs_partition.toml --only mutants`` in CI on this machine):

.. code-block:: text

   survivor 11 (all): rtl/partition/gbs_line_queue.sv:67: u_queue.g_entry[3].behind_bucket[5] stuck at 0
   survivor 20 (all): rtl/partition/gbs_sort_histogram.sv:61: bit 2 of 'counts[b + 16]' stuck at 0,
     in the logic of g_engine[1].u_engine.u_offset.counts

Survivor 20 sits on the chunk shift of an engine's offset histogram. During
the scan of a 7-bit digit the local prefix sums of 16 bins at a time enter at
bins 112 to 127 and move down 16 bins a shift, so the first chunk (bins 0 to
15) passes every shift port of its residue. The buckets that the bench used
before (two rows of every digit value, or random keys) keep those sums small,
and the high bits of the offsets were never exercised.

What changed
------------

The ``pass2`` run now ends with eight rounds of three buckets of 256 rows in
every partition, sent back to back so that they fill engines 0, 1 and 2. Each
digit of a bucket draws the prefix sums at positions 1 to 7 of bins 0 to 15
(positions 1 to 3 of bins 0 to 3 for the 2-bit digit) from one of eight
patterns, and over the eight rounds each engine meets every pattern, so bits 0
to 7 are set and clear at every position, and every bin of the two groups holds rows, so that each offset is
used. A separate run was not possible: sign-off takes twelve runs at most, and
the bench has twelve.

The pass2 run grew from 36,907 to 62,174 core cycles, about 2 s more in
Verilator. It passes in the four-state simulator in 12.4 s (``make bench
BENCH_TESTS=pass2`` at 8c42435).

Fault sweep
-----------

To see what the new patterns reach, a scratch copy of the RTL outside the
repository took a stuck-at fault chosen by plusarg on one shift port of one
engine. It is an experiment and not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - faults
     - old runs
     - offset patterns
   * - engine 1, shift ports of residues 1 to 7 and 9 to 15, low-load bins 1
       to 3, bits 0 to 7, stuck at 0
     - 82 of 136 caught (every run)
     - not run
   * - engines 0 to 2, the same ports and the port from bin 112, bits 0 to
       7, stuck at 0 and at 1
     - not run
     - 840 of 864 caught (the offsets patterns alone)

The old runs missed the high bits at every residue (bits 3 to 7 at residues 1
and 9, for example). The 24 faults that the new patterns miss are all stuck at
0 on the port from bin 112 to bin 96.

Why the survivors stand
-----------------------

Survivor 20 is that port (``counts[96]`` takes ``counts[112]``, residue 0). At
scan steps 1 to 7, bin 112 holds position 0 of the chunk shifted in before,
whose exclusive prefix sum is always 0. At step 0 it holds a stale value,
which reaches bin 0 by step 6 and is overwritten at step 7 before any row
reads an offset. The mutant changes no output, and sign-off's proof stopped at
its limit of 8 time frames. No test can catch it.

Survivor 11 changes only the last queue entry while that entry is empty. Its
value reaches the partition's line pins only in cycles without
``out_valid``, and the top's line skid takes those pins only with
``out_valid``, so it is not visible at a port of the top, where the partition
is tested.

Sign-off at 8c42435
-------------------

``signoff run signoff/gbs_partition.toml --only
lock,design,bench,coverage,mutants`` on a clean checkout of 8c42435 (check
lines from its log, the two mutant items from its ``report.json``):

.. code-block:: text

   PASS  bench        15 of 15 items passed, 365 s
   PASS  coverage     3 of 3 items passed, 367 s
   PASS  mutants      2 of 2 items passed, 671 s
     all      93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (2 others proved equivalent)

The survivors are 11 and 20 as before, and every other verdict is unchanged.
The bench figures are those of 166a274, since the workload run did not change.

With the bench of 8c42435 on the final netlists of release 1.0 (the layouts
do not depend on the bench), ``--only gatesim`` passed at both levels, 24 of
24 items each, in 1,058 s for the partition and 850 s for the top, on 4 jobs
beside a CI run. The top's lock, design, bench, coverage and mutant checks ran
in the local CI run of c7599e3: bench 16 of 16, mutants 26 of 30 and 20 of 20,
with the same four survivors as at 166a274. The whole sign-off runs were not
repeated at this commit.
