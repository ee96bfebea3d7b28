.. ============================================================================
.. boundary_timing.rst
.. View-based against flat slack at partition edges
.. ============================================================================

.. Written by scripts/boundary_table.py from the top's sign-off timing tables and
.. the flat timing results of run R14. Do not edit.

Boundary timing, views against flat (R14)
=========================================

1. Comparison
-------------

The top's sign-off times each partition through its Liberty view, and flat
timing (``scripts/flat_timing.sh``) times the same netlists with every level's
extracted parasitics. Both sets of figures are taken on the databases of run
R14. For each interface class the view-based figure is the worst endpoint
slack that the sign-off's timing table lists on a partition pin of the class,
and the flat figure is the worst path through those pins. Lane to band holds
the lanes' outputs to the band registers, and statistics events the band
registers' outputs to the statistics partition. The mode is the one in which
the class carries traffic. A difference over 5 ps carries its cause. Slacks
are in ps, and the difference is flat minus view.

The following table gives both figures of run R14 for every class and corner.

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
     - +42.2
     - +8.3
     - -33.9
     - +80.8
     - +60.7
     - -20.1
     - setup: scalar margin in the view at an ideal transition and without derate, 143 ps transition at u_lane0/input450/A. hold: scalar margin in the view at an ideal transition and without derate, 74 ps transition at u_lane2/input450/A
   * - MAC receive and tx_tready
     - func
     - FF
     - +253.0
     - +234.7
     - -18.3
     - +24.0
     - +12.2
     - -11.8
     - setup: scalar margin in the view at an ideal transition and without derate, 65 ps transition at u_lane2/input450/A. hold: scalar margin in the view at an ideal transition and without derate, 77 ps transition at u_lane0/input450/A
   * - MAC transmit
     - func
     - SS
     - +218.0
     - +206.5
     - -11.5
     - +162.8
     - +137.6
     - -25.2
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: the view's output arc is the late path, scaled by 0.95
   * - MAC transmit
     - func
     - FF
     - +379.9
     - +367.7
     - -12.2
     - +81.3
     - +65.9
     - -15.4
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: the view's output arc is the late path, scaled by 0.95
   * - Time of day
     - func
     - SS
     - +261.7
     - +215.2
     - -46.5
     - +114.9
     - +96.9
     - -18.0
     - setup: scalar margin in the view at an ideal transition and without derate, 92 ps transition at u_lane0/hold15066/A. hold: scalar margin in the view at an ideal transition and without derate, 17 ps transition at u_lane1/hold13990/A
   * - Time of day
     - func
     - FF
     - +629.9
     - +601.7
     - -28.2
     - +18.8
     - +8.5
     - -10.3
     - setup: scalar margin in the view at an ideal transition and without derate, 49 ps transition at u_lane0/hold15066/A. hold: scalar margin in the view at an ideal transition and without derate, 9 ps transition at u_lane2/hold13984/A
   * - Lane to band
     - func
     - SS
     - +113.3
     - +98.3
     - -15.0
     - +51.9
     - +23.2
     - -28.7
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: the view's output arc is the late path, scaled by 0.95
   * - Lane to band
     - func
     - FF
     - +459.6
     - +443.2
     - -16.4
     - +44.1
     - +26.7
     - -17.4
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: the view's output arc is the late path, scaled by 0.95
   * - Band to lane
     - func
     - SS
     - +386.0
     - +355.1
     - -30.9
     - +100.2
     - +89.2
     - -11.0
     - setup: scalar margin in the view at an ideal transition and without derate, 45 ps transition at u_lane3/hold13953/A. hold: scalar margin in the view at an ideal transition and without derate, 52 ps transition at u_lane0/hold16462/A
   * - Band to lane
     - func
     - FF
     - +696.3
     - +676.2
     - -20.1
     - +16.0
     - +5.6
     - -10.4
     - setup: scalar margin in the view at an ideal transition and without derate, 25 ps transition at u_lane3/hold13953/A. hold: scalar margin in the view at an ideal transition and without derate, 11 ps transition at u_lane0/hold13941/A
   * - Statistics events
     - func
     - SS
     - +180.0
     - +142.5
     - -37.5
     - +176.3
     - +164.1
     - -12.2
     - setup: worst paths cross at u_stats/lat_bin[30] (view) and u_stats/err_flow[21] (flat); scalar margin in the view at an ideal transition and without derate, 100 ps transition at u_stats/hold3604/A. hold: scalar margin in the view at an ideal transition and without derate, 22 ps transition at u_stats/hold3725/A
   * - Statistics events
     - func
     - FF
     - +530.4
     - +506.2
     - -24.2
     - +71.3
     - +63.0
     - -8.3
     - setup: scalar margin in the view at an ideal transition and without derate, 55 ps transition at u_stats/hold3604/A. hold: scalar margin in the view at an ideal transition and without derate, 12 ps transition at u_stats/hold3687/A
   * - Configuration
     - func
     - SS
     - +117.6
     - +32.8
     - -84.8
     - +60.9
     - +33.1
     - -27.8
     - setup: worst paths cross at u_lane3/cfg_wdata[0] (view) and u_lane3/cfg_addr[9] (flat); scalar margin in the view at an ideal transition and without derate, 172 ps transition at u_lane3/hold14383/A. hold: the view's output arc is the late path, scaled by 0.95
   * - Configuration
     - func
     - FF
     - +460.6
     - +402.6
     - -58.0
     - +25.2
     - +8.9
     - -16.3
     - setup: scalar margin in the view at an ideal transition and without derate, 144 ps transition at u_lane3/hold13867/A. hold: the view's output arc is the late path, scaled by 0.95
   * - BIST bus and collar select
     - mbist
     - SS
     - +109.2
     - +40.2
     - -69.0
     - +76.5
     - +49.8
     - -26.7
     - setup: worst paths cross at u_lane3/bist_addr[6] (view) and u_lane3/bist_we (flat); scalar margin in the view at an ideal transition and without derate, 201 ps transition at u_lane3/hold16493/A. hold: the view's output arc is the late path, scaled by 0.95
   * - BIST bus and collar select
     - mbist
     - FF
     - +474.2
     - +432.8
     - -41.4
     - +25.2
     - +17.5
     - -7.7
     - setup: worst paths cross at u_lane3/bist_addr[6] (view) and u_lane3/bist_we (flat); scalar margin in the view at an ideal transition and without derate, 142 ps transition at u_lane3/hold16493/A. hold: worst paths cross at u_lane3/bist_sel (view) and u_lane1/bist_fail[1] (flat); the view's output arc is the late path, scaled by 0.95
   * - Reset
     - func
     - SS
     - +193.1
     - +112.9
     - -80.2
     - +201.9
     - +213.4
     - +11.5
     - setup: scalar margin in the view at an ideal transition and without derate, 159 ps transition at u_lane3/hold14010/A. hold: scalar margin in the view at an ideal transition and without derate, 100 ps transition at u_lane1/hold14010/A
   * - Reset
     - func
     - FF
     - +576.4
     - +529.3
     - -47.1
     - +65.7
     - +75.6
     - +9.9
     - setup: scalar margin in the view at an ideal transition and without derate, 109 ps transition at u_lane3/hold14010/A. hold: scalar margin in the view at an ideal transition and without derate, 75 ps transition at u_lane1/hold14010/A
   * - Scan enable
     - shift
     - SS
     - +1105.9
     - +1062.4
     - -43.5
     - +217.4
     - +195.5
     - -21.9
     - setup: scalar margin in the view at an ideal transition and without derate, 16 ps transition at u_lane3/input84/A. hold: scalar margin in the view at an ideal transition and without derate, 12 ps transition at u_lane0/input84/A
   * - Scan enable
     - shift
     - FF
     - +1575.0
     - +1545.0
     - -30.0
     - +62.8
     - +51.1
     - -11.7
     - setup: scalar margin in the view at an ideal transition and without derate, 9 ps transition at u_lane3/input84/A. hold: scalar margin in the view at an ideal transition and without derate, 6 ps transition at u_lane0/input84/A
   * - Scan chain and test mode
     - shift
     - SS
     - +1010.3
     - +925.1
     - -85.2
     - +115.1
     - +96.4
     - -18.7
     - setup: scalar margin in the view at an ideal transition and without derate, 168 ps transition at u_lane3/input85/A. hold: scalar margin in the view at an ideal transition and without derate, 22 ps transition at u_lane0/eco_scan_in_buffer_517131/A
   * - Scan chain and test mode
     - shift
     - FF
     - +1679.2
     - +1622.4
     - -56.8
     - +30.9
     - +17.1
     - -13.8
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
