.. ============================================================================
.. r09_partition_clock_centring.rst
.. Run record: partition clock pins centred on their boundary paths
.. ============================================================================

R09 Partition Clock Pins Centred on Their Boundary Paths
========================================================

This pass took R08's routed top through a fourth ECO round and kept both
partitions of R08. It ran in the checkout of commit ab7632e (ECO and final
stage) sharing R08's build folder, and the sign-off, flat timing, clock
report and netlist runs from commits b298f51 to 7a9299f, whose flow inputs
are those of ab7632e. Every figure that involves the SRAM macros rests on
their abstract, typical-only timing views, so it is an estimate.

Cause
-----

R08's top missed setup by 6.7 ps at SS on ``tx3_tready`` into ``u_lane3``
and flat timing missed setup by 62.4 ps from the band's configuration
address into the same lane. Both paths end in lane 3, and both had hold to
spare. The lane clock pins of the routed top, read with the sign-off
parasitics and the lane views, stood far apart although the four lanes are
one partition with one set of port budgets:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock pin arrival (ps)
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - SS, R08
     - 364.8
     - 324.6
     - 332.5
     - 284.1
   * - FF, R08
     - 232.0
     - 181.6
     - 174.4
     - 159.5
   * - SS, R09
     - 364.8
     - 324.9
     - 332.5
     - 355.7
   * - FF, R09
     - 232.0
     - 181.7
     - 174.4
     - 195.9

``clock_branches.tcl`` balances each branch on placement estimates, and the
routed branches to the far lanes came out longer than estimated. The
earliest lane (3) missed setup on its inputs with 60 ps of hold left, and
the latest (0) held 2.9 ps of hold on ``tx0_tready`` with 54.8 ps of setup.

First attempt, stopped before routing
-------------------------------------

The first version of ``partition_clock_balance.tcl`` brought every copy of
a partition up to the latest one's arrival: 2 delay buffers on lanes 1 and
2 and 4 on lane 3. All four lanes then had lane 0's hold margin, and with
the port-branch hold margin at 12 ps the ECO put ``HB1xp67`` cells on 10
MAC receive inputs of lanes 1 and 2. Each drove a lane pin and cost up to
140 ps at SS, so the ECO's own timing read setup -75.9 ps, and the run was
stopped before detailed routing. The port-branch hold step only warned when
setup fell, although its comment said that it keeps a cell only if setup
holds.

Fix
---

- Each partition clock pin is now moved on its own: a ``BUFx4f`` delay
  buffer goes at the head of its branch while the worst setup slack of the
  partition's boundary paths (slow corner) stays under its worst hold slack
  (fast corner) plus 16 ps, and stays only if it raises setup and leaves
  hold at the ECO's hold margin or more. The 16 ps is the part of the setup
  slack that flat timing took from the MAC inputs beyond their hold in R08.
- A port-branch hold cell whose branch then misses setup under the margin
  is taken out again, and a ``BUFx2`` is tried before an ``HB1xp67``.
- The top's hold margins rose from 10 ps to 15 ps. Flat timing read the MAC
  inputs' hold 9.1 ps worse at FF than the sign-off on the views, and the
  ECO's own extraction read ``tx0_tready`` 4.3 ps better than the
  sign-off's.

Round 4 (``make top-eco-round FHT_ECO_ROUND=4``, 8 threads, 1,159 s):

.. code-block:: text

   partition_clock_balance: u_lane0 setup 37.7 ps, hold 7.2 ps
   partition_clock_balance: u_lane1 not moved further, setup 43.1 ps and hold 8.2 ps with one more delay buffer
   partition_clock_balance: u_lane2 not moved further, setup 44.5 ps and hold 9.7 ps with one more delay buffer
   partition_clock_balance: u_lane3 delay buffer 3, setup 55.5 ps, hold 27.7 ps
   partition_clock_balance: u_stats setup 124.2 ps, hold 47.9 ps
   eco: hold delay cell eco_port_hold10620 (BUFx2_ASAP7_75t_R) at u_lane0/tx_tready, pass 1 (from tx0_tready, hold slack 7.21 ps, setup 14.61 ps)
   eco: 10 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Hold repair added 2 buffers. The final stage read setup +13.6 ps over the
flow's corners.

Results
-------

The following table compares the top's sign-off and flat timing of R08 and
R09 (worst over modes; setup at SS, hold at FF).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R08
     - R09
   * - Sign-off setup
     - -6.7 ps (``tx3_tready``)
     - +8.2 ps (``tx0_tready``)
   * - Sign-off hold
     - +2.9 ps (``tx0_tready``)
     - +10.6 ps (``rx0_tdata[16]``)
   * - Flat setup, MAC inputs
     - -31.5 ps (lane 3)
     - -30.9 ps (lane 0)
   * - Flat setup, configuration
     - -62.4 ps (lane 3)
     - -0.0 ps (lane 3)
   * - Flat hold, worst of every class
     - -6.2 ps (``tx0_tready``)
     - +5.9 ps (band to lane 0)
   * - Flat timing sessions without a miss
     - 0 of 6
     - 4 of 6

The top's sign-off passes every check (``runs/signoff.csv``).
``runs/boundary_timing.rst`` and ``runs/flat_timing`` hold the flat figures
of R09.

Open
----

Flat timing still misses at SS in func and mbist on ``tx0_tready`` into
``u_lane0`` (-30.9 ps, view +8.2 ps). The ``BUFx2`` hold cell drives the lane
pin, and the lane's own wire then brings a 176 ps edge to its input buffer,
which the view's scalar setup constraint does not see. A trial in the flat
session resized the hold cell and the port buffer:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Hold cell, port buffer
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - ``BUFx2``, ``BUFx3`` (R09)
     - -30.9
     - +17.0
     -
   * - ``BUFx6f``, ``BUFx3``
     - -2.9
     - +7.5
     -
   * - ``BUFx12f``, ``BUFx3``
     - -0.2
     - +7.3
     -
   * - ``BUFx12f``, ``BUFx12f`` (LVT)
     - +1.2
     - +7.1
     - best of 21 pairs

A top ECO can therefore gain about 1 ps at best, so no fifth round was run.
The cause is the lane's ``tx_tready`` fan-out against its 410 ps input
budget together with the derate and transition that the view leaves out,
and it needs the lane rebuilt. The configuration address path into lane 3
stands at -0.0 ps: one band register drives the address of all five
partitions, with a 219 ps edge at the lane's first cell.

Release 1.0
-----------

Each level ran with ``--record`` and then with ``--release`` from the same
checkout, since the sign-off command refuses both in one run. None of them
comes from one ``make signoff`` of a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Level
     - Commit
     - Verdict under the release bars
     - Wall time
   * - ``fht_lane``
     - 9e79c8d (R08)
     - SIGNOFF PASS
     - about 31 minutes
   * - ``fht_stats``
     - 9e79c8d (R08)
     - SIGNOFF PASS
     - about 17 minutes
   * - ``cheviot_fht``
     - 7a9299f (R09)
     - SIGNOFF PASS, 30 checks
     - 3,343 s
