.. ============================================================================
.. r12_scheduler_mend.rst
.. Run record: scheduler mend, one port reference and a clean build
.. ============================================================================

R12 Scheduler Mend, One Port Reference and a Clean Build
========================================================

This pass mended three faults of the lane scheduler, moved flat timing to
the port reference register that the block hands off, and started
``make signoff`` on the new RTL in a clean clone, with an empty build
folder. The machine of R11 was replaced before this pass, so no database of
R08 to R11 was at hand and every level is built again. Every figure that
involves the SRAM macros rests on their abstract, typical-only timing
views, so it is an estimate.

Scheduler faults
----------------

Three faults in ``fht_sched`` lost or corrupted a flow's schedule on legal
input. Each has a test in the lane testbench that fails on the scheduler of
commit 1702cf7's parent and passes on the mended one (commits 1702cf7,
7e89c51 and 3eabd49).

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Fault
     - Cause
     - Mend
   * - A write to a disabled flow lands in a running flow
     - The nominal time and SEQ_ID registers of every flow took their data
       from one bus, ``sched_wr ? sched_wdata : pipeline value``, so a write
       in the cycle of another flow's write-back or SEQ_ID advance loaded
       the written value into that flow.
     - Each flow takes the written data only when the write selects it and
       its register.
   * - A flow whose ``E`` lies before second 0, or behind the time of day
       across the wrap of its 32 seconds bits, never sends again
     - The T0 compare was unsigned on 32-bit seconds, so such an ``E``
       counted as up to 136 years ahead.
     - ``E`` is due when the 64-bit difference time of day minus ``E`` is
       not negative: seconds modulo 2^32, equal seconds settled by the
       nanoseconds. Same depth as the old compare.
   * - A disable just after a launch leaves FLOW_NOM one period short
     - The write-back of the advanced ``N`` was cancelled by a disable in
       the 6 cycles after the take, while SEQ_ID advanced.
     - A taken frame's ``N`` is written back whatever the enables. A
       FLOW_NOM write after the disable wins over it, and a flow enabled
       again waits for it.

The other write paths that configuration shares with a pipeline were read
and need no change: the pattern and profile memories take writes only while
the lane is idle, the other per-flow registers have no pipeline writer, and
the receive state is read-only.

The following table gives the lane testbench runs that carry the tests, on
the old and the mended scheduler.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Test (run)
     - Mended
     - Old scheduler
   * - ``test_write_collision`` (regs)
     - pass
     - fails at offsets 2, 3, 6, 7 and 11: ``flow 15 written 7 cycles after
       the lane enable: read 01c3 gave 0ee6b287``, flow 15's nanoseconds in
       flow 12's seconds
   * - ``test_due_compare`` (profile)
     - pass
     - fails in all three cases: ``effective time below second 0: flow 0
       sent 0 frames, expected 1 within 40 cycles``, ``flow 0 sent 4 frames
       across the seconds wrap, 110 were due``
   * - ``test_disable_after_launch`` (latency)
     - pass
     - fails at 14 of 24 offsets: ``read 0104 gave 0000195d status 0,
       expected 0000196a``, one period of 13 ns short

Case (a) of the due compare runs at a tenth of the reported times (time of
day 2,000 ns, profile -5,000 ns, period 3,000 ns). The flow in the third
test launches every 13 cycles once it has caught up with the time of day,
so the old scheduler fails 14 of 24 offsets rather than three in four. Two
further checks in the third test guard the mend: a scheduler without the
keep bits fails the FLOW_NOM read after a write right behind the disable,
and one without the re-enable wait sends frames early. The first version
of the mend also had a SEQ_ID skip and take-cycle terms in the keep bits;
a write needs the flow disabled in its status cycle, which withdraws the
pick by the write cycle, so these could never act and were removed
(7e89c51). The lane's function checks pass on the mended RTL (bench 15 of
15, coverage 99.5% of lines and 98.1% of branches, mutants 27 of 30 and 16
of 20), and so do the top's.

One port reference
------------------

The top's SDC takes its port reference from ``at_mean_arrival``. In the
top's flow, sign-off and hand-off (OpenROAD, partitions as blocks) that is
the register nearest the mean arrival at the top's own registers; flat
timing (OpenSTA on the flat netlist) averaged over every register, the
partitions' included. R11's flat timing counted from 621.8 ps (SS) and
363.1 ps (FF) where the sign-off counted from 611.4 ps and 343.4 ps, so the
MAC receive and ``txN_tready`` hold at FF, +12.1 ps flat, is about -7.7 ps
at the reference that the chip is given (an estimate from R11's figures).

Flat timing now runs a reference session first, on the top's netlist with
the partition views, writes the register that ``at_mean_arrival`` picks
there, and pins it as the ``-reference_pin`` of the flat session
(``::fht_port_reference`` in the top's SDC). The views read these paths
about 19 ps better than flat timing at one reference, so the ECO repairs
them against a hold margin of 20 ps under the budget's minimum of 0, in the
lane (``rx_*``, ``tx_tready``) and in the top (``rx?_*``, ``tx?_tready``),
with ``FHT_ECO_INPUT_HOLD_MARGINS`` (flow/eco.tcl). The pending list holds
the hold at the top's reference under ``flat_timing`` until flat timing
has run on a layout at that reference.

Clean build
-----------

``make signoff`` ran with 14 threads (lane 10, statistics 4) in a clone
whose build folder was empty at the first start. It was started three
times in the same clone: at commit 1702cf7, at 8e9f43e (to take the stamps
below) and at 3eabd49 (to take the scheduler's simplification), each stop
within 15 minutes of its start. The third start kept the statistics
partition's stages up to global routing, whose inputs had not changed, and
synthesized the lane again. Every figure below comes from the third start,
at commit 3eabd49. The script now sets each tracked file's time to its last
commit (``scripts/commit_times.sh``), so that a build folder kept from an
earlier checkout is redone only where content changed, and it stamps the
ECO, final and view steps with a hash of their inputs and outputs, so that
a rerun keeps them while both match.

The following table gives the steps that had ended when this record was
written.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Step
     - Time
     - Result
   * - ``stats-finish`` (synthesis to GDS, 4 threads)
     - 1,770 s
     - routed, 0 DRC violations
   * - ``stats-eco`` (two rounds)
     - 1,792 s
     - round 2 had no net to route again
   * - ``stats-final``, ``stats-views``
     - 160 s, 60 s
     - GDS and views
   * - ``signoff-fht_stats``
     - 653 s
     - SIGNOFF PASS, 29 checks passed
   * - ``lane-finish`` (synthesis to GDS, 10 threads)
     - 7,068 s
     - detailed route 65 minutes, 0 violations
   * - ``lane-eco`` (rounds 1 and 2)
     - 5,214 s
     - see below (about 50 and 40 minutes)
   * - ``lane-eco-rounds`` (rounds 3 and 4)
     - 2,542 s
     - FAIL: round 4 stopped with RSZ-0074 in its repair

The statistics partition came out as R11's: the same sign-off figures
(setup +11.7 ps at SS, hold +6.0 ps at FF, cell area 2,756.0 um2, drop
0.95%) and a layout picture that is byte for byte R11's.

The lane's ECO rounds, read in the ECO's own extraction (flow parasitics,
slow, typical and fast corners; worst setup and hold in ps):

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - Round
     - Before
     - After repair, changed nets without wires
     - Cells added
     - Nets routed again
   * - 1
     - -33.42 / +0.69 (hold -14.98 against the MAC hold margin)
     - +10.06 / +3.10
     - 491 (23 on input port branches)
     - 1,158
   * - 2
     - -4.52 / +2.88
     - +8.88 / +3.21
     - 68
     - 175
   * - 3
     - -17.58 / +3.17
     - +10.46 / +3.17
     - 7
     - 41
   * - 4
     - -4.30 / +3.23 (18 endpoints, -7.0 ps in all, worst
       ``u_compare.frame_sum_q[15]``)
     - stopped
     - none
     - none

Each round's repair reaches its 10 ps setup margin without the new wires,
and the routed result falls back to between -4.3 and -17.6 ps. Run record
R13 compares the worst path before and after round 3: only the stages on
nets that the round changed (six pin swaps) moved, so the fall is those
nets' wires, which the repair did not see. (This record first put it down
to the detailed route working through the whole partition; that was not
read.) The hold margin of the MAC inputs held from round 1 on (the ECO's
hold figures include it).

Round 4 stopped in its setup repair:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'u_compare.cmp_miss\[6\]$_SDFF_PN0_/QN' and net '_02388_' at grid
   (142785, 10545): found route to 1 pins, expected 7
   Error: eco.tcl, 789 RSZ-0074

The incremental global route that the round starts from holds guides for
one of the net's seven pins, so the repair cannot build its tree; why the
guides of that net were incomplete was not examined. ``make signoff`` takes an ECO step's failure
as a slew miss and goes on, so the lane's final stage and views were
written from round 3's database, with -4.30 ps of setup in the ECO's
extraction. The rail-end rule for macro clock buffers also moved
``clkbuf_macro_4`` from 134.406 to 135.192 um in rounds 2 to 4, and the
legalization put it back each time.

Not run
-------

The lane's final stage and views (247 s and 103 s) followed on round 3's
database, and its sign-off (4 threads, beside the top's build) gives
SIGNOFF FAIL, 27 of 29 checks passed:

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 709 s
   setup/func/SS: -0.004304 ns (at least 0), u_compare.cmp_miss[6]$_SDFF_PN0_/QN
     to u_compare.frame_sum_q[15]$_SDFFE_PN0P_/D; 2 of 24494 endpoints miss,
     by 0.007003 ns in all
   FAIL  record       17 of 18 items passed, 0 s
   wire_length_um: 4.6099e+05, recorded as 4.4654e+05 (within 8.93e+03)

The worst path starts at ``u_compare.cmp_miss[6]``, whose output net is
``_02388_``, the net that stopped round 4, so the repair never reached it.
Hold reads +3.3 ps, the drop 0.95% and the cell area 9,690.8 um2 (R10:
9,510.1 um2), and the sign-off extraction gives the ECO's setup figure to
0.01 ps. The record check compares with R10's figures, which belong to the
lane RTL before the mend. Both misses stand in ``signoff/pending``.

When this record was written, the top's build was running. The whole top, flat timing at the
new reference, the scan shift, the target checks, the clock report, the
test table and the collar guard had not run, and ``make signoff`` went on
in the background. The next steps, in order: an ECO round that survives
RSZ-0074 (the net's guides made whole, or the net routed again in the
incremental global route, before the repair), then the lane's remaining
rounds, its sign-off, the top and the project's checks, with
``make signoff`` on the kept build folder.
