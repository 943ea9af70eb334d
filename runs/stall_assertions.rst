Assertions at the release of a two-cycle partition reset
=========================================================

The partition's tail pipeline assertions ``a_stall_holds`` and
``a_stall_keeps_tail_row`` failed on legal input in the four-state simulator:
at the edge that releases a two-cycle partition reset during an output stall.
The rows and lines were right; only the checks were wrong.

Cause
-----

Each assertion disables on ``rst_n !== 1'b1``, read as ``rst_n`` is after the
edge, while its property reads the values sampled before the edge and
``$past``. The partition registers its ``core_rst_n`` pin, so with the pin low
at edges P1 and P2 the internal ``rst_n`` is low after P1 and P2 and high after
P3, and the pipeline's registers take their reset at P2 and P3. At P3 the
disable is already off, the sampled stage registers are in their reset state,
and ``$past`` returns the stall state sampled at P2: the comparison fails. A
reset of three cycles or more does not show it, because then both sampled
states lie inside the reset. Verilator reads the disable at its sampled value
and does not show it either, which is why sign-off's bench never failed.

Test
----

``make stall-reset-tests`` runs ``tb/gbs_stall_reset_tb.sv`` on
``gbs_partition`` alone in the four-state simulator, with every assertion of
the design on:

* six rounds hold ``out_ready`` low until the output queue is full and the
  tail pipeline holds valid rows in stages 1 to 3 (checked through the
  hierarchy), and then pull ``core_rst_n`` low at exactly two edges, 0, 1, 2,
  3, 7 and 30 cycles after 40 cycles without an entry taken;
* four rounds reset the partition in free traffic (one row every third cycle,
  so that rows come straight from the port), 3 to 6 cycles after a row
  reaches stage 3;
* after each reset a 300-row table in eight buckets with an end mark goes
  through with ``out_ready`` high, and every line is compared with the pass-1
  model of ``tb/gbs_model_pkg.sv``.

On the RTL of 0adcf09 (at 5301da4) the run failed: ``a_stall_holds`` and
``a_stall_keeps_tail_row`` fired at the release edge in each of the six
stalled rounds, and every line after every reset matched the model. The four
free-traffic rounds passed there too.

Mend
----

d6a3361 changes assertion code only. Every assertion that compares values
sampled at different edges now also requires ``rst_n`` sampled high at each
edge between them, so that none compares a register across its reset:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - assertion
     - module
     - edges of ``rst_n`` required high
   * - ``a_stall_holds``, ``a_stall_keeps_tail_row``
     - ``gbs_tail_pipeline``
     - the edge before
   * - ``a_bank0_data_read``, ``a_bank1_data_read``
     - ``gbs_tail_pipeline``
     - the edge before
   * - ``a_tail_latency``
     - ``gbs_tail_pipeline``
     - the three edges before
   * - ``a_gather_after_read``
     - ``gbs_bucket_buffer``
     - the edge before

The other assertions of both levels (``gbs_bucket_loader``,
``gbs_line_queue``, ``gbs_row_input``, ``gbs_sort_engine``, ``a_no_collision``
and ``a_stall_no_access``, the memory wrappers' gate checks, and the top's
``gbs_desc_table``, ``gbs_line_skid`` and ``gbs_row_fifo``) read one sampled
state each, with no ``$past`` and no delay; at the release edge that state is
the reset state. This was read in the source, not proved.

A stall outside a reset is still checked. A scratch copy of the RTL, outside
the repository, let stage 1 move in a stall when its bucket is odd; with the
mend in place the new test failed it on ``a_stall_holds`` in its fourth round,
and on two wrong lines.

Results
-------

* ``make stall-reset-tests`` at d6a3361: pass, 10 rounds, about 0.3 s.
* ``make bench`` (13 runs), ``make crossing-tests`` and ``make reset-sweep``
  at d6a3361: pass.
* Synthesis of ``gbs_partition`` at d6a3361 wrote a netlist byte for byte
  equal to that of 0adcf09 (``cmp`` of ``synth.v``), and the top's synthesis
  does not read the partition's units, so its inputs did not change. The
  layout stages start from the netlist's content, so neither level was laid
  out again; the layouts are those that 970b24d builds.
* ``make equivalence-partition`` and ``make equivalence-top`` prove the final
  netlists of those layouts equal to the RTL of d6a3361.
* ``make signoff THREADS=8 SIGNOFF_RECORD=1`` at d6a3361 (one sign-off at a
  time; the top at four checks a time):

  * ``gbs_partition``: ``SIGNOFF PASS``, 29 checks passed; setup +47.3 ps at
    SS, hold +10.9 ps at FF, static IR 0.399% on VDD, 55.96 mW at SS, mutants
    28 of 30 and 20 of 20; 19 minutes, 27.4 GB peak.
  * ``gbs_top``: ``SIGNOFF OPEN``, 28 checks passed, ``ir`` and
    ``electrical`` open as before: setup +10.2 ps at SS, hold +11.9 ps at FF,
    268.9 mW at SS, mutants 27 of 30 (2 more proved equivalent) and 20 of 20,
    ``levels`` PASS on the partition's run; the ``ir`` tool row tried again
    reads 3.59% on VDD and 3.46% on VSS at the partitions' terminals, the
    same as before; the ``electrical`` row reads 324 ps on
    ``load_slew50885/A``, the same as before; 82 minutes, 39.5 GB peak.
  * ``runs/signoff.csv`` came out unchanged.
  * Own checks, all pass with the figures of the runs at 970b24d: clock
    insertion at SS 516.0 to 584.1 ps, skew 68.1 ps over 58,360 sinks; flat
    timing +1.5 ps setup at SS and +9.9 ps hold at FF; ``counts``; scan and
    reset netlist simulations of both levels; ``ir-partition-load`` and its
    bad input; the reset sweep; the crossing tests and report (fab_rst_n at 5
    asynchronous pins, recovery +435.9 ps at SS, removal +23.6 ps at FF);
    ``stall-reset-tests``; ``views-check``.
  * The target ends ``signoff: FAIL: gbs_top`` because the top's verdict is
    ``SIGNOFF OPEN``.

* ``.ci/run`` on a clean clone of 17a0529 with an empty HOME and an empty
  build folder: CI PASS in 49 minutes. Its build's synthesized netlists and
  final netlists of both levels are byte for byte those of the layouts signed
  off above.

Excerpts of the two sign-off logs of ``make signoff`` at d6a3361
(``build/signoff/whole/``):

.. code-block:: text

   SIGNOFF PASS gbs_partition: 29 passed; not applicable: frozen, antenna, levels, faults, record
   PASS  slack        36 of 36 items passed, 548 s
   PASS  ir           2 of 2 items passed, 1122 s
   PASS  mutants      2 of 2 items passed, 1100 s

   SIGNOFF OPEN gbs_top (not signed off): 28 passed; open: ir, electrical; not applicable: frozen, antenna, faults, record
   PASS  slack        48 of 48 items passed, 748 s
   OPEN  ir           0 of 2 items passed, 1684 s
     drop/VDD  3.5925 % (at most 2), 22.6 mV at u_partition_2 (206.987, 50.696)
     drop/VSS  3.461 % (at most 2), 21.8 mV at u_partition_0 (206.303, 223.272)
   OPEN  electrical   11 of 13 items passed, 747 s
     slew/func/SS   1 pins over; worst load_slew50885/A 0.324 ns (at most 0.32)
     slew/shift/SS  1 pins over; worst load_slew50885/A 0.324 ns (at most 0.32)
   PASS  mutants      2 of 2 items passed, 4158 s

Not done: a ``--release`` run; a run of the 1.25 GHz grade, whose layouts
stay those of 84660d5; a test of the same reset at the top, through its
``core_rst_n`` pin and reset synchronizer (the partition test covers the
partition's pin, which is what the top drives).
