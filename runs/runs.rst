.. ============================================================================
.. runs.rst
.. Table of flow runs and their records
.. ============================================================================

Runs
====

Each row is a run that decided something. Timing is at the slow corner in mode
func with ideal clocks and placement parasitics unless the record says
otherwise, and every figure that involves the SRAM macros rests on their
abstract views, so it is an estimate. Overflow is the global placer's final
overflow, or the global router's from R05 on, and DRC counts are the detailed
router's. From R05 on, timing is the sign-off command's, over every mode and
both corners with extracted parasitics. Area is the standard-cell area in um2,
without the macros.

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 10 12 10 10 12 22

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - ``fht_lane``
     - synthesis, 32 flows
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,085 (mapped, no scan)
   * - R02
     - ``fht_lane``
     - synthesis, 16 flows
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,318, then 6,816
   * - R03
     - ``fht_lane``
     - detailed placement
     - -57.3 to -33.8
     - -4,273
     - +30.8
     - 0.193
     - not routed
     - 8,670 (macros add 6,408)
   * - R03
     - ``fht_stats``
     - detailed placement
     - +18.7
     - 0
     - +30.7
     - not recorded
     - not routed
     - 2,567
   * - R04
     - ``cheviot_fht``
     - detailed placement
     - -6.1, then +0.1
     - -62.5, then 0
     - +2.1
     - not recorded
     - not routed
     - not recorded, then 1,822
   * - R05
     - ``fht_stats``
     - GDS, ECO, full sign-off
     - +18.8
     - 0
     - +1.9
     - none
     - 0
     - 2,840
   * - R05
     - ``fht_lane``
     - GDS, full sign-off
     - -19.3
     - -108.6
     - -0.14
     - none
     - 0
     - 9,556
   * - R05
     - ``cheviot_fht``
     - GDS, full sign-off
     - -321.5
     - -145,900
     - -311.7
     - none
     - 0
     - 2,365

   * - R06
     - ``fht_lane``
     - ECO, slew swap, full sign-off
     - +8.6
     - 0
     - +7.3
     - none
     - 0
     - 9,616
   * - R06
     - ``fht_stats``
     - full sign-off on the renamed GDS
     - +18.8
     - 0
     - +1.9
     - none
     - 0
     - 2,840
   * - R06
     - ``cheviot_fht``
     - new clock tree, GDS, full sign-off
     - -28.9
     - -375.7
     - -5.2
     - 0
     - 0
     - 2,053
   * - R06
     - ``cheviot_fht``
     - ECO, GDS, full sign-off
     - -104.5
     - -139.5
     - -3.5
     - 0
     - 0
     - 2,073
   * - R07
     - ``fht_stats``
     - rebuild, ECO, full sign-off
     - +27.7
     - 0
     - +4.6
     - none
     - 0
     - 2,756
   * - R07
     - ``fht_lane``
     - rebuild at 160 x 159.03 um, ECO, full sign-off
     - +3.3
     - 0
     - -9.2
     - none
     - 0
     - 9,503
   * - R07
     - ``cheviot_fht``
     - rebuild at 684.13 x 229.33 um, ECO, full sign-off
     - -42.7
     - -45.7
     - +10.4
     - none
     - 0
     - 2,002
   * - R08
     - ``fht_lane``
     - ECO rounds 2 and 3 on R07's database, full sign-off
     - +5.5
     - 0
     - +3.9
     - none
     - 0
     - 9,508
   * - R08
     - ``fht_stats``
     - R07's database, full sign-off again
     - +27.7
     - 0
     - +4.6
     - none
     - 0
     - 2,756
   * - R08
     - ``cheviot_fht``
     - rebuild from synthesis, ECO rounds 1 to 3, full sign-off
     - -6.7
     - -6.7
     - +2.9
     - none
     - 0
     - 2,036
   * - R09
     - ``cheviot_fht``
     - ECO round 4 on R08's database (partition clock pins), full sign-off
     - +8.2
     - 0
     - +10.6
     - none
     - 0
     - 2,037
   * - R10
     - ``fht_lane``
     - ECO round 4 on R08's database (``tx_tready`` margin), full sign-off
     - +9.5
     - 0
     - +2.7
     - none
     - 0
     - 9,510
   * - R10
     - ``cheviot_fht``
     - ECO rounds 5 (twice) and 6 on R09's database (pin drive, hold trim), full sign-off
     - +15.5
     - 0
     - +11.0
     - none
     - 0
     - 2,036
   * - R11
     - ``fht_stats``
     - rebuild from synthesis on a 196 x 41.04 um die, two ECO rounds, full sign-off
     - +11.7
     - 0
     - +6.0
     - none
     - 0
     - 2,756
   * - R11
     - ``cheviot_fht``
     - R10's routed database with the new statistics abstract (first attempt failed the macro check), final stage, full sign-off
     - +15.5
     - 0
     - +11.0
     - none
     - 0
     - 2,036
   * - R12
     - ``fht_stats``
     - ``make signoff`` of a clean checkout: rebuild from synthesis, two ECO rounds, full sign-off (as R11)
     - +11.7
     - 0
     - +6.0
     - none
     - 0
     - 2,756
   * - R12
     - ``fht_lane``
     - ``make signoff`` of a clean checkout on the mended scheduler: routed, ECO rounds 1 to 3, round 4 stopped (RSZ-0074), full sign-off (FAIL: slack, record)
     - -4.3
     - -7.0
     - +3.3
     - not recorded
     - 0
     - 9,691
   * - R13
     - ``fht_stats``
     - R12's routed database, ECO rounds again under the new ECO script (no timing repair at this level), full sign-off, the figures of R11
     - +11.7
     - 0
     - +6.0
     - none
     - 0
     - 2,756
   * - R13
     - ``fht_lane``
     - R12's routed database, four ECO rounds again with changed nets timed on Steiner trees, full sign-off (SIGNOFF PASS, figures recorded)
     - +2.1
     - 0
     - +2.5
     - none
     - 0
     - 9,693
   * - R14
     - ``fht_lane``, ``fht_stats``
     - ``make signoff`` on R13's build folder: every partition step kept by its stamp, sign-off compared with the figures of record (SIGNOFF PASS at both)
     - +2.1, +11.7
     - 0
     - +2.5, +6.0
     - none
     - 0
     - 9,693, 2,756
   * - R14
     - ``cheviot_fht``
     - routed on R13's lane views, ECO rounds 1 to 4 (round 1 stopped once with GRT-0703, buffer removal then left out), final stage, full sign-off with ``--record`` (FAIL: clocks, port skew 67.5 ps); flat timing from the top's reference, 6 of 6 sessions
     - +17.3
     - 0
     - +16.0
     - not recorded
     - 0
     - 1,997
   * - R15
     - ``cheviot_fht``
     - R14's routed top: three delay buffers on the time-of-day tap's branch (``make top-tap-delay``), ECO round 5, final stage, full sign-off with ``--record`` (SIGNOFF PASS); flat timing 6 of 6 sessions
     - +17.4
     - 0
     - +12.9
     - not recorded
     - 0
     - 1,998

A record of each run lies beside this table under its run number. The
picture of the routed lane comes from R13 (its final stage on the fourth ECO
round's database), that of the statistics partition from R11 (R12 draws
the same picture), that of the top from R15, and the placement picture of the lane
from R03, all written by ``scripts/layout_png.py``. The README's picture of
the merged top GDS comes from R15 and is written by ``scripts/gds_png.py``.

RTL freeze
----------

The RTL was frozen at commit 5d11c83, after the first full pass (R05).
From then on an RTL change needs a reason from a report, a review finding
or a failing test. The changes since then, each with its reason in its
commit message: 1853b90 (R07) and 39f4431 (R08), the collar select, scan
output gating and BIST start, and 1702cf7 and 7e89c51 (R12), the
scheduler's three faults.
