AHB-Lite transfer types at the top's ports
==========================================

A slave whose ``HTRANS_SEQ`` constant is declared one bit wide
(``localparam logic [1:1] HTRANS_SEQ = 2'b11``) passed every test that CI ran
at 1a11ed3. The constant then holds 1, the decode compares ``ahb_htrans`` with
2'b01, and the slave ignores SEQ beats and takes BUSY ones. No bench could see
it, because every bench of the top drives the bus through the common master,
which issues only NONSEQ and IDLE. The RTL is unchanged.

Test
----

``make ahb-transfer-tests`` runs ``tb/gbs_ahb_transfer_tb.sv``, which drives
``gbs_top`` with a master of its own and judges each bus phase at the ports
(``doc/crossings.rst``, Transfer types). ``make ahb-transfer-tests-bad``
applies the fault above to a copy of the slave in the build folder and passes
only if the bench fails on a SEQ beat. Both are in CI, and the first is in
``make signoff``'s scripts.

Runs at 00c975a, in the four-state simulator with seed 1:

* ``make ahb-transfer-tests``: pass in 0.4 s. 163 NONSEQ and 109 SEQ
  accesses carried out with 6 to 12 wait states, 4 NONSEQ and 14 SEQ refused
  with ERROR, 11 IDLE and 40 BUSY answered without wait states, and 54 phases
  of another slave, in 397 phases.
* ``make ahb-transfer-tests-bad``: pass. The bench fails at the first SEQ of
  the first write burst::

    ERROR ahb_transfer at 286139 ps (fab cycle 214): INCR descriptor write burst
    phase 1 (list 4, global 16): SEQ write 0x1144 size 2: expected OKAY after at
    least one wait state, 0 wait states, hreadyout,hresp by cycle: 10

* The same bench with seeds 2 to 6 passes.
* ``.ci/run`` on a clean clone of 5ee38a7 with an empty home and build folder:
  ``CI PASS`` in 40 minutes, with both targets above passing in it. Again on
  414c08a, after the clock generators moved into ``tb/gbs_top_clocks.svh``
  and the bad input's pattern was narrowed to SEQ phases: ``CI PASS`` in 38
  minutes, with the crossing tests and both targets passing.

Other faults
------------

Each fault below was applied to a copy of ``rtl/top/gbs_ahb_slave.sv``
outside the tree, and the committed bench was run on it with seed 1. Faults
b to g change the address-phase decode (line 93).

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 38

   * - fault
     - change
     - verdict
     - first error
   * - a
     - ``HTRANS_SEQ`` declared ``[1:1]``
     - fail, 266 errors
     - SEQ write with no wait state
   * - b
     - the SEQ term removed
     - fail, 231 errors
     - SEQ write with no wait state
   * - c
     - any ``htrans`` but IDLE taken
     - fail, 43 errors
     - BUSY write with 8 wait states
   * - d
     - ``htrans[1]`` alone (the same function)
     - pass
     - none
   * - e
     - ``hsel`` left out
     - fail, 67 errors
     - ``ahb_hreadyout`` low in another slave's data phase
   * - f
     - SEQ taken only for reads, BUSY taken for writes
     - fail, 240 errors
     - SEQ write with no wait state
   * - g
     - ``hready`` left out
     - fail, 6 errors
     - ``ahb_hreadyout`` low in another slave's data phase

Not run
-------

The layouts, netlists and sign-off are unchanged, since no RTL changed, and no
whole sign-off run was made for this test. The make targets run the bench
in the four-state simulator only. Built once outside them in Verilator 5.046,
with the crossing bench's options, it passed with the same counts. It is not
one of sign-off's benches, so sign-off's mutant and coverage checks do not use
it. Its weaknesses are listed at the end
of Transfer types in ``doc/crossings.rst``.
