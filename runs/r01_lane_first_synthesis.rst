.. ============================================================================
.. r01_lane_first_synthesis.rst
.. Run record: first lane synthesis and the FLOWS setting
.. ============================================================================

R01 First lane synthesis and the FLOWS setting
==============================================

The complete lane RTL was synthesized with ``FLOWS = 32`` (the planned value)
to count cells and flops before any floorplan work. Yosys read the files of
``designs/fht_lane.json`` with the five macros and ``ICGx1_ASAP7_75t_R`` as
black boxes, ran ``synth -flatten`` and printed ``stat``. A second run mapped
the netlist to the ASAP7 RVT slow-corner libraries (``dfflibmap`` and
``abc -D 941``, no buffering and no scan).

The following table gives the counts per unit of the generic netlist at
``FLOWS = 32``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Unit
     - Cells
     - Flops
   * - ``fht_sched``
     - 33,200
     - 5,730
   * - ``fht_seqchk``
     - 13,500
     - 2,917
   * - ``fht_lane_regs``
     - 11,600
     - 3,633
   * - ``fht_rx_parser``
     - 5,300
     - 832
   * - ``fht_player`` with skid
     - 4,500
     - 1,253
   * - ``fht_latency``
     - 4,000
     - 816
   * - others and six wrappers
     - 7,500
     - 2,075
   * - lane
     - 79,204
     - 17,256

The mapped netlist held 80,981 cells and 11,085 um2 of standard cells, 57% of
it sequential, against the specification's estimate of 24,000 cells and
about 4,000 um2. Per-flow state costs about 400 flops and 2,000 cells a flow,
against the plan's 180 flops and 350 cells, because each flow keeps its
nominal and effective launch times (124 bits), its static configuration (113
bits) and its receive state with the 16-entry window (81 bits), each bit
behind a hold mux.

Decision
--------

``FLOWS`` was set to 16, the lowest accepted value and the one nearest the
cell estimate. The function is unchanged, because every unit takes the flow
count from ``fht_pkg``. The same synthesis at ``FLOWS = 16`` gave 45,669
generic cells and 11,689 flops, so the chain counts became 17 in each lane
(11,689 / 720 rounded up), 6 in the statistics partition (3,920 flops) and 3
at the top (1,941 flops), 77 chains in all.

What was not checked
--------------------

The counts are before scan replacement, clock tree and timing repair. The
size limit of the sign-off configuration (1.5 times the planned cells of the
level) was not yet run on this netlist.
