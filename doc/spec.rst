.. ============================================================================
.. spec.rst
.. Cheviot-FHT implementation specification
.. ============================================================================

=========================================
Cheviot-FHT Implementation Specification
=========================================

1. Design
=========

Cheviot-FHT generates and analyzes eCPRI and IEEE 1914.3 fronthaul traffic on
four 100GbE ports of a base-station test instrument. Each lane sends one
128-bit AXI4-Stream beat per cycle to the MAC cluster and receives one per
cycle from it, which is 136 Gb/s each way at 1.0625 GHz. The block runs on
one clock ``clk`` with a period of 941 ps and one synchronous reset ``rst_n``,
and is built in ASAP7 as three levels:

- ``fht_lane``, the lane partition, placed four times as ``u_lane0`` to
  ``u_lane3``;
- ``fht_stats``, the statistics partition, placed once as ``u_stats``;
- ``cheviot_fht``, the top level, which holds the time-of-day distribution,
  the memory BIST controller and the configuration packet decoder.

Ports, registers, frame formats and the outcome of every meeting of requests
are given in the Cheviot-FHT Interface Specification. This document gives the
structure, pipelines, floorplan, clocking, test and power plans, and the
derivation of the main sizes.

2. Lane Partition
=================

2.1 Units
---------

The lane contains the units in the following table. Transmit and receive are
independent pipelines that share only the transmit-time table and the
configuration registers.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``fht_sched``
     - Keeps each flow's nominal and effective launch time, SEQ_ID and profile
       index in flops, compares every flow's effective time with the time of
       day each cycle, and picks one matched flow by round robin.
   * - ``fht_profile``
     - Reads the 64x28 timing-error profile for the scheduler's launch-time
       updates.
   * - ``fht_player``
     - Reads the frame from the two 256x128 transmit pattern banks, stamps
       SEQ_ID and transmit time into beat 1, inserts configuration responses
       between frames, and drives the transmit port register and the
       four-beat skid buffer ``fht_tx_skid``.
   * - ``fht_txtime``
     - Writes each frame's transmit time with its SEQ_ID tag into the 256x64
       table and serves the receive side's lookups.
   * - ``fht_rx_parser``
     - Registers the receive port, classifies the EtherType, skips one VLAN
       tag, maps the flow identifier to a flow and diverts configuration
       frames.
   * - ``fht_seqchk``
     - Keeps each flow's expected SEQ_ID, 16-entry window and loss,
       duplicate and reorder counts in flops.
   * - ``fht_compare``
     - Aligns the received frame to the stored one with a two-stage byte
       rotator, reads the stored frame from the two receive pattern copies
       and counts mismatched 16-bit samples.
   * - ``fht_latency``
     - Looks up the transmit time, computes the latency, bins it and counts
       tag misses per flow.
   * - ``fht_lane_regs``
     - Configuration register target, per-flow static configuration, pattern
       and profile write path, and lane counters.

2.2 Transmit pipeline
---------------------

The transmit pipeline counts from the cycle in which the match register holds
the flow (T0). T1 arbitrates, T2 holds the chosen flow's descriptor, T3 holds
the pattern address in the memory wrapper's input register, T4 carries the
218 ps access into the read register, T5 inserts the stamp, and T6 is the
transmit port register. The first beat therefore reaches the port 6 cycles
after the match, against a limit of 7. The player prefetches the next
descriptor during the current frame, so back-to-back frames leave no gap.

The stamp and the table entry carry the time of the cycle in which beat 0 is
accepted by the MAC, so queueing behind other flows, a response frame or a
low ``tx_tready`` never reaches the measured latency. The stamped fields lie
in beat 1, which enters the port register at the edge that accepts beat 0, so
the stamp is taken from the time of day in that same cycle.

``tx_tready`` enables the transmit port register and the skid control in the
cycle it arrives. The path has 941 - 410 - 28 = 503 ps for a fan-out tree of
about 150 flops. The pipeline behind the port register stalls from a
registered copy of ``tx_tready``, and the up to four beats already in flight
go into the skid buffer.

Each flow's launch time is its nominal time plus the offset of its current
profile entry. The nominal time advances by the period alone, so a constant
offset never turns into a rate change.

2.3 Receive pipeline
--------------------

The receive pipeline counts from the port register (R0). R1 parses and
computes the rotate amount, R2 selects the flow and forms the expected
address, R3 presents it to the memory, R4 carries the access into the read
register while the rotator output waits in step, R5 compares the eight
samples under the field mask, and the next register holds the word's
mismatch count. The aligner emits every aligned word one beat after the beat
that starts it, and the last word of a frame in the cycle after its last beat,
which is the slot of the next frame's beat 0 and carries no word. Every word's
registered compare result therefore follows the beat that holds its first byte
by exactly 7 cycles, and its last contributing beat by at most 7 cycles,
against a limit of 8. The frame's result reaches the event outputs one cycle
later, 9 cycles after its last beat was at the pins.

A received frame has at least four beats, so a lane issues at most one latency
event and one error event every four cycles. Sequence state, events and
counters are committed only on a last beat without a bad FCS, so one bit
error costs one bad frame and nothing else.

The sequence checker keeps a 16-entry window of received SEQ_IDs per flow,
which tells a duplicate from a late frame. A late frame inside the window
counts as reordered and takes one back off the loss count. A frame older than
the window counts as reordered and leaves the loss count alone.

2.4 Memories and the known risk
-------------------------------

Every memory pin is one mux away from a register. The address, data and
control registers of each wrapper feed the BIST collar mux, and the read data
passes only the scan bypass mux before the read register, so the 218 ps access
never shares a cycle with logic. The MAC's byte-interleaved pin order crosses
the transmit and receive datapaths at the south edge, where the four pattern
macros also stand. The read registers sit in the pin channels beside the
macros, and the stamp, rotator and comparator sit in the south band under
their pins.

The single-port table serves the receive lookup first. A transmit write that
meets a lookup waits one cycle in a one-entry buffer. A frame returns at least
12 cycles after it departs, so no lookup meets its own pending write.

3. Statistics Partition
=======================

``fht_stats`` holds one ``fht_hist`` and one ``fht_flowcnt`` for each lane.
``fht_hist`` keeps 256 bins of 32 bits in a 128x64 register file, two bins a
word. ``fht_flowcnt`` keeps one 64-bit word per flow, frames in the upper half
and mismatched samples in the lower half. Both accept one event per cycle.

An event is registered, reads its word, is incremented in the read register's
cycle, and is written. An event in the increment stage must see every older
write that its read missed, so the increment forwards from the write register
and the last two written words by word address. The last of these is needed
because the register file returns the old word when a read and a write meet
on one address. Counters saturate.

A configuration read enters the same pipeline in the first cycle with no event
for that lane and passes the same forwarding, so it sees every event accepted
before it. After reset, and on a clear, each unit sweeps its words to zero in
128 cycles. Lanes cannot be enabled during a sweep, and a clear is accepted
only while every lane is idle.

4. Top Level
============

``fht_tod`` registers ``tod_time`` at the pins and delivers it to every lane
through the same number of register stages, a trunk up the channel between
lanes 1 and 2 and a branch along the band to each lane. Every lane therefore
sees the same time 3 cycles after the pins.

``fht_cfg_decoder`` captures the header of lane 0's diverted frames on the
fly and buffers up to eight 16-byte records. It executes them on the
configuration bus once the packet's last beat has arrived without a bad FCS,
and returns a response frame to lane 0's player. The host waits for each
response. The configuration bus is a 32-bit request and acknowledge bus with a
target select, registered at every partition boundary.

``fht_mbist_ctrl`` is a configuration target that runs March C- on all 32
macros (section 7). ``fht_reset`` registers ``rst_n`` and distributes it
through two pipeline stages to the partitions, which register it again.

Pattern and profile writes are accepted only while the lane is disabled and
drained, and a pattern write stores the same word in the transmit bank and the
receive copy.

5. Resets
=========

Every level has the one reset ``rst_n``. Its minimum length is 4 cycles of
``clk`` at the port of any level. The reset pipelines are 1 stage in each
partition and 4 stages from the top pin, and every control register has a
synchronous reset, so a single internal reset cycle clears every pipeline and
handshake. The 4-cycle minimum leaves margin for the top's pipeline, in which
every partition and top unit sees the reset in the same cycle.

A level's reset ends in the first cycle in which its registered reset is
released. In a partition that is the cycle after the first cycle with
``rst_n`` high at its port, and at the top it is 4 cycles after the first
cycle with ``rst_n`` high at the pin. A reset clears every valid bit, state,
counter and configuration register
(every lane and flow is then disabled). Memory contents are kept, except that
the statistics partition sweeps its register files to zero after reset. While
a level is in reset its receive beats are dropped and its configuration
requests are not answered. In the first cycle after reset ends, a receive
beat starts a frame and a configuration request is accepted.

6. Memories
===========

The 32 macros are the kit's fakeram and fakeregfile views listed below. The
kit ships no usable simulation model for ``fakeram7_64x28`` and the register
files, so the project keeps behavioural models for all five types.

.. list-table::
   :header-rows: 1
   :widths: 30 22 14 8 8 8 10

   * - Use
     - Macro
     - Size (um)
     - Lane
     - Stats
     - Total
     - Power (mW)
   * - Transmit pattern banks
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     -
     - 8
     - 3.0
   * - Receive pattern copies
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - 2
     -
     - 8
     - 3.0
   * - Transmit-time table
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
     -
     - 4
     - 1.8
   * - Timing-error profile
     - ``fakeram7_64x28``
     - 14.63 x 6.0
     - 1
     -
     - 4
     - 0.5
   * - Latency histogram
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     -
     - 4
     - 4
     - 2.0
   * - Flow counters
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     -
     - 4
     - 4
     - 1.2

Every macro sits behind a wrapper (``fht_sram_sp`` or ``fht_sram_rf``) that
holds its input registers, BIST collar mux, scan bypass mux, read register and
a local read-data comparator with a sticky fail flag. All pins lie on M4 on
one edge, so macros are placed only R0 or MY.

7. Test
=======

7.1 Memory BIST
---------------

The BIST controller at the top broadcasts one narrow command bus to every
partition, which enters each partition at its north edge. It runs March C- on
all 32 macros at once, with each read on a register file's read port and each
write on its write port. Addresses beyond a macro's depth are skipped for that
macro. One pass is 10 operations for each of 256 addresses, about 2,600
cycles, against a limit of 30,000. Each wrapper compares its own read register
and keeps a sticky fail flag, and only the 32 flags return to the controller,
which reports them by configuration read.

BIST starts only once every lane has been drained for 8 cycles in a row, so
that each lane's last statistics event has reached its register file (6
cycles from the lane's output), and while the statistics partition is not
sweeping; lane enables and memory writes are answered BUSY while it runs, so
no functional access meets a change of the collar select (review finding
DR-20). The band holds one collar select register for each partition and one
lock register for each lane, each placed beside its partition. The
controller also holds CE and WE low on both sides of every collar for two
cycles around each change of the select, and an assertion in each wrapper
checks it. That assertion is the written reason for the select's case analysis
in modes func and mbist. BIST leaves every macro at zero.

7.2 Scan
--------

Scan uses ASAP7's ``SDFHx1``, which has no asynchronous reset, so every flop
has a synchronous reset. Chains stay inside one level and hold at most 720
flops, which leaves room for ECO flops under the limit of 800. A level's
chain count is its flop count over 720, rounded up. The plan's first estimates were 15
chains per lane, 6 in the statistics partition and 5 at the top.
The first synthesis at ``FLOWS`` = 16 counted 11,770 flops in a lane, 3,902 in
the statistics partition and 2,118 at the top, so the chain counts are 17, 6
and 3, 77 chains in all. Scan ports are declared in each level's RTL with
their outputs tied low. The memory scan bypass feeds each read register from
the wrapper's own write-data register while ``dft_test_mode`` is high.

The chains are stitched by location after placement, ahead of the clock tree.
The flops are taken in stripes 4.32 um tall from north to south, alternately
west to east and east to west, and cut into chains of equal length, one on
each scan input that nothing reads yet. At the top that leaves the
partitions' chains, which the RTL passes through, and stitches the top's own
three. Every hop runs from ``QN`` to ``SI``, so a chain inverts once per
flop. A ``BUFx4`` at each scan output keeps the port apart from the chain's
last flop, which also drives logic. The equivalence check compares each level
with ``dft_scan_en`` and ``dft_test_mode`` held low and leaves the scan
outputs out.

8. Clocks and Modes
===================

The three modes use one netlist and differ by clock and case analysis, as
listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Mode
     - Clock
     - Case analysis
   * - func
     - ``core_clk``, 941 ps
     - ``dft_test_mode`` 0, ``dft_scan_en`` 0, collar select 0
   * - mbist
     - ``core_clk``, 941 ps
     - ``dft_test_mode`` 0, ``dft_scan_en`` 0, collar select 1
   * - shift
     - ``scan_clk``, 5 ns
     - ``rst_n`` 1

Mode shift leaves ``dft_scan_en`` free, so both the shift paths and the
capture paths (the memory scan bypass among them) are timed for setup and hold
at 5 ns. It also leaves ``dft_test_mode`` free, because the timer passes no
clock edge through a clock gate whose test enable is held at 1, which would
leave every gated register untimed. Both legs of every test mux are therefore
timed at the scan clock, which includes the test-mode leg that scan uses. Setup uncertainty is 28 ps and hold uncertainty 8 ps in every mode,
with 5% on-chip variation on cells and nets and 10% on the macros, whose
views are typical only. Port delays count from the mean clock arrival at the
registers.

In func and mbist the scan ports keep the 2.5 ns budgets of shift, which
exceed the period. The timer does not apply the ``SE`` condition of the scan
flops' ``SI`` checks under case analysis, so the SDC cuts the paths from
``dft_scan_in`` and to ``dft_scan_out`` in these two modes. No register
captures ``SI`` while ``dft_scan_en`` is low, which the equivalence check with
the scan enable held low shows, and the scan outputs are sampled only in
shift.

The clock tree is built from ``BUFx12f`` and ``BUFx16f`` with clusters of at
most 10 sinks within 20 um, and the clock wires are estimated on M5. The SRAM
clock pins leave the tree while it is built. Each macro then gets a
``BUFx12f`` of its own on the net that feeds the nearest register leaf
buffer, so that it is clocked at the depth of its registers and its 25 fF
clock pin stays off the register leaves. The SDC is read again once the tree
exists, so that the port budgets count from the mean clock arrival, and setup
and hold are repaired after that.

Every partition port is registered at the boundary with at most a buffer
between pin and flop, static test and tie inputs aside, except ``tx_tready``.
The first partition budgets give each side 35% of the period (329 ps) and the
top's wire 30% (282 ps). The lane's MAC ports take the top's budgets plus
30 ps for the short top-level stub, so 410 ps on inputs and 360 ps on outputs.
Clock gates use ``ICGx1_ASAP7_75t_R`` behind the wrapper ``fht_clock_gate``,
with the test enable on ``dft_test_mode``.

9. Floorplan
============

The die is about 3:1. All four lanes' streams and the time-of-day bus sit on
the south edge against the MAC cluster, in its pin order, which interleaves
each lane's transmit and receive bytes. The four lanes sit in a row along the
south edge in one orientation, with the statistics partition north of them.
Test pins are on the west edge. ``clk`` and ``rst_n`` stand on the north edge
in the 2 um gap east of the statistics partition, not at the centre of the
north edge as first planned: over the partition only M7 is free, and the
global router took the clock across the partition on M5 (GRT-0116, run
record R06), so the pins moved to where their nets run straight down to the
band. The regions below follow from the routed partitions (run record R06)
at the utilization targets.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Region
     - Size (um)
     - Lower left (um)
   * - Die
     - 684.13 x 229.33 (3.0:1)
     - 0, 0
   * - Lane n, R0
     - 160 x 159.03
     - 4.32 + 171.936n, 4.05
   * - Channels between lanes
     - 11.936 wide
     - between the lanes
   * - Band between lanes and statistics
     - 20.25 high
     - y 163.08 to 183.33
   * - Statistics
     - 196 x 41.04
     - 243.648, 183.33
   * - Top region, north-west
     - 235.3 x 41.04
     - 4.32, 183.33

The lane outline follows from its routed standard-cell area with taps in run
R06 (9,740 um2) and its six macros (6,408 um2). At the 53% target the cells
need 18,377 um2 of core beside the macros, so the core is 157.84 um wide
(1.08 um margins) and 581 rows (156.87 um) high, which gives 53.1% at R06's
cell area, and the die is 160 x 159.03 um (25,445 um2, outline limit
25,600 um2). The statistics partition's die is 196 x 41.04 um (8,044 um2,
limit 8,250 um2). Its first outline, 196 x 42 um, was set when R06 measured
51.4% against 52%; hold delay cells then took cell area out (R07: 2,809 um2
with taps, 49.88%). The height was cut by three rows, to the lowest that
keeps all eight pairs of its M6 supply pins, so the width, every signal pin
and every supply pin stay where they were, and R11 measured 51.31%. The top's
die width is four lanes, three channels and two 4 um margins, and its height
is a lane, the band and the 42 um north row, which the 34 um register files
set (156,891 um2, limit 158,500 um2). The statistics partition now leaves
4.96 um north of it instead of 4 um, within the 1 um that the top's
floorplan allows between the die and the partitions' need, so the top's die
is unchanged. The top of record (R15) is floorplanned with this outline;
R11's top took it into R10's routed database without a new floorplan
(``make top-partition-refresh``), since its wiring ends on the same pin
shapes.

The lane places its pattern macros in two facing pairs that stand on a 14 um
south band, the transmit pair in the west half and the receive pair in the
east half. Each pair faces a 12 um pin channel that holds its wrappers' read
registers and hold buffers. The table and profile macros stand in the centre
column. The MAC port registers, stamp, rotator and comparator sit in the south
band under their pins, and per-flow state fills the north band and the sides
of the macros. Configuration, BIST, time-of-day, event and scan ports are on
the lane's north edge. The statistics partition places its eight register
files in four facing pairs in lane order from west to east.

Utilization is standard-cell area (taps, buffers and clock cells included,
fill and decap excluded) over core area less macro area. The targets are 53%
in a lane and 52% in the statistics partition, each held to within 1 point,
and plain channels are at most 12 um wide. Rows stop 2 um short of each macro,
so the share of placeable row area that cells fill is higher than the
utilization (54.5% in the R06 lane at 49.7%). The band between lanes and statistics is a 20 um placement region
of the top for its pipeline registers and repeaters, because as a plain 12 um
channel it would have about 437 tracks for about 420 wires.

The partitions route on M2 to M6 and the top adds M7. M8 and M9 carry power.

10. Power
=========

Each partition has M1 and M2 rails and M5 and M6 straps, with M5 straps across
the macros' M4 supply pins, and brings VDD and VSS out as M6 pins. The top
adds M8 and M9 straps over the whole die, joined to the partitions' M6 pins
and to its own grid in the top regions. The static drop limit of 3% per rail
is shared as 1% in each partition and 2% at the top. The estimated macro
powers of section 6 are used for the drop analysis.

The macro grid's halo (1 um) is kept inside the 2 um row cut-out around each
macro. The core straps then reach the outermost rail beside a macro, which
would otherwise be fed only from straps two macro widths apart.

11. Sizes
=========

The following table compares the plan's estimates with the first synthesis
of each level in the flow at ``FLOWS`` = 16 (run records R01, R03 and R04).
``FLOWS`` is set to the lowest accepted value because even there the lane is
more than twice its estimate. Each flow keeps about 400 flops (launch times,
static configuration and receive state), where the plan assumed 180.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Item
     - Estimate
     - Synthesized
     - Flops
   * - Lane
     - 24,000 cells
     - 55,673 cells
     - 11,770
   * - Statistics
     - 20,000 cells
     - 15,618 cells
     - 3,902
   * - Top (own logic)
     - 9,000 cells
     - 9,059 cells
     - 2,110
   * - Block (four lanes)
     - 125,000 cells
     - 247,369 cells
     - 53,092
   * - Lane standard-cell area
     - about 4,000 um2
     - 7,466 um2
     -

12. Partition Port Budgets
==========================

Every partition port carries an input or output budget in the partition's
SDC, counted from the mean clock arrival at the partition's registers. The
first budgets keep 35% of the period (329 ps) inside the partition and give
the rest, 611.65 ps, to the top's register and wire, on every port between a
partition and a top register. The lane's MAC ports take the block's budgets
plus 30 ps for the top-level stub (410 ps in, 360 ps out), and the test ports
keep 2.5 ns in every mode. Every minimum delay is 0.

The delay that the top leaves a partition input is the launch register's
clock arrival, its clock-to-output and the top's wire, less the partition's
mean register arrival, which is its clock pin arrival plus its own mean
insertion delay. For an output it is the top's wire and the capture
register's setup, plus the partition's mean arrival, less the capture clock
arrival. For the MAC and scan ports the block's own budget, counted from the
top's reference register, takes the place of the top register. The figures
below were measured on the routed top of R15 (``make port-budgets``) with its
sign-off parasitics and the partitions' hand-off Liberty views, as late and
early arrivals without derate or clock uncertainty, with the partition's
clock pin at its late arrival in both cases. Each is read from the
worst timed path of each edge at the pin, in the mode that carries the
interface (func, mbist for the BIST bus and shift for the scan ports). The
partition means are those of the partitions' clock report (lane 363.1 ps
slow and 206.8 ps fast, statistics 231.9 ps and 127.5 ps). The lane means
therefore lie 46 ps to 66 ps after the top's reference register
(``u_cfg.record_q[2][39]``, 637.0 ps) at the slow corner, and the statistics
mean 6 ps before it.

Pins without a timed path at the top are left out: 463 of the lanes'
configuration and response inputs and 490 of their outputs, 64 time-of-day
inputs (bits 64 to 79 of each lane), 8 ``err_flow`` outputs, and the
statistics partition's 8 matching event inputs and 31 of its configuration
inputs. No path measured here reaches an SRAM macro, so none of the figures
is an estimate.

The flat slack is the worst that R15's flat timing reports for the
interface's class, of setup at the slow corner and hold at the fast corner.
Flat timing reports one worst path per class and check, and a class can span
several interfaces. Where the worst path crosses another interface's pins,
the figure bounds this interface's slack from below ("at least"). Where a
worse path of the class crosses another interface and a better one crosses
this one, the slack lies between the two.

The following table gives each interface's budget with the worst measured
delay at the slow corner, the earliest at either corner and the flat slack.

.. list-table::
   :header-rows: 1
   :widths: 11 30 6 9 11 11 14

   * - Partition
     - Interface
     - Dir
     - SDC (ps)
     - Worst, slow (ps)
     - Earliest (ps)
     - Flat slack (ps)
   * - Lane
     - MAC receive (``rx_*``)
     - in
     - 410
     - 490.1
     - -53.3
     - at least +4.7
   * - Lane
     - ``tx_tready``
     - in
     - 410
     - 413.9
     - -29.4
     - +4.7
   * - Lane
     - MAC transmit (``tx_*``)
     - out
     - 360
     - 471.7
     - +57.0
     - +64.7
   * - Lane
     - Time of day
     - in
     - 611.65
     - 310.0
     - -13.2
     - +8.5
   * - Lane
     - Reset
     - in
     - 611.65
     - 439.0
     - +30.7
     - +75.2
   * - Lane
     - Configuration and response beats
     - in
     - 611.65
     - 514.0
     - -15.6
     - +6.2
   * - Lane
     - Configuration, diverted frames, response requests
     - out
     - 611.65
     - 511.5
     - +9.3
     - +8.5
   * - Lane
     - Collar select and BIST bus
     - in
     - 611.65
     - 498.4
     - -4.1
     - +17.1 to +39.7
   * - Lane
     - BIST fail flags
     - out
     - 611.65
     - 319.1
     - +22.4
     - +17.1
   * - Lane
     - Events to statistics
     - out
     - 611.65
     - 331.6
     - +25.3
     - +26.4
   * - Lane
     - Scan (mode shift)
     - in
     - 2,500
     - 3,042.0
     - -28.4
     - +19.1
   * - Lane
     - Scan (mode shift)
     - out
     - 2,500
     - 3,151.7
     - +82.1
     - at least +19.1
   * - Statistics
     - Events from the lanes
     - in
     - 611.65
     - 420.4
     - +36.0
     - +62.8
   * - Statistics
     - Reset
     - in
     - 611.65
     - 187.7
     - +65.9
     - at least +75.2
   * - Statistics
     - Configuration
     - in
     - 611.65
     - 430.4
     - +52.0
     - at least +8.5
   * - Statistics
     - Configuration
     - out
     - 611.65
     - 160.4
     - +27.5
     - at least +8.5
   * - Statistics
     - Collar select and BIST bus
     - in
     - 611.65
     - 446.7
     - +39.2
     - at least +17.1
   * - Statistics
     - BIST fail flags
     - out
     - 611.65
     - 134.2
     - +25.5
     - at least +17.1
   * - Statistics
     - Scan (mode shift)
     - in
     - 2,500
     - 3,005.9
     - +166.2
     - at least +19.1
   * - Statistics
     - Scan (mode shift)
     - out
     - 2,500
     - 2,849.5
     - +166.3
     - at least +19.1

The budgets and the measurement disagree as follows:

- The lane's MAC receive inputs see up to 490.1 ps (``u_lane0/rx_tkeep[0]``)
  against 410 ps. The top's stub on those pins is an input buffer and hold
  delay cells, not 30 ps, and the lane means lie 46 ps to 66 ps after the
  top's reference register. Flat timing meets their setup with at least
  +4.7 ps.
- ``tx_tready`` sees up to 413.9 ps (``u_lane0/tx_tready``) against 410 ps.
  The lane's ECO repairs its ``tx_tready`` paths against 40 ps more than
  the budget, which the lane's constraints keep at 410 ps, and the top sizes
  weak drivers of partition pins; flat timing reads +4.7 ps of setup
  (``tx0_tready``).
- The lane's MAC transmit outputs need up to 471.7 ps (``u_lane3/tx_tvalid``)
  against 360 ps: the top's output buffer, and the lane means after the
  top's reference register.
- The scan budgets leave nothing for the top's test nets. The lane's scan
  inputs see up to 3,042.0 ps (``u_lane3/dft_test_mode``) and its outputs
  3,151.7 ps against 2,500 ps, and the statistics partition's 3,005.9 ps and
  2,849.5 ps. Flat timing meets these ports in shift with at least 922 ps of
  setup slack.
- Data reaches the lane before its mean clock arrival, against a minimum of
  0, on the MAC receive inputs (-53.3 ps at SS), ``tx_tready`` (-29.4 ps at
  SS), the scan inputs (-28.4 ps at FF, ``dft_test_mode``), the response
  beats (-15.6 ps at FF, ``u_lane0/rsp_data[9]``), the time of day
  (-13.2 ps at FF) and the collar select (-4.1 ps at FF). The MAC minimum
  counts from the top's reference register, and the lane means lie up to
  66 ps after it. The lane's own hold figures therefore do not hold in the
  block. Flat timing meets hold on these classes, with 6.2 ps on the band to
  lane class and 8.5 ps on the time of day at FF.
- The lane's configuration inputs stay within their budget (514.0 ps at
  ``u_lane3/cfg_addr[13]``).
- The time of day (310.0 ps) and the statistics partition's configuration
  and BIST outputs (at most 160.4 ps) use at most 51% of their 611.65 ps,
  so those budgets are conservative.
