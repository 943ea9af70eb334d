Partition routing: outline, engine tiles and the clock of the engine RAMs
=========================================================================

The partition was first routed at 185.33 x 124.20 um, a 10 um channel between
the bucket block and the engine row, chosen so that the top comes out near
2:1. Global routing left 4 to 11 gcell edges over capacity, and detailed
routing ended with 2,319 violations ("more nets than tracks") in that channel at
the pin edges of the middle engine's two RAMs. Two causes were read from the
congestion map and the layout picture. The middle engine's gap between its
RAMs (19 um) sat under the bucket block, and its logic, about 1,400 um2 more
than the gap and the channel above it hold, squeezed round the RAM corners. The
hold margin at global route was 15 ps where the tree stage used 8 ps, which
added 3,284 hold buffers at the RAM pin edges.

The fixes that followed, in one run: the hold margin is 8 ps at both stages;
the engine tiles are sized for their logic (45.5, 69.6 and 76.8 um) with the
middle gap at least 36 um; the channel is 12 um; and the engine RAMs are clocked
two tree levels early, so they lead the registers by 55 to 70 ps at SS and need
fewer hold buffers (1,373 at the tree stage against 1,477).

=========== ================= ===== ========= ============== ======= ============
trial       outline (um)      chan. overflow  GR WNS/TNS     GR hold DRC
=========== ================= ===== ========= ============== ======= ============
r0          185.33 x 124.20   10    11        +10.9 / 0      +15.0   2,319
r1 margin 8 185.33 x 124.20   10    10        -23.7 / -45.5  +8.2    2,258
vB          182.30 x 126.09   12    0         -15.7 / -43    +8.1    3,889
vE          187.92 x 126.09   12    21        +32.3 / 0      +8.0    stopped
vD (kept)   191.81 x 126.09   12    0         +32.6 / 0      +8.1    0
=========== ================= ===== ========= ============== ======= ============

GR is global route after repair, WNS and TNS in ps at SS, hold in ps at FF.

The kept run, at commit 894dfa5 (the flow), gave 51,691 placed cells of
8,331 um2 (69.9% of the core with the macros), mean clock insertion 262 ps at
SS with 54 ps of skew between registers, and no router violation. Sign-off
(``signoff run signoff/gbs_partition.toml --only timing,layout`` and ``--only
decks``) read:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  routing      6 of 6 items passed
   PASS  power        3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.0633 % (at most 1), 7.44 mV at macro_clock_buffer_16 (153.576, 123.93)
           fail drop/VSS: 1.037 % (at most 1), 7.26 mV at macro_clock_buffer_18 (160.596, 123.66)
   PASS  lvs          7 of 7 items passed
   figures: setup_slack_ns=0.061084 hold_slack_ns=0.00738 power_mw=166.67
            port_skew_ns=0.0425 clock_latency_ns=0.262

Port skew (42.5 ps against 43.45 ps) and FF hold (+7.4 ps) leave little room.
DRC passed on the 52 of 260 windows that the deck samples.

Static IR drop is the open item. Sign-off puts 156.6 mW of the partition's
166.7 mW in the macros: each 64x64 register file draws 6.3 mW from its
Liberty's clock-pin power, and the limits' 1.5 mW for each is added on top,
where the specification's drop budget assumes 42 mW of macro power in all. The
worst nodes are the bucket banks that only one M5 strap pair crosses, and the
top of the channels between bank pairs, where one via stack feeds the rail.

A second attempt added M5 strap pairs at half pitch over those banks and
channels (six pairs). Global route stayed clean and an estimate with
sign-off's own drop script on the unfinished route read 0.87% on VDD and 0.82%
on VSS, but detailed routing ended with 1,641 violations, about 1,500 of them
where the new M2-M5 via stacks cross the gather channel. The grid change was
taken back. The next attempt keeps the pairs and drops their vias between the
bank rows. The drop stays listed in ``signoff/pending`` at 1.063%.

Third attempt: vias kept off the gather channel, deeper channel-facing pins
---------------------------------------------------------------------------

Run on a copy of the flow at commit 99d9628 with four changes to
``flow/partition``: the extra M5 pairs over each register file and in the bank
channels, with their M2 to M5 stacks only inside the bank channels; the
channel-facing control and scan pins placed six M5 tracks apart and 0.4 um
deep, clear of the straps, with M5 keep-outs between them; the rows along the
north and south die edges left out; and each register file's clock through two
buffers from one level above its leaf. Placement read +72.1 ps and the tree
+60.7 ps at SS and +8.0 ps of hold at FF, but detailed routing ended with
1,772 violations (768 end-of-line keep-out, 349 end-of-line spacing, 295
shorts), 1,138 of them in the 20 um square at (160, 80) um over the bucket
banks.

A fourth run kept the pins, rows and clock changes and the stock grid. It
ended with 96 router violations. Neither change was kept: the partition
stays at the flow of commit 894dfa5, its drop stays listed at 1.063%, and the
top's 181 violations at the partition pins stay open.

Channel pins in the middle gap, and the whole sign-off run
----------------------------------------------------------

Run at commit 009884e, eight threads. The 22 control, clock and scan pins
moved from two gaps at four M5 tracks apart to the middle tile's gap, 1.44 um
apart and clear of the M5 straps, for the top's router (``top_routing.rst``,
round 3). Nothing else changed. The partition placed at +76.6 ps, +51.7 ps
after the tree and +71.9 ps routed at SS (flow), with no router violation.

``signoff run signoff/gbs_partition.toml --record`` on this layout at commit
9adba0d ended ``SIGNOFF OPEN``: 26 checks passed and ``ir`` stayed open on its
pending row. The run wrote the partition's rows of ``runs/signoff.csv``. An
earlier whole run at a9c2c98 had passed the DRC deck with its old pending row
still in place, and that row went.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          (52 of the die's 260 windows; 0 violations)
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      28 of 30, 20 of 20 in control logic
   OPEN  ir           drop/VDD 1.034 %, drop/VSS 1.020 % (at most 1)
   figures: setup_slack_ns=0.0773 hold_slack_ns=0.0074 power_mw=166.8
            macro_power_mw=156.6 clock_latency_ns=0.279 clock_skew_ns=0.041

The drop is worst on a short row piece at the north edge between two bucket
bank pairs (the register file's own pins read 1.02%), fed only through the
M5 straps that cross the banks. The gates of gate-level simulation passed
once the RTL assertions waited for reset (commits a90689d and 6da6d51).
