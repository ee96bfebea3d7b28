.. ============================================================================
.. r08_eco_rounds_and_views.rst
.. Run record: ECO rounds on a fresh extraction, partition views, top rebuild
.. ============================================================================

R08 ECO Rounds, Partition Views and Top Rebuild
===============================================

This pass took R07's routed lane through two more ECO rounds, kept R07's
statistics partition, rebuilt the top from synthesis on new RTL, and wrote
every partition timing view from a constraint set of its own. Every figure
that involves the SRAM macros rests on their abstract, typical-only timing
views, so it is an estimate. Run in two checkouts of this repository that
share one build folder: the lane's rounds from commit b0b5373 (round 2) and
10e9c26 (round 3), the top and every sign-off run from 39f4431 to 9e79c8d as
listed below, with the flow inputs of each stage unchanged while it ran.

Lane: second ECO round on a fresh extraction
--------------------------------------------

R07's lane missed hold by 9.2 ps at FF on 6 scan inputs and slew (0.423 ns)
on 4 pins behind one HB4xp67. The first ECO round times the nets that it
changes without their wires, so part of its 12 ps hold margin was gone once
they were routed. ``flow/eco.tcl`` now runs further rounds: round N starts
from round N-1's routed output, extracts it in a session of its own, reads
the constraints afresh on it and repairs again; the first round's slew swap
only reports, the last one must pass.

Round 2 on R07's lane (``make lane-eco-round``, 8 threads): before, setup
+3.25 ps and hold -9.22 ps in the ECO's view; 2 slew violations took 5
buffers, hold repair added 28 hold cells, and 88 nets were routed again
(45 minutes, most of it detailed routing, which converged in 4 iterations).
Seven scan-input buffers went in again ahead of port loads that round 1 had
not buffered. The sign-off run on the result (after ``make lane-final``):

- setup +9.2 ps (was +3.3), electrical passed (the slew is gone), hold on
  the scan inputs passed;
- hold -7.2 ps at FF on 4 endpoints (``rsp_pending`` into
  ``u_player.rsp_pending_q``, through the synchronous-reset AND gate) and
  -4.1 ps at TT on 2 (``tod_time[17]`` into ``tod_q[17]``).

Diagnosis: the hold repair saw ``rsp_pending_q`` at -7.6 ps throughout and
inserted nothing there in 200 iterations, because its move on the D net
slows the reset path into the same gate, which has no setup room; and the
flow's stages load the slow and fast corners only, while sign-off also
checks TT, where the lane's port reference register is a different one.

Lane: third round, port branches and the typical corner
-------------------------------------------------------

Fix: every ECO session now loads the typical corner as well (its own
extraction serves all three), and after the hold repair each path from an
input port whose hold slack stays under 3 ps gets one ``HB1xp67`` on the
port's own branch, at the first cell input after the port's first cell, so
that no other path into that gate slows down. Round 3 placed 6 such cells
(``rsp_pending`` at the AND gate's B input, ``tod_time[17]``, ``bist_we``,
``bist_ce``, ``bist_sel``, ``cfg_req``); hold after the repair read +3.30 ps
over all three corners and setup +11.0 ps without the new wires; 26 nets were
routed again (67 minutes with extraction; detailed routing again worked
through the whole partition for several iterations).

Statistics partition
--------------------

The database of R07 stands. Its sign-off ran again on commit 39f4431 (the
partition constraint file gained the view set below): SIGNOFF PASS, 29
checks passed, the lock comparison among them.

Partition timing views
----------------------

R07's views were written from the func constraints, where ``dft_test_mode``
and ``dft_scan_en`` are held at 0. Since the scan outputs are gated by
``dft_test_mode``, the views had no arc to them, and the top saw 74 scan
outputs as unclocked and ``dft_test_mode`` as cut in every mode. The
partition constraints now have a mode ``view`` (func with the test pins free
and no scan cuts), from which ``partition_views.py`` writes every view, one
session a corner. The statistics view then has ``clk`` to ``dft_scan_out``
(rising edge) and ``dft_test_mode`` to ``dft_scan_out`` (combinational)
arcs. The top's func and mbist constraints hold the partition scan outputs
at 0 by case analysis, with the same reason as the top's own chains.

Top: RTL, clock tree and first pass
-----------------------------------

RTL (commit 39f4431): one band collar-select register for each partition and
one lock register for each lane, kept apart in synthesis (the canonicalize
step marks them keep; the netlist has all 9); the BIST controller accepts a
start only after 8 all-idle cycles (review finding DR-20). Clock tree: a leaf
buffer more than 15 um from the centre of its registers moves there
(``FHT_LEAF_RECENTRE_UM``); in this tree one moved, 17.3 um.

At global route the worst path was ``dft_scan_en`` into ``u_lane3`` at
-254 ps in the flow's mode, where every path is timed at the core clock:
the new views carry the partitions' scan-enable setup checks, which include
each partition's own scan-enable tree. Sign-off times those pins only in
shift (5 ns) and holds them in func and mbist, so the flow's constraints now
leave out the setup (not the hold) of paths into the partitions' scan-enable
and test-mode pins and out of their scan outputs, each line with its reason.
Functional paths read +0.01 ps at global route.

Top: ECO rounds
---------------

- Round 1 (constraints without the scan-output cut): setup -85.5 ps before
  and -70.0 ps after the repair, all of it partition scan outputs to the
  top's scan-output ports at the core clock; hold -11.5 to +3.1 ps; 77
  scan-input buffers; one DRT-1231 retry (``u_tod.tod_branch_q[2][31]/SI``).
  The slew swap then stopped at a violator that was a top-level port.
- Round 2: the worst path was ``tod_time[68]`` to ``u_tod.tod_pin_q[68]`` at
  -68.4 ps on 69 registers: the port buffer at the south edge fed four
  buffers up to the band at y = 165 um and back down to the register beside
  it (346 ps). Timing-driven global placement had buffered the net towards
  the register's first place, and ``place_tod_register.tcl`` moved the
  register to its pin afterwards. ``flow/cheviot_fht/tod_bypass.tcl`` feeds
  each such register straight from its port's first cell (78 registers, 223
  cells removed), in the placement hook for new runs and in the top's ECO for
  this database. The scan-output cut, written with ``-from``, matched nothing
  (STA-1554: a macro output is no startpoint); it now uses ``-through``. The
  slew swap stopped again on the port (it looked for the port's net the wrong
  way).
- Round 3: ``dft_scan_out[63]`` was driven by a BUFx16f 232 um from its pin,
  over the slew limit now that the partition scan outputs have arcs. Output
  port nets longer than 90 um get BUFx4 repeaters evenly along the line (20
  repeaters on 15 ports). Before: setup -27.4 ps (``u_lane3/dft_scan_in[10]``
  at the core clock); after: -1.5 ps at ``u_lane3/tx_tready`` without the new
  wires, hold +7.5 ps; the final slew swap found nothing to swap.

Sign-off
--------

Each level's full sign-off command, from the checkout named:

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Verdict
     - Figures
   * - ``fht_lane``
     - cd96d21
     - SIGNOFF PASS, 29 checks passed
     - setup +5.5 ps (SS), hold +3.9 ps (FF), slew 0.277 ns worst (limit
       0.32), static drop 0.95% / 0.94%, DRC 0, cell area 9,507.6 um2
   * - ``fht_stats``
     - 39f4431
     - SIGNOFF PASS, 29 checks passed
     - the R07 database unchanged: setup +27.7 ps, hold +4.6 ps
   * - ``cheviot_fht``
     - 0165924
     - SIGNOFF OPEN, 28 checks passed, open: slack
     - setup -6.7 ps (SS, 1 of 5,649 endpoints, pending), hold +2.9 ps (FF), clock slew 21.1 ps worst at TT (limit 60), port skew 43.5 ps (limit 47.05), static drop 1.04% / 1.04% at u_stats, DRC 0, cell area 2,036.0 um2, 9,186 synthesized cells

An earlier lane run on the same database (commit 08035c9,
with the R07 pending rows) read SIGNOFF FAIL only because its pending rows
for hold and slew had nothing left under them; the first top run (commit
cd96d21) stopped at 11 minutes once it had shown the crossing and slack
misses, which the next run answers with a ``[[crossing]]`` entry (scheme
static, scan inputs into the partitions in func and mbist, with its reason)
and a pending row.

Record and release
------------------

The sign-off command refuses ``--release`` and ``--record`` in one run, so
each level ran once with ``--record`` (statistics 17 minutes and lane 30, both
PASS; the top's run of record is the one in the table above), and the
signed-off partitions then ran with ``--release`` from the checkout of commit
9e79c8d with that record: ``fht_stats`` SIGNOFF PASS in about 17 minutes, ``fht_lane``
SIGNOFF PASS in about 31 minutes.
The top was not released.

Views and crossings at the top
------------------------------

With the new views the top's ``constrained`` check passed (R07: 74
unconstrained scan outputs and ``dft_test_mode`` cut in every mode) and its
``clocks`` check passed (R07: 75.6 ps clock slew at TT on 14 time-of-day
trunk registers). The views also made the partitions' scan inputs timed
pins, which the top's crossing search took as 74 crossings from the scan
input ports, cut in func and mbist; the entry above lists them.

Project checks on R08's databases
---------------------------------

- ``make test-table FHT_RUN=R08``: TABLE PASS, 32 macros pass March C- and
  the five injected faults are caught, all 77 scan outputs stay at 0 under
  traffic, 77 chains (53,273 flops) shift (``runs/test_results.rst``).
- ``make check-targets``: SLVT 0% of 277,436 cells, PASS; channels PASS;
  utilization lane 52.43% PASS, statistics 49.88% FAIL (listed);
  drop sum of the top and the lane 1.99% / 1.98% against 3%, PASS.
- ``scripts/flat_timing.sh`` (12 minutes, three sessions side by side): five
  of six sessions miss, shift at SS passes. Func and mbist at SS: setup -62.4 ps,
  ``band_cfg_addr[4]`` to ``u_lane3/u_regs.addr_a[4]``; every mode at FF:
  hold -6.2 ps, ``tx0_tready`` to ``u_lane0/u_player.tx_tkeep[0]``. The
  first run also flagged the partitions' shift cut from ``dft_test_mode`` to
  the scan outputs as unhandled, a gap of the script (the top carries the
  same line), fixed in 9e79c8d and run again with the same figures
  (``runs/boundary_timing.rst`` compares view and flat per interface).
  Functional SRAM slack in each
  of ``u_lane0`` to ``u_lane3``: +365.7 ps into a macro, +500.8 ps out of
  one (estimate).
- ``tests/guard/collar_guard.sh``: bistreset and bistidle PASS with all 32
  collars armed and clean; with the BIST controller before the fix, bistidle
  stops on the register file's own assertion at the statistics collars.
- ``make handoff`` wrote every view from R08's databases: 60 files, 752 MB, with its manifest, about 22 minutes beside the sign-off runs.

Open
----

- Top setup -6.7 ps, ``tx3_tready`` into ``u_lane3``: no fourth ECO round
  was run.
- Flat timing: the band's one configuration address register drives all
  five partitions (as ``band_lane_lock`` did in R07); one per partition is
  the structural fix. The MAC input hold at FF needs the lane's minimum input
  budget below 0, or hold cells at the top.
- Statistics utilization 49.88%.
- ``make signoff`` as one command from a clean checkout, and release 1.0.
