.. ============================================================================
.. r11_statistics_outline.rst
.. Run record: the statistics partition at its utilization target
.. ============================================================================

R11 Statistics Partition at its Utilization Target
==================================================

This pass built the statistics partition again on a shorter outline, took
its new abstract into R10's routed top without a new floorplan, and ran the
sign-off, flat timing and netlist runs again. The lane is R10's, unchanged.
Every run of this pass ran in one checkout on a build folder that holds
copies of R10's lane and top. Its flow files are those of commit 7938cbe,
which was made from it during the pass; only the first attempt at the
refresh (below) ran an earlier version of the refresh script. The release
runs ran at commit 59691f9. Every figure that involves the
SRAM macros rests on their abstract, typical-only timing views, so it is an
estimate.

Cause
-----

``scripts/check_targets.py utilization`` on R07's statistics database (the
one of record up to R10):

.. code-block:: text

   fht_stats: core 7692.2 um2, macros 2059.9 um2
   fht_stats: cells 2809.4 um2 with taps 53.9 um2, fill and decap 1743.4 um2 left out
   fht_stats: utilization 49.88% against 52.00% (allowed 51.00% to 53.00%)
   FAIL utilization 49.88% is more than 1.0 point under the target of 52.00%

The 196 x 42 um outline was set when the partition read 51.4% (R06). R07's
hold delay cells cut its hold buffers from 2,595 to 1,031, and the cell area
with them. At 52% the cells need 5,403 um2 of core beside the macros, so
the core must lose about 230 um2.

Choice of outline
-----------------

Narrower, as the pending row had it (a die about 190 um wide), moves every
pin: the floorplan generator spreads the four register-file pairs and the
event pins under them over the core's width. That needs the top floorplanned
and routed again, and with its six ECO rounds of record that is more than a
session. Shorter keeps the width and every signal pin, which stand on the
south edge. The partition's supply pins are eight pairs of M6 straps at a
5.4 um pitch from the core's south edge; the top VDD strap ends at 39.921 um.
The core's north edge can come down to 39.96 um (144 rows instead of 147)
and keep all eight pairs:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Outline (um)
     - Core (um2)
     - At R07's cells
     - Pins
   * - 196 x 42 (R07)
     - 7,692.2
     - 49.88%
     -
   * - 196 x 41.04 (144 rows)
     - 7,535.2
     - 51.3%
     - all unchanged
   * - 196 x 40.23 (141 rows)
     - 7,379.5
     - 52.8%
     - top strap pair lost; the top's V6 arrays on it would land inside the
       partition
   * - 196 x 40.50 (142 rows)
     - 7,431.8
     - 52.3%
     - top VSS strap cut by the core edge

196 x 41.04 um was taken. Its 51.3% leaves 0.3 point to the band's lower
edge, so a rebuild that lost 0.6% of cell area would miss; the placed area
after the tree stage read 4,763 um2 with the macros against R07's 4,760 um2.
The top's die still follows from the partitions: its floorplan allows 1 um
between the die and the partitions' need, and the north margin over the
statistics partition grows from 4 um to 4.96 um.

Statistics partition
--------------------

``make stats-synth stats-floorplan stats-place``, then ``stats-finish``,
``stats-eco``, ``stats-final`` and ``stats-views`` at 12 threads, 45 minutes
in all (detailed routing 619 s, 8.9 GB). ``2_4_floorplan_pdn.odb`` holds
eight VDD and eight VSS straps on M6 at the same places as R07's (top pair
at 39.249 to 39.537 um and 39.633 to 39.921 um). Global routing had no
overflow, detailed routing left no violation, and the ECO's two rounds added
6 scan input buffers and moved the macro clock buffers off the rail ends, as
in R07; the slew swaps changed no driver.

.. code-block:: text

   fht_stats: core 7535.2 um2, macros 2059.9 um2
   fht_stats: cells 2809.5 um2 with taps 53.5 um2, fill and decap 1586.3 um2 left out
   fht_stats: utilization 51.31% against 52.00% (allowed 51.00% to 53.00%)
   fht_stats: placeable rows 4395.8 um2, filled by cells to 63.91%
   check_targets utilization: PASS

``signoff run signoff/fht_stats.toml --record`` (4 cores, about 11
minutes): SIGNOFF PASS, 28 checks passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R07 (R08 sign-off)
     - R11
     - Limit
   * - Setup, SS (ps)
     - +27.7
     - +11.7
     - 0
   * - Hold, FF (ps)
     - +4.6
     - +6.0
     - 0
   * - Static drop VDD / VSS
     - 0.89% / 0.75%
     - 0.92% / 0.95%
     - 1%
   * - Die (um2)
     - 8,232
     - 8,044
     - 8,250
   * - Wire length (um)
     - 108,088
     - 109,593
     -
   * - Power (mW)
     - 71.9
     - 71.9
     -

The drop on VSS rose from 0.75% to 0.95%, within the partition's 1% with
0.05 point to spare: the same current over the same eight strap pairs, with
the cells packed closer to the south rows. The partition's setup slack fell
to +11.7 ps, on a path inside it.

Top: the partition's abstract in the routed top
-----------------------------------------------

``make top-partition-refresh FHT_PARTITION=fht_stats`` runs
``flow/cheviot_fht/partition_refresh.py`` on the top's routed database: it
compares every pin of the new abstract with the master in the database
(name, direction, use, each shape with its layer), requires the new outline
and obstructions to lie inside the old ones, and only then takes the new
abstract. The target first runs the comparison with ``--corrupt``, which
moves one pin by one track, and requires it to fail:

.. code-block:: text

   partition_refresh: --corrupt moved pin bist_addr[0] by 36 units
   partition_refresh: pin bist_addr[0] differs: SIGNAL INPUT [('M5', 85824, 0, 85848, 240)] against SIGNAL INPUT [('M5', 85860, 0, 85884, 240)]
   partition_refresh: FAIL 1 of 255 pins differ, so the top needs its floorplan again
   partition_refresh: 255 pins with 269 shapes are the same in both abstracts
   partition_refresh: outline 196.000 x 42.000 um -> 196.000 x 41.040 um, 10 obstructions -> 10
   partition_refresh: u_stats now 243.648 183.330 439.648 224.370, 255 pins connected

The clock pin reads CLOCK in the top's database and SIGNAL in the
abstract; the top's flow marks it so from the synthesized database on, and
the script keeps that use.

First attempt. The script set the master's height and replaced its
obstructions with ``dbBox.destroy`` and ``dbBox.create``. The top's final
stage ran (``make top-final``, 413 s), and the top's sign-off failed the
macro check:

.. code-block:: text

   FAIL  macros       10 of 11 items passed, 374 s
           fail lef/fht_stats: 10 differences from the LEF that the layout was made with: the obstructions on M6, the obstructions on M5, the obstructions on M4, the obstructions on M3, the obstructions on M2 and 5 more

``dbBox.destroy`` leaves a master's obstructions in place without an
error, so the master held 20 obstructions, R07's and the new ones. The
script did not read its result back. The run was stopped.

Second attempt. The script reads the new abstract as a library of its own,
swaps the instance to its master (``dbInst.swapMaster``, which keeps each
terminal's net and wires, matched by name), deletes the old library, and
repeats the swap once so that the library has the partition's name again.
It then reads the master back and requires exactly the new obstructions,
pins and height, and as many connected pins as before. ``make top-final``
(12 threads, 453 s) wrote the top's GDS with the new statistics GDS merged.

``make top-partition-refresh`` is not part of ``make signoff``: a full build
floorplans the top on the partitions' current views. A floorplan of the top
on R11's views (synthesis and floorplan in a scratch build) placed the
partition where R10 has it:

.. code-block:: text

   [INFO FLW-0029] floorplan: 14 rows north of the statistics partition removed
   [INFO FLW-0027] floorplan: lanes 160.00 x 159.03 at pitch 171.936 (channel 11.936), statistics 196.00 x 41.04 at 243.648 183.330
   [INFO FLW-0028] floorplan: band 163.08 to 183.33, margins east 4.00 north 4.96, 1414 pins, 40 soft blockages

R10's floorplan removed 10 rows there; in the refreshed top the four rows
between the new and the old north edge of the partition have no row at all,
which places nothing there either.

The top's sign-off on the refreshed database
(``signoff run signoff/cheviot_fht.toml --record``, 10 cores, 59 minutes):

.. code-block:: text

   PASS  macros       11 of 11 items passed, 783 s
   PASS  ir           2 of 2 items passed, 1146 s
   PASS  lvs          7 of 7 items passed, 1356 s
   PASS  drc          3 of 3 items passed, 3550 s
   SIGNOFF PASS cheviot_fht: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are R10's but for power (314.37 mW against 314.34 mW): setup
+15.5 ps (``u_cfg.cfg_addr[5]``), hold +11.0 ps at FF (``rx0_tdata[16]``),
static drop 1.039% on VDD and 1.038% on VSS at ``u_stats``. The top's
analysis puts the partition's current on the same supply pin shapes, so its
drop did not move.

Flat timing
-----------

``make flat-timing FHT_PARALLEL=3`` (17 minutes): PASS, 6 of 6 sessions
without a miss; excerpts in ``runs/flat_timing`` (``make flat-excerpts
FHT_RUN=R11``).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - R10
     - R11
   * - Worst setup, SS (modes func and mbist)
     - +6.7 ps, ``tx1_tready`` into lane 1
     - +4.9 ps, the same path
   * - Worst hold, FF
     - +4.6 ps, inside ``u_stats``
     - +6.0 ps, inside ``u_stats`` (``u_flowcnt0.u_rf.func_raddr_q[1]``
       to ``[2]``, SI)
   * - Configuration address into the partitions, SS
     - +13.9 ps
     - +13.8 ps
   * - Functional SRAM slack in each lane (estimate)
     - +365.8 ps in, +505.1 ps out
     - +365.8 ps in, +505.1 ps out

The ``tx1_tready`` path is the same cell by cell in both runs. The 1.8 ps
come from the port reference: flat timing counts port budgets from the
register whose clock arrival lies nearest the mean of all registers, the
statistics partition's new tree moved that mean from 621.7 to 621.8 ps, and
the register picked (``u_lane2/u_compare.p3_data[53]`` instead of
``u_lane2/u_profile.func_wdata_q[16]``) arrives 1.8 ps later.
``runs/boundary_timing.rst`` was written again from R11 (``scripts/boundary_table.py``);
the views still read setup 22 ps to 103 ps better than flat timing.

Netlist runs and checks
-----------------------

``make test-table FHT_RUN=R11`` on R11's assembled netlists (45 minutes):

.. code-block:: text

   SCAN PASS cheviot_fht build/cheviot_fht/results/asap7/cheviot_fht/base/6_final.v
   TABLE PASS run R11, 32 macros, 77 chains, 4 reset runs, 0 failing items, runs/test_results.rst written

``make check-targets``: slvt PASS (0 of 277,530 cells), utilization PASS
(lane 52.44%, statistics 51.31%), channels PASS, ir PASS (VDD 1.039% +
0.953% = 1.992%, VSS 1.038% + 0.946% = 1.985% against 3%).
``make handoff``: PASS, every view written again from R11's databases
(13 minutes).

Release runs
------------

Each level ran under the release bars after its ``--record`` run, in the
same checkout, at commit 59691f9 (7938cbe with the sign-off figures, the
test table and the emptied pending list), with the lock beside the checkout:

- ``signoff run signoff/fht_stats.toml --release`` (4 cores): SIGNOFF PASS,
  29 checks passed, the record compared (15 of 15 figures within their
  bars); not applicable: frozen, antenna, rebuilt, levels, faults; 11 min
  41 s.
- ``signoff run signoff/cheviot_fht.toml --release`` (7 cores): SIGNOFF
  PASS, 30 checks passed, the record compared (17 of 17 figures within their
  bars), drc after 4,365 s; not applicable: frozen, antenna, rebuilt,
  faults; 72 min 52 s (4,372 s).

The lane keeps its R10 release run (commit c2bed2d, 29 checks). None of
these runs comes from one ``make signoff`` of a clean checkout.

Open after R11
--------------

- ``make signoff`` has not run from a clean checkout; with each level's ECO
  rounds of record it takes longer than an eight-hour session here. R11's
  top is R10's routed top with the new statistics abstract, not a top
  floorplanned on it.
- The statistics partition's utilization has 0.31 point above the band's
  lower edge, and its VSS drop 0.05 point under its 1% share.
- The views still read setup better than flat timing
  (``runs/boundary_timing.rst``).
