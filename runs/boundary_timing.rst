.. ============================================================================
.. boundary_timing.rst
.. View-based against flat slack at partition edges
.. ============================================================================

.. Written by scripts/boundary_table.py from the top's sign-off timing tables and
.. the flat timing results of run R08. Do not edit.

Boundary timing, views against flat (R08)
=========================================

1. Comparison
-------------

The top's sign-off times each partition through its Liberty view, and flat
timing (``scripts/flat_timing.sh``) times the same netlists with every level's
extracted parasitics. Both sets of figures are taken on the databases of run
R08. For each interface class the view-based figure is the worst endpoint
slack that the sign-off's timing table lists on a partition pin of the class,
and the flat figure is the worst path through those pins. Lane to band holds
the lanes' outputs to the band registers, and statistics events the band
registers' outputs to the statistics partition. The mode is the one in which
the class carries traffic. A difference over 5 ps carries its cause. Slacks
are in ps, and the difference is flat minus view.

The following table gives both figures of run R08 for every class and corner.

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
     - -6.7
     - -31.5
     - -24.8
     - +60.5
     - +27.4
     - -33.1
     - setup: port budgets count from 607.0 ps in flat and 611.3 ps in the sign-off (-4.3 ps); scalar margin in the view at an ideal transition and without derate, 103 ps transition at u_lane3/input450/A. hold: port budgets count from 607.0 ps in flat and 611.3 ps in the sign-off (-4.3 ps); scalar margin in the view at an ideal transition and without derate, 117 ps transition at u_lane0/input450/A
   * - MAC receive and tx_tready
     - func
     - FF
     - +190.8
     - +154.9
     - -35.9
     - +2.9
     - -6.2
     - -9.1
     - setup: port budgets count from 355.7 ps in flat and 344.5 ps in the sign-off (+11.2 ps); scalar margin in the view at an ideal transition and without derate, 100 ps transition at u_lane3/input450/A. hold: port budgets count from 355.7 ps in flat and 344.5 ps in the sign-off (+11.2 ps); scalar margin in the view at an ideal transition and without derate, 106 ps transition at u_lane0/input450/A
   * - MAC transmit
     - func
     - SS
     - +188.5
     - +176.1
     - -12.4
     - +133.9
     - +111.9
     - -22.0
     - setup: port budgets count from 607.0 ps in flat and 611.3 ps in the sign-off (-4.3 ps); the view's output arc is the late path without derate, scaled by 1.05. hold: port budgets count from 607.0 ps in flat and 611.3 ps in the sign-off (-4.3 ps); the view's output arc is the late path, scaled by 0.95
   * - MAC transmit
     - func
     - FF
     - +349.1
     - +356.2
     - +7.1
     - +67.1
     - +44.3
     - -22.8
     - setup: port budgets count from 355.7 ps in flat and 344.5 ps in the sign-off (+11.2 ps); the view's output arc is the late path without derate, scaled by 1.05. hold: port budgets count from 355.7 ps in flat and 344.5 ps in the sign-off (+11.2 ps); the view's output arc is the late path, scaled by 0.95
   * - Time of day
     - func
     - SS
     - +397.9
     - +353.7
     - -44.2
     - +119.9
     - +104.4
     - -15.5
     - setup: scalar margin in the view at an ideal transition and without derate, 90 ps transition at u_lane3/input394/A. hold: scalar margin in the view at an ideal transition and without derate, 21 ps transition at u_lane2/hold12468/A
   * - Time of day
     - func
     - FF
     - +684.1
     - +663.6
     - -20.5
     - +16.3
     - +8.2
     - -8.1
     - setup: scalar margin in the view at an ideal transition and without derate, 39 ps transition at u_lane3/input394/A. hold: worst paths cross at u_lane0/tod_time[14] (view) and u_lane1/tod_time[49] (flat); scalar margin in the view at an ideal transition and without derate, 10 ps transition at u_lane1/hold12545/A
   * - Lane to band
     - func
     - SS
     - +163.7
     - +122.6
     - -41.1
     - +37.4
     - +9.4
     - -28.0
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: the view's output arc is the late path, scaled by 0.95
   * - Lane to band
     - func
     - FF
     - +480.4
     - +440.5
     - -39.9
     - +33.3
     - +16.5
     - -16.8
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: worst paths cross at u_lane3/lat_bin[0] (view) and u_lane3/lat_bin[2] (flat); the view's output arc is the late path, scaled by 0.95
   * - Band to lane
     - func
     - SS
     - +356.7
     - +268.0
     - -88.7
     - +128.0
     - +115.4
     - -12.6
     - setup: scalar margin in the view at an ideal transition and without derate, 180 ps transition at u_lane0/hold13219/A. hold: scalar margin in the view at an ideal transition and without derate, 30 ps transition at u_lane0/hold12838/A
   * - Band to lane
     - func
     - FF
     - +681.0
     - +647.4
     - -33.6
     - +15.0
     - +6.0
     - -9.0
     - setup: worst paths cross at u_lane3/lane_lock (view) and u_lane0/rsp_keep[12] (flat); scalar margin in the view at an ideal transition and without derate, 81 ps transition at u_lane0/hold13219/A. hold: worst paths cross at u_lane0/rsp_data[21] (view) and u_lane0/rsp_data[66] (flat); scalar margin in the view at an ideal transition and without derate, 16 ps transition at u_lane0/hold12792/A
   * - Statistics events
     - func
     - SS
     - +207.5
     - +171.0
     - -36.5
     - +171.5
     - +168.8
     - -2.7
     - setup: scalar margin in the view at an ideal transition and without derate, 87 ps transition at u_stats/hold3555/A
   * - Statistics events
     - func
     - FF
     - +523.9
     - +501.8
     - -22.1
     - +77.6
     - +70.0
     - -7.6
     - setup: scalar margin in the view at an ideal transition and without derate, 48 ps transition at u_stats/hold3555/A. hold: scalar margin in the view at an ideal transition and without derate, 13 ps transition at u_stats/hold3519/A
   * - Configuration
     - func
     - SS
     - +25.8
     - -62.4
     - -88.2
     - +27.8
     - +2.0
     - -25.8
     - setup: worst paths cross at u_lane3/cfg_wdata[26] (view) and u_lane3/cfg_addr[4] (flat); scalar margin in the view at an ideal transition and without derate, 219 ps transition at u_lane3/hold13342/A. hold: the view's output arc is the late path, scaled by 0.95
   * - Configuration
     - func
     - FF
     - +412.1
     - +347.2
     - -64.9
     - +35.3
     - +18.7
     - -16.6
     - setup: scalar margin in the view at an ideal transition and without derate, 176 ps transition at u_lane3/hold13342/A. hold: the view's output arc is the late path, scaled by 0.95
   * - BIST bus and collar select
     - mbist
     - SS
     - +85.2
     - -17.4
     - -102.6
     - +108.2
     - +84.8
     - -23.4
     - setup: scalar margin in the view at an ideal transition and without derate, 232 ps transition at u_lane3/hold15843/A. hold: the view's output arc is the late path, scaled by 0.95
   * - BIST bus and collar select
     - mbist
     - FF
     - +458.8
     - +391.6
     - -67.2
     - +39.3
     - +31.4
     - -7.9
     - setup: scalar margin in the view at an ideal transition and without derate, 188 ps transition at u_lane3/hold15843/A. hold: scalar margin in the view at an ideal transition and without derate, 14 ps transition at u_lane2/input32/A
   * - Reset
     - func
     - SS
     - +124.2
     - +41.1
     - -83.1
     - +166.7
     - +165.0
     - -1.7
     - setup: scalar margin in the view at an ideal transition and without derate, 166 ps transition at u_lane0/hold12665/A
   * - Reset
     - func
     - FF
     - +550.7
     - +506.9
     - -43.8
     - +47.7
     - +43.5
     - -4.2
     - setup: scalar margin in the view at an ideal transition and without derate, 97 ps transition at u_lane0/hold12665/A
   * - Scan enable
     - shift
     - SS
     - +1289.9
     - +1225.7
     - -64.2
     - +191.7
     - +165.9
     - -25.8
     - setup: port budgets count from 607.0 ps in flat and 611.3 ps in the sign-off (-4.3 ps); scalar margin in the view at an ideal transition and without derate, 66 ps transition at u_lane3/input84/A. hold: port budgets count from 607.0 ps in flat and 611.3 ps in the sign-off (-4.3 ps); scalar margin in the view at an ideal transition and without derate, 8 ps transition at u_lane0/input84/A
   * - Scan enable
     - shift
     - FF
     - +1700.6
     - +1637.3
     - -63.3
     - +43.1
     - +39.9
     - -3.2
     - setup: port budgets count from 355.7 ps in flat and 344.5 ps in the sign-off (+11.2 ps); scalar margin in the view at an ideal transition and without derate, 62 ps transition at u_lane3/input84/A
   * - Scan chain and test mode
     - shift
     - SS
     - +1263.5
     - +1193.9
     - -69.6
     - +90.4
     - +78.9
     - -11.5
     - setup: port budgets count from 607.0 ps in flat and 611.3 ps in the sign-off (-4.3 ps); scalar margin in the view at an ideal transition and without derate, 121 ps transition at u_lane3/input85/A. hold: port budgets count from 607.0 ps in flat and 611.3 ps in the sign-off (-4.3 ps); scalar margin in the view at an ideal transition and without derate, 90 ps transition at u_lane0/eco_scan_in_buffer_1615835/A
   * - Scan chain and test mode
     - shift
     - FF
     - +1733.4
     - +1668.8
     - -64.6
     - +12.4
     - +11.4
     - -1.0
     - setup: port budgets count from 355.7 ps in flat and 344.5 ps in the sign-off (+11.2 ps); scalar margin in the view at an ideal transition and without derate, 112 ps transition at u_lane3/input85/A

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

The port budgets count from the mean clock arrival at the registers. Flat
timing averages over every register of the block, and the top's sign-off over
the top's own registers, since it sees the partitions as macros.

3. Not covered
--------------

The sign-off's timing table holds the worst path of each endpoint only, so a
class whose pins lie behind an endpoint with a worse path of another class
shows a view-based figure from another pin of the class, or none. The views
are written from the partitions' func SDC and serve every mode of the top, so
the top's mbist and shift timing see the partitions at their functional case
values. Paths into or out of the SRAM macros rest on their typical-only
models, so their slacks are estimates.
