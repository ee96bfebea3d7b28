.. ============================================================================
.. boundary_timing.rst
.. View-based against flat slack at partition edges
.. ============================================================================

.. Written by scripts/boundary_table.py from the top's sign-off timing tables and
.. the flat timing results of run R11. Do not edit.

Boundary timing, views against flat (R11)
=========================================

1. Comparison
-------------

The top's sign-off times each partition through its Liberty view, and flat
timing (``scripts/flat_timing.sh``) times the same netlists with every level's
extracted parasitics. Both sets of figures are taken on the databases of run
R11. For each interface class the view-based figure is the worst endpoint
slack that the sign-off's timing table lists on a partition pin of the class,
and the flat figure is the worst path through those pins. Lane to band holds
the lanes' outputs to the band registers, and statistics events the band
registers' outputs to the statistics partition. The mode is the one in which
the class carries traffic. A difference over 5 ps carries its cause. Slacks
are in ps, and the difference is flat minus view.

The following table gives both figures of run R11 for every class and corner.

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
     - +44.0
     - +4.9
     - -39.1
     - +53.6
     - +35.6
     - -18.0
     - setup: port budgets count from 621.8 ps in flat and 611.4 ps in the sign-off (+10.4 ps); scalar margin in the view at an ideal transition and without derate, 122 ps transition at u_lane1/input450/A. hold: port budgets count from 621.8 ps in flat and 611.4 ps in the sign-off (+10.4 ps); scalar margin in the view at an ideal transition and without derate, 97 ps transition at u_lane3/input450/A
   * - MAC receive and tx_tready
     - func
     - FF
     - +230.1
     - +189.0
     - -41.1
     - +11.0
     - +12.1
     - +1.1
     - setup: port budgets count from 363.1 ps in flat and 343.4 ps in the sign-off (+19.8 ps); scalar margin in the view at an ideal transition and without derate, 112 ps transition at u_lane2/input450/A
   * - MAC transmit
     - func
     - SS
     - +183.2
     - +189.2
     - +6.0
     - +170.0
     - +137.2
     - -32.8
     - setup: port budgets count from 621.8 ps in flat and 611.4 ps in the sign-off (+10.4 ps); the view's output arc is the late path without derate, scaled by 1.05. hold: port budgets count from 621.8 ps in flat and 611.4 ps in the sign-off (+10.4 ps); the view's output arc is the late path, scaled by 0.95
   * - MAC transmit
     - func
     - FF
     - +345.0
     - +361.1
     - +16.1
     - +81.0
     - +50.2
     - -30.8
     - setup: port budgets count from 363.1 ps in flat and 343.4 ps in the sign-off (+19.8 ps); the view's output arc is the late path without derate, scaled by 1.05. hold: port budgets count from 363.1 ps in flat and 343.4 ps in the sign-off (+19.8 ps); the view's output arc is the late path, scaled by 0.95
   * - Time of day
     - func
     - SS
     - +406.3
     - +355.0
     - -51.3
     - +120.8
     - +105.3
     - -15.5
     - setup: scalar margin in the view at an ideal transition and without derate, 110 ps transition at u_lane0/hold12839/A. hold: scalar margin in the view at an ideal transition and without derate, 21 ps transition at u_lane2/hold12468/A
   * - Time of day
     - func
     - FF
     - +715.0
     - +690.1
     - -24.9
     - +16.4
     - +8.4
     - -8.0
     - setup: worst paths cross at u_lane3/tod_time[17] (view) and u_lane0/tod_time[1] (flat); scalar margin in the view at an ideal transition and without derate, 133 ps transition at u_lane0/hold13031/A. hold: worst paths cross at u_lane0/tod_time[14] (view) and u_lane1/tod_time[49] (flat); scalar margin in the view at an ideal transition and without derate, 10 ps transition at u_lane1/hold12545/A
   * - Lane to band
     - func
     - SS
     - +93.1
     - +52.0
     - -41.1
     - +57.7
     - +29.3
     - -28.4
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: worst paths cross at u_lane1/err_count[6] (view) and u_lane1/err_count[5] (flat); the view's output arc is the late path, scaled by 0.95
   * - Lane to band
     - func
     - FF
     - +444.7
     - +404.7
     - -40.0
     - +48.6
     - +32.0
     - -16.6
     - setup: the view's output arc is the late path without derate, scaled by 1.05. hold: the view's output arc is the late path, scaled by 0.95
   * - Band to lane
     - func
     - SS
     - +356.9
     - +268.2
     - -88.7
     - +127.9
     - +115.2
     - -12.7
     - setup: scalar margin in the view at an ideal transition and without derate, 180 ps transition at u_lane0/hold13219/A. hold: scalar margin in the view at an ideal transition and without derate, 30 ps transition at u_lane0/hold12838/A
   * - Band to lane
     - func
     - FF
     - +686.2
     - +647.5
     - -38.7
     - +15.1
     - +6.1
     - -9.0
     - setup: scalar margin in the view at an ideal transition and without derate, 81 ps transition at u_lane0/hold13219/A. hold: worst paths cross at u_lane0/rsp_data[22] (view) and u_lane0/rsp_data[66] (flat); scalar margin in the view at an ideal transition and without derate, 16 ps transition at u_lane0/hold12792/A
   * - Statistics events
     - func
     - SS
     - +208.6
     - +172.9
     - -35.7
     - +168.1
     - +166.6
     - -1.5
     - setup: scalar margin in the view at an ideal transition and without derate, 84 ps transition at u_stats/hold3482/A
   * - Statistics events
     - func
     - FF
     - +524.2
     - +502.5
     - -21.7
     - +79.4
     - +71.6
     - -7.8
     - setup: scalar margin in the view at an ideal transition and without derate, 46 ps transition at u_stats/hold3482/A. hold: scalar margin in the view at an ideal transition and without derate, 13 ps transition at u_stats/hold3455/A
   * - Configuration
     - func
     - SS
     - +107.7
     - +13.8
     - -93.9
     - +71.5
     - +43.3
     - -28.2
     - setup: scalar margin in the view at an ideal transition and without derate, 201 ps transition at u_lane3/hold13342/A. hold: the view's output arc is the late path, scaled by 0.95
   * - Configuration
     - func
     - FF
     - +446.2
     - +382.4
     - -63.8
     - +35.3
     - +18.7
     - -16.6
     - setup: scalar margin in the view at an ideal transition and without derate, 169 ps transition at u_lane3/hold13342/A. hold: the view's output arc is the late path, scaled by 0.95
   * - BIST bus and collar select
     - mbist
     - SS
     - +147.8
     - +45.0
     - -102.8
     - +108.5
     - +85.1
     - -23.4
     - setup: scalar margin in the view at an ideal transition and without derate, 232 ps transition at u_lane3/hold15843/A. hold: the view's output arc is the late path, scaled by 0.95
   * - BIST bus and collar select
     - mbist
     - FF
     - +490.8
     - +423.6
     - -67.2
     - +39.5
     - +31.7
     - -7.8
     - setup: scalar margin in the view at an ideal transition and without derate, 188 ps transition at u_lane3/hold15843/A. hold: scalar margin in the view at an ideal transition and without derate, 14 ps transition at u_lane2/input32/A
   * - Reset
     - func
     - SS
     - +123.2
     - +40.1
     - -83.2
     - +167.6
     - +165.9
     - -1.7
     - setup: scalar margin in the view at an ideal transition and without derate, 166 ps transition at u_lane0/hold12665/A
   * - Reset
     - func
     - FF
     - +549.6
     - +505.8
     - -43.8
     - +48.5
     - +44.3
     - -4.2
     - setup: scalar margin in the view at an ideal transition and without derate, 97 ps transition at u_lane0/hold12665/A
   * - Scan enable
     - shift
     - SS
     - +1345.4
     - +1269.7
     - -75.7
     - +191.9
     - +177.2
     - -14.7
     - setup: worst paths cross at u_lane2/dft_scan_en (view) and u_lane3/dft_scan_en (flat); port budgets count from 621.8 ps in flat and 611.4 ps in the sign-off (+10.4 ps); scalar margin in the view at an ideal transition and without derate, 66 ps transition at u_lane3/input84/A. hold: port budgets count from 621.8 ps in flat and 611.4 ps in the sign-off (+10.4 ps); scalar margin in the view at an ideal transition and without derate, 8 ps transition at u_lane0/input84/A
   * - Scan enable
     - shift
     - FF
     - +1734.0
     - +1661.7
     - -72.3
     - +42.4
     - +47.1
     - +4.7
     - setup: port budgets count from 363.1 ps in flat and 343.4 ps in the sign-off (+19.8 ps); scalar margin in the view at an ideal transition and without derate, 62 ps transition at u_lane3/input84/A
   * - Scan chain and test mode
     - shift
     - SS
     - +1324.9
     - +1236.2
     - -88.7
     - +90.7
     - +90.1
     - -0.6
     - setup: port budgets count from 621.8 ps in flat and 611.4 ps in the sign-off (+10.4 ps); scalar margin in the view at an ideal transition and without derate, 124 ps transition at u_lane3/input85/A
   * - Scan chain and test mode
     - shift
     - FF
     - +1766.0
     - +1691.9
     - -74.1
     - +11.6
     - +18.6
     - +7.0
     - setup: port budgets count from 363.1 ps in flat and 343.4 ps in the sign-off (+19.8 ps); scalar margin in the view at an ideal transition and without derate, 115 ps transition at u_lane3/input85/A. hold: port budgets count from 363.1 ps in flat and 343.4 ps in the sign-off (+19.8 ps); scalar margin in the view at an ideal transition and without derate, 57 ps transition at u_lane0/eco_scan_in_buffer_1615835/A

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
