ECO stage on the routed databases
=================================

Both levels now have an ECO stage between routing and the final stage
(``flow/partition/eco.tcl``, ``flow/top/eco.tcl``). It reads ``5_route.odb``
and the functional constraints with propagated clocks, extracts the routed
wires with the platform's RC rules as the final stage does, and compares each
corner's worst slack with the margins that the route stage repairs to: setup 0
and hold 8 ps in the partition, setup 5 and hold 10 ps at the top. We use the
margins rather than zero as the threshold because hold in the partition reads
4 to 6 ps worse in flat timing than alone. Any broken slew, capacitance or
fanout limit also counts.

When nothing is under its margin, the stage copies ``5_route.odb`` to
``5_eco.odb``, writes the DEF and logs ``eco: nothing to repair``. That takes
4 to 5 s after the database is read. Otherwise it runs ``repair_design`` and
setup and hold repair with those margins inside an incremental global route.
Every cell that repair left as it was is locked around
``detailed_placement``, so only new, resized and moved cells are legalized.
The wires of every net whose pins changed or moved are destroyed, and the
detailed router runs with the route stage's options. The stage then writes
``5_eco.odb`` and ``5_eco.def``, extracts again and logs the figures after.
It fails if the router leaves more violations than the routed database had.
Filler stays in the final stage, which now reads ``5_eco.odb``.

Trial
-----

The trial used copies of the routed databases from the last flow run of each
level, at 4 threads. At the top, the ECO read the partition views that the
routed top was built with. No slack was negative at either level and no limit
was broken, but FF hold was under its margin at both levels, so both took the
repair path.

.. code-block:: text

   eco: before, FF worst setup slack 210.8 ps, total 0.0 ps, worst hold slack 7.7 ps
   eco: repair added 1108 cells, removed 0 and resized or moved 63, 2322 nets changed, 108 of them still wired
   eco: after, FF worst setup slack 210.8 ps, total 0.0 ps, worst hold slack 10.2 ps
   eco: after, 0 slew, 0 capacitance and 0 fanout violations, 0 router violations

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 16

   * - figure (ps, or count)
     - partition before
     - partition after
     - top before
     - top after
   * - SS worst setup slack
     - +71.9
     - +72.3
     - +33.4
     - +33.4
   * - SS worst hold slack
     - +23.3
     - +28.6
     - +23.7
     - +30.0
   * - FF worst setup slack
     - +210.8
     - +210.8
     - +220.7
     - +220.7
   * - FF worst hold slack
     - +7.7
     - +10.2
     - +7.2
     - +11.9
   * - slew, capacitance, fanout violations
     - 0
     - 0
     - 0
     - 0
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - antenna violations
     - -
     - 0
     - -
     - 0
   * - cells added, resized or moved
     - -
     - 1,108, 63
     - -
     - 1,307, 86
   * - sign-off setup slack
     - +77.3
     - +77.7
     - +28.3
     - +28.2
   * - sign-off hold slack
     - +7.4
     - +9.9
     - +7.8
     - +11.7

The sign-off rows come from ``signoff run ... --only slack,electrical`` on
the final views before and after the ECO. Both groups passed in all four runs.

The stage took 32 s in the partition and 18 s at the top, as make timed it.
The router started from 264 violations in the partition and ended clean in
15 s, and the top's route took 3 s. Legalization moved nothing, because
repair had already put its cells on free sites. The repair also takes the
wires off the nets that it changes (1,107 in the partition), so the stage's
own pass found only 108 nets there that were still wired. From route to GDS,
make took 1 min 19 s for the partition and 1 min 53 s for the top, the top's
picture included. A second run wrote the same ``5_eco.odb`` byte for byte, so
the final stage did not run again.

The copy path was tried by feeding each level's ``5_eco.odb`` back in as its
routed database. Both levels logged ``eco: nothing to repair`` after 4 and
5 s, and the copies matched their inputs.

The final stages read the same figures as the ECO, except at the top. There
setup reads +33.1 ps at SS, because the final stage reads the SPEF once for
both corners and the ECO reads it for each corner. Design area grew from
16,892 to 16,975 um2 in the partition and from 111,638 to 111,736 um2 at the
top. The equivalence targets proved both final netlists, now written after
the ECO, equal to the RTL (partition 11 s, top 7 s). They needed no new
input.

Open points
-----------

Hold repair also pads ends that meet their margin narrowly. That cost about
1,100 buffers a level for 2.5 to 4.7 ps of FF hold, +0.5% of the partition's
area. The stage repairs the functional mode only, as the other layout stages
do. The scan shift mode is left to sign-off. The top's ECO was not run on
views of the partition after its own ECO. In the full flow, a partition ECO
changes those views, and the top is rebuilt from its floorplan. DRC, LVS and
the remaining sign-off groups were not run on the trial layouts.
