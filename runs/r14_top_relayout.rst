.. ============================================================================
.. r14_top_relayout.rst
.. Run record: the top on the mended lane, flat timing at the top's reference
.. ============================================================================

R14 Top on the Mended Lane
==========================

This pass routed the top on R13's lane views, ran its ECO rounds, final
stage and sign-off, and ran flat timing from the top's own port reference
register for the first time on a layout. It used the build folder of R12
and R13, in which the partitions' ECO, final and view steps were kept by
their stamps, with ``make signoff`` at 14 threads (commits a427d2a and
834a300). Every figure that involves the SRAM macros rests on their
abstract, typical-only timing views, so it is an estimate.

Restart of ``make signoff``
---------------------------

``make signoff`` started each level with ORFS's ``finish`` target. Its GDS
merge depends on a phony check (``check-klayout``), so it merged the GDS
again on every call, over the copy whose via cells the final step had
renamed. The final step's stamp then failed, the final step and the views
ran again, and the top, which follows the views' file times, started again
from synthesis. Each level now starts with ``make LEVEL-routed``, the ORFS
stages up to the routed database (commit a427d2a). On this build folder
both partitions' first steps returned in 5 s and every later partition
step was kept:

.. code-block:: text

   PASS  stats-routed (5 s)
   PASS  lane-routed (5 s)
   PASS  stats-eco (kept: inputs and outputs as when it passed)
   PASS  lane-eco (kept: inputs and outputs as when it passed)
   PASS  lane-final (kept: inputs and outputs as when it passed)
   PASS  lane-views (kept: inputs and outputs as when it passed)

``top-routed`` then ran the top's detailed route, fill and copy from R13's
global route stage (943 s, 14 threads, peak 15.8 GB). In the ECO's own
extraction the routed top read -11.59 ps of setup and -14.08 ps of hold.

First ECO round
---------------

The top's first ECO round stopped in its setup repair, at the first move on
its worst endpoint:

.. code-block:: text

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -8.596 | -8.6 | -8.6 | 2 | u_tod.tod_pin_q\[5\]$_DFF_P_/D
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The repair's first move is a buffer removal (``UnbufferMove``), which under
the incremental global route that the round starts merges the two nets'
global routes; GRT-0703 is raised where the merged route has no segment
ending at a pin. The round's time-of-day bypass had removed three port
buffers on these paths just before. The lane's ECO already leaves out
buffer removal (``FHT_ECO_SKIP_BUFFER_REMOVAL``, since R10). The top's
configuration now sets it too (commit 834a300); this changes only the
top's ECO inputs, so the partitions' ECO steps stayed kept. That the
buffer removal was the move that failed is read from the order of the
moves, not from a trace.

Top ECO rounds
--------------

The rounds, read in the ECO's own extraction (flow parasitics at the slow,
typical and fast corners; worst setup and hold in ps; the hold before each
round also against the MAC inputs' 20 ps margin):

.. list-table::
   :header-rows: 1
   :widths: 10 26 20 16 14 14

   * - Round
     - Before (routed)
     - After repair (estimate, with the MAC margin)
     - Cells added, changed
     - Nets routed again
     - Time
   * - 1
     - -11.59 / -14.08 (-9.24)
     - +10.72 / +10.00
     - 88, 14
     - 431
     - 2,488 s with round 2
   * - 2
     - +9.99 / +12.71 (+8.73)
     - +17.38 / +7.63
     - 17, 13
     - 62
     -
   * - 3
     - +17.23 / +16.01 (+8.67)
     - +17.23 / +7.56
     - 0, 1
     - 2
     - 854 s
   * - 4
     - +17.34 / +16.02 (+8.73)
     - changed nothing
     - 0, 0
     - 0
     - 209 s

Round 1 also put six delay buffers on partition clock branches (lane 3
three, lanes 0 to 2 one each) and made 20 hold delay cells smaller where
setup was under 50 ps; round 2 made 19 more smaller. Round 4 changed
nothing, so ``make signoff`` ended the rounds there, and the top's final
stage ran on round 3's database (378 s). With the MAC inputs' 20 ps
margin applied, hold stayed at +8.7 ps before each round after the first.
In every round the repair of input port branches tried ``tx0_tready`` into
lane 0 and left it, since a ``BUFx2`` on its branch would leave 4.3 ps of
setup and an ``HB1xp67`` -124.5 ps.

Top sign-off
------------

``make signoff`` went on to the top's sign-off after the final stage. That
run was stopped 11 minutes in, since the top's figures of record were R11's
layout of the lane RTL before R12, and the record check would compare the
new layout against them. The sign-off then ran with ``--record`` in the
same checkout, at commit 834a300 (14 threads, 2,768 s to its last check),
and wrote the top's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        45 of 45 items passed, 65 s
   FAIL  clocks       11 of 15 items passed, 260 s
   PASS  routing      6 of 6 items passed, 786 s
   PASS  ir           2 of 2 items passed, 884 s
   PASS  lvs          7 of 7 items passed, 1221 s
   PASS  drc          3 of 3 items passed, 2768 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1996.9 wire_length_um=2.6267e+05 power_mw=314.76
     period_ns=0.941 setup_slack_ns=0.017335 hold_slack_ns=0.016023
   SIGNOFF FAIL cheviot_fht (not signed off): 28 passed; failed: clocks;
     not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed. The worst setup is +17.3 ps at SS (``_15395_``
to ``u_cfg.timer_q[2]``), the worst hold +16.0 ps at FF
(``band_rsp_data[43]`` into lane 0), and the drop 1.04% on both rails at the
statistics partition.

The clocks check fails on port skew:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.067468 ns (at most 0.04705),
     u_tod.tod_pin_q[9]$_DFF_P_/CLK at 0.5522, mean 0.6197; 80 of 81 port registers over
   fail port_skew/func/TT/core_clk: 0.054675 ns (at most 0.04705), ...
   pass port_skew/func/FF/core_clk: 0.046748 ns (at most 0.04705)

and the same in mode mbist. The 80 time-of-day port registers
``u_tod.tod_pin_q[*]`` hang on ``clkbuf_tap_7`` in the pocket at the foot of
the centre channel, 170 um south of the band's clock trunk. The tree stage
(``clock_branches.tcl``) put that tap's registers at 619.5 ps on its wire
estimate, against a target of 629.9 ps, with 12 delay buffers at the head
of the branch. On the routed database with the sign-off parasitics they
arrive at 565.1 to 569.1 ps at SS, late and without derate, while the
taps in the band came out at 607.6 to 635 ps: the branch to the pocket came
out about 53 ps faster than estimated. R09's tree read these registers 45.0 ps
from the mean, inside the limit. The check stays open in
``signoff/pending``. Paths from these registers have 511.9 ps of setup
slack at SS, so the branch can take more delay buffers (run record R15).

Flat timing at the top's reference
----------------------------------

All six sessions of the first flat timing run stopped with SIGSEGV in sta,
at the first timing after the second read of the parasitics (read after the
SDC because OpenSTA times a port load that is set after ``read_spef``
wrongly). Markers in a copy of the script placed the stop there, and a
timing query between the SDC and the second read let the session run to
its end. Until R12 the SDC's own search for the reference register timed
the design at that point; with the reference register pinned from the
top's own session, nothing did. ``scripts/flat_timing.tcl`` now times the
design once after the SDC (commit f9d69ef), and ``make flat-timing
FHT_PARALLEL=3`` passed, 6 of 6 sessions (828 s):

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Session
     - Port reference (top's mean)
     - Worst setup / hold
   * - func, mbist slow
     - ``u_cfg.record_q[1][25]`` (619.0 ps)
     - setup +2.1 ps, ``u_lane0/u_compare.cmp_miss[6]`` to ``frame_sum_q[15]``;
       hold +23.2 ps
   * - func, mbist fast
     - ``u_cfg.header_tag_q[8]`` (347.3 ps)
     - setup +234.7 ps; hold +5.6 ps, ``band_rsp_data[43]`` to
       ``u_lane0/u_player.rsp_data_q[43]``
   * - shift slow, fast
     - as func
     - setup +925.1 ps (slow) and +1,545.0 ps (fast); hold +23.2 ps and
       +5.6 ps, as func

The mean over every register of the flat netlist lies at 620.4 ps (slow)
and 357.5 ps (fast), 1.4 ps and 10.2 ps after the top's own. From the
top's reference the MAC receive and ``txN_tready`` hold at FF reads
+12.2 ps flat and +24.0 ps on the views (``runs/boundary_timing.rst``), and
their setup at SS +8.3 ps flat. The functional SRAM setup slack is
+391.2 ps into a macro and +483.3 ps out of one in each lane (estimates).
The boundary table was written again from R14 (``scripts/boundary_table.py``):
every class still reads worse flat than on the views, by 7.7 to 85.2 ps,
apart from the reset's hold.

Other checks
------------

On the same databases, in the same checkout:

- ``make scan-shift``: SCAN PASS at every level; the top's 77 chains hold
  53,485 flops, at most 708 (top), 698 (lane) and 654 (statistics) a chain.
- ``make test-table FHT_RUN=R14``: March C- on all 32 macros of the
  assembled final netlist passes, one fault in a macro of each type is
  caught, scan outputs idle, four reset runs, 0 failing items
  (``runs/test_results.rst``).
- ``make clock-report`` and ``make port-budgets FHT_RUN=R14`` ran; the
  port budgets still disagree with the top's measured delays on the same
  interfaces as in R11.
- ``make check-targets``: PASS (SLVT 0% of 281,720 cells, utilization
  53.44% lane and 51.31% statistics, channels 11.936 um, drop 1.99% and
  1.99% summed over the levels).
- ``tests/guard/collar_guard.sh``: PASS (``bistreset`` and ``bistidle``: 32
  collars armed, no select change next to an access).

The pictures of the top in ``runs/`` are R15's, which differs from R14's
by three delay buffers and ten hold buffers.

Not done
--------

The port skew of the time-of-day port registers is not mended here, and
the top is not signed off in this run; run record R15 mends it. ``make signoff`` did not run to its end: its top
sign-off was stopped for the run with ``--record``, and the checks after it
ran by hand. R14's port budgets were not carried into the specification's
section 12; R15's were.
