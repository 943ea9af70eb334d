=====================================
The top's IR item judged again
=====================================

Both levels' tops have their ``ir`` item open under a ``tool:`` row
(``gbs_top:ir`` and ``gbs_top_g125:ir``): the command's analysis draws each
hardened partition's whole current at one node per rail, and those nodes set
a drop of about 3.6% against the 2% limit. The command on this machine was
run on them again. The first reading passed and was wrong; the whole run
that followed restored both rows.

The ``ir`` check alone
======================

``signoff run signoff/gbs_top.toml --only ir --out FOLDER`` in the checkout
and build of the local CI run of 54bd3f0 (release 1.0's layouts, the same as
435f4f0's), and ``signoff run signoff/gbs_top_g125.toml --only ir --out
FOLDER`` on the 1.25 GHz grade's layouts of its whole run at 96e141f, each
with a scratch folder of its own outside ``build/signoff/``:

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 38

   * - configuration
     - VDD drop
     - VSS drop
     - verdict of the check
   * - ``gbs_top``
     - 1.024% (6.45 mV)
     - 0.823% (5.19 mV)
     - ``PASS``, 2 of 2 items
   * - ``gbs_top_g125``
     - 1.358% (8.56 mV)
     - 0.978% (6.16 mV)
     - ``PASS``, 2 of 2 items

Both runs printed "nothing fails under the pending row ... remove the row if
its fault is mended", and the two rows were taken out (c387f6d). The solver
script that each run wrote (``ir/VDD.tcl``) gives every partition instance
0 W. The check takes a partition's power from the partition's own run, which
the top's run finds beside its output folder; a scratch folder has none
beside it, so the partitions drew nothing and the drop was the top's own
cells' alone.

The whole run
=============

``signoff run signoff/gbs_top.toml -j 4 --release`` in the same checkout at
c387f6d (its build unchanged, with the partition's whole run of 54bd3f0,
``SIGNOFF PASS``, beside the top's output folder), alone on the machine but
for layout stages of the grade. Its ``ir`` check failed as before:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1571 s
         fail drop/VDD: 3.5927 % (at most 2), 22.6 mV at u_partition_2 (206.987, 50.696)
         fail drop/VSS: 3.4608 % (at most 2), 21.8 mV at u_partition_0 (206.303, 223.272)

The run ended ``SIGNOFF FAIL gbs_top (not signed off): 30 passed; failed:
ir`` in 82 minutes at 35.8 GB peak (``scripts/peak_memory.py``), with its
``record`` check holding all 22 recorded figures, ``levels`` passing on the
partition's run, ``drc`` on 297 of 1,484 windows, and ``mutants`` catching 27
of 30 and 20 of 20 with no proof step noted as killed or timed out. With the
row in place the verdict is ``SIGNOFF OPEN``, and ``--release`` fails an open
item all the same.

So the tool's fault stands, and both rows are back in ``signoff/pending``
with this run added to their evidence. ``make ir-partition-load`` stays the
stand-in for the part that sign-off cannot judge (1.67% VDD, 1.26% VSS for
release 1.0; 1.68% and 1.28% for the grade). A check run with ``--only`` in a
folder of its own does not see the partition's run: its figures of the top's
``ir``, ``power`` and ``levels`` checks are not the whole run's.
