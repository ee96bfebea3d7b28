.. ============================================================================
.. r13_eco_parasitics.rst
.. Run record: ECO repair on estimated wires, the lane's rounds again
.. ============================================================================

R13 ECO Repair on Estimated Wires
=================================

This pass found why the lane's ECO rounds of R12 did not converge on setup
and why the fourth stopped, changed the ECO's repair, and ran the lane's
four ECO rounds again from its routed database of R12, in the same build
folder, with ``make signoff`` (14 threads: lane 10, statistics 4, commit
f817dca). Every figure that involves the SRAM macros rests on their
abstract, typical-only timing views, so it is an estimate.

Cause
-----

``repair_timing`` sets its parasitics source to detailed routing whenever
the database is routed (``design_is_routed``, in the command's own Tcl).
With that source a net that the repair changes loses its parasitics and is
timed on its pin loads alone (EST-0027), and a rebuffering tree is built
from the net's global route, which an incremental global route started on
a routed database reads from the saved guides.

The worst path of R12's round 3, ``u_compare.cmp_miss[6]`` to
``u_compare.frame_sum_q[15]``, was read at SS in the ECO's extraction before
and after that round (``report_checks -fields {cap slew}`` on the saved
databases). The round made six pin swaps on it and reached +10.5 ps on its
estimate. Routed, the path gained 13.3 ps (-17.58 to -4.30 ps), not 28 ps:
only the stages on the six changed nets moved (the start flop's output
load 5.32 to 4.84 fF, and so on), and every other stage kept its delay to
0.1 ps. The shortfall is the changed nets' wires, which the repair did
not see. Round 4 then tried to rebuffer the start flop's net ``_02388_``,
whose pins round 3 had swapped, and its guides did not connect them
(RSZ-0074).

Mend
----

While the ECO's repair runs, the parasitics source is placement and
``design_is_routed`` answers no (``flow/eco.tcl``, commit 6f5b5e0). Every
net keeps its extracted parasitics until the repair changes it; a changed
net is timed on a Steiner tree with the platform's wire resistance and
capacitance, and a rebuffering tree comes from the same Steiner tree. A
trial on R12's round-3 database repaired the -4.30 ps path to +1.78 ps on
that estimate, with no RSZ-0074. ``make signoff`` also ends a level's ECO
rounds at the first round that changed nothing, since every later round
would take the same database (``scripts/signoff_all.sh``, commit f817dca);
this changes no ECO step's inputs.

Lane ECO rounds
---------------

The rounds, read in the ECO's own extraction (flow parasitics at the slow,
typical and fast corners; worst setup and hold in ps; the hold before round
1 also against the MAC inputs' 20 ps margin):

.. list-table::
   :header-rows: 1
   :widths: 10 24 22 16 14 14

   * - Round
     - Before (routed)
     - After repair (estimate)
     - Cells added, changed
     - Nets routed again
     - Time
   * - 1
     - -33.42 / +0.69 (-14.98)
     - +1.48 / +3.10
     - 498, 44
     - 1,126
     - 4,720 s with round 2
   * - 2
     - -5.26 / +2.90
     - +1.44 / +3.24
     - 71, 7
     - 171
     -
   * - 3
     - -1.16 / +3.16
     - +1.49 / +3.16
     - 7, 8
     - 39
     - 2,971 s
   * - 4
     - +2.37 / +3.27
     - +1.44 / +3.27
     - 10, 0
     - 22
     - 2,374 s

Round 4's routed result is the layout of record: the flow's final report
reads +2.15 ps of setup, and the sign-off below +2.1 ps. After round 4 the
chain wrote the lane's final stage (270 s) and views (132 s).

The repair no longer reaches its 10 ps margin: its worst endpoint is
``u_compare.frame_sum_q[15]`` in every round (+1.4 to +1.5 ps on the
estimate), the end of a 16-bit sum whose carry chain synthesis built as a
ripple of OR gates, with the launching flop's clock 49 ps later than the
capturing flop's. The worst routed setup of a round stood 6.7 ps under
the worst estimate after its repair in round 1 (1,126 nets changed), 2.6 ps
under it in round 2 (171 nets) and 0.9 ps over it in round 3 (39 nets).
The worst routed endpoint after round 1, ``u_sched.s1_nom_ns_q[7]`` at
-5.26 ps, lies on a path that round 1 had rebuffered, behind a 42-load net
with 214 ps of slew at its far end.

Each round moves the macro clock buffer ``clkbuf_macro_4`` 0.786 um off the
rail end and legalization puts it back, so a lane round never changes
nothing and the lane runs all four of its rounds.

Lane sign-off
-------------

``make signoff`` ran the lane's sign-off on 4 threads beside the top's
build. Every check passed, and two items failed on the pending list: the
row ``fht_lane:slack`` had nothing failing under it, and ``fht_lane:record``
held the wire length (461,002 um against R10's 446,540 um). With both rows
removed (commit 23a83de), the sign-off ran again with ``--record`` into a
folder of its own (4 threads, its last check ending at 1,753 s); the record check then writes the
figures and compares none, so the next full run is the first to compare
them:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 814 s
   PASS  drc          3 of 3 items passed, 1561 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=9692.5 wire_length_um=4.61e+05 power_mw=58.68
     period_ns=0.941 setup_slack_ns=0.002146 hold_slack_ns=0.00253
     timed_endpoints=86647 exceptions=9 excepted_endpoints=51
   SIGNOFF PASS fht_lane: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R13
     - R12 (round 3's database)
   * - Setup, worst (func and mbist, SS)
     - +2.1 ps, ``u_compare.cmp_miss[6]`` to ``u_compare.frame_sum_q[15]``
     - -4.3 ps, the same path
   * - Hold, worst (FF)
     - +2.5 ps, ``cfg_wdata[9]`` to ``u_regs.wdata_a[9]``
     - +3.3 ps
   * - Setup, mode shift (SS)
     - +1,612.9 ps
     - met
   * - Static drop VDD / VSS
     - 0.95% / 0.94%
     - 0.95%
   * - Cell area, wire length
     - 9,692.5 um2, 461,002 um
     - 9,690.8 um2, 460,990 um
   * - Utilization (``check_targets.py``)
     - 53.44% (target 53%, within 1 point)
     - not run

The statistics partition's ECO ran again under the new script, since its
inputs changed; it repairs no timing at that level, and its sign-off on 4 threads
(413 s) gives SIGNOFF PASS with R11's figures.

Top trial
---------

A trial of the top's first ECO round ran in a build folder of its own, on
R12's top database and lane views, at 4 threads beside the lane's round 3.
Its repair reached +11.89 ps of setup and +9.92 ps of hold on the new
estimate (before: -27.55 ps, and hold -18.39 ps against the MAC margin).
It was stopped in its detailed route, since with the lane's detailed route
(27 GB) the machine had 3 GB left; no figure of it counts.

Not run
-------

The top's build on R13's lane views stopped in its global route stage
(``top-finish``, 1,130 s):

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  wire9371
   [ERROR DPL-0036] Detailed placement failed.

The stage's ``repair_design`` had put ``wire9371`` at (350.9, 224.4) um, on
the route of ``dft_scan_in[60]`` from the west edge to lane 3 where it
crosses the statistics partition (x 243.6 to 439.6 um, y 183.3 to
224.4 um); the floorplan keeps no rows north of that partition, and
``detailed_placement``'s default reach is 500 sites and 100 rows (27 um).
The same stage on R12's lane views placed its buffers elsewhere. ``make
signoff`` then went on to the top's sign-off on the top of R12, which was
stopped; it now writes such steps down as failed, not run. The top's own
hook before global routing gives ``detailed_placement`` a reach of 100 um
across and 60 um up and down in that stage (commit 8336dfb), and the stage
then passed (509 s, 14 threads; ``DPL-0005`` reports 1,851 sites and 222
rows). Its repair left -40.0 ps of setup on 44 endpoints, the worst on
scan-enable pins of ``u_tod.tod_branch_q[3]``, where R12's same stage
ended at -3.6 ps.

The top's detailed route, ECO rounds, final stage and sign-off, flat timing
at the new reference, the scan shift, the target checks, the clock report,
the netlist test table and the collar guard had not run when this record
was written.
