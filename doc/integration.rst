.. ============================================================================
.. integration.rst
.. Block integration notes and hand-off views
.. ============================================================================

=================================
Cheviot-FHT Integration Notes
=================================

1. Design
=========

``cheviot_fht`` is a hard block for the chip's own top level. It holds four
lane partitions (``u_lane0`` to ``u_lane3``, each an ``fht_lane``) in a row
along the south edge, the statistics partition ``u_stats`` north of them, and
the top level's own logic in the band between them and in the north-west
region. It runs on one clock ``clk`` (941 ps) and one synchronous reset
``rst_n``, in ASAP7, and contains 32 SRAM macros of the kit's fakeram and
fakeregfile types. Port functions are given in the Cheviot-FHT Interface
Specification, section 2, and the structure in the Cheviot-FHT Implementation
Specification.

The coordinates in this document were measured on the routed databases of
run R08, in um from the block's lower-left corner, and R15's layout has the
same outline, partition places and pins. The following table gives
the outline of the block and the place of each partition. Every partition is
placed R0, and each core is the row area inside its die.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Region (R08)
     - Size (um)
     - Lower left (um)
   * - Block die
     - 684.13 x 229.33
     - 0, 0
   * - Block core
     - 681.966 x 227.07
     - 1.08, 1.08
   * - ``u_lane0`` to ``u_lane3``
     - 160 x 159.03
     - 4.32, 176.256, 348.192 and 520.128 (x), 4.05 (y)
   * - Lane core, within the lane
     - 157.788 x 156.87
     - 1.08, 1.08
   * - ``u_stats``
     - 196 x 41.04
     - 243.648, 183.33
   * - Statistics core, within the partition
     - 193.806 x 38.88
     - 1.08, 1.08

The lanes repeat every 171.936 um, so the channels between them are
11.936 um wide, and the band between the lanes and the statistics partition
runs from y 163.08 to 183.33.

2. Hand-off Views
=================

``make handoff`` writes the views below into one folder (``build/handoff``
unless ``FHT_HANDOFF`` names another) from the final databases of the three
levels and the parasitics that sign-off extracted from them. It stops without
writing a view when an input is missing, when the sign-off parasitics or a GDS
are older than their database, when the top is older than a partition that it
holds, or when a partition in the top's GDS differs from that partition's own
GDS. A manifest gives every file with its size, SHA-256 sum and source.

.. list-table::
   :header-rows: 1
   :widths: 26 36 38

   * - View
     - ``fht_lane``, ``fht_stats``
     - ``cheviot_fht``
   * - GDS
     - final GDS of the partition
     - final GDS, which merges both partitions' GDS
   * - Netlist
     - final netlist
     - final netlist, with both partitions' netlists beside it
   * - SPEF (slow, typical, fast)
     - sign-off extraction
     - sign-off extraction of the top, and one per partition instance
       (read with ``read_spef -path``)
   * - SDC (func, mbist, shift)
     - mode constraints with the partition port budgets
     - mode constraints with the block port budgets
   * - LEF
     - abstract
     - abstract of the whole block
   * - Liberty (slow, typical, fast)
     - timing model, one corner per OpenROAD session
     - timing model of the whole block on the partitions' models, one corner
       per session

The kit's extraction rules hold a single RC corner, so the three SPEF files of
a level are the same extraction under three names. Each SDC is the mode's
committed constraint file as OpenSTA writes it back on the routed database, so
every port budget is resolved to the reference pin of section 4. The Liberty views are written in
mode func without port drivers, with the clock source latency at zero.

3. Pins
=======

3.1 Sides and layers
--------------------

Every signal pin is 0.032 um wide and 0.3 um deep, on the die edge (R08).
The following table gives each interface's side, layer and order, with pin
centres measured on R08's database. Pins run west to east on the south and
north edges and south to north on the west edge.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Interface
     - Side
     - Layer
     - Order and position (R08)
   * - MAC streams, lane ``N``
     - south
     - M7
     - byte-interleaved order of section 3.2, each pin at the x of the lane
       pin that it feeds (within 0.03 um), at a pitch of 0.512 or 0.576 um.
       Lane 0 spans x 6.416 to 162.128, lane 1 x 178.384 to 334.096, lane 2
       x 350.288 to 506.000 and lane 3 x 522.256 to 677.968.
   * - ``tod_time[79:0]``
     - south
     - M7
     - bit 0 first, every other track (0.128 um) across the foot of the
       channel between lanes 1 and 2, x 337.104 to 347.216
   * - ``clk``, ``rst_n``
     - north
     - M7
     - ``clk`` at x 441.168, ``rst_n`` at x 442.128, in the gap east of the
       statistics partition (east edge x 439.648)
   * - Test
     - west
     - M6
     - ``dft_scan_en``, ``dft_test_mode``, then ``dft_scan_in[k]`` and
       ``dft_scan_out[k]`` side by side for k = 0 to 76, 0.384 or 0.448 um
       apart, y 163.088 to 225.296
   * - ``VDD``, ``VSS``
     - top
     - M9
     - straps across the core (section 6)

3.2 MAC pin order
-----------------

The MAC cluster's pin order interleaves each lane's transmit and receive
bytes. Each lane's 294 pins form 16 byte groups followed by the control pins,
and the four lanes use the same order, because every lane is placed R0. The
following table gives the order within one lane, from west to east.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Position
     - Pins
   * - 18b to 18b+7
     - ``txN_tdata[8b+7:8b]``, bit 8b first, for byte b = 0 to 15
   * - 18b+8
     - ``txN_tkeep[b]``
   * - 18b+9 to 18b+16
     - ``rxN_tdata[8b+7:8b]``, bit 8b first
   * - 18b+17
     - ``rxN_tkeep[b]``
   * - 288 to 293
     - ``txN_tlast``, ``txN_tvalid``, ``txN_tready``, ``rxN_tlast``,
       ``rxN_tvalid``, ``rxN_tuser``

3.3 Port budgets
----------------

The block's SDC sets the port budgets below. Every input is driven by a
``BUFx4_ASAP7_75t_R`` and every port has a 5 fF load. Budgets count from the
reference pin of section 4, and every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Input (ps)
     - Output (ps)
     - Modes
   * - ``rxN_*``, ``txN_tready``
     - 380
     -
     - func, mbist
   * - ``txN_tdata``, ``txN_tkeep``, ``txN_tlast``, ``txN_tvalid``
     -
     - 330
     - func, mbist
   * - ``tod_time``
     - 470
     -
     - func, mbist
   * - ``rst_n``
     - 380
     -
     - func, mbist
   * - ``dft_*``, and every port in shift
     - 2,500
     - 2,500
     - all

4. Clock
========

``clk`` carries ``core_clk`` (941 ps) in modes func and mbist and
``scan_clk`` (5 ns) in mode shift. The block has no other clock and no
asynchronous input. The top's tree feeds its own registers from nine tap
buffers and each partition clock pin from a branch of its own, and each
partition has its own tree behind its pin.

The following table gives the insertion delay from ``clk`` in mode func, as
late arrivals without derate, with ``clk`` driven as the SDC sets it, on
R15's top and R13's lane with their sign-off parasitics. The top registers
and the clock pins are ``make handoff``'s clock files of R15, and the
port-register spreads and the lane registers the clock report of the same
databases (``make clock-report``), which reads the slow and fast corners
only. The MAC port registers sit in the lanes, so their delay is the lane
pin's plus the lane's own insertion delay to them, which the lane's clock
report bounds at its mean ± 25.1 ps for inputs and ± 26.6 ps for outputs
(slow), and ± 18.7 ps and ± 21.1 ps (fast). The ranges below take the
earliest and latest lane pin.

.. list-table::
   :header-rows: 1
   :widths: 37 21 21 21

   * - Sinks
     - Slow (ps)
     - Typical (ps)
     - Fast (ps)
   * - Top registers (2,122), min, mean, max
     - 581.6, 637.7, 674.3
     - 415.2, 461.1, 492.6
     - 317.8, 357.3, 386.4
   * - Top port registers (``tod_time``, ``rst_n``)
     - 637.7 ± 5.2
     - not measured
     - 357.3 ± 16.3
   * - Lane clock pins, ``u_lane0`` to ``u_lane3``
     - 326.6, 320.2, 330.2, 339.8
     - 244.3, 228.4, 229.8, 242.8
     - 195.3, 175.6, 172.2, 186.6
   * - Statistics clock pin
     - 398.8
     - 280.0
     - 211.2
   * - Lane registers from the lane pin, min, mean, max
     - 308.2, 363.1, 400.0
     - not measured
     - 172.1, 206.8, 238.5
   * - MAC receive port registers, within
     - 658.2 to 728.0
     - not measured
     - 360.3 to 420.8
   * - MAC transmit port registers, within
     - 656.7 to 729.5
     - not measured
     - 357.9 to 423.2

The lane clock pins are not equal by design. The top's ECO sets each pin
where the lane's boundary paths have the most setup margin that hold
allows, so lane 3 stands three delay buffers later than its branch gave it
and lanes 0 to 2 one each (the top's first ECO round in R14). The block's port budgets count from one reference pin, the clock
pin of the top register nearest the mean arrival at the top's own
registers, midway between early and late arrival with derate. On R15's
top that mean lies at 622.0 ps (slow) and 349.4 ps (fast), at
``band_rsp_data[112]`` and ``u_cfg.header_mac_q[28]``; the typical figure
was not read. The top's flow and sign-off, the hand-off SDC and
flat timing all count from that pin. The chip's clock tree should therefore deliver ``clk`` so
that the block's mean register arrival lines up with the chip's registers
on the MAC and time-of-day interfaces. Note that the lanes' MAC port
registers sit up to 92 ps later than the top registers' mean of the clock
report at the slow corner. The ``min_clock_tree_path`` and
``max_clock_tree_path`` of the block's Liberty view of R15 (273 to 330 ps
at the slow corner) match the arrivals at the partition clock pins with an ideal
edge at ``clk``, not those at the top's registers or inside the partitions,
so a chip tree must not be balanced on them.

5. Reset
========

``rst_n`` is a synchronous, active-low reset of the whole block. It must be
low for at least 4 cycles of ``clk``. The top registers it at the pin and
passes it through two more stages to the partitions and its own units, which
register it once more, so a reset edge at the pin takes effect everywhere 4
cycles later (Cheviot-FHT Implementation Specification, section 5). While the
block is in reset, receive beats are dropped and no configuration request is
answered. In mode shift the constraints hold ``rst_n`` high.

6. Power
========

6.1 Supply pins
---------------

``VDD`` and ``VSS`` are M9 straps that run the height of the core, y 1.071
to 228.159 um in R08, which is 1.071 um inside the south edge and 1.171 um
inside the north edge. Each strap is a pin of the block, and the sign-off
drop analysis holds every strap at the supply over its whole length. The
following table gives the M9 and M8 straps of R08, each by its west or south
edge. The top regions are the channels, the band and the north row beside
the statistics partition.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 14 50

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Position (um)
   * - ``VDD``
     - M9
     - 126
     - 1.6
     - x = 4.691 + 5.4k, k = 0 to 125
   * - ``VSS``
     - M9
     - 125
     - 1.6
     - x = 7.371 + 5.4k, k = 0 to 124
   * - ``VSS``
     - M8
     - 21
     - 1.6
     - y = 2.28 + 10.8k, k = 0 to 20, in the top regions (k = 0 to 15 as
       short pieces in the channels)
   * - ``VDD``
     - M8
     - 21
     - 1.6
     - y = 5.48 + 10.8k, k = 0 to 20, in the top regions (k = 0 to 14 as
       short pieces in the channels)
   * - ``VSS``
     - M8
     - 30 per lane
     - 0.96
     - y = 4.625 + 5.4k, k = 0 to 29, over each lane
   * - ``VDD``
     - M8
     - 29 per lane
     - 0.96
     - y = 6.085 + 5.4k, k = 0 to 28, over each lane
   * - ``VSS``
     - M8
     - 8
     - 0.96
     - y = 183.905 + 5.4k, k = 0 to 7, over the statistics partition
   * - ``VDD``
     - M8
     - 8
     - 0.96
     - y = 185.365 + 5.4k, k = 0 to 7, over the statistics partition

Below M8, M7 straps 0.544 um wide join the top's M6 straps on a 21.6 um
pitch, and the partitions' M6 supply pins in a VDD and VSS pair every 5.4 um
(Cheviot-FHT Implementation Specification, section 10). The M9 straps end
about 1.1 um inside the north and south edges, so the chip's grid must join
every strap from the pad layer above the block. No other chip metal may enter
the outline, which the block's LEF abstract obstructs on every layer.

6.2 Static drop
---------------

The specification's static drop limit of 3% per rail is shared as 1% in each
partition and 2% at the top level, counted from the M9 pins, so no part of it
is left to the chip. The chip's own drop up to the M9 pins comes on top of it
and must be held within the chip's budget. The following table gives the
sign-off figures at 0.7 V, at the workload's power with the estimated macro
powers, so they are estimates. The top's figures are R15's, the lane's and
the statistics partition's those of their sign-off in R14 on the databases
that R13 built.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 18 18

   * - Level
     - Limit
     - VDD
     - VSS
     - Power (mW)
   * - Top level (with partitions)
     - 2%
     - 1.04%
     - 1.04%
     - 314.8
   * - Lane
     - 1%
     - 0.95%
     - 0.94%
     - 58.7
   * - Statistics
     - 1%
     - 0.92%
     - 0.95%
     - 71.9

The top's analysis feeds every M9 strap over its whole length and puts each
partition's current on its supply pins, and its worst drop lies at the
statistics partition.

7. Test
=======

7.1 Scan
--------

Scan shift runs at 5 ns with ``dft_scan_en`` high. ``dft_test_mode`` turns on
the memory scan bypass and the clock gates' test enable, and the scan outputs
are zero while it is low. Every chain stays inside one level. The following
table gives the 77 chains of the R08 netlists (53,273 flops), all of which
passed the scan shift simulation (Test results).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Chains
     - Flops per chain
     - Flops per instance
     - Instances
   * - Lane ``n``
     - 17n to 17n+16
     - 9 of 695, 8 of 694
     - 11,807
     - 4
   * - Statistics
     - 68 to 73
     - 5 of 654, 1 of 653
     - 3,923
     - 1
   * - Top level
     - 74 to 76
     - 1 of 708, 2 of 707
     - 2,122
     - 1

Each hop runs from ``QN`` to ``SI``, so a chain with an odd flop count comes
out inverted. The limit is 800 flops per chain.

7.2 Memory BIST
---------------

BIST runs March C- on all 32 macros at once, at the full clock in mode mbist.
The host starts it by a configuration packet on lane 0 that writes 1 to
MBIST_CTRL (target 5, address 0x0), polls MBIST_STATUS (address 0x1) until its
running bit clears, and reads MBIST_FAIL (address 0x2), which holds one
sticky flag per macro. The registers and the bit map are given in the
Cheviot-FHT Interface Specification, sections 5.4 and 6. A run takes 2,580
cycles and leaves every macro at zero. A start is refused (BUSY) unless every
lane has been idle for 8 cycles in a row and the statistics partition is not
sweeping. In simulation
every macro passes, and an injected fault is caught in the three macro types
that were tried (Test results).

8. Layers and Keep-outs
=======================

The partitions route signals on M2 to M6 and the top level on M2 to M7. M7
also carries supply straps, and M8 and M9 carry only the supply. The block's
LEF abstract obstructs every layer from M1 to M9 over the whole outline, so the
chip places nothing and routes nothing over the block. The chip reaches each
signal pin from outside the outline on the pin's own layer (M7 on the south
and north edges, M6 on the west edge).

9. Estimates
============

The SRAM macros have typical-only timing models and no layout. The following
views rest on them and are therefore estimates:

- Every Liberty view, of the partitions and of the block, at every corner.
  Each corner uses the typical macro timing, derated by 10% in the SDC.
- Every timing figure that involves a macro pin, such as the functional SRAM
  setup slack of +391.2 ps into a macro and +483.3 ps out of one in each lane
  (R15, flat timing).
- The power and drop figures, which use the specification's estimated macro
  powers.

The GDS holds an empty cell for each of the 32 macros, which the chip's own
GDS must fill with the real memories. The netlists, SPEF and LEF do not rest
on the macro models.

10. Open Items
==============

The block is not signed off: ``make signoff`` of a clean checkout has not
run to its end on the current RTL, and the block counts as signed off only
when one such run gives SIGNOFF PASS at every level and the project's own
sign-off scripts pass. On the current RTL each level's sign-off command
gives SIGNOFF PASS on the databases of one build folder: the lane against
its figures of record from R13, the statistics partition against R11's (both
compared again in R14), and the top in R15, whose tap delay, last ECO round,
final stage and sign-off ran by hand, not in ``make signoff``.
``make handoff`` wrote the hand-off views from R15's databases. The clock
table of section 4 and the drop table of section 6.2 give R15's top and the
partitions that R13 built. The coordinates of sections 1 and 3 are R08's,
and R15's abstract gives every signal pin at the same place. A figure that
names no run is R10's lane's or R11's statistics partition's or top's, on
the lane RTL before the scheduler mend of R12, and was not measured again
on R15's databases.
The following items are open.

- Counted from the reference pin of section 4, flat timing on R15's
  layout meets the MAC receive and ``txN_tready`` hold at FF with +14.1 ps,
  and the block's own views read +26.0 ps. R11's hand-off views carry
  about -7.7 ps there (an estimate from R11's flat timing), so the chip must
  not take the MAC input hold of those views as met.
- The partitions' Liberty views give scalar setup and hold constraints at an
  ideal input edge, without the partitions' on-chip variation, and no
  ``max_transition`` on their inputs, so a slow edge at a partition pin is
  neither timed nor flagged at the top. They read setup 11.5 ps to 85.1 ps
  better than flat timing on R15's layout (``runs/boundary_timing.rst``). The block's own
  Liberty views (section 2) are written from the top with the partitions'
  views, so their arcs to and from ports whose paths end inside a
  partition, such as the MAC ports, carry the same optimism: close the
  chip's paths to those ports with margin. The top's constraints limit the
  transition on every net to 320 ps, and its ECO sizes weak drivers of
  partition pins where their edge is slow.
- Several partition port budgets disagree with the top's measured wires and
  clock offsets (Cheviot-FHT Implementation Specification, section 12).
