.. ============================================================================
.. r04_top_floorplan.rst
.. Run record: top floorplan and placement with partition views
.. ============================================================================

R04 Top floorplan and placement
===============================

The top was synthesized with ``fht_lane`` and ``fht_stats`` as black boxes
and floorplanned with the four lanes in a row along the south edge (R0),
``fht_stats`` north of them and the band between. LEF and Liberty views of the
placed partitions were written one corner per OpenROAD session, from the func
SDC without its driving cells. The views came from the lane placed at 11:00
and the statistics partition placed at 10:27, both before their clock trees,
so every figure here is an estimate.

Synthesis gave 9,359 cells and 2,118 flops. Flat synthesis merged the four
time-of-day branch registers into one, so a hook keeps them apart (240 flops
more), because each lane's branch must sit beside it. The die was derived
again from the placed lane as 700 x 233.2 um (3.0:1). ``floorplan.tcl`` stops
the flow when the die cannot hold the partition views, which was seen once on
a die sized for the previous lane outline.

The following table gives the slow-corner timing of the placed top with ideal
clocks and placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - SDC
     - WNS (ps)
     - TNS (ps)
     - Worst endpoints
   * - func, mbist
     - -6.1
     - -62.5
     - ``u_cfg.record_q[*][32]``
   * - flow (scan enable timed at the core clock)
     - -371.9
     - -168,380
     - every scan-enable pin
   * - shift
     - +1,657.6
     - 0
     -

The flow SDC times ``dft_scan_en`` at 941 ps from a pin on the west edge to
pins across 700 um, which cannot be met and does not need to be, because the
signal only switches in scan shift at 5 ns. The early sign-off of the top
failed on 16 band registers that carried flow-number bits which ``FLOWS`` = 16
leaves at zero. The band now registers only the used bits.

The power grid needed M7 straps (0.544 um on a 21.6 um pitch), because M6
straight to M9 through M8 failed with PDN-0179. That is a change from the
plan, which reserves M7 for signals.

Second placement
----------------

The top was placed again with views of the R03 partition placements and the
band that registers only the used flow-number bits. Synthesis gave 9,059
cells (300 fewer), placement 19,895 standard cells with taps and 1,822 um2.
In mode func the worst setup slack is +0.1 ps at ``u_cfg.record_q[4][44]``,
with no failing endpoint, and the worst hold slack +2.1 ps with ideal clocks.
Mode shift has +1,578.8 ps.

What was not checked
--------------------

Clock tree, routing, the via cut pitches against the deck, IR drop (M8 and M9
still need their resistance set) and fast-corner timing were not run. The
decoder and BIST controller are not fenced, because fences made the global
placer diverge (GPL-0304, GPL-0305).
