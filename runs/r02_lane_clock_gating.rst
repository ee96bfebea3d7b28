.. ============================================================================
.. r02_lane_clock_gating.rst
.. Run record: per-flow state behind clock gates
.. ============================================================================

R02 Per-flow state behind clock gates
=====================================

After R01 most of the lane's logic cells were hold muxes in front of per-flow
registers that change only on a configuration write or once per frame.
ASAP7's flops have no enable pin, so every such bit cost a mux cell. The
registers of ``fht_seqchk``, ``fht_latency`` and ``fht_lane_regs`` were moved
behind ``fht_clock_gate`` instances, one per flow and register group, with
the synchronous reset included in each gate's enable.

The following table compares the lane before and after, synthesized and
mapped to ASAP7 as in R01 at ``FLOWS = 16``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - mapped cells
     - 51,388
     - 46,247
   * - standard-cell area (um2)
     - 7,318
     - 6,816
   * - clock gates
     - 16
     - 141
   * - flops on the free-running clock
     - about 10,100
     - about 8,100

The change was shown to keep every output equal in every cycle. A
random-stimulus testbench drove both versions with identical configuration
writes, traffic (loss, duplicates, reordering, tags, bad FCS), ``tready``
stalls, ``lane_lock`` and resets for 200,000 cycles on four seeds, with the
kit's clock-gate model and with a functional one. Two deliberately broken
copies (a gate enable without the flow clear, and one without the reset)
failed that comparison at cycles 6,888 and 24,055.

What was not checked
--------------------

The gate enables were not timed, and test mode, in which every gated group
loads each cycle, was not simulated. The comparison testbench is scratch work
and is not kept in the repository.
