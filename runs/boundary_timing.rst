.. ============================================================================
.. boundary_timing.rst
.. View-based against flat slack at partition edges
.. ============================================================================

.. Written by scripts/boundary_table.py from the top's sign-off timing tables and
.. the flat timing results of run R15. Do not edit.

Boundary timing, views against flat (R15)
=========================================

1. Comparison
-------------

The top's sign-off times each partition through its Liberty view, and flat
timing (``scripts/flat_timing.sh``) times the same netlists with every level's
extracted parasitics. Both sets of figures are taken on the databases of run
R15. For each interface class the view-based figure is the worst endpoint
slack that the sign-off's timing table lists on a partition pin of the class,
and the flat figure is the worst path through those pins. Lane to band holds
the lanes' outputs to the band registers, and statistics events the band
registers' outputs to the statistics partition. The mode is the one in which
the class carries traffic. A difference over 5 ps carries its cause. Slacks
are in ps, and the difference is flat minus view.

The following table gives both figures of run R15 for every class and corner.

.. list-table::
   :header-rows: 1
   :widths: 14 6 5 7 7 7 7 7 7 33

   * - Class
     - Mode
     - Corner
     - Setup view
     - Setup flat
     - Setup diff
     - Hold view
     - Hold flat
     - Hold diff
     - Cause
   * - MAC receive and tx_tready
     - func
     - SS
     - +38.5
     - +4.7
     - -33.8
     - +82.7
     - +62.6
     - -20.1
     - setup: scalar margin in the view at an ideal transition and without derate, 143 ps transition at u_lane0/input450/A. hold: scalar margin in the view at an ideal transition and without derate, 74 ps transition at u_lane2/input450/A
   * - MAC receive and tx_tready
     - func
     - FF
     - +251.3
     - +232.9
     - -18.4
     - +26.0
     - +14.1
     - -11.9
     - setup: scalar margin in the view at an ideal transition and without derate, 65 ps transition at u_lane2/input450/A. hold: scalar margin in the view at an ideal transition and without derate, 77 ps transition at u_lane0/input450/A
   * - MAC transmit
     - func
     - SS
     - +220.6
     - +209.1
     - -11.5
     - +160.8
     - +135.5
     - -25.3
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: the view's output arc is the late path, scaled by 0.95
   * - MAC transmit
     - func
     - FF
     - +382.4
     - +370.3
     - -12.1
     - +80.2
     - +64.7
     - -15.5
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: the view's output arc is the late path, scaled by 0.95
   * - Time of day
     - func
     - SS
     - +260.4
     - +213.9
     - -46.5
     - +114.7
     - +96.6
     - -18.1
     - setup: scalar margin in the view at an ideal transition and without derate, 92 ps transition at u_lane0/hold15066/A. hold: scalar margin in the view at an ideal transition and without derate, 17 ps transition at u_lane1/hold13990/A
   * - Time of day
     - func
     - FF
     - +628.7
     - +600.4
     - -28.3
     - +18.8
     - +8.5
     - -10.3
     - setup: scalar margin in the view at an ideal transition and without derate, 49 ps transition at u_lane0/hold15066/A. hold: scalar margin in the view at an ideal transition and without derate, 9 ps transition at u_lane2/hold13984/A
   * - Lane to band
     - func
     - SS
     - +112.7
     - +97.7
     - -15.0
     - +51.6
     - +22.9
     - -28.7
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: the view's output arc is the late path, scaled by 0.95
   * - Lane to band
     - func
     - FF
     - +459.2
     - +442.8
     - -16.4
     - +43.5
     - +26.4
     - -17.1
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: worst paths cross at u_lane0/err_count[1] (view) and u_lane1/err_count[0] (flat); the view's output arc is the late path, scaled by 0.95
   * - Band to lane
     - func
     - SS
     - +385.3
     - +354.4
     - -30.9
     - +100.7
     - +89.7
     - -11.0
     - setup: scalar margin in the view at an ideal transition and without derate, 45 ps transition at u_lane3/hold13953/A. hold: scalar margin in the view at an ideal transition and without derate, 52 ps transition at u_lane0/hold16462/A
   * - Band to lane
     - func
     - FF
     - +695.8
     - +675.7
     - -20.1
     - +16.6
     - +6.2
     - -10.4
     - setup: scalar margin in the view at an ideal transition and without derate, 25 ps transition at u_lane3/hold13953/A. hold: scalar margin in the view at an ideal transition and without derate, 11 ps transition at u_lane0/hold13941/A
   * - Statistics events
     - func
     - SS
     - +180.0
     - +142.5
     - -37.5
     - +175.9
     - +163.6
     - -12.3
     - setup: worst paths cross at u_stats/lat_bin[30] (view) and u_stats/err_flow[21] (flat); scalar margin in the view at an ideal transition and without derate, 100 ps transition at u_stats/hold3604/A. hold: scalar margin in the view at an ideal transition and without derate, 22 ps transition at u_stats/hold3725/A
   * - Statistics events
     - func
     - FF
     - +530.3
     - +506.2
     - -24.1
     - +71.1
     - +62.8
     - -8.3
     - setup: scalar margin in the view at an ideal transition and without derate, 55 ps transition at u_stats/hold3604/A. hold: scalar margin in the view at an ideal transition and without derate, 12 ps transition at u_stats/hold3687/A
   * - Configuration
     - func
     - SS
     - +117.1
     - +32.9
     - -84.2
     - +60.4
     - +32.6
     - -27.8
     - setup: worst paths cross at u_lane3/cfg_wdata[0] (view) and u_lane3/cfg_addr[9] (flat); scalar margin in the view at an ideal transition and without derate, 172 ps transition at u_lane3/hold14383/A. hold: the view's output arc is the late path, scaled by 0.95
   * - Configuration
     - func
     - FF
     - +460.5
     - +402.5
     - -58.0
     - +24.8
     - +8.5
     - -16.3
     - setup: scalar margin in the view at an ideal transition and without derate, 144 ps transition at u_lane3/hold13867/A. hold: the view's output arc is the late path, scaled by 0.95
   * - BIST bus and collar select
     - mbist
     - SS
     - +108.7
     - +39.7
     - -69.0
     - +76.0
     - +49.3
     - -26.7
     - setup: worst paths cross at u_lane3/bist_addr[6] (view) and u_lane3/bist_we (flat); scalar margin in the view at an ideal transition and without derate, 201 ps transition at u_lane3/hold16493/A. hold: the view's output arc is the late path, scaled by 0.95
   * - BIST bus and collar select
     - mbist
     - FF
     - +473.8
     - +432.4
     - -41.4
     - +24.9
     - +17.1
     - -7.8
     - setup: worst paths cross at u_lane3/bist_addr[6] (view) and u_lane3/bist_we (flat); scalar margin in the view at an ideal transition and without derate, 142 ps transition at u_lane3/hold16493/A. hold: worst paths cross at u_lane3/bist_sel (view) and u_lane1/bist_fail[1] (flat); the view's output arc is the late path, scaled by 0.95
   * - Reset
     - func
     - SS
     - +192.7
     - +112.6
     - -80.1
     - +201.3
     - +212.8
     - +11.5
     - setup: scalar margin in the view at an ideal transition and without derate, 159 ps transition at u_lane3/hold14010/A. hold: scalar margin in the view at an ideal transition and without derate, 100 ps transition at u_lane1/hold14010/A
   * - Reset
     - func
     - FF
     - +576.0
     - +528.9
     - -47.1
     - +65.3
     - +75.2
     - +9.9
     - setup: scalar margin in the view at an ideal transition and without derate, 109 ps transition at u_lane3/hold14010/A. hold: scalar margin in the view at an ideal transition and without derate, 75 ps transition at u_lane1/hold14010/A
   * - Scan enable
     - shift
     - SS
     - +1103.0
     - +1059.4
     - -43.6
     - +220.1
     - +198.2
     - -21.9
     - setup: scalar margin in the view at an ideal transition and without derate, 16 ps transition at u_lane3/input84/A. hold: scalar margin in the view at an ideal transition and without derate, 12 ps transition at u_lane0/input84/A
   * - Scan enable
     - shift
     - FF
     - +1573.5
     - +1543.3
     - -30.2
     - +64.7
     - +53.1
     - -11.6
     - setup: scalar margin in the view at an ideal transition and without derate, 9 ps transition at u_lane3/input84/A. hold: scalar margin in the view at an ideal transition and without derate, 6 ps transition at u_lane0/input84/A
   * - Scan chain and test mode
     - shift
     - SS
     - +1007.3
     - +922.2
     - -85.1
     - +117.9
     - +99.2
     - -18.7
     - setup: scalar margin in the view at an ideal transition and without derate, 168 ps transition at u_lane3/input85/A. hold: scalar margin in the view at an ideal transition and without derate, 22 ps transition at u_lane0/eco_scan_in_buffer_517131/A
   * - Scan chain and test mode
     - shift
     - FF
     - +1677.7
     - +1620.7
     - -57.0
     - +32.8
     - +19.1
     - -13.7
     - setup: scalar margin in the view at an ideal transition and without derate, 111 ps transition at u_lane3/input85/A. hold: scalar margin in the view at an ideal transition and without derate, 8 ps transition at u_lane0/eco_scan_in_buffer_1117137/A

2. Causes
---------

The views are written by OpenSTA's ``write_timing_model``. It keeps one clock-
to-output table per output, taken from the partition's late path without
derate, and one scalar setup and hold margin per input, taken with the
partition's driving cell ignored (an ideal transition at the pin) and without
derate. At the top the 5% cell derate scales the output arcs but not the input
margins. The early path of a partition is shorter than its late path even
before derate, because the libraries give each pin a capacitance range. Flat
timing derates every stage, takes the early path for hold, and drives the
first cell inside the partition with the transition that the top's net
delivers, which no scalar margin can follow.

The port budgets count from the register nearest the mean clock arrival at the
top's own registers, in the top's sign-off and in flat timing alike. Flat
timing takes that register from a session of its own on the top's netlist with
the partition views, since the mean over every register of the flat netlist
lies later.

3. Not covered
--------------

The sign-off's timing table holds the worst path of each endpoint only, so a
class whose pins lie behind an endpoint with a worse path of another class
shows a view-based figure from another pin of the class, or none. The views
are written from the partitions' func SDC and serve every mode of the top, so
the top's mbist and shift timing see the partitions at their functional case
values. Paths into or out of the SRAM macros rest on their typical-only
models, so their slacks are estimates.
