====
Runs
====

One row for each layout or sign-off run that decided something. WNS, TNS and
hold are at SS for setup and FF for hold, with OCV derates and uncertainty;
placed figures use ideal clocks. Overflow counts global-route gcell edges over
capacity, DRC the detailed router's violations. Area is the placed standard
cell area. A dash marks a figure that the stage does not give. Each run's
record says what was read and decided.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 9 9 8 9 8 13

   * - run
     - level, commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - trial_synthesis
     - partition, d3a4e1c
     - synthesis
     - -1 (estimate)
     - -
     - -
     - -
     - -
     - 6,869
   * - partition_floorplan trial a
     - partition, aa337f8
     - global route
     - -
     - -
     - -
     - 178
     - -
     - -
   * - partition_floorplan trial b
     - partition, aa337f8
     - placement
     - +62.7
     - 0
     - -
     - 0
     - -
     - 8,111
   * - top_placement trial a
     - top, aa337f8
     - placement
     - -396
     - -
     - -
     - -
     - -
     - -
   * - top_placement trial b
     - top, aa337f8
     - placement
     - +3.1
     - 0
     - -
     - -
     - -
     - -
   * - bench_workload
     - both, 41a6650
     - RTL bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - partition_routing r0
     - partition, 894dfa5 (before)
     - detailed route
     - +10.9 (GR)
     - 0
     - +15.0
     - 11
     - 2,319
     - -
   * - partition_routing vD
     - partition, 894dfa5
     - final, signed timing
     - +61.1
     - 0
     - +7.4
     - 0
     - 0
     - 8,331
   * - partition_routing grid trial
     - partition, 894dfa5 + grid
     - detailed route
     - -61.1 (GR)
     - -208.6
     - +8.1
     - 0
     - 1,641
     - -
   * - top_routing
     - top, a0fa90a
     - final
     - -156.4
     - -3,720
     - +8.8
     - 0
     - 181
     - -
   * - top_routing round 2
     - top, fa4e6b3
     - final
     - +22.1
     - 0
     - +9.2
     - 0
     - 180
     - -
   * - partition_routing pins
     - partition, 009884e
     - final, signed timing
     - +77.3
     - 0
     - +7.4
     - 0
     - 0
     - 8,330
   * - top_routing round 3
     - top, 7ff92c1
     - final
     - +33.7
     - 0
     - +8.1
     - 0
     - 0
     - -
   * - top_routing round 4
     - top, 3349168
     - final, whole sign-off
     - +28.3 (sign-off)
     - 0
     - +7.8
     - 0
     - 0
     - 9,453
   * - memory_clock_gating partition
     - partition, 9fc616a
     - final, power and IR
     - +42.3
     - 0
     - +7.3
     - 0
     - 0
     - -
   * - top_power_grid trial
     - top, 0316197
     - final, power and IR
     - +29.1
     - 0
     - +8.6
     - 0
     - 0
     - -
   * - eco_stage trial
     - both, 4bd066c
     - ECO, final
     - +72.3 / +33.4
     - 0
     - +10.2 / +11.9
     - 0
     - 0
     - -
   * - signoff partition
     - partition, 3c7c292
     - whole sign-off, PASS
     - +47.3 (sign-off)
     - 0
     - +10.9
     - 0
     - 0
     - 8,526
   * - signoff top
     - top, 9a0b9be
     - whole sign-off, OPEN (IR, tool)
     - +63.7 (sign-off)
     - 0
     - +11.9
     - 0
     - 0
     - 9,541
   * - release_1_0 partition
     - partition, 435f4f0
     - make signoff, whole sign-off PASS; --release PASS
     - +47.3 (sign-off)
     - 0
     - +10.9
     - 0
     - 0
     - 8,526
   * - release_1_0 top
     - top, 435f4f0
     - make signoff, whole sign-off OPEN (IR, tool)
     - +63.7 (sign-off)
     - 0
     - +11.9
     - 0
     - 0
     - 9,541
   * - top_power_grid, new signoff install
     - both, 166a274
     - make signoff, partition PASS, top OPEN (IR, tool)
     - +47.3 / +63.7 (sign-off)
     - 0
     - +10.9 / +11.9
     - 0
     - 0
     - 8,526 / 9,541
   * - bench_offsets
     - partition, 8c42435
     - lock, design, bench, coverage, mutants
     - -
     - -
     - -
     - -
     - -
     - -
   * - grade_g125, release 1.0 at 800 ps
     - both, c7599e3 layouts
     - flat timing at SS, 869 and 800 ps
     - -26.7 (800 ps)
     - -
     - +11.0 (FF)
     - -
     - -
     - -
   * - grade_g125, timed netlist
     - partition g125, af8d3bd
     - ECO, every data net routed again
     - -38.7 (ports)
     - -90.9
     - +9.4
     - 0
     - 0
     - -
   * - whole_runs_memory
     - both, 54bd3f0 (435f4f0 layouts)
     - whole sign-off, top at -j 4
     - +47.3 / +63.7
     - -
     - -
     - -
     - 0
     - -
   * - grade_g125, routing at the 55% share
     - partition g125, 07beea4
     - final
     - +21.4
     - 0.0
     - +10.5
     - 0
     - 0
     - -
   * - grade_g125, top with SLVT crossings
     - top g125, 8a64eed
     - final
     - +23.3
     - 0.0
     - +12.4
     - 0
     - 0
     - -
   * - grade_g125, whole runs
     - both g125, 96e141f
     - whole sign-off, top at -j 4
     - +30.5 / -15.0
     - -44.3 (top)
     - +9.9
     - -
     - 0
     - -
   * - top_ir_again
     - top both grades, 54bd3f0 and 96e141f layouts; top at c387f6d
     - sign-off ``ir`` alone (misread), whole run with ``--release``
     - -
     - -
     - -
     - -
     - -
     - -
   * - grade_g125, closing the two misses
     - both g125, 84660d5
     - final
     - +21.4 / +26.2
     - 0.0
     - +10.4 / +12.2
     - 0
     - 0
     - -
   * - grade_g125, whole runs on the closed layouts
     - both g125, 6ab87cd (84660d5 layouts)
     - partition ``--release``, top whole sign-off at -j 4
     - +30.5 / +9.3
     - 0.0
     - +9.9 / +11.9
     - -
     - 0
     - -
   * - crossing_repairs, first layout of the mended RTL
     - top, 0adcf09 before C7
     - final, sign-off ``--only`` probes
     - +8.9 / +4.1 (sign-off)
     - 0.0
     - +12.1 / +11.8 (sign-off)
     - -
     - 0
     - -
   * - crossing_repairs, mended RTL
     - top, 79e225d flow (0adcf09 RTL)
     - final; global route -112.5 ps listed
     - +4.5
     - 0.0
     - +12.2
     - 106 edges, all with free tracks
     - 0
     - 9,901
   * - crossing_repairs, whole runs
     - partition d13adf2, top d13adf2 and 970b24d
     - whole sign-off, top at -j 4
     - +47.3 / +10.2
     - 0.0
     - +10.9 / +11.9
     - -
     - 0
     - 9,901
   * - crossing_repairs, slew attempts
     - top, 68c13ee and a trial
     - ECO and final, sign-off ``--only electrical,slack``
     - +5.7 and +3.6
     - 0.0
     - +12.2
     - -
     - 0
     - -
   * - stall_assertions, whole runs
     - both, d6a3361 (970b24d layouts)
     - whole sign-off, top at -j 4
     - +47.3 / +10.2
     - 0.0
     - +10.9 / +11.9
     - -
     - 0
     - 9,901
