.. ============================================================================
.. design_review.rst
.. Design review findings and their coverage
.. ============================================================================

==========================================
Cheviot-FHT Design Review Findings
==========================================

1. Scope
========

The architecture was reviewed against the block specification before any RTL
was written, a second review of the same plan followed, and a third review
read the revised outline, clocking, power and test logic (DR-18 to DR-20). Each reviewer
worked concrete cases through the plan and reported only faults that could be
shown with a failing case. Every finding below was fixed in the plan, and the
fix is part of the Cheviot-FHT Implementation Specification. The last column
names the testbench run or flow run that covers the finding. A testbench run is
written as level and run name (for example ``fht_lane:vlan`` is the run
``+test=vlan`` of the lane testbench).

2. Findings
===========

The following table lists every finding, its severity, the fix and the run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 6 34 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - An untagged frame looped back was rotated to byte 0 and compared with
       the wrong stored word, so every sample of a correct frame mismatched.
     - The rotator shifts only by the difference of the received and stored
       header lengths (0 or 4 bytes). Words are compared one for one under a
       mask of header, stamped fields and bytes beyond the frame.
     - ``fht_lane:vlan`` (both formats with and without an added tag give
       zero mismatches, one corrupted sample gives exactly one)
   * - DR-2
     - high
     - Events to one histogram word two or three cycles apart, or a
       configuration read just after an event, missed the older write and lost
       a count.
     - Forwarding from the write register and the last two written words by
       word address. Configuration reads pass through the same pipeline.
     - ``fht_stats:hazards``
   * - DR-3
     - high
     - ``tx_tready`` fell for one cycle in mid-frame, and a registered copy
       arrived too late to hold the port register, so a beat was lost.
     - ``tx_tready`` holds the port register in the cycle it falls. The
       pipeline behind it stalls into a four-entry skid buffer.
     - ``fht_lane:tready`` (random ``tready`` with single-cycle drops, and a
       stability assertion on ``tdata``)
   * - DR-4
     - medium
     - Two flows due in one cycle, or a throttled ``tready``, made the second
       frame's latency read high by its queueing delay.
     - Stamp and table entry carry the time of the cycle in which beat 0 is
       accepted.
     - ``fht_lane:tready`` (two flows due together, throttled ``tready``,
       measured latency equal to the loop delay)
   * - DR-5
     - high
     - A +20 ns profile entry was added into the next launch time, so every
       later frame stayed late and an offset became a rate change.
     - Each flow keeps a nominal time advanced by the period alone and
       launches at nominal time plus the current entry's offset.
     - ``fht_lane:profile`` (+20/0 and +5/-5 ns over 64 frames)
   * - DR-6
     - high
     - One flow at line rate through a loop of a few hundred nanoseconds
       overwrote its few table entries before its frames returned.
     - A per-flow table base and power-of-two window, so one flow can use all
       256 entries. A tag miss is counted per flow and is not binned.
     - ``fht_lane:table`` (200 outstanding entries all binned, a run past the
       window counts tag misses)
   * - DR-7
     - medium
     - BIST ended while receive traffic arrived, and in the switching cycle a
       macro could take control from one side and address from the other.
     - BIST starts only with every lane drained. CE and WE are held low on
       both sides of every collar for two cycles around a select change, and
       an assertion in every memory wrapper checks it.
     - ``cheviot_fht:mbist`` (run with the assertion, and a start with one
       lane enabled, which is refused)
   * - DR-8
     - high
     - The statistics partition at the first area estimate needed 61% of a
       150 x 42 um core against a 52% target.
     - The partition is 168 x 42 um, and every region is derived again from
       the first synthesis.
     - First synthesis and placement of ``fht_stats``, recorded in the run
       table, and the floorplan check
   * - DR-9
     - high
     - The lane at 32 flows holds 8,400 to 11,000 scan flops, which neither
       the first lane outline nor twelve chains of 720 can hold.
     - The lane is sized for about 4,000 um2, and its outline and chain count
       follow from the first synthesis's flop count.
     - First synthesis of ``fht_lane`` (flop and cell counts, ``FLOWS``
       setting), recorded in the run table
   * - DR-10
     - medium
     - A 64-bit launch time and a SEQ_ID tag do not fit in one 64-bit table
       word.
     - The entry holds 16-bit seconds, 32-bit nanoseconds and the 16-bit
       SEQ_ID as a tag.
     - ``fht_lane:table`` (latency across a seconds boundary)
   * - DR-11
     - medium
     - A packet of eight records needs nine beats with its header, which did
       not fit an eight-beat buffer.
     - The decoder captures the header on the fly and buffers records only.
       A ninth record is dropped and counted.
     - ``cheviot_fht:cfgpkt`` (packets of 1, 8 and 9 records, and a packet
       while a response is going out)
   * - DR-12
     - medium
     - The single-port table cannot serve a lookup and a write in one cycle.
     - The lookup has priority, and the write waits one cycle in a one-entry
       buffer.
     - ``fht_lane:table`` (shortest loop delay with a lookup in every cycle
       that a write is due)
   * - DR-13
     - high
     - With only an expected SEQ_ID per flow, the streams 5, 6, 7, 6 (a
       duplicate) and 5, 7, 6 (a late frame) reach the same state, so one of
       them is counted wrongly.
     - A 16-entry window of received SEQ_IDs per flow. A late frame inside
       the window counts as reordered and takes one back off the loss count.
       A frame older than the window counts as reordered and leaves the loss
       count as it is.
     - ``fht_lane:sequence``
   * - DR-14
     - high
     - A frame with a bad FCS and a flipped SEQ_ID bit moved the expected
       SEQ_ID by 16,384 and made later good frames look old. A damaged
       configuration packet could write a wrong address.
     - Sequence state, events, counters and configuration commands are
       committed only on a last beat with ``tuser`` low. A bad-FCS frame
       updates only the received-frame and bad-FCS counters.
     - ``fht_lane:badfcs``, ``cheviot_fht:cfgpkt``
   * - DR-15
     - high
     - One packet held the records disable lane 1, start BIST, enable lane 1
       while lane 1 was still playing a frame. BIST took the pattern memories
       under the frame, and the later enable let the lane run during BIST.
       The statistics sweep after reset and a clear during traffic dropped
       events in the same way.
     - A lane counts as idle only once drained. BIST and a statistics clear
       start only with every lane idle. While BIST or a sweep runs, lane
       enables and memory writes are answered BUSY.
     - ``cheviot_fht:mbist``, ``fht_stats:access``, ``fht_lane:regs``
   * - DR-16
     - medium
     - An untagged 60-byte stored frame returned with a VLAN tag as 64 bytes.
       Its last two aligned words both completed on the last beat, but the
       comparator takes one word per cycle, and an untagged frame right
       behind it took the spare cycle.
     - The aligner emits every word one beat after the beat that starts it,
       and the last word in the slot of the next frame's beat 0, which carries
       no word. The receive latency is therefore at most 7 cycles for every
       word, and the frame's events come 9 cycles after its last beat.
     - ``fht_lane:vlan`` (a tagged frame followed by an untagged one with no
       gap), ``fht_lane:latency``
   * - DR-17
     - high
     - Scan capture through the memory scan bypass was timed in no mode,
       because func and mbist cut the bypass and shift cut the capture path.
     - The shift mode sets no case value on ``dft_scan_en``, so shift and
       capture paths are both timed for setup and hold at 5 ns.
     - Sign-off timing of mode shift at every level
   * - DR-18
     - medium
     - In mode func each ``dft_scan_out`` was a buffer on the last flop of
       its chain and toggled with traffic (``dft_scan_out[16]`` 6,638 times
       in 14,513 cycles of the lane workload), although the interface
       specification gives the scan outputs an idle value of 0.
     - Each chain leaves through an AND gate that ``dft_test_mode`` opens,
       then a buffer to the port, so the outputs hold 0 in func and mbist as
       the RTL ties them. In shift the path from ``dft_test_mode`` to the
       scan outputs is cut, because the pin is held for a whole test session.
     - ``make netlist-idle`` on the assembled final netlists (every scan
       output at 0 in every cycle of the workload and BIST runs; it fails on
       the R06 netlists), and the scan shift testbench's check that
       ``dft_test_mode`` never changes during shift
   * - DR-19
     - medium
     - A reset reached the BIST controller, the band and every collar in one
       cycle during a March write. The collar select fell in the same cycle
       as CE and WE, inside the two-cycle guard that justifies the select's
       case analysis, and the wrapper assertions are off in reset.
     - A reset clears a collar's BIST enables at once and its select two
       cycles later, within the 4-cycle minimum reset.
     - ``cheviot_fht:bistreset`` (a minimum reset in the guard phase, in each
       March element, after the last operation and in the drain, then
       traffic and a full BIST run on all 32 macros), run with a guard bound
       to every collar that also checks in reset
       (``tests/guard/collar_guard.sh``). With the collars before the fix the
       guard flags all 32 collars while the bench passes.
   * - DR-20
     - medium
     - BIST started in the first cycle in which every lane reported idle, two
       cycles after lane 3's last latency event. Its histogram write reached
       the register file two cycles before the select changed at the
       statistics collars, and the wrapper assertion fired.
     - A start is accepted only once every lane has been idle for 8 cycles
       in a row (a counter in the BIST controller). A lane's last event
       reaches its statistics register file 6 cycles after it leaves the
       lane, so the write lands before the select changes.
     - ``cheviot_fht:bistidle`` (lane 3 disabled last, then a lane status
       read and start records until one is accepted, in three trials one
       cycle apart; at least the first start record of each trial must be
       refused), in the sign-off bench and through
       ``tests/guard/collar_guard.sh``. With the controller before the fix
       the first start record is accepted and the register file's own
       assertion stops the run at the statistics collars.

3. Related Checks
=================

A statistics clear has the structure that DR-20 found in the BIST start: it
is accepted in the first cycle in which ``lanes_idle`` is high at the
statistics partition, and it waits for no event still in the pipeline. The
last latency and error events of a lane reach the statistics inputs 2
cycles before that and its register-file write port up to 2 cycles after it,
while the sweep writes from the second cycle after acceptance. The sweep
owns the write port (``func_waddr`` selects the sweep address) and blocks
new events, so an event in flight is either written before the sweep's first
write or dropped, which equals counting it and clearing it. The Cheviot-FHT
Interface Specification, section 4.2, states this outcome.

``cheviot_fht:clearidle`` covers it in the sign-off bench: lane 3 is
disabled last in a packet that then asks for a clear until one is
accepted, in three trials one cycle apart, and every histogram bin and flow
counter of lane 3 must read zero afterwards. A scratch copy of the
statistics units in which the event write wins over the sweep fails it
(histogram word 0 of lane 3 reads 0x5e).
