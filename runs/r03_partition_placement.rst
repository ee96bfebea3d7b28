.. ============================================================================
.. r03_partition_placement.rst
.. Run record: lane and statistics partitions through placement
.. ============================================================================

R03 Lane and statistics partitions through placement
====================================================

Both partitions were taken through ORFS synthesis, floorplan, power grid,
global and detailed placement (``make lane-place`` and ``make stats-place``)
on 8 and 4 threads, and timed at the slow corner with
``scripts/placed_timing.tcl``: placement parasitics, ideal clocks, the mode's
own SDC, 28 ps setup uncertainty and 5% derates with 10% on the macros. Flops
are already the SDFH scan flops, with scan-in tied to D until the chains are
stitched, and the 141 clock gates of the lane are in the netlist.

First lane placement
--------------------

The first placement of the current lane RTL missed the period by 57.3 ps on
65 endpoints. The tool's own lines name two groups of paths.

::

    u_player.u_skid.rd_ptr_q[0]/QN  101.4
    place11374 .. place11370 (five BUFx5/BUFx3)  608.8
    NAND2, OA211, AO21, AO221, OA211  225.7
    u_player.tx_tdata[2]/D  arrival 935.8  required 878.6  slack -57.3

    40  u_player.u_skid.rd_ptr_q -> u_player.tx_tdata
    25  u_regs.lat_rflow -> u_regs.cfg_rdata

The skid buffer's read pointer selected the head entry for all 146 data and
keep bits, and the placer built that fan-out as a chain of five buffers. The
lane register read-back went from the read-flow select through the 16:1
per-flow muxes of the scheduler, sequence checker and latency unit, then the
register select, into ``cfg_rdata``.

Both were fixed in the RTL. The skid keeps one registered copy of its read
pointer and held flag for each 16-bit slice (kept apart from synthesis
merging), and the lane registers the units' read data before the register
select, so a configuration response now comes 4 cycles after its request
instead of 3. The lane testbench passed all runs and its mutants before and
after.

Results
-------

The following table gives the figures of the placed partitions after the fix.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``fht_lane``
     - ``fht_stats``
   * - synthesized cells
     - 55,673
     - 15,618
   * - flops (before scan replacement)
     - 11,770
     - 3,902
   * - die (um)
     - 164 x 163
     - 196 x 42
   * - placed standard cells with taps
     - 59,492
     - 17,565
   * - standard-cell area (um2)
     - 8,670
     - 2,567
   * - utilization (cells over core less macros)
     - 44.3%
     - 45.6%
   * - func WNS at SS (ps)
     - -33.8 (was -57.3)
     - +18.7
   * - func TNS at SS (ps)
     - -4,273 on 263 endpoints
     - 0
   * - func worst hold at SS, ideal clocks (ps)
     - +30.8
     - +30.7
   * - shift WNS (ps)
     - +1,878
     - +2,051
   * - global placement overflow at the end
     - 0.193 (2.54% of tiles overflowed at the start)
     - not recorded

The lane's remaining worst paths run from ``tx_tready`` through the skid's
held flags (-33.8 ps) and into the transmit port register (-33.1 ps). Both are
within the 47 ps (5%) that placement may miss by, and are left to timing
repair after the clock tree. The functional SRAM input paths had at least
+64.9 ps in the previous placement, against the 40 ps target. This figure
rests on the abstract SRAM views and is an estimate.

The memory scan bypass was checked with ``scripts/bypass_timing.tcl`` on the
placed lane. In mode shift the capture path from each wrapper's write-data
register to its read register is timed (setup +4,737 ps, hold +86.9 ps at
``u_table.func_rdata[63]``). In mode func the script finds no timed path and
fails, as it must.

Mode shift after the fix
------------------------

The constraint check of the clean-checkout CI then failed in mode shift on 64
endpoints, the new read-back registers of the lane registers.

::

    u_regs.seq_loss_q[13]$_DFF_P_/D
    u_regs.seq_reorder_q[0]$_DFF_P_/D
    [ERROR FLW-0003] check_constraints: fht_lane shift has 0 unmatched names, check_setup clean 0

Those registers are fed only from registers behind clock gates, and the timer
passes no clock edge through a clock gate whose test enable is held at 1, as
the shift SDC did through ``dft_test_mode``. Mode shift now leaves
``dft_test_mode`` free. On the placed lane of this record the constraint check
is then clean in every mode, the early sign-off passes (86,049 timed
endpoints), and the scan bypass is still timed in shift with the same slacks.

What was not checked
--------------------

No clock tree, hold repair, routing or parasitic extraction was run, so hold
figures are with ideal clocks only. The fast corner was not reported. The
statistics partition's placement is from the RTL before the lane changes of
this record, which did not touch it.
