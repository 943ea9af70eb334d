=====================================
The top's IR item judged again
=====================================

Both levels' tops had their ``ir`` item open under a ``tool:`` row
(``gbs_top:ir`` and ``gbs_top_g125:ir``): the command's analysis drew each
hardened partition's whole current at one node per rail, and those nodes set
a drop of about 3.6% against the 2% limit. The command on this machine was
run on them again, the ``ir`` check alone.

The runs
========

``signoff run signoff/gbs_top.toml --only ir`` in the checkout and build of
the local CI run of 54bd3f0 (release 1.0's layouts, the same as 435f4f0's),
and ``signoff run signoff/gbs_top_g125.toml --only ir`` on the 1.25 GHz
grade's layouts of its whole run at 96e141f. Each had a folder of its own
(``--out``) and ran alone; each took about ten minutes.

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

The worst VDD node of release 1.0 is at the row FIFO's SRAM
``g_lane[2].u_row_fifo.g_bank[1].u_bank.u_macro`` (22.2, 102.5 um), and of
the grade at a crossing repeater on the east strip (``crossing_far58``, 460.9,
225.5 um). Both runs printed: "nothing fails under the pending row ... remove
the row if its fault is mended". The two rows are gone from
``signoff/pending``.

What changed
============

The command's version string is the same (1.6d) as in the runs that failed.
Read from the solver script that it wrote (``ir/VDD.tcl``), each hardened
partition instance now has 0 W in the power list, where the runs that failed
gave each its whole power at its terminal node. The top's analysis thus
judges the top's own cells and macros on the top's grid, and no longer the
partitions' current through it.

What stands beside it
=====================

``make ir-partition-load`` (and its bad input, ``make bad-inputs-ir``) stays
in ``make signoff``. It is now the only check that draws the partitions'
current through the top's grid: each partition's current at its strap pins,
as the partition's own analysis draws it. Its figures are unchanged: 1.67%
VDD and 1.26% VSS for release 1.0, 1.68% and 1.28% for the grade
(``runs/whole_runs_memory.rst``, ``runs/grade_g125.rst``).

Not run here: a whole run of the top with the rows removed. The ``ir``
figure of ``runs/signoff.csv`` is not a recorded one (``record`` does not
compare it).
