.. ============================================================================
.. r15_tod_tap_delay.rst
.. Run record: the time-of-day tap's branch delayed, the top's sign-off passes
.. ============================================================================

R15 Time-of-Day Tap Delayed
===========================

This pass mended the one check that R14's top sign-off failed, the port
skew of the time-of-day port registers, on R14's routed top in the same
build folder and checkout, and the top's sign-off command passed again. Every figure that
involves the SRAM macros rests on their abstract, typical-only timing
views, so it is an estimate.

Cause
-----

The 80 registers ``u_tod.tod_pin_q[*]`` hang on ``clkbuf_tap_7`` in the
pocket at the foot of the centre channel. Its branch runs 170 um south from
the clock trunk at (441.2, 180.9) um through twelve ``BUFx4f`` delay buffers
at its head and three ``BUFx12f`` repeaters. The tree stage set it on its
wire estimate to 619.5 ps against a target of 629.9 ps. Read on R14's
routed top with the sign-off parasitics at SS (late arrivals without
derate, grouped by the driver of each register's clock net), these
registers arrive at 565.1 to 569.1 ps, and the top registers' mean is
634.6 ps (``make clock-report``): 67.6 ps early. The band taps arrive at
607.6 to 635 ps. Paths from these registers have 511.9 ps of setup slack.

Mend
----

``make top-tap-delay`` (``flow/cheviot_fht/eco/tap_delay.tcl``, commit
1129568) takes the ECO rounds' own output (the rounds' checksum), walks up
from the tap through nets of one load to the buffer on the trunk net, and
puts N ``BUFx4f`` delay buffers in front of it, next to it. Every other
cell stays locked, the changed nets are routed incrementally, and the
rounds' checksum is written again, so that the next round takes the
database. At 21.6 ps a buffer at SS (the tree stage's estimate), three
bring the tap to the mean:

.. code-block:: text

   tap_delay: branch of clkbuf_tap_7 starts at clkbuf_delay_114 (BUFx4f_ASAP7_75t_R), input net clknet_trunk_0
   tap_delay: 3 delay buffers before clkbuf_delay_114: clkbuf_tapdelay_010312 clkbuf_tapdelay_110313 clkbuf_tapdelay_210314
   tap_delay: clkbuf_tapdelay_010312 at (438.59, 180.90)
   [INFO DRT-0199]   Number of violations = 0.

The stage took 19 minutes at 10 threads (detailed route 17 minutes), with
``make handoff`` and a CI run of the project beside it. ECO round 5 then ran on it
(``make top-eco-round FHT_ECO_ROUND=5``, 14 threads, 16 minutes), and the
final stage (``make top-final``, 14 threads, 8 minutes). Round 5, in the
ECO's own extraction (worst setup and hold in ps):

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Before (routed)
     - After repair (estimate, with the MAC margin)
     - Cells added, nets routed again
   * - +17.42 / +11.29 (+10.11 with the MAC margin)
     - +17.42 / +9.00
     - 10 hold buffers, 20 nets

``make signoff`` now runs the same two steps after the top's rounds
(commit d9d31c1); that has not yet run in ``make signoff``.

Top sign-off
------------

The first sign-off of this database, with ``--record``, reported 4
minutes in that nothing failed under the pending row ``cheviot_fht:clocks``
(the port skew met), which fails the clocks check. It was stopped there, the
row removed (commit e549cc5), and the sign-off ran again with ``--record``
(14 threads, 2,783 s to its last check):

.. code-block:: text

   PASS  slack        45 of 45 items passed, 63 s
   PASS  clocks       15 of 15 items passed, 303 s
   PASS  ir           2 of 2 items passed, 873 s
   PASS  lvs          7 of 7 items passed, 1281 s
   PASS  drc          3 of 3 items passed, 2783 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1998.2 wire_length_um=2.6276e+05 power_mw=314.77
     period_ns=0.941 setup_slack_ns=0.017433 hold_slack_ns=0.012874
   SIGNOFF PASS cheviot_fht: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R15
     - R14
   * - Port skew, core clock (SS / TT / FF)
     - 4.4 / 10.5 / 15.5 ps
     - 67.5 / 54.7 / 46.7 ps
   * - Setup, worst (SS)
     - +17.4 ps, into ``u_cfg.timer_q[2]``
     - +17.3 ps, the same endpoint
   * - Hold, worst (FF)
     - +12.9 ps, ``tod_time[70]`` into ``u_tod.tod_pin_q[70]``
     - +16.0 ps, ``band_rsp_data[43]`` into lane 0
   * - Static drop VDD / VSS
     - 1.04% / 1.04%
     - 1.04% / 1.04%
   * - Cell area, wire length
     - 1,998.2 um2, 262,760 um
     - 1,996.9 um2, 262,668 um

The limit is 47.05 ps. The time-of-day inputs' hold now leads the top's
list, as the later clock at their registers takes it from them.

Flat timing and other checks
----------------------------

On the same databases, in the same checkout:

- ``make flat-timing FHT_PARALLEL=3``: PASS, 6 of 6 sessions (802 s).
  Setup +2.1 ps at SS (``u_lane3/u_compare.cmp_miss[6]`` to
  ``frame_sum_q[15]``), hold +6.0 ps at FF inside ``u_stats``, +20.1 ps at
  SS (``tod_time[23]``). The port reference is ``band_rsp_data[112]`` at
  the top's mean of 622.0 ps (slow) and ``u_cfg.header_mac_q[28]`` at
  349.4 ps (fast). The MAC receive and ``txN_tready`` hold at FF reads
  +14.1 ps flat and +26.0 ps on the views, their setup at SS +4.7 ps flat.
  The functional SRAM setup slack is +391.2 ps into a macro and +483.3 ps
  out of one in each lane (estimates). ``runs/boundary_timing.rst`` and
  ``runs/flat_timing`` were written again from R15.
- ``make scan-shift``: SCAN PASS at every level (77 chains, 53,485 flops).
- ``make check-targets``: PASS (SLVT 0% of 281,733 cells, utilization
  53.44% lane and 51.31% statistics, channels 11.936 um, drop 1.99% and
  1.99% summed over the levels).
- ``make clock-report`` and ``make port-budgets FHT_RUN=R15`` ran; the
  specification's section 12 gives R15's port budget figures.
- ``make test-table FHT_RUN=R15``: March C- on all 32 macros of the
  assembled final netlist passes, one fault in a macro of each type is
  caught, scan outputs idle, four reset runs, 0 failing items
  (``runs/test_results.rst``).
- ``make handoff``: PASS, every hand-off view written from R15's databases.

``make signoff`` did not run the steps of this record: the tap delay, round
5, the final stage and every check above ran by hand in the checkout of
R14. The top's ECO stamp of this build folder no longer matches its routed
database, so the next ``make signoff`` there runs the top's rounds, the tap
delay and the round after it again.
