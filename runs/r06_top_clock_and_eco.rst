.. ============================================================================
.. r06_top_clock_and_eco.rst
.. Run record: top clock branches, lane timing ECO, merged GDS
.. ============================================================================

R06 Top Clock Branches and Lane ECO
===================================

This pass rebuilt the top's clock tree from taps and branches, closed the
lane's timing with an ECO on its routed database, and cleared the merged GDS
and the top's gate-level runs. The RTL is that of commit 5d11c83. Every figure
that involves the SRAM macros rests on their abstract, typical-only timing
views, so it is an estimate.

Top clock tree
--------------

In R05 the tree builder drove two lane clock pins from one buffer and clocked
the top's registers from 621 to 1,062 ps at SS. A register-only tree from the
stock builder, tried first in this pass, came out nine buffers deep, and the
long-wire repeaters that it added in some branches (``BUFx24``, 79 and 101 ps)
spread the registers again:

::

   42.0  589.3 ^ clkbuf_4_6_0_clk/Y (BUFx16f_ASAP7_75t_R)
   78.9  668.2 ^ wire5483/Y (BUFx24_ASAP7_75t_L)
  100.9  769.1 ^ wire5482/Y (BUFx24_ASAP7_75t_L)
   65.8  834.9 ^ clkbuf_leaf_122_clk/Y (BUFx16f_ASAP7_75t_R)

The tree is now built in three steps. Before the tree stage
(``clock_taps.tcl``) the partition clock pins leave the clock net, and the
top's 2,110 registers are grouped by location around nine starting centres (six
along the band, two in the north-west region, one in the time-of-day pocket)
and hung on a ``BUFx16f`` tap per group. The tree builder then makes a local
tree under each tap only (``-clk_nets``). After it (``clock_branches.tcl``),
one trunk buffer below the clock port feeds a branch per tap and per partition
pin: a head buffer beside the trunk, repeaters at most 120 um apart along the
middle of the band, and for a partition a last buffer 1.5 um from its pin.
Delay buffers (``BUFx4f``, about 22 ps at SS) at the head of each branch bring
every tap's mean register arrival and every partition pin plus its view's
insertion delay (``max_clock_tree_path``: 361.8 ps lane, 245.2 ps statistics)
to one target at the slow corner. The lanes stand 60 ps later than the
balance, because the MAC's ``tx_tready`` input reached them through its port
buffer with 51 ps too little setup at the balance, while their receive inputs
kept hold for the repair to close.

The following table gives the branches of the run of record at the tree
stage (slow corner, placement parasitics, without derate).

.. list-table::
   :header-rows: 1
   :widths: 30 22 22 26

   * - Branch
     - Before delay buffers (ps)
     - After (ps)
     - Delay buffers
   * - ``u_lane0`` (with insertion)
     - 699.2
     - 699.2
     - 0
   * - ``u_lane1``
     - 596.7
     - 708.5
     - 5
   * - ``u_lane2``
     - 534.3
     - 709.9
     - 8
   * - ``u_lane3``
     - 633.6
     - 700.3
     - 3
   * - ``u_stats`` (with insertion)
     - 428.3
     - 645.2
     - 10
   * - Register taps (nine)
     - 284.6 to 483.8
     - 628.8 to 648.5 (target 639.2)
     - 8 to 16 each

The first routed run of this tree crossed the statistics partition with the
clock port's net on M5, where the partition leaves no track, and global
routing failed (GRT-0116, 73 gcells with an overflow of 1 on M5, all on
``clk``). M7 is free there, but the router did not take it. The clock and
reset pins now stand in the 4 um gap east of the statistics partition, not
at the centre of the north edge as the plan draws them, and the trunk buffer
sits straight below them. Global routing then ended with no overflow.

Against R05 the tree stage inserted 659 hold buffers instead of 9,510 at the
flow's 10 ps hold margin, with a worst setup of -0.3 ps and hold of +10.0 ps
(placement parasitics), and 2,309 in the run of record at 25 ps. After
global routing every interface the project measures had positive slack (MAC
receive inputs +123 ps setup at SS and +6.7 ps hold at FF, lane outputs to MAC
+169 ps, top registers to lanes +30.9 ps, statistics to top registers
+531.8 ps), and the only setup misses left were scan-enable and scan-out paths,
which the flow's SDC times at the core clock and sign-off times in mode shift
at 200 MHz.

The first sign-off of this tree (routed on the lane views of the first ECO,
stopped before DRC) passed clocks in full: port-register skew and clock-pin
slew are within their limits at every corner. It missed setup by 90.6 ps on
``tod_time[45]`` to ``u_tod.tod_pin_q[45]``, where global placement had left
the 80 time-of-day port buffers in the band, 170 um from their pins, before
the pin register was moved to the channel foot (slew 0.534 ns at
``input1179/A``). It missed hold by 14.7 ps at FF between the time-of-day
trunk and branch registers and by 18.3 ps in mode shift from ``dft_scan_en``,
and slew on 28 pins up to 0.354 ns besides the port buffers. The repair after
global routing had left hold at +10 ps; the taps' delay buffers scale more
between corners than the wires of the longer branches, so extraction at FF
read the taps apart. The port buffers are now placed below the pin register,
and the top repairs with 25 ps of hold margin and 25% of slew margin.

Top power grid
--------------

The drop of 30.8% on VDD in R05 came from the 3 um strip south of the lanes.
The top's VDD M6 strap at y = 1.833 to 2.121 um crossed the lanes' 2 um halo by
0.071 um, so pdngen removed it under every lane, and the strip's rails were fed
only from the channels, about 80 um away. With a south halo of 1 um the strap
runs unbroken below the lanes. A trial on the R05 database with the same
powers and sources read the strip at 2.4 mV instead of 215.7 mV.

The drop at ``u_stats`` (VSS 38.7 mV, 5.53%; VDD 17.1 mV, 2.44%) did not move.
The analysis puts a hardened partition's whole power on one node, tied to the
centre of each of its supply pin shapes. The abstract gives one shape per
M6 strap across the partition, so all of the statistics partition's current
enters its eight straps at x = 349.839 um, and 12.4 mA flows along each strap
to the nearest M7 strap. A trial with each partition's M6 pin shapes cut into
2.16 um pieces read 0.76% on VDD and 0.80% on VSS over the whole top, which is
closer to how a partition draws its current, but the abstract was not changed
in the flow. The item is listed as a fault of the command.

Merged GDS
----------

The stream-out names a via array by its cuts alone (``VIA_VIA56_2_2_66_58``),
and each level drew it with its own M6 enclosure. The merge joins cells of one
name, so the merged cell held the enclosures of all three levels and the
lane's, the largest, printed everywhere. The statistics cell of the merged GDS
differed from its own GDS by 0.017 um2 of M6 (12 vias), which stopped LVS, and
the top's own via at (530.7, 1.83 um) grew 18 nm past its strap, which made the
two M6.AUX.3 bends. The final stage of each partition now prefixes its
``VIA_`` and DEF fill cells with the partition's name. A merge with the renamed
views matched each partition's own GDS on every mask layer, the deck's
M6.AUX.3 over the whole die went from 26 markers to none, and the top's LVS
passed in the first sign-off of the new tree.

Top gate-level runs
-------------------

Every gate-level run of the top failed at time 0 at the collar select guard.
The SRAM wrappers see the reset four cycles late through flops without a
reset, so in a two-state run from ones or random values the guard judged
power-up state, and Verilator starts ``$past`` at 0. The RTL bench starts from
zeros, which hid it. The top's testbench now turns assertions on once the
first reset has reached the wrappers. Behind that, ``workload.ones`` and
``clear.ones`` failed because the bench read a long frame's bad-FCS flag from a
loopback queue that the receive side had already emptied, and the flag is now
kept per lane. All 72 gate-level runs passed (synthesis and final netlists),
the bench passed at every level, and the guard still fired on an access forced
next to a select change in a scratch copy.

Lane ECO
--------

``eco.tcl`` now repairs timing on the routed lane, timed with copies of the
sign-off SPEF of the database it starts from. The margins are 10 ps of setup
and 12 ps of hold. At FF there were 196, 613 and 1,798 endpoints under 10, 12
and 15 ps, and a trial repair cost about 190, 572 and 1,694 cells for those
margins, so 12 ps was taken. The repair resized 10 cells and inserted 579 hold
buffers, the scan-input buffers were added, and 1,210 nets were routed again.
The first detailed route stopped with DRT-1231 on
``u_regs.g_flow[5].len_q[6]$_DFF_P_/SE``, the retry cleared that net's wires,
and the second route reached 0 violations in 56 minutes (26.4 GB). The hold
repair used the platform's ``HB*xp67`` delay cells, which the flow's own
don't-use list bars in the other stages.

The lane's sign-off on that database passed setup and hold, and failed slew on
two pins at SS: ``hold19154`` (``HB4xp67``) had been placed at the
``dft_scan_in[9]`` port and drove 74 um of new wire to the scan-input buffer
(0.341 ns against 0.32 ns), because the repair timed its new nets without
wires. The new stage ``slew_swap.tcl`` extracts the routed database, gives each
driver of a pin over the limit its LVT flavour, which keeps the footprint and
the wires, and writes the database again. The first version extracted in the
same session as the swap, and the database written after extraction broke
thousands of spacing rules (581 Corner_Spacing markers on M2, 4,433 on M3,
14,395 Min_Area on M2) and lost six M2 wires in the GDS. With the extraction
in a session of its own, the same swap passed LVS.

The following table gives the lane's sign-off figures before and after the
ECO. The last column is the run of record.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R05
     - ECO
     - ECO and slew swap
   * - Verdict
     - FAIL (slack, electrical)
     - FAIL (slew, stale rows)
     - PASS, 28 checks
   * - Setup at SS (ps)
     - -19.3
     - +8.6
     - +8.6
   * - Hold at FF (ps)
     - -0.14
     - +7.3
     - +7.3
   * - Worst slew at SS (ns, limit 0.32)
     - pass
     - 0.341
     - 0.305
   * - Static drop VDD / VSS (limit 1%)
     - 0.953% / 0.943%
     - 0.95% / 0.997%
     - 0.953% / 0.997%

Statistics partition
--------------------

The renamed GDS changed the file that the top's levels check compares, so the
statistics partition was signed off again on it: SIGNOFF PASS, 29 checks,
setup +18.8 ps, hold +1.9 ps, 71.96 mW.

Top level
---------

The top of record was placed and routed with the tree above, the moved
clock and reset pins, the placed time-of-day port buffers and the 25 ps hold
and 25% slew margins, on the views of the lane after its ECO. Global routing
ended with no overflow and the repair after it inserted 152 hold buffers;
detailed routing reached 0 violations in 21 minutes (12.6 GB).

Its first full sign-off (before the top's ECO) gave FAIL with 26 checks
passed, among them clocks (port-register skew 22.2 ps at SS against 47 ps,
clock-pin slew 22.1 ps at TT against 60 ps), levels (both partitions PASS),
drc, lvs and the gate-level runs (18 of 18). It missed setup by 28.9 ps on 21
endpoints in ``u_cfg``, hold by 5.2 ps at FF on 14, slew on 8 band pins up to
0.385 ns, and the drop at the statistics partition (VSS 5.53%, VDD 2.44%).

The top's ECO (``make top-eco``) ran repair_design with the flow's don't-use
list, then setup and hold repair with 10 ps margins, on copies of that
sign-off's SPEF: 39 buffers in 74 nets, 28 cells resized, 98 hold buffers and
the 77 scan-input buffers; 534 nets were routed again, to 0 violations. The
first try of this stage ran without the don't-use list and drove the band
nets with ``HB1xp67`` delay cells, which the slew swap then could not mend.
The slew swap after the ECO found one pin over the limit,
``band_cfg_rdata[0][107]$_SDFF_PN0_/D`` (0.332 ns), whose driver is already
LVT, and stopped. A quick sign-off of slack and electrical on the ECO's
database read setup -104.5 ps at SS on 5 endpoints (``u_mbist.rst_q`` to
``band_cfg_rdata[0][110]``), hold -3.5 ps at FF in mode shift on 12, and that
one slew pin: fewer endpoints than before the ECO, but the worst setup path
runs through the new band buffers, whose wires the repair did not see.

The full sign-off of the top after its ECO gave SIGNOFF OPEN: 26 checks
passed, and slack, electrical and ir are open with their items in the pending
list. The following table compares the top's sign-off figures with R05.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - R05
     - R06, before ECO
     - R06, ECO (of record)
   * - Verdict
     - FAIL, 21 checks
     - FAIL, 26 checks
     - OPEN, 26 checks
   * - Setup at SS (ps)
     - -321.5
     - -28.9 (21 endpoints)
     - -104.5 (5 endpoints)
   * - Hold (ps)
     - -311.7
     - -5.2 (FF, 14)
     - -3.5 (FF, shift, 12)
   * - Worst slew at SS (ns, limit 0.32)
     - 0.678, 71 pins
     - 0.385, 8 pins
     - 0.332, 1 pin
   * - Port-register skew at SS (ps, limit 47)
     - 167
     - 22.2
     - 21.7
   * - Register clock latency at SS (ps)
     - 621 to 1,062
     - not measured
     - 619 to 691
   * - Static drop VDD / VSS (limit 2%)
     - 30.8% / 5.5%
     - 2.44% / 5.53%
     - 2.44% / 5.53%
   * - drc, lvs, gatesim, levels
     - fail
     - pass
     - pass

The latencies come from ``scripts/clock_report.tcl`` on the sign-off SPEF
(func, without derate). At FF the top's registers sit at 332 to 408 ps and the
partition pins at 161 to 202 ps.

Flat timing (``scripts/flat_timing.sh``) on the routed top with every
partition's SPEF read the functional SRAM setup slack at +41.5 ps in each
lane (func, slow, estimate) and hold inside the lanes at +9.0 ps at FF, where
R05 had -9.9 ps. It missed in all six sessions on paths across the
partitions' edges that the sign-off, which times the partitions by their
views, passed: setup -131.0 ps at SS from ``band_bist_sel`` to
``u_lane3/bist_sel_q``, hold -16.7 ps at SS and -9.1 ps at FF from the lanes'
``cfgrx_data`` outputs to the band registers, and -17.5 ps in mode shift from
``dft_scan_en``. It also counts 1,406 drivers without full parasitics, the
tree's dummy loads among them, as a miss. The scan shift simulation passed all
77 chains (53,180 flops), the test table lists 32 macros and 77 chains, the
SLVT share is 0% of 292,147 cells, the lane's utilization is 49.66%, and the
channels stay 11.824 um. The project's IR sum fails, because the top's ir
check ends open.

What failed or went unchecked
-----------------------------

The top's drop at the statistics partition rests on how the command models a
hardened partition's power, and no check of the project's own measures the
top with the partition's current spread along its straps. The clock and reset
pins moved off the centre of the north edge. The branch balance is made at
the slow corner only, and the fast corner is held by the hold margin. The
ECO's hold repair times its new nets without their wires, which the slew swap
catches only for slew.
