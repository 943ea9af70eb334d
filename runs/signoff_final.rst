Whole sign-off runs of the gated layouts
========================================

Both levels were built by ``make ci-flow`` with 8 threads from the committed
flow (the partition's layout as of 4bd066c with the ECO fix of the next
commit, the top's as of 7607afb), and judged by whole ``signoff run ...
--record`` runs, one at a time, on a clean checkout of the commit named.

.. list-table::
   :header-rows: 1
   :widths: 16 16 28 40

   * - level
     - commit
     - verdict
     - figures
   * - ``gbs_partition``
     - 3c7c292
     - SIGNOFF PASS, 29 passed
     - setup +47.3 ps (SS), hold +10.9 ps (FF), IR 0.399% / 0.384%,
       55.96 mW, mutants 28 of 30 and 20 of 20, 20 min, 18.1 GB peak
   * - ``gbs_top``
     - 9a0b9be
     - SIGNOFF OPEN, 29 passed, ``ir`` open (``tool:`` row)
     - setup +63.7 ps (SS), hold +11.9 ps (FF), IR 3.59% / 3.46% at the
       partitions' terminals, 268.75 mW, mutants 26 of 30 and 20 of 20, die
       143,496 um2, 36 min, 17.1 GB peak in one process

The partition's inputs did not change between 3c7c292 and 9a0b9be apart from
the testbench's stall-recovery check, which its bench runs through the top;
the top's ``levels`` check read the partition run's PASS on the same GDS.

In the top's run the kernel killed one of the mutant check's two proof steps
for memory (``spread``, about 15.8 GB) while the router check and DRC ran
beside it, as in the first full pass. The bench alone then caught 26 of 30,
which meets the bar: the restored stall-recovery check of ``+test=backpressure``
catches the skid survivor. The four survivors are the sort engine's
``scan_shift`` term, the packer's order (free in the interface), the loader's
wait after a partition reset (not visible at a port) and a reset constant of
the gather register.

The DRC deck ran on 52 of the partition's 260 windows and 297 of the top's
1,484, as sign-off draws them, and found nothing beyond the stock blocks'
rules.

``signoff run signoff/gbs_partition.toml --release`` on a clean checkout of
f9a96fc ended ``SIGNOFF PASS`` with 30 checks passed, its ``record`` check
holding the 21 recorded figures of the partition. Not run: ``signoff run
--release`` of the top, which cannot pass with an open item, and ``make
signoff`` from a clean checkout with an empty build folder.

Both were run afterwards at 435f4f0 for release 1.0, with the same figures:
``runs/release_1_0.rst``.
