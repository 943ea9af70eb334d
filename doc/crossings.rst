Clocks, resets and crossings
============================

The unit has two clocks. The AHB-Lite slave runs on ``fab_clk`` and everything
else on ``core_clk``, including the registers and the descriptor table. An AHB
access reaches them as a request that a four-phase handshake carries into the
core domain, and its response comes back the same way. Each clock has its own
reset, and either domain can be reset while the other one runs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 60

   * - clock
     - frequency
     - period
     - logic
   * - ``core_clk``
     - 1.15 GHz
     - 869 ps
     - datapath, descriptor table, registers, core side of the crossing
   * - ``fab_clk``
     - 750 MHz
     - 1333 ps
     - AHB-Lite slave, fabric side of the crossing

The two clocks are asynchronous, and no signal passes between them except those
listed under `Crossing signals`_. In scan shift both run at 100 MHz, and no scan
chain changes clock.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 50

   * - pin
     - domain
     - assertion
     - release
   * - ``core_rst_n``
     - core
     - at any time
     - at any time
   * - ``fab_rst_n``
     - fabric
     - at any time
     - synchronously to ``fab_clk``, inside the AHB-Lite input delay

Each pin drives a two-flop reset synchronizer clocked in its own domain. Its
output falls as soon as the pin falls and rises on the second clock edge after
the pin rises. Every other flop takes this synchronized reset as a synchronous
reset, so that it can be a scan flop, and the clock must run for the reset to
act. A pulse of any length resets its domain fully, even one that falls and rises
between two clock edges, because the synchronizer holds it for two edges.
``row_ready`` and ``line_valid`` are gated by ``core_rst_n`` itself and by a
second reset synchronizer of the same kind beside each port
(``u_ingress.u_port_reset_sync`` and ``u_merge.u_port_reset_sync``), so that
neither port transfers from the pin's fall until the synchronous reset has
cleared its register.

The AHB-Lite response state and the request to the core domain are the
exceptions. The two response flops drive ``ahb_hreadyout`` and ``ahb_hresp``,
and ``fab_rst_n`` sets and clears them asynchronously, together with the request
flop. A fall of the pin at any time, even between two edges, therefore ends a
waiting or ERROR state at once and leaves the slave in IDLE with the request
low, and no flop samples the falling pin at its data input. The flops leave
reset at the first edge after the pin rises, while the synchronized reset stays
low for two more edges. A transfer whose address phase comes in the first,
second or third cycle after the release is therefore taken and held with wait
states until the rest of the slave is running. This is why ``fab_rst_n`` must
rise synchronously to ``fab_clk``, and the constraints time its release as
recovery and removal at these flops and at the reset synchronizer.

The reset indication flops of both handshakes, described under `Reset
handshakes`_, have no reset value of their own. A handshake flop takes a known
value once the synchronizer of its acknowledge has sampled the other side, so
at power-on, and after scan shift, both pins are held low together for at least
four ``fab_clk`` cycles with both clocks running.

Normal operation
----------------

The slave takes a transfer in its address phase when ``ahb_hsel``,
``ahb_hready`` and a NONSEQ or SEQ ``ahb_htrans`` come together. IDLE and BUSY
transfers get a zero-wait OKAY. ``ahb_hburst`` and ``ahb_hprot`` are not used, so
a burst is served as a run of single transfers. A transfer with ``ahb_hsize``
other than word, with address bits 1 and 0 not 0, or to an unmapped address gets
the two-cycle ERROR response at once and never reaches the core domain.

Any other transfer is held with ``ahb_hreadyout`` low while it crosses.

#. The fabric side keeps address bits 12 to 2 and ``ahb_hwrite`` from the address
   phase. In the first data-phase cycle in which it may start a request, it takes
   ``ahb_hwdata`` together with them into the request fields and raises the
   request.
#. The core side sees the request through a two-flop synchronizer. When idle, it
   takes the request fields once, performs the access and loads the read data
   into a holding register. A register access takes one cycle. A descriptor LO
   read or HI write goes to the descriptor table and finishes on its
   acknowledge. The core side then raises its acknowledge.
#. The fabric side sees the acknowledge through a two-flop synchronizer, ends the
   transfer with OKAY and the read data on ``ahb_hrdata``, and lowers the request.
#. The core side lowers its acknowledge once it sees the request low.

The fabric side starts the next request only when it sees the acknowledge low,
so every access completes in the core domain before the next one starts, and no
access can take another's acknowledge. The request fields and the read data stay
unchanged from the moment they are loaded until the next access, so the side
that reads them never catches them changing. At the nominal clocks a register
access takes about eight fabric cycles, and a descriptor access takes longer by
the table's own latency.

Crossing signals
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - signal
     - direction
     - meaning
   * - request
     - to core
     - an access is waiting, four-phase with the acknowledge
   * - request fields (address bits 12 to 2, write, 32-bit write data)
     - to core
     - steady from the request's rise to the next request, taken once
   * - acknowledge
     - to fabric
     - the access is done and the read data is valid
   * - read data
     - to fabric
     - steady from before the acknowledge rises to the next access
   * - core reset indication
     - to fabric
     - the core domain has been reset and the fabric side has not yet
       acknowledged it
   * - core reset acknowledge
     - to core
     - the fabric side has seen the core reset indication, with the request low
   * - fabric reset indication
     - to core
     - the fabric domain has been reset and the core side has not yet returned it
   * - fabric reset return
     - to fabric
     - the core side is idle, with its acknowledge low

The six single-bit signals each go through a two-flop synchronizer. The request
fields and the read data are not synchronized. They are taken only once the
synchronized request or acknowledge shows them steady.

Reset handshakes
----------------

The core reset indication goes to the fabric side, and the fabric side answers
it with the core reset acknowledge. While the fabric side sees the indication, a
waiting transfer ends with ERROR, the request is lowered and no new one is
raised, and the fabric side raises the acknowledge. The core side takes no
request before it sees that acknowledge together with the request low, and only
then lowers the indication. The fabric side lowers the acknowledge when it sees
the indication fall, and may raise a request at the same edge.

A core reset sets a flag that a raise of the indication is due, and the
indication rises at the first edge at which the flag is set and the
synchronized acknowledge is low. The synchronizers of the acknowledge and of the
request into the core domain have no reset, so they show the other side's
samples in time order across a core reset. A reset that comes just after the
indication has fallen, before the fabric side has seen it fall, therefore keeps
the indication low until the acknowledge of that handshake has fallen. We need
this because the fabric side may already have seen the fall, lowered the
acknowledge and raised a new request. Had the indication risen at once, the core
side could take the stale acknowledge for an answer to the new indication,
lower it and then carry out the request that the fabric side answers with
ERROR. With the rule, the fabric side sees every fall of the indication, and an
acknowledge that the core side sees high after a rise answers that rise. A
request that the core side sees after its indication has fallen is therefore a
new one, and a transfer answered with ERROR is never carried out later. For two
edges after its reset the core side does not lower the indication, so that the
request and the acknowledge that it judges were both sampled after the reset.

Recovery from a core reset is set by the synchronizers on this path: the
core's reset synchronizer, the acknowledge's synchronizer into the core domain
and the indication's synchronizer into the fabric domain, each of two flops. A
mapped word transfer whose address phase the slave samples 12 or more
``fab_clk`` cycles after ``core_rst_n`` rises is answered OKAY and carried out,
whatever the length of the reset pulse. An earlier transfer may get ERROR, and
a transfer answered ERROR is never carried out. The bound covers the slowest
case, a short pulse in which the fabric side must first see the indication and
acknowledge it, with a full period of phase at every synchronizer. A second
core reset that comes before the fabric side has seen the indication fall adds
one round trip of the handshake, and the bound after the last of two or more
such pulses is 18 ``fab_clk`` cycles.

The fabric reset handshake is built the same way in the other direction. The
fabric reset indication rises with the fabric reset, once the return of the
previous handshake is seen low. The core side first finishes an access that it
has already taken, and returns the indication only when it is idle with its
acknowledge low. It takes no request at an edge at which it sees the indication.
The fabric side then lowers the indication, waits until the return has fallen,
and only then raises a request. A transfer taken in the meantime waits with
``ahb_hreadyout`` low. The core side leaves the return high until the indication
falls and takes no request meanwhile.

Each reset alone
----------------

The section on the reset of one clock domain lists what each reset does at every
port and to every register and memory. At the AHB-Lite port and in the crossing
it does the following.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - item
     - ``core_rst_n`` alone
     - ``fab_rst_n`` alone
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - OKAY without wait states for IDLE and BUSY, and ERROR for every other
       transfer until the core reset handshake is over
     - high and OKAY from the fall of the pin
   * - ``ahb_hrdata``
     - unchanged
     - can take the data of a read that the reset cuts, at the first edge with
       the pin low
   * - transfer in progress
     - ended with ERROR, or with OKAY if its acknowledge was already on the way
     - dropped without a response
   * - access in the core domain
     - abandoned
     - finished exactly once
   * - request fields, read data
     - kept, since they have no reset
     - kept, since they have no reset
   * - ``ctrl_enable``, ``ctrl_pass2`` to the datapath
     - low from the first ``core_clk`` edge
     - unchanged

Outcome of each reset case
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 22 38

   * - case
     - AHB-Lite response
     - effect
   * - core reset before the core side has taken the access
     - ERROR
     - none
   * - core reset after the core side took the access and before its
       acknowledge was raised
     - ERROR
     - A register write or a clearing write is undone by the reset. A
       descriptor HI write may have been written to the table, which is not
       reset, if the table had already taken the request. A LO write may have
       loaded the staging register and a LO read the read-hold register, which
       have no reset. Any other read has no effect.
   * - core reset after the acknowledge was raised
     - OKAY, or ERROR if the fabric side sees the reset first
     - The access was carried out. A register written by it then takes its
       reset value, and a descriptor commit stays written.
   * - transfer while ``core_rst_n`` is low or the core reset handshake is
       under way
     - ERROR
     - none
   * - fabric reset with an access waiting
     - none, the transfer is lost
     - If the core side had taken the request, the access is carried out once
       with its own address and data. Otherwise it is not carried out.
   * - transfer in the first, second or third cycle after ``fab_rst_n`` rises
     - OKAY or ERROR as in normal operation, after 17 fabric cycles in all at
       the nominal clocks with the bus idle, and up to 21 when a descriptor
       commit was waiting (see `Reset-pulse sweep`_)
     - carried out once
   * - decode error right after ``fab_rst_n`` rises
     - ERROR at once
     - none
   * - both resets overlapping
     - ERROR until the core reset handshake is over
     - none
   * - a core reset during the handshake of the previous one
     - as for one longer core reset, with the recovery bound of 18 cycles
     - as for one longer core reset

So an ERROR response for a mapped word access means that the access was not
carried out, with these exceptions at a core reset: a descriptor HI write may
have been written, and a LO write or LO read may have loaded the staging or
read-hold register. Software rewrites a descriptor whose HI write got ERROR.

Reset-pulse sweep
-----------------

A testbench of its own, ``tb/gbs_reset_sweep_tb.sv``, pulses each reset alone
and checks the recovery bound above and the port behaviour of `Each reset
alone`_. ``make reset-sweep`` runs it in the simulator in about 30 seconds on
one core. During every pulse, rows stream in pass 1 to two buckets of each
partition and lines drain with ``line_ready`` high three cycles in four. Every
line is checked against the reference model, and the counters and descriptors
are checked once the rows stop.

Core pulses last 1 to 8 ``core_clk`` cycles. The release comes at one of eight
offsets after a ``fab_clk`` edge, (2i + 1)/16 of its period for i from 0 to 7,
and at a random offset after a ``core_clk`` edge. The periods of 869 ps and
1333 ps have no common factor, so the two clocks return to the same phases
every 869 x 1333 ps, about 1.16 us. We repeat each pulse at that interval with
a write to the descriptor staging register sampled at ``fab_clk`` edge 1, 2
and so on up to 14 after the release. The first edge from which every write
gets OKAY is the recovery of that setting. Two more pulses at each setting
have a read of ID or a descriptor commit waiting on the bus when the pin
falls, followed by an IDLE transfer and a read while it is low. The sweep
makes 1,024 core pulses.

Fabric pulses last 1 to 8 ``fab_clk`` cycles. Each falls at a random phase and
rises at a ``fab_clk`` edge in one of eight phase bins of ``core_clk``, and the
first transfer after it is sampled in the first, second or third cycle. At the
fall the bus is idle, or a descriptor read or commit is waiting and the bus
master is reset with the slave, or the bus is idle and the first transfer is
an unmapped read. From 5 cycles on, three transfers are sampled while the pin
is low. The sweep makes 768 fabric pulses.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - item
     - check
   * - ``row_ready``, ``line_valid``
     - Low 2 ps after ``core_rst_n`` falls and at every edge while it is low.
       After the release ``row_ready`` stays low until a CTRL write with
       ENABLE is carried out, and no line is sent before a new beat is taken.
       A line offered stays unchanged until it is taken.
   * - partition ports
     - No entry is sent while the partition's logic is in reset. ``in_ready``
       and ``out_valid`` are low from the second ``core_clk`` edge that samples
       the partition's ``core_rst_n`` low, for as long as it stays low. An
       entry or line before that is lost with the reset.
   * - AHB-Lite, core reset
     - A transfer sampled while ``core_rst_n`` is low gets ERROR, an IDLE
       transfer gets OKAY without wait states, and the transfer in the first
       cycle after the release gets ERROR. A transfer sampled at or after the
       recovery bound gets OKAY, and at one setting no OKAY comes before an
       ERROR at a later edge.
   * - AHB-Lite, fabric reset
     - ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY after every edge with
       the pin low, and transfers sampled then have no effect. The first
       transfer after the release is held with wait states and gets OKAY, and
       an unmapped read gets the two-cycle ERROR at once.
   * - ``ahb_hrdata``
     - Changes only for the last cycle of a read that ends with OKAY. A
       descriptor read waiting at a fabric pulse is cut before its data
       returns, so the sweep does not reach the load at the first edge with
       the pin low.
   * - carried out or not
     - Each access that the core side takes (``u_ahb.access_valid``) is matched
       in order to a transfer that the slave took. OKAY means carried out
       exactly once. ERROR means not carried out, unless a core reset came
       after the core side took the access. The staging register shows the
       outcome of every probe at the port.
   * - registers
     - After a core reset CTRL, ERROR, ROW_COUNT and LINE_COUNT read 0 and the
       staging register keeps its value. STATUS reads 0x00000010, since the
       sweep reads it only after four other accesses, later than the 15th
       ``core_clk`` edge after the release. After a fabric reset CTRL is
       unchanged. A descriptor commit cut by either reset
       leaves the old or the new value.
   * - core domain during a fabric reset
     - Beats and lines pass while ``fab_rst_n`` is low, and the model, the
       counters and the descriptors agree at the end.

.. list-table::
   :header-rows: 1
   :widths: 13 29 16 42

   * - pulse (cycles)
     - core reset, first OKAY edge at worst (``fab_clk`` cycles after release)
     - core reset, first OKAY edge at best
     - fabric reset, first access done at worst (with the bus idle and the
       address in the first cycle)
   * - 1
     - 6 (5.56)
     - 5
     - 21 (17)
   * - 2
     - 5 (4.94)
     - 5
     - 20 (17)
   * - 3
     - 5 (4.94)
     - 5
     - 19 (17)
   * - 4
     - 5 (4.94)
     - 5
     - 18 (17)
   * - 5
     - 5 (4.94)
     - 5
     - 17 (17)
   * - 6
     - 6 (5.06)
     - 4
     - 17 (17)
   * - 7
     - 5 (4.81)
     - 4
     - 17 (17)
   * - 8
     - 5 (4.94)
     - 5
     - 17 (17)

The figures are from seed 1 at commit 63ea317, and the sweep gives the same
figures on the RTL of 0adcf09, whose reset handshakes are those described
above. Seeds 2 to 4 (on the RTL before 63ea317, whose changes leave the
crossings alone) give at most the sixth edge (5.69 cycles). The
slowest case is the one-cycle pulse, in which the fabric side must first see
the indication and acknowledge it. The bound of 12 cycles therefore holds with
about six cycles to spare. The RTL synchronizers settle at the first edge, so
the sweep does not show the extra cycle that metastability can add at each
synchronizer on the path, and the margin is there for it.

After a fabric reset with the bus idle, a transfer in the first cycle ends 17
``fab_clk`` cycles after the release, whatever the pulse length, against 8
cycles for an access without a reset. With a descriptor commit waiting at the
fall, the core side first finishes it, and the first transfer ends up to 21
cycles after the release.

``make reset-sweep-bad`` runs the same sweep with a bound of 2 cycles. It must
fail with status 1 on the recovery bound, and it does at the first pulse, on a
write sampled 2.94 cycles after the release and answered ERROR.

The sweep covers pass 1 and each reset alone on the RTL. Pulses shorter than
a cycle are left to ``+test=reset_pulse`` of the top-level testbench, and
overlapping resets and netlists are not swept.

Reset pairs
-----------

``tb/gbs_crossing_tb.sv`` pulses a reset twice in quick succession, which the
sweep does not, and ``make crossing-tests`` runs it in the simulator in about
40 seconds on one core. Reads of a descriptor LO word, ID and STATUS, with IDLE
transfers between them, stream on the bus throughout.

* ``+test=core_reset_pair`` gives 1,312 pairs of core pulses, each mostly
  shorter than a cycle, 1 to 5.2 ``fab_clk`` cycles apart, over a grid of
  phases. Every read must end with ERROR and not be carried out, or with OKAY
  and its own data, and no transfer may wait more than 400 cycles. In 48 more
  pair settings, probe reads sampled 12 or more cycles after the second release
  must get OKAY. That is stricter than the bound of 18 cycles, because the
  synchronizers settle at the first edge in simulation. With seed 1 every probe
  gets OKAY from the ninth edge.
* ``+test=fab_reset_pair`` gives two ``fab_rst_n`` pulses between edges one
  cycle apart, and a long pulse followed by a short one, with reads and writes
  in flight and the master reset with the slave. A transfer that a pulse cut
  must not be carried out later, a read ending with OKAY must carry its own
  data, and writes are read back.
* ``+test=stray_clear`` sends a pass-2 bucket of one row followed by 399 strays,
  clears STRAY_COUNT and ERROR.STRAY after the last beat and reads both as 0.
  It also finds, by a clearing write placed at each edge, the edge at which each
  counter takes its events (see ``interface.rst``, Registers).

Transfer types
--------------

The common bus master of the benches issues only NONSEQ and IDLE transfers, so
``tb/gbs_ahb_transfer_tb.sv`` drives ``gbs_top`` with a pipelined master of
its own and judges every bus phase at the ports against the rules of `Normal
operation`_. A selected NONSEQ or SEQ word access to a mapped address must
wait at least one cycle and end OKAY with its effect, a refused one must get
the two-cycle ERROR at once, IDLE and BUSY must get a zero-wait OKAY and change
nothing, and ``ahb_hreadyout`` must stay high while another slave's data phase
runs. Reads are compared with a model of CTRL, the counters, the descriptors,
the staging register and the read-hold register.

The phase lists keep to AHB-Lite's burst rules. A BUSY carries the address of
the next beat, which the SEQ after it repeats, and a BUSY in a write burst
drives the complement of that beat's data, so a BUSY that was taken as a write
leaves a wrong value behind. The lists contain:

* INCR and INCR4 descriptor bursts with single and double BUSY beats, some of
  them held through the wait states of the beat before;
* halfword and byte bursts, refused beat by beat;
* INCR bursts from the counters into unmapped space, with a BUSY on the first
  unmapped word before its SEQ;
* bursts with ``ahb_hsel`` low over written descriptors, and transfers of
  this slave held behind another slave's wait states of 15 cycles;
* selected IDLE transfers that would write, and INCR bursts that end with BUSY
  and then IDLE on DESC.HI and on CTRL;
* 24 random descriptor bursts, selected or not.

``make ahb-transfer-tests`` runs it in the four-state simulator (397 phases
with seed 1, under a second). ``make ahb-transfer-tests-bad`` runs it on a copy
of the slave whose HTRANS_SEQ constant is one bit wide, so that it ignores SEQ
and takes BUSY, and passes only if the bench fails on a SEQ beat. The other
faults of the decode that it was run on are in ``runs/ahb_transfer_types.rst``.

The bench looks at the bus ports alone, so a write that the core domain
carries out twice goes unseen. A BUSY taken inside a write burst shows only by
its wait states, because the SEQ that follows writes the same word. With no
rows flowing, the ERROR flags and counters read 0 whether a clearing write was
carried out or not. WRAP bursts, resets during a burst and clocks off their
nominal periods are not tried, and the slave's ``ahb_hresp`` in another slave's
data phase is not judged.

Timing constraints
------------------

Every path between the clocks starts at a flop and ends at a synchronizer's first
stage or at a flop that takes held data. These paths carry a maximum delay of one
core period (869 ps) measured without clock latency, and no hold check. The bound
keeps the request fields and the read data ahead of the synchronized request and
acknowledge, which sample them at least two destination edges after they were
loaded, and it keeps the skew between the single-bit signals of one handshake
under one core period. Hold between asynchronous clocks has no meaning, so it
alone is removed. No path between the clocks is made false for setup, and the
clocks are not put in exclusive groups.

.. list-table::
   :header-rows: 1
   :widths: 42 42 16

   * - from
     - to
     - bits
   * - ``u_slave.req``
     - ``u_bridge.u_req_sync.stage1``
     - 1
   * - ``u_slave.fab_reset_ind``
     - ``u_bridge.u_fab_reset_ind_sync.stage1``
     - 1
   * - ``u_slave.core_reset_ack``
     - ``u_bridge.u_core_reset_ack_sync.stage1``
     - 1
   * - ``u_slave.req_addr``, ``req_write``, ``req_wdata``
     - ``u_bridge.access_addr``, ``access_write``, ``access_wdata``
     - 44
   * - ``u_bridge.ack``
     - ``u_slave.u_ack_sync.stage1``
     - 1
   * - ``u_bridge.core_reset_ind``
     - ``u_slave.u_core_reset_ind_sync.stage1``
     - 1
   * - ``u_bridge.fab_reset_ack``
     - ``u_slave.u_fab_reset_ack_sync.stage1``
     - 1
   * - ``u_regs.read_data``
     - ``u_slave.hrdata``
     - 32

The names are relative to ``gbs_ahb_block``. The constraints bound the four
groups of this table as follows, with ``u_ahb`` as the block's instance in
``gbs_top``.

.. code-block:: tcl

   set fab_to_core_sync [get_cells {u_ahb.u_bridge.u_*_sync.stage1*}]
   set core_to_fab_sync [get_cells {u_ahb.u_slave.u_*_sync.stage1*}]
   set request_fields [get_cells {u_ahb.u_slave.req_addr* u_ahb.u_slave.req_write* u_ahb.u_slave.req_wdata*}]
   set read_fields [get_cells {u_ahb.u_regs.read_data*}]
   set_max_delay $core_period -ignore_clock_latency -from [get_clocks fab_clk] -to $fab_to_core_sync
   set_false_path -hold -from [get_clocks fab_clk] -to $fab_to_core_sync
   set_max_delay $core_period -ignore_clock_latency -from $request_fields -to [get_clocks core_clk]
   set_false_path -hold -from $request_fields -to [get_clocks core_clk]
   set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_fab_sync
   set_false_path -hold -from [get_clocks core_clk] -to $core_to_fab_sync
   set_max_delay $core_period -ignore_clock_latency -from $read_fields -to [get_clocks fab_clk]
   set_false_path -hold -from $read_fields -to [get_clocks fab_clk]

Both mode constraints hold these lines, with ``$core_period`` at 869 ps, and the
hand-off constraints carry them.

A path between the clocks outside these four groups would be timed as a
synchronous one, so it would show up as a failing path rather than pass
unchecked. ``make crossing-report`` lists every path between the clocks of the
routed top by group, with none outside them.

``fab_rst_n`` reaches only the asynchronous sets and clears of the response
flops, the request flop and the fabric reset synchronizer. It carries the
AHB-Lite input delay of 670 ps, so its release is timed against ``fab_clk`` as
recovery and removal at those four flops, and its fall needs no timing. The
synchronizers' flops, the two reset synchronizers, and the three flops that
``fab_rst_n`` sets or clears are the only flops that are not scan flops, because
the library has no scan flop with an asynchronous set or clear. The wide
registers that load once an access, such as the request fields and the read
data, sit behind clock gates whose test enable is ``scan_en``.
