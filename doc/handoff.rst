========
Hand-off
========

The block goes to chip integration as the routed top ``gbs_top`` with the
routed partition ``gbs_partition`` inside it four times. ``make views`` writes
the views of each level into a folder of its own, ``build/views/gbs_partition/``
and ``build/views/gbs_top/``, and ``make signoff`` rebuilds both levels to GDS
and judges them. Release 1.0 (commit 435f4f0, ``release.rst``) is the
partition signed off and the top open on one item, its IR drop, which
``signoff/pending`` lists with its figure and reason.

Views
=====

Every view is written from the final database of its level or copied from the
stage that wrote it, so ``make views`` runs only what is out of date. With both
layouts built it takes about a minute. The table lists the files of one level
folder, where ``LEVEL`` is ``gbs_partition`` or ``gbs_top``.

.. list-table::
   :header-rows: 1
   :widths: 22 30 22 26

   * - file
     - content
     - written by
     - checked with
   * - ``LEVEL.gds``
     - layout, the top's with the partition's layout merged in
     - final stage, copied
     - sign-off's DRC and LVS, which read the same file
   * - ``LEVEL.v``
     - final netlist, without fillers, taps and decaps
     - final stage, copied
     - ``make views-check``, and equivalence with the RTL
   * - ``LEVEL_lvs.v``
     - netlist with the supply connections, fillers, taps and decaps
     - ``scripts/lvs_netlist.tcl``
     - not checked
   * - ``LEVEL.lef``
     - abstract with pins and obstructions
     - ``flow/top/partition_views.tcl`` (partition), ``scripts/level_views.tcl``
       (top)
     - ``make views-check``, sign-off's ``rebuilt``
   * - ``LEVEL_SS.lib``, ``_TT``, ``_FF``
     - timing model at each corner
     - as the abstract
     - ``make views-check``, sign-off's ``rebuilt``
   * - ``LEVEL_SS.spef``, ``_TT``, ``_FF``
     - parasitics at each corner
     - ``scripts/level_views.tcl``
     - ``make views-check``
   * - ``LEVEL_func.sdc``, ``_shift.sdc``
     - standalone constraints of each mode
     - ``scripts/handoff_sdc.tcl``
     - ``make views-check``, sign-off's ``rebuilt``

``build/views/MANIFEST`` gives the SHA-256 of every file, the commit of the
checkout that ran ``make views``, and whether its tree was clean, with the paths
that differed. ``grep -v '^#' MANIFEST | sha256sum -c`` checks a copy of the
folder. The hashes of the GDS files can be compared with the inputs that
sign-off's ``report.json`` lists, to see that sign-off judged the layout that
is handed over.

Timing models and abstracts
---------------------------

Each timing model is written in a session with one corner loaded, because with
several corners loaded the fast model takes the slow clock-to-output. The models
are timed from a copy of the functional constraints without
``set_driving_cell``, which the model would otherwise count into every arc, and
without case analysis, so that the scan arcs stay in the model for the chip's
shift mode. The SS session also writes the abstract, in which every metal layer
that the block uses is blocked over its whole area, so the chip routes around
the block.

The partition's abstract and models are the ones that the top's flow writes
and builds on, copied, so the chip sees the partition exactly as the top was
built and signed off with it. The top's are written the same way, with the
partitions timed by their own models of the same corner. Note that the models
see the full insertion delay of the top's clock tree (about 600 ps at SS), so a
port's hold figure in ``gbs_top_SS.lib`` is large until the chip's own clock
latency is set against it. The model leaves out exceptions that name an
endpoint, which here are the bounds between the two clocks, so a port path that
one of them covers is timed tighter in the model than in the block.

Parasitics
----------

The ASAP7 platform carries a single set of extraction rules, and sign-off also
uses that one set at every corner. Each corner's SPEF is extracted in its own
session with those rules, so the three files hold the same values, apart from
the last digit of a few capacitances. The top's SPEF covers the top's own nets,
and the partition's SPEF goes with each of the four instances.

Hand-off constraints
--------------------

The project's constraints set each port delay from the clock pin of the
register nearest the mean clock arrival, through procedures of the sign-off
command (``/opt/signoff/sdc.tcl``) that a chip flow does not have.
``scripts/handoff_sdc.tcl`` reads the constraints on the routed layout with its
parasitics and with SS and FF loaded, the corners that the final stage times,
so these procedures pick the register nearest the mean at both. ``write_sdc`` then
writes every constraint with its values and that register resolved, for
example::

  set_input_delay 478.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {g_engine[2].u_engine.fetched_same_key$_DFFE_PP_/CLK}] [get_ports {in_row[0]}]

The script drops the library name from ``set_driving_cell``, so that the file
reads at any corner, writes the SRAM derates once instead of once a corner,
and adds ``set_units -time ps -capacitance fF`` and a header that names the
generator. The reasons for the exceptions stay in ``constraints/``, which the
header names. Sign-off times one corner a session and picks the reference
register at that corner, so its port delays can count from another register.
At the partition's FF corner the two registers were 1 ps apart in clock
arrival.

Checks
------

``make views-check`` reads the views as their users would, in fresh sessions,
and passes only when every check below passes.

* The abstract and the three timing models of each level are read alone. The
  abstract and the models must have the same pins with the same directions,
  and the abstract must have obstructions. The block is placed in an
  empty die 40 rows wider on every side and timed with the clocks, case
  analysis, loads and port delays of its functional hand-off constraints. At
  every corner a setup and a hold path must be found from an input and to an
  output. Their reference registers are inside the block, so the port delays
  count from the clock edge at the die port, and the block's insertion delay
  falls on the die's side. The slacks are therefore printed and not judged.
* The final netlist of each level is timed with its SPEF and hand-off
  constraints of each mode at SS, TT and FF, the top's with the partitions by
  their hand-off models. The worst functional setup and hold over SS and FF must
  lie within 2 ps of the final stage's, which used the same timer and rules
  and differs only in its own extraction. Where sign-off's whole run judged the
  same DEF (``build/signoff/whole/LEVEL/report.json``), the worst setup and hold
  of each mode must also lie within 2% of the mode's first clock period of
  sign-off's, the margin that its ``record`` check gives a slack.

On the final layouts, judged by sign-off's whole runs of 3c7c292 (partition)
and 9a0b9be (top), the results were as follows (setup and hold slack in ps,
``make views-check`` at 3337088). The final stage prints the partition's
corners apart and the top's over SS and FF together, and times the functional
mode only.

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - level and mode
     - corner
     - hand-off constraints
     - final stage
     - sign-off
   * - partition, func
     - SS
     - 42.2 / 30.3
     - 42.2 / 30.3
     - 47.3 / 30.3
   * -
     - FF
     - 189.4 / 11.0
     - 185.4 / 11.0
     - 203.5 / 10.9
   * -
     - TT
     - 143.3 / 18.2
     -
     - 156.8 / 17.6
   * - partition, shift
     - SS
     - 4175.4 / 30.3
     -
     - 4208.4 / 30.3
   * -
     - FF
     - 4298.4 / 11.0
     -
     - 4320.4 / 10.9
   * -
     - TT
     - 4257.5 / 18.2
     -
     - 4285.8 / 17.6
   * - top, func
     - SS
     - 55.8 / 31.9
     - 55.8 / 12.0 (SS and FF)
     - 63.7 / 31.8
   * -
     - FF
     - 246.3 / 12.0
     -
     - 248.9 / 11.9
   * -
     - TT
     - 191.2 / 18.1
     -
     - 189.4 / 18.0
   * - top, shift
     - SS
     - 153.8 / 31.9
     -
     - 128.6 / 31.8
   * -
     - FF
     - 277.3 / 12.0
     -
     - 248.9 / 11.9
   * -
     - TT
     - 233.3 / 18.1
     -
     - 204.8 / 18.0

The worst functional figures agree with the final stage's to 0.1 ps, which is
what the check holds them to. Against sign-off every hold figure is within
0.6 ps. Setup differs by 5 to 25 ps, on port paths whose delays count from a
reference register: for setup the router's timer takes that register's early
clock arrival with the reconvergence credit and sign-off's timer the late one.
In the first full pass the same partition netlist, SPEF and hand-off
constraints read in OpenSTA gave sign-off's FF figure within 1 ps; the gaps of
the final layouts, among them the top's shift mode at SS, where the hand-off
constraints read 25 ps more than sign-off, were not traced path by path.

``make views-bad-inputs`` shows that the checks fail on bad views, in the style
of ``make bad-inputs``. It takes the top's abstract with its first pin removed,
which fails with ``views: FAIL pin ahb_haddr[0] is missing from the abstract``,
and the top's functional constraints with the core clock 5% faster, which fails
with ``views: FAIL func setup slack 12.4 ps differs from the final stage's 55.8
ps by more than 2.0 ps`` on the final layouts. Both are made from the views just built.

The netlist for LVS is not checked, since sign-off's LVS compares the GDS with
the layout database and reads no netlist. The check does not compare the SPEF
of one corner with another, and the shift mode and the TT corner have no figure
of the final stage to be compared with.

Committed views
---------------

``views/`` keeps the abstracts, timing models and hand-off constraints of both
levels, twelve files, each with a header that names its generator. ``make
views-commit`` copies them from ``build/views/``. The ``[[rebuilt]]`` entries of
``signoff/gbs_partition.toml`` and ``signoff/gbs_top.toml`` hold them to the ones
just built, with Liberty figures allowed to differ by 1% or 0.5 ps. After a
change of either layout, ``make views views-commit`` writes them again, and they
are committed with the change. ``signoff run signoff/LEVEL.toml --only rebuilt``
passed 6 of 6 items at both levels on the views above, and two runs of ``make
views`` from an empty views folder gave identical files.

Flat timing
===========

The top's sign-off times the partitions by their timing models, so no path is
seen through a partition's own clock tree and wires. ``make flat-timing`` reads
the top's routed netlist and parasitics and the partition's routed netlist with
its parasitics at each of the four instances, and times the whole block against
the top's functional constraints, with the sign-off derates. SS, FF and TT run
in a session each. The script reports the worst setup and hold path over the
paths between registers, from the inputs, to the outputs, inside the
partitions and through a partition pin, and fails on negative slack between
registers. The port budgets of the constraints count from the mean clock
arrival of every register loaded, which in the flat view takes in the
partitions' own registers, about 20 ps later than the top's. The port paths
are therefore reported here but judged by the top's sign-off, which sees the
top's registers alone. Paths through the SRAM macros rest on their
typical-only Liberty, so their figures are estimates.

On the final layouts (``make flat-timing`` at 8641796, the layouts of
7607afb) the figures were as follows (ps).

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 14 14

   * - check
     - registers
     - from inputs
     - to outputs
     - inside partitions
     - through a partition pin
   * - setup at SS
     - 42.2
     - 71.3
     - 81.0
     - 42.2
     - 99.5
   * - hold at SS
     - 30.3
     - 33.2
     - 35.8
     - 30.3
     - 55.4
   * - setup at TT
     - 143.3
     - 191.2
     - 181.8
     - 143.3
     - 263.4
   * - hold at TT
     - 18.1
     - 23.7
     - 19.9
     - 18.2
     - 38.9
   * - setup at FF
     - 190.1
     - 256.2
     - 238.4
     - 190.1
     - 343.6
   * - hold at FF
     - 11.0
     - 14.1
     - 9.7
     - 11.0
     - 26.3

Every path meets setup and hold at all three corners, port paths included. The
worst hold inside a partition is 11.0 ps at FF, against 10.9 ps for the
partition timed alone by sign-off, so the 8 ps hold margin that the partition's
flow keeps for flat timing was not needed on this layout. ``make
flat-timing-shift`` (part of ``make flat-timing``) times the shift mode flat at
SS and FF with the shift constraints: setup +459.0 and +651.9 ps between
registers, hold +30.3 and +11.0 ps between registers and +9.7 ps at the worst
port, on the same layouts.

Counted targets
===============

``make counts`` holds the placed and the final layout of both levels to the
targets that the sign-off command does not measure. The chip counts four
partitions and the top. Fillers, taps and decaps are left out of every count,
while taps take their row area in the utilization, as in the floorplan check.
The figures below are from the layouts of 7607afb.

.. list-table::
   :header-rows: 1
   :widths: 30 34 36

   * - target
     - limit
     - measured
   * - instances, chip
     - about 280,000, read as within 10%, judged on the final layout
     - 277,007 final (246,210 placed, before the clock trees and repair)
   * - instances, partition and top
     - no limit of their own
     - 54,288 and 59,855 final
   * - macros
     - 24 a partition, 18 at the top, 114 in all
     - 24, 18 and 114, placed and final
   * - SLVT share of instances
     - at most 25% at each level and over the chip
     - 1.9% partition, 10.5% top, 3.7% chip (final)
   * - partition utilization
     - 62% as placed, 57 to 67%
     - 59.9% placed, 63.2% final
   * - outline
     - about 2:1 (1.8 to 2.2), long side east-west
     - 523.1 x 274.3 um, 1.91 to 1

Each own check is seen to fail on a bad input. ``make bad-inputs`` runs the
counts on ``tests/cases/counts/``, the withdrawn-macro check on
``tests/cases/withdrawn_macro/`` and the floorplan check on
``tests/cases/floorplan/``, and fails unless each of them reports a missed
target.

Sign-off
========

``make signoff`` builds both levels to GDS and the views, runs the sign-off
command in full on ``signoff/gbs_partition.toml`` and then on
``signoff/gbs_top.toml``, and then the own scripts: the floorplan and
withdrawn-macro checks of both levels, the core clock insertion, flat timing,
counts, and the scan-shift and reset simulations of both netlists. Every step
runs even after another fails. The target passes only when the command gives
SIGNOFF PASS at both levels and every script passes, and it names each step
that failed. It takes hours, so it runs outside CI, from a clean checkout.
