.. ============================================================================
.. r10_partition_pin_drive.rst
.. Run record: partition pins driven as their budgets assume
.. ============================================================================

R10 Partition Pins Driven as Their Budgets Assume
=================================================

This pass took R08's routed lane through a fourth ECO round and R09's
routed top through a fifth round (run twice) and a sixth, on the lane's new
views, and kept R07's statistics partition. The lane's round, final stage,
views and sign-off ran in a checkout of commit c2bed2d, the top's rounds in
checkouts of c2bed2d (first attempt), ea435f0 (second) and 8e28721 (round 6,
its final stage, sign-off, flat timing and netlist runs), on build folders
copied from R09's. Every figure that involves the SRAM macros rests on
their abstract, typical-only timing views, so it is an estimate.

Cause
-----

Flat timing of R09 missed setup at SS in modes func and mbist on two paths
that the top's sign-off on the lane views passed:

- ``tx0_tready`` into ``u_lane0/u_player.tx_tdata[113]``: -30.9 ps flat,
  +8.2 ps on the view, +22.5 ps in the lane's own sign-off.
- ``band_cfg_addr[4]`` into ``u_lane3/u_regs.addr_a[4]``: -0.0 ps flat,
  +99.0 ps on the view.

The first path, read in the lane alone (``fht_lane`` sign-off database, SS)
and in the flat session, splits as follows. The lane's internal path from
its input buffer to the register is the same in both (283.9 and 284.2 ps).

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part of the path (ps)
     - Lane alone
     - Flat
     - Flat less alone
   * - Launch reference to capture register clock
     - 60.7
     - 73.9
     - +13.2
   * - Port budget
     - 410.0
     - 380.0
     - -30.0
   * - Drive to the lane pin (``BUFx4`` assumed; top port buffer and
       ``BUFx2`` hold cell)
     - 56.8
     - 83.4
     - +26.6
   * - Lane input buffer ``input450`` (74.5 against 176.2 ps edge at its
       input)
     - 41.5
     - 84.8
     - +43.3
   * - Slack
     - +22.5
     - -30.9
     - -53.4

Most of the difference comes from the drive: the lane's constraints assume
a ``BUFx4_ASAP7_75t_R`` at each input, and the ECO's hold cell on the pin
was a ``BUFx2``, whose edge slows the lane's input buffer by 43 ps. The view
times the input at an ideal edge, so the top's sign-off cannot see it. The
second path has the same cause: a ``BUFx3`` drives the address net of the
five partitions, and its edge reaches lane 3's first cell at 219 ps.

A trial in the flat session (R09's databases, 3 corners) sized the drivers
and moved the hold delay ahead of the pin driver:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Trial
     - Setup SS (ps)
     - Hold FF (ps)
     - Note
   * - ``tx0_tready``: ``BUFx2`` hold cell on the pin (R09)
     - -30.9
     - +17.0
     -
   * - hold cell sized to ``BUFx4f``
     - -9.6
     - +9.8
     -
   * - hold cell sized to ``BUFx12f``
     - -0.2
     - +7.3
     -
   * - ``BUFx2`` ahead of a ``BUFx4f`` on the pin
     - -38.5
     - +20.8
     - delay moved upstream
   * - ``band_cfg_addr[4]``: ``BUFx3`` driver (R09)
     - -0.0
     - +589.9 (SS)
     -
   * - driver sized to ``BUFx4f``
     - +13.6
     - +580.1 (SS)
     -
   * - driver sized to ``BUFx6f``
     - +27.9
     - +569.6 (SS)
     -

The top alone therefore closes the configuration address but not
``tx_tready``, where each picosecond of setup gained costs about half a
picosecond of hold at FF. The lane has to meet its ``tx_tready`` paths with
more slack than its own sign-off asks for.

Fix
---

- Top ECO, ``partition_pin_drive.tcl`` (``FHT_ECO_PIN_DRIVE_SLACK`` = 110):
  every partition input pin whose worst setup slack on the views is under
  110 ps, and whose top driver is a buffer, delay cell or inverter weaker
  than the assumed ``BUFx4``, gets its driver sized to ``BUFx4`` (then
  ``BUFx6f``; inverters ``INVx4``, then ``INVx6``), kept only if hold
  through the driver stays at the ECO's margin and setup at its margin. On
  R09's final database, in a trial session, it resized 128 of 151 such
  drivers in 210 s and kept 23 ``HB4xp67`` hold cells on lane 0's receive
  inputs whose hold would have dropped under 15 ps.
- Lane ECO, ``FHT_ECO_INPUT_MARGINS`` = ``tx_tready 40``: the repair times
  ``tx_tready`` against 450 ps, 40 ps over its budget, and restores the
  budget before it writes the database. The lane's sign-off keeps the
  specification's 410 ps.
- Lane ECO, ``FHT_ECO_SKIP_BUFFER_REMOVAL`` = 1: the first attempt of the
  lane's fourth round stopped in ``repair_timing`` with SIGSEGV
  (``rsz::Resizer::stitchTrees`` under ``UnbufferMove``) at its first
  iteration; the second attempt ran without buffer removal.
- ``make signoff`` now runs each level's ECO rounds of record
  (``LEVEL-eco-rounds``: lane 4, statistics 2, top 5).

Lane round 4
------------

``make lane-eco-round FHT_ECO_ROUND=4`` (8 threads, about 32 minutes for
the second attempt, most of it detailed routing):

.. code-block:: text

   eco: timing before the ECO
   worst slack max 5.53
   eco: input tx_tready repaired against 450.0 ps, 40.0 ps over its budget of 410.0 ps
   eco: timing against the input margins
   worst slack max -17.14
   [INFO RSZ-0094] Found 91 endpoints with setup violations.
   eco: timing after the repair, changed nets without wires
   worst slack max 9.83
   worst slack min 3.44
   eco: timing repair added 19 cells and resized or moved 117
   eco: 285 nets to route again
   [INFO DRT-0199]   Number of violations = 0.
   slew_swap: 0 drivers swapped

The round also moved two macro clock buffers by less than 0.5 um under the
rail-end rule, as earlier rounds did. The lane's sign-off reads the worst
``tx_tready`` setup slack at +47.9 ps at SS (R08: +22.5 ps) and its hold at
+54.0 ps at FF. The lane's Liberty views, each written in a session of its
own, moved the ``tx_tready`` setup constraint from 78.0 ps to 55.1 ps
(falling edge) and from 55.9 ps to 49.9 ps (rising edge) at SS; its hold
constraints changed by less than 1.5 ps.

Top round 5
-----------

First attempt (commit c2bed2d, stopped after flat timing)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-eco-round FHT_ECO_ROUND=5`` (10 threads, about 20 minutes) on the
lane's new views. The first version of the pin drive step sized every weak
driver under 110 ps of view setup slack to ``BUFx4``:

.. code-block:: text

   partition_clock_balance: u_lane0 setup 35.3 ps, hold 15.1 ps
   eco: 0 delay buffers on partition clock branches
   partition_pin_drive: eco_port_hold10620 BUFx2_ASAP7_75t_R -> BUFx4_ASAP7_75t_R at u_lane0/tx_tready (pin setup 35.26 ps; driver setup 35.26 -> 42.36 ps, hold 28.25 -> 23.42 ps)
   partition_pin_drive: place6114 BUFx3_ASAP7_75t_R -> BUFx4_ASAP7_75t_R at u_lane3/cfg_addr[4] (pin setup 98.94 ps; driver setup 98.94 -> 83.41 ps, hold 317.60 -> 327.54 ps)
   partition_pin_drive: 151 pins under 110 ps with a weak driver, 128 drivers resized, 23 kept
   eco: 256 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

Flat timing on that database (SS, mode func; the statistics partition and
the lane from their sign-off runs of this pass):

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Worst setup from the ports
     - R09
     - R10, first attempt
     - Difference
   * - ``tx0_tready`` to ``tx3_tready``
     - -30.9
     - -1.2
     - +29.7
   * - ``rx0_tdata``
     - -7.7
     - -17.2
     - -9.5
   * - ``rx1_tdata``
     - +61.1
     - +52.3
     - -8.8
   * - ``rx3_tdata``
     - +26.5
     - +14.9
     - -11.6
   * - ``band_cfg_addr[4]`` into ``u_lane3``
     - -0.0
     - -11.0
     - -11.0

The ``tx_tready`` paths gained what the lane's round and the stronger pin
driver were to give, but two classes lost. On ``rx0_tdata[17]`` the port
branch runs through two top ``HB4xp67`` hold cells into the former
``BUFx2`` (``input588``) that drives the lane pin, whose net is 2.2 fF:
its edge was already fast, and the ``BUFx4``'s larger input slowed the hold
cell ahead of it. On the configuration address the ``BUFx4`` took 163.0 ps
with its 130 ps input edge, against 144.7 ps for the ``BUFx3``. (R09's
-7.7 ps on ``rx0_tdata`` had been hidden behind the worse ``tx0_tready``
path, since flat timing reports the worst path of each class.) The top's
sign-off and netlist runs on this database were stopped, and the database
was kept aside.

Second attempt (commit ea435f0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step now sizes a driver only where its edge at the pin, at the slow
corner on the views, is more than 20 ps slower than with a ``BUFx4f`` in its
place (``FHT_ECO_PIN_DRIVE_EDGE``), and it sizes to ``BUFx4f`` or
``BUFx6f``, the cells that the flat trial measured. Round 5 ran again from
R09's round 4 output:

.. code-block:: text

   partition_pin_drive: eco_port_hold10620 BUFx2_ASAP7_75t_R -> BUFx4f_ASAP7_75t_R at u_lane0/tx_tready (pin setup 35.26 ps, edge 126.8 ps against 67.3 ps; driver setup 35.26 -> 58.14 ps, hold 28.25 -> 17.78 ps)
   partition_pin_drive: place6273 BUFx3_ASAP7_75t_R -> BUFx4f_ASAP7_75t_R at u_lane3/cfg_wdata[26] (pin setup 88.34 ps, edge 159.9 ps against 134.4 ps; driver setup 88.34 -> 100.46 ps, hold 299.91 -> 296.75 ps)
   partition_pin_drive: 29 pins under 110 ps whose weak driver's edge is over 20 ps slower than a BUFx4f's or INVx4's, 6 drivers resized, 23 kept
   eco: 12 nets to route again

The 23 kept are ``HB4xp67`` hold cells on lane 0's receive pins, whose hold
on the views would have fallen under 15 ps. ``place6114`` on
``u_lane3/cfg_addr[4]`` was not sized: on the views its edge lies within
20 ps of a ``BUFx4f``'s.

Flat timing on that database (``scripts/flat_timing.sh``, 6 sessions) left
one class open: setup -6.8 ps at SS in modes func and mbist on
``rx0_tdata[23]`` into ``u_lane0/u_parser.r0_data[23]``. The configuration
address came to +0.1 ps, and the ``tx_tready`` paths were no longer the
worst of their class. Its sign-off was stopped, and the database is the
input of round 6.

Third attempt, round 6 (commit 8e28721)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R09's sign-off read ``u_lane0/rx_tdata[17]`` and ``[23]`` at +32.6 ps setup
(SS) and +44.7 ps hold (FF) on the views, and flat timing at -7.7 ps and
+50.4 ps: the port branch holds two ``HB4xp67`` cells (about 110 ps each at
SS), although hold has 30 ps to spare. Hold repair and the port-branch step
only add delay, and the clock moves of later rounds leave the earlier
cells in place. Two changes:

- ``flow/hold_trim.tcl`` (``FHT_ECO_HOLD_TRIM_SETUP`` = 50): each top-level
  ``HB*xp67`` cell under 50 ps of setup slack through its output (the MAC
  receive inputs read up to 43.1 ps worse in flat timing than on the views
  in R09), whose hold there is over the 15 ps margin, goes down the ladder
  ``HB4xp67``, ``HB3xp67``, ``HB2xp67``, ``HB1xp67``, ``BUFx2`` while hold
  stays at 15 ps and setup rises.
- The pin drive step also sizes a driver whose edge at the pin is over 75 ps
  (``FHT_ECO_PIN_DRIVE_EDGE_MAX``), the slowest edge that the lane's own
  sign-off gives any input (74.5 ps at ``tx_tready``), where a ``BUFx4f``
  gives a faster one.

``make top-eco-round FHT_ECO_ROUND=6`` (6 threads). Its first attempt
stopped in detailed routing when the kernel's out-of-memory killer ended
the router (11.5 GB) beside the other runs of this pass; the second ran
from the start of the round:

.. code-block:: text

   hold_trim: hold10145 HB4xp67_ASAP7_75t_R -> BUFx2_ASAP7_75t_R (setup 32.42 -> 126.68 ps, hold 78.00 -> 48.31 ps)
   hold_trim: hold8759 HB4xp67_ASAP7_75t_R -> HB1xp67_ASAP7_75t_R (setup 37.37 -> 121.55 ps, hold 50.27 -> 25.00 ps)
   hold_trim: 13 delay cells under 50 ps of setup with hold over 15 ps, 13 made smaller
   partition_pin_drive: place6114 BUFx3_ASAP7_75t_R -> BUFx4f_ASAP7_75t_R at u_lane3/cfg_addr[4] (pin setup 99.15 ps, edge 219.0 ps against 200.2 ps; driver setup 99.15 -> 107.56 ps, hold 317.58 -> 314.97 ps)
   partition_pin_drive: 27 pins under 110 ps whose weak driver's edge is over 20 ps slower than a BUFx4f's or INVx4's, or over 75 ps, 4 drivers resized, 23 kept

The round's own timing read setup +15.38 ps and hold +15.15 ps before
routing; 17 cells changed and 34 nets were routed again (detailed routing
ended with 0 violations after 5 iterations; about 32 minutes beside other
runs).

Flat timing on round 6 (``make flat-timing``, 3 sessions side by side, about
13 minutes) passes in every mode and corner: worst setup +6.7 ps at SS
(``tx1_tready`` into ``u_lane1/u_player.u_skid.held_copy[2]``) and worst
hold +4.6 ps at FF (inside ``u_stats``, unchanged since R07).
``runs/flat_timing`` holds the excerpts, and ``runs/boundary_timing.rst``
compares every class with the views.

Results
-------

The following table compares R09 with R10 (round 6). Setup is at SS and
hold at FF, worst over the modes; flat figures come from
``scripts/flat_timing.sh`` on the sign-off parasitics of both levels.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - R09
     - R10
   * - Lane sign-off setup, hold
     - +5.5 ps, +3.9 ps (R08)
     - +9.5 ps, +2.7 ps
   * - Lane sign-off, worst ``tx_tready`` setup
     - +22.5 ps
     - +47.9 ps
   * - Lane utilization (``check_targets.py``)
     - 52.43%
     - 52.44%
   * - Top sign-off setup
     - +8.2 ps (``tx0_tready``)
     - +15.5 ps (``u_cfg.cfg_addr[5]``)
   * - Top sign-off hold
     - +10.6 ps (``rx0_tdata[16]``)
     - +11.0 ps (``rx0_tdata[16]``)
   * - Flat setup, MAC inputs
     - -30.9 ps (``tx0_tready``; ``rx0_tdata`` -7.7 ps)
     - +6.7 ps (``tx1_tready``)
   * - Flat setup, configuration
     - -0.0 ps
     - +13.9 ps
   * - Flat hold, worst of every class
     - +5.9 ps (band to lane 0)
     - +6.1 ps (band to lane 0)
   * - Flat hold, worst of all
     - +4.6 ps (inside ``u_stats``)
     - +4.6 ps (inside ``u_stats``)
   * - Flat timing sessions without a miss
     - 4 of 6
     - 6 of 6
   * - Functional SRAM setup slack, each lane (estimate)
     - +365.7 ps in, +500.8 ps out
     - +365.8 ps in, +505.1 ps out

Sign-off and release
~~~~~~~~~~~~~~~~~~~~

Each level ran with ``--record`` (figures in ``runs/signoff.csv``) and then
with ``--release`` from the same checkout; the statistics partition keeps
its R08 runs.

.. list-table::
   :header-rows: 1
   :widths: 18 16 36 30

   * - Level
     - Commit
     - Verdict
     - Wall time
   * - ``fht_lane``, record
     - c2bed2d
     - SIGNOFF PASS, 27 checks (the lock was not compared: the checkout's
       folder had no lock beside it)
     - about 35 minutes
   * - ``fht_lane``, release
     - c2bed2d
     - SIGNOFF PASS, 29 checks, the lock and the record compared
     - about 58 minutes, 2 threads
   * - ``cheviot_fht``, record
     - 8e28721
     - SIGNOFF PASS, 29 checks
     - about 63 minutes (drc 3,726 s)
   * - ``cheviot_fht``, release
     - 8e28721
     - SIGNOFF PASS, 30 checks, the lock and the record compared
     - 4,889 s (6 threads, beside the record run and a CI run)

The top's release run started beside its record run, before the record
had written ``runs/signoff.csv``.

The project's own checks on R10's databases: ``make check-targets`` passes
SLVT share (0% of 277,518 cells), channels and static drop (1.992% / 1.981%
summed against 3%) and misses utilization at the statistics partition
(49.88%; the lane 52.44%); ``make test-table FHT_RUN=R10`` gives TABLE PASS
(32 macros, 77 chains, 4 reset runs); ``make handoff`` PASS (60 files and
the manifest); ``make clock-report`` and ``make port-budgets FHT_RUN=R10``
ran (specification, section 12).

Open
----

- The views still read setup 22 ps to 103 ps better than flat timing, and
  hold up to 34 ps better, on every class but MAC transmit
  (``runs/boundary_timing.rst``). Their constraints are scalars at an ideal
  input edge, without the partitions' on-chip variation, so the top's
  sign-off on the views alone cannot close the block: flat timing is the
  check that does, and the ECO's margins (hold trim under 50 ps, pin drive
  under 110 ps) are sized on R09's differences. Views written at the edges
  that the top gives, with the partition's derate in their check arcs, are
  not done.
- The statistics partition's utilization (49.88%) is unchanged.
- ``make signoff`` has not run from a clean checkout. With the rounds of
  record it no longer fits an eight-hour session on this machine.
