.. ============================================================================
.. r05_first_full_pass.rst
.. Run record: scan, clock trees, routing and sign-off of every level
.. ============================================================================

R05 First Full Pass
===================

Every level was taken from the RTL of commit 5d11c83 through scan stitching,
clock tree, routing and GDS, and the sign-off command was run in full on it.
The partitions were rebuilt on a new machine from synthesis. Each figure below
names the pass that gave it, and every figure that involves the SRAM macros
rests on their abstract, typical-only timing views, so it is an estimate.

Statistics partition
--------------------

Three passes were made. The first used the flow of commit 5d11c83, the second
added the grid and slew changes of commit 7e46802, and the third added the ECO
stage of the same commit on the second pass's routed database.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - Pass 1
     - Pass 2
     - Pass 3 (ECO)
   * - Verdict
     - FAIL (ir, electrical)
     - FAIL (ir, slack)
     - PASS, 28 checks
   * - Setup slack, all modes and corners (ps)
     - +13.8
     - +17.0
     - +18.8
   * - Hold slack (ps)
     - +1.2
     - -4.2 (shift, FF)
     - +1.9
   * - Static drop VDD / VSS (limit 1%)
     - 1.088% / 1.004%
     - pass / 1.004%
     - pass / pass
   * - Worst slew at SS (limit 0.32 ns)
     - 0.329 ns, 3 pins
     - pass
     - pass
   * - Routing violations
     - 0
     - 0
     - 0

The first pass dropped 7.6 mV on VDD at ``clkbuf_5_4__f_clk`` (60.5, 5.1 um),
on the outermost rail under ``u_hist1``. The macro grid's halo (2 um) equalled
the row cut-out, so the core straps below the macro stopped one rail short,
and that rail was fed from straps 21.6 um apart. With a 1 um halo the straps
reach it. VSS kept 7.03 mV at ``clkbuf_macro_2`` (67.1, 38.9 um): the strap at
x = 66.1 um lies west of the rails, which start at 66.5 um, so it has no vias,
and the buffer sat at the end of rails fed only from the strap at 71.5 um.
The ECO moves each macro clock buffer 3 um into its row, which moved all eight.

Slew at three pins (``_23669_/B`` 0.329 ns, ``u_flowcnt3.s5_data[33]$_DFF_P_/SI``
0.327 ns) came out over the limit after extraction, and ``SLEW_MARGIN`` = 10
cleared it. In the second pass ``dft_scan_in[4]`` missed hold at the fast
corner in mode shift by 4.2 ps into the first flop of its chain, and the ECO
puts one ``BUFx2`` before each scan-input load. The ECO's incremental routing
ended with no violation.


Lane partition
--------------

The first lane run on this machine was stopped by the kernel (out of memory)
after 1 h 47 min of detailed routing, with three violations left in its
seventh iteration, because a second lane routing ran beside it. Each lane
detailed route takes 20 to 25 GB, so only one runs at a time. That run used
the flow of commit 5d11c83 and left nothing after global routing, where it
had a WNS of -4.2 ps, a TNS of -16.2 ps and no overflow.

The lane of record was built with the flow of commit 7e46802. Clock tree
synthesis inserted 5,325 hold buffers (2,489 endpoints). Global routing
ended with a WNS of -0.03 ps and no overflow, and detailed routing on 11
threads started at 20,293 violations and reached 0 in 70 minutes (26 GB
peak).

The ECO stage stopped in its incremental routing with DRT-1231 (no access
point on ``u_regs.g_flow[5].len_q[6]$_DFF_P_/SE``, a pin on a net that the
ECO had not touched). The final stage was therefore run on the routed
database without the ECO, and the scan-input buffers and the moved macro
clock buffers are missing from the lane of record.

The lane's sign-off run gave FAIL on slack and electrical, and 26 checks
passed, among them drc, lvs, gatesim (24 runs), equiv, mutants and ir (VDD
0.953%, VSS 0.943%). A second full run with those two misses in the pending
list gave OPEN. Setup misses by 19.3 ps at SS on 23 endpoints
(``u_regs.lat_rflow[2]`` to ``u_regs.seq_dup_q[3]``), hold by 0.14 ps at FF into
``u_rxcopy1``'s macro, and ``dft_scan_in[9]`` has no port buffer, which the
ECO would have added.

Top level
---------

The top was synthesized (9,059 cells) and placed on interim views of the
lane's globally routed database (``partition_views.py --tree``, placement
parasitics), so that it could start while the lane routed, and its final stage
ran on the views of the routed partitions. The tree builder took the five
partition clock pins onto its macro tree and drove ``u_lane2/clk`` and
``u_lane3/clk``, 176 um apart, from one buffer (``clkbuf_1_1_2_clk`` at 522,
175 um). The wire to ``u_lane3/clk`` took 166 ps at the fast corner, which
its balancing did not see:

::

   29.7  145.6 ^ clkbuf_1_1_2_clk/Y (BUFx16f_ASAP7_75t_R)
  166.1  301.5 ^ u_lane3/clk (fht_lane)
  242.2  551.8   library hold time
        -161.3   slack (VIOLATED)     rx3_tdata[14] -> u_lane3/rx_tdata[14]

Hold repair after the tree stopped with RSZ-0060 at 4,104 buffers. With up
to 60% more buffers it inserted 9,510 and left -65 ps, and those buffers then
cost the same inputs setup (-383 ps at global route). Repair after global
route chased hold misses of 278 ps at the band registers behind the lanes, so
the first pass routes without it (``SKIP_INCREMENTAL_REPAIR``). Detailed
routing ended with no violation in 19 minutes.

The project's clock report gives the cause in numbers: at the slow corner the
top's registers are clocked from 621 to 1,062 ps (mean 847 ps) and the
partition pins from 286 to 401 ps, with 416 ps of slew at ``u_lane0/clk``,
while the lanes' own registers sit 321 to 404 ps behind their pin. The cure
is a clock branch of its own for each partition pin, hung on the tree after
it is built at the latency that the partition's view asks for, as the SRAM
clock pins already are inside the partitions.

Project checks on bad inputs
----------------------------

Each check of the project's own was run once on an input that must fail it.
The following table gives the input and what the check printed.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Check
     - Bad input
     - Result
   * - ``scripts/xcheck.sh``
     - ``XCHECK_BREAK=1``, the skid buffer's count without its reset
     - ``FAIL fht_lane tx_tvalid unknown in cycle 2 after reset``, the same at
       the top, exit 1
   * - ``check_targets.py utilization``
     - the statistics partition's placed database (before the tree)
     - ``FAIL utilization 45.34% is more than 5 points under the target of
       52.00%``, exit 1
   * - ``scan_shift.py``
     - the routed statistics netlist with the drivers of
       ``scan_out_buffer_0`` and ``scan_out_buffer_1`` swapped
     - ``FAIL chain 0 comes out at dft_scan_out[1]``, ``FAIL 1302 flops are
       on no traced chain``, exit 1
   * - ``test_table.py``
     - the top's bench folder with macro 5 of the fault-free MBIST run
       changed to fail
     - ``FAIL macro 5 (u_lane0.u_profile) fails March C-``, exit 1
   * - ``check_targets.py ir``
     - the statistics report with ``drop/VDD`` set to 1.6%, given as the top
       and as the partition
     - ``FAIL VDD drop 3.200% is over 3.0%``, exit 1
   * - ``check_targets.py slvt``
     - the statistics database given as a top that holds four lanes
     - ``FAIL fht_lane is placed 0 times in fht_stats, not 4``, exit 1
   * - ``check_targets.py channels``
     - the routed top with ``u_lane3`` moved 1 um east
     - ``FAIL channel u_lane2 to u_lane3 is 12.824 um, over 12.0 um``, exit 1

The top's sign-off run gave FAIL: 21 checks passed, among them equiv, rtl,
crossings, bench, coverage, mutants, routing and power (315.8 mW), and slack,
clocks, electrical, ir, drc, lvs, gatesim and levels failed. The drop reached
30.8% on VDD at ``hold14580`` (86.3, 1.35 um), a hold buffer in the 3 um strip
south of the lanes that the top's grid does not cover. The fht_stats cell of
the merged GDS is not drawn as in its library, which stops LVS and fails DRC,
and the deck found ``M6 may not bend`` twice at (530.7, 1.83 um). The gate-level
runs fail at the collar assertion ``macro access next to a collar select
change``. These three were not diagnosed. The levels check read the lane's
first run (FAIL) rather than its second (OPEN).

Flat timing and the project's checks
------------------------------------

Flat timing (``scripts/flat_timing.sh``) linked the routed top with the four
lanes and the statistics partition, each with its own SPEF, in every mode at
both corners. The functional SRAM setup slack is +40.7 ps in each of
``u_lane0`` to ``u_lane3`` against the 40 ps target (func, slow, estimate), and
hold inside the lanes at the fast corner is -9.9, -0.1, -0.1 and -3.9 ps, 0 to
10 ps worse than each lane alone. All six sessions report misses: the top's
own paths, and 1,383 clock-tree load cells whose outputs have no parasitics.

The scan shift simulation passed every chain: 17 in the lane (11,792 flops),
6 in the statistics partition (3,902) and all 77 of the assembled top (53,180
flops through both partitions' netlists). The test table
(``runs/test_results.rst``) lists 32 macros and 77 chains. The SLVT share is 0%
of 294,121 cells, utilization is 49.35% in the lane and 51.38% in the
statistics partition, and the channels between lanes are 11.824 um.

What failed or went unchecked
-----------------------------

The ECO stage moves cells by name pattern (``clkbuf_macro_*``) and measures
nothing itself, and it does not yet retry after DRT-1231. Its effect was
judged only by the sign-off run that followed it. The top's timing and clock
checks were not brought near closure in this pass, and its LVS and gate-level
failures were not diagnosed. The clock report shows the top's
partition-pin slew (416 ps) but the SDC sets no clock slew limit, so the
project's check of clock-pin slew against the SDC had nothing to compare.
