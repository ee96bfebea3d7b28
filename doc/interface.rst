.. ============================================================================
.. interface.rst
.. Ports, registers and frame formats of every level
.. ============================================================================

=====================================
Cheviot-FHT Interface Specification
=====================================

1. Conventions
==============

Cheviot-FHT runs on one clock ``clk`` and one synchronous active-low reset
``rst_n``. All times in this document are in cycles of ``clk`` unless a unit
is given. Cycle ``c`` of a signal means the clock period in which the signal
holds the value, and a register loaded at the end of cycle ``c`` holds the new
value in cycle ``c+1``.

Byte ``k`` of a frame lies in ``tdata[8*(k%16)+7 : 8*(k%16)]`` of beat
``k/16``, and ``tkeep[b]`` marks byte ``b`` of a beat as present. ``tkeep`` is
all ones on every beat but the last, where it is contiguous from bit 0.
Multi-byte fields inside frames and records are big-endian, so the lowest byte
index holds the most significant byte.

Counters saturate at their maximum value. Every output is defined in every
cycle. Data outputs are zero while their valid signal is low, as listed in
section 7.

2. Top Level ``cheviot_fht``
============================

2.1 Ports
---------

The following table lists the ports of the block. ``N`` is the lane number 0
to 3, and ``CHAINS`` is the total scan chain count set in ``fht_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps (``core_clk``) or 5 ns in scan shift (``scan_clk``)
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, at least 4 cycles
   * - ``txN_tdata``
     - out
     - 128
     - transmit stream data to the MAC
   * - ``txN_tkeep``
     - out
     - 16
     - transmit byte enables
   * - ``txN_tlast``, ``txN_tvalid``
     - out
     - 1
     - last beat of a frame, beat valid
   * - ``txN_tready``
     - in
     - 1
     - MAC accepts the beat in the same cycle
   * - ``rxN_tdata``
     - in
     - 128
     - receive stream data from the MAC
   * - ``rxN_tkeep``
     - in
     - 16
     - receive byte enables
   * - ``rxN_tlast``, ``rxN_tvalid``
     - in
     - 1
     - last beat, beat valid (no ready: a beat is accepted in every cycle)
   * - ``rxN_tuser``
     - in
     - 1
     - bad FCS, valid on the last beat
   * - ``tod_time``
     - in
     - 80
     - IEEE 1588 time of day, seconds [79:32] and nanoseconds [31:0]
   * - ``dft_scan_en``
     - in
     - 1
     - scan shift enable
   * - ``dft_test_mode``
     - in
     - 1
     - test mode: memory scan bypass and clock-gate test enable
   * - ``dft_scan_in``
     - in
     - ``CHAINS``
     - scan chain inputs
   * - ``dft_scan_out``
     - out
     - ``CHAINS``
     - scan chain outputs, zero in functional and BIST modes

Lane ``n`` uses scan chains ``n*LANE_CHAINS`` to ``(n+1)*LANE_CHAINS-1``, the
statistics partition the next ``STATS_CHAINS`` and the top level its own
``TOP_CHAINS`` last.

2.2 Time of day and reset distribution
--------------------------------------

``fht_tod`` registers ``tod_time`` at the pins and passes it through two more
register stages to every lane, so each lane's ``tod_time`` input lags the pins
by exactly 3 cycles. ``fht_reset`` registers ``rst_n`` and passes it through
two more stages to the partitions and the top's own units, which register it
once more. A reset edge at the pin therefore takes effect everywhere in the
same cycle, 4 cycles later.

Every signal between the top and a partition, and between two partitions,
passes exactly one register stage in the top. The MAC streams go straight from
the pins to the lanes.

3. Lane Partition ``fht_lane``
==============================

3.1 Ports
---------

The lane's ports are listed below. Every output is driven directly by a
register, and every input is registered at the boundary, except ``tx_tready``
(which acts in the cycle it arrives) and the static inputs ``divert_en``,
``dft_test_mode`` and ``dft_scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and reset
   * - ``tx_tdata``, ``tx_tkeep``, ``tx_tlast``, ``tx_tvalid``
     - out
     - 128, 16, 1, 1
     - transmit stream from the port register
   * - ``tx_tready``
     - in
     - 1
     - holds the port register in the cycle it is low
   * - ``rx_tdata``, ``rx_tkeep``, ``rx_tlast``, ``rx_tvalid``, ``rx_tuser``
     - in
     - 128, 16, 1, 1, 1
     - receive stream into the port register
   * - ``tod_time``
     - in
     - 80
     - time of day from ``fht_tod``
   * - ``divert_en``
     - in
     - 1
     - divert configuration frames (tied high on lane 0 only)
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - configuration request strobe, write (1) or read (0)
   * - ``cfg_addr``, ``cfg_wdata``
     - in
     - 16, 32
     - register address and write data
   * - ``cfg_ack``, ``cfg_status``, ``cfg_rdata``
     - out
     - 1, 2, 32
     - response strobe, status, read data
   * - ``cfgrx_valid``, ``cfgrx_data``, ``cfgrx_keep``, ``cfgrx_last``, ``cfgrx_user``
     - out
     - 1, 128, 16, 1, 1
     - beats of diverted configuration frames
   * - ``rsp_pending``, ``rsp_beats``
     - in
     - 1, 4
     - a response frame of ``rsp_beats`` beats waits in the decoder
   * - ``rsp_req``, ``rsp_index``
     - out
     - 1, 4
     - request for one response beat
   * - ``rsp_data``, ``rsp_keep``, ``rsp_last``
     - in
     - 128, 16, 1
     - the requested response beat
   * - ``rsp_done``
     - out
     - 1
     - the response frame's last beat was accepted
   * - ``lat_valid``, ``lat_bin``
     - out
     - 1, 8
     - latency event and its bin
   * - ``err_valid``, ``err_flow``, ``err_count``
     - out
     - 1, 6, 16
     - error event, flow, mismatched samples of the frame
   * - ``lane_lock``
     - in
     - 1
     - BIST running or statistics sweeping
   * - ``lane_idle``
     - out
     - 1
     - lane disabled and drained
   * - ``bist_sel``, ``bist_ce``, ``bist_we``, ``bist_bg``, ``bist_cmp``, ``bist_clr``
     - in
     - 1
     - memory BIST bus (section 6)
   * - ``bist_addr``
     - in
     - 8
     - BIST address
   * - ``bist_fail``
     - out
     - 6
     - sticky fail flags: transmit banks 0 and 1, receive copies 0 and 1,
       table, profile
   * - ``dft_scan_en``, ``dft_test_mode``, ``dft_scan_in``
     - in
     - 1, 1, ``LANE_CHAINS``
     - test inputs
   * - ``dft_scan_out``
     - out
     - ``LANE_CHAINS``
     - scan outputs

3.2 Configuration protocol
--------------------------

A request is a one-cycle ``cfg_req`` strobe with ``cfg_write``, ``cfg_addr``
and ``cfg_wdata``. The requester waits for ``cfg_ack`` before the next
request. The lane answers every request exactly 4 cycles after it, with one
of the statuses in the next table, and ``cfg_rdata`` carries the read data of
a read (zero for a write). A write takes effect after the request and no later
than its acknowledge. The statistics partition answers within 270 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Code
     - Status
     - Meaning
   * - 0
     - OK
     - done
   * - 1
     - ERROR
     - address not listed, write to a read-only register, value out of range,
       or a rule of section 3.3 broken; no effect
   * - 2
     - BUSY
     - refused because BIST or a statistics sweep is running; no effect
   * - 3
     - NO_RESPONSE
     - given only by the decoder, when a target does not answer within 1024
       cycles

3.3 Lane registers
------------------

The lane registers are listed below. Per-flow registers lie at
``0x0100 + 16*f + r`` for flow ``f`` below ``FLOWS``.

.. list-table::
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - LANE_CTRL
     - RW
     - [0] enable
   * - 0x0001
     - LANE_STATUS
     - RO
     - [0] enable, [1] drained, [2] ``lane_lock``
   * - 0x0002
     - LAT_OFFSET
     - RW
     - [31:0] nanoseconds subtracted before binning
   * - 0x0003
     - LAT_SHIFT
     - RW
     - [4:0] right shift after the offset
   * - 0x0004
     - PAT_ADDR
     - W
     - [8:0] pattern word address. The write stores
       {PAT_DATA3, PAT_DATA2, PAT_DATA1, PAT_DATA0} into the transmit bank and
       the receive copy at that address. A read returns OK with data 0
   * - 0x0005
     - PROF_ADDR
     - W
     - [5:0] profile entry. The write stores PROF_DATA. A read returns OK
       with data 0
   * - 0x0006
     - PROF_DATA
     - RW
     - [27:0] signed nanosecond offset
   * - 0x0008 to 0x000B
     - PAT_DATA0 to PAT_DATA3
     - RW
     - bit ``j`` of PAT_DATA\ ``i`` is bit ``32i+j`` of the pattern word, so
       PAT_DATA0[7:0] is byte 0
   * - 0x0010
     - RX_FRAMES
     - RO
     - frames received
   * - 0x0011
     - RX_BAD_FCS
     - RO
     - frames with ``rx_tuser`` high on the last beat
   * - 0x0012
     - RX_UNKNOWN
     - RO
     - frames not analyzed: another EtherType (the configuration EtherType
       too when ``divert_en`` is low), no enabled flow matches, fewer than 4
       beats, or the lane disabled at beat 0
   * - 0x0013
     - RX_ALIGN_ERR
     - RO
     - frames that would be analyzed but whose received header is shorter
       than the stored one
   * - 0x0014
     - TX_FRAMES
     - RO
     - pattern frames sent
   * - 0x0015
     - TX_RSP_FRAMES
     - RO
     - configuration response frames sent
   * - r = 0
     - FLOW_CTRL
     - RW
     - [0] enable, [1] format (0 eCPRI, 1 IEEE 1914.3), [2] the stored
       pattern has one VLAN tag. A flow must be enabled only once FLOW_PAT
       and FLOW_PERIOD hold values in range
   * - r = 1
     - FLOW_PAT
     - RW
     - [8:0] first word, [24:16] length in beats (4 to 511), [31:28] bytes in
       the last beat minus 1. Pattern words wrap from 511 to 0
   * - r = 2
     - FLOW_PERIOD
     - RW
     - [29:0] period in ns, 1 to 999,999,999
   * - r = 3
     - FLOW_NOM_SEC
     - RW
     - [31:0] nominal launch time, seconds (low 32 bits)
   * - r = 4
     - FLOW_NOM_NS
     - RW
     - [29:0] nominal launch time, nanoseconds, below 10^9
   * - r = 5
     - FLOW_SEQ
     - RW
     - [15:0] next SEQ_ID to send
   * - r = 6
     - FLOW_PROFILE
     - RW
     - [5:0] first entry, [14:8] entry count (0 for no profile; first entry
       plus count at most 64)
   * - r = 7
     - FLOW_ID
     - RW
     - [15:0] eCPRI PC_ID, or [7:0] IEEE 1914.3 flowID
   * - r = 8
     - FLOW_TABLE
     - RW
     - [7:0] table base, [11:8] log2 of the window (0 to 8)
   * - r = 9
     - FLOW_EXP_SEQ
     - RO
     - [15:0] expected SEQ_ID, [16] synchronized
   * - r = 10
     - FLOW_LOSS
     - RO
     - [15:0] frames currently counted as lost
   * - r = 11
     - FLOW_DUP
     - RO
     - [15:0] duplicate frames
   * - r = 12
     - FLOW_REORDER
     - RO
     - [15:0] late frames
   * - r = 13
     - FLOW_LAT_MISS
     - RO
     - [15:0] table tag misses

Every register resets to zero. Bits outside the listed fields are ignored on
write and read as 0. The following rules give the status of a
request that meets other activity on the same resource.

- A write to a per-flow register other than FLOW_CTRL while that flow is
  enabled returns ERROR, because the scheduler owns the flow's state while it
  runs.
- A PAT_ADDR or PROF_ADDR write returns BUSY while ``lane_lock`` is high, and
  otherwise ERROR while the lane is enabled or not drained. The pattern and
  profile memories therefore never see a configuration write and a player,
  comparator or BIST access in one cycle.
- A LANE_CTRL or FLOW_CTRL write with enable 1 returns BUSY while
  ``lane_lock`` is high, whether or not it is enabled already, because
  enabling a flow reads its profile entry.
- A frame launched before its flow's enable goes low still advances FLOW_NOM
  and FLOW_SEQ, within 7 cycles of the launch. A FLOW_NOM_SEC or FLOW_NOM_NS
  write after the disable takes precedence over that advance, and a flow
  enabled again computes its next ``E`` only after it.
- Reading FLOW_NOM_SEC, FLOW_NOM_NS or FLOW_SEQ returns the current, advancing
  value. A read of a counter in the cycle of an update returns the value before
  or after the update, and the order is free.
- When FLOW_CTRL.enable goes from 0 to 1, the flow's receive state (expected
  SEQ_ID, window, loss, duplicate, reorder and tag-miss counts) is cleared.

With LANE_CTRL.enable or a flow's enable low, the scheduler launches no new
frame of the lane or the flow. The frame being sent and up to two frames
launched behind it still leave. With LANE_CTRL.enable low, received frames
that start are not analyzed.
Configuration diversion and response frames work regardless of enable. The
lane is drained when it is disabled and no pattern frame is in the transmit
pipeline, skid buffer or port register, no analyzed frame is in the receive
pipeline and no table write is pending. ``lane_idle`` is the registered
drained state.

3.4 Frame format
----------------

The lane sends and analyzes eCPRI and IEEE 1914.3 frames. The byte offsets of
an untagged frame are given below. With one VLAN tag (EtherType 0x8100 at
bytes 12 and 13), the real EtherType is at bytes 16 and 17 and every later
field moves by 4 bytes.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Bytes
     - eCPRI (EtherType 0xAEFE)
     - IEEE 1914.3 (EtherType 0xFC3D)
   * - 0 to 11
     - destination and source MAC addresses
     - same
   * - 12, 13
     - EtherType
     - EtherType
   * - 14
     - revision and flags
     - subType
   * - 15
     - message type
     - flowID (flow identifier)
   * - 16, 17
     - payload size
     - length
   * - 18, 19
     - PC_ID (flow identifier)
     - orderingInfo, upper half, as stored
   * - 20, 21
     - SEQ_ID, stamped
     - orderingInfo, lower half, SEQ_ID, stamped
   * - 22, 23
     - transmit seconds [15:0], stamped
     - same
   * - 24 to 27
     - transmit nanoseconds [31:0], stamped
     - same
   * - 28 onwards
     - IQ samples of 16 bits
     - same

The header length is H = 22 bytes untagged and 26 tagged. The transmit side
writes SEQ_ID at bytes H-2 and H-1 and the stamp at bytes H to H+5, all in
beat 1, and sends every other byte exactly as stored. The configuration
EtherType 0x88B5 is recognized only untagged.

3.5 Transmit behaviour
----------------------

Schedule times are pairs of 32-bit seconds and 30-bit nanoseconds, compared
with the lane's registered time of day. The seconds are compared modulo
2^32, so an ``E`` up to 2^31 s behind the time of day is due. Each flow
keeps a nominal time ``N`` and an effective time ``E = N + offset``, where
the offset is the signed profile entry ``first + (k mod count)`` for the
flow's ``k``-th frame since it was enabled. A launch is the player's take of
a frame from the scheduler, up to two frames ahead of the frame at the port.
After each launch ``N`` advances by the period alone, so offsets never
accumulate. The next frame's ``E`` is computed, and its profile entry read,
right after the previous launch. Frames launched before the time of day
steps back still leave. Both times are normalized, so nanoseconds stay
below 10^9. A flow matches when the lane and the flow are enabled and ``E`` is
not later than the time of day. One matched flow is chosen by round robin. A
flow is not matched again until its next ``E`` is known.

The following constants hold with an idle player, ``tx_tready`` high and no
other flow due.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - ``tod_time`` at the lane input first reaches ``E``
     - c0
   * - match register holds the flow (T0)
     - c0 + 2
   * - ``tx_tvalid`` high with beat 0 (T6)
     - c0 + 8
   * - transmit latency, T0 to T6
     - 6 cycles

The stamp is the lane's registered time of day, which is ``tod_time`` at the
block's pins 4 cycles earlier, in the cycle in which beat 0 is accepted
(``tx_tvalid`` and ``tx_tready`` high), as 16-bit seconds and 32-bit
nanoseconds. SEQ_ID is the flow's FLOW_SEQ, which then increments by one
modulo 2^16. The same SEQ_ID and time are written into the transmit-time
table. Back-to-back frames leave no idle cycle. One flow launches at most once
every 9 cycles, so a flow's frames that waited can leave closer than 9 cycles
apart on the wire, and line rate with frames shorter than 9 beats needs two or
more flows. SEQ_ID advances in the cycle after the pick, and the table write
follows the acceptance of beat 0 by one cycle. The first effective time of a
flow enabled while the lane is disabled is computed once the lane is enabled,
so no profile read can meet BIST.

``tx_tready`` low holds ``tx_tdata``, ``tx_tkeep``, ``tx_tlast`` and
``tx_tvalid`` in the same cycle. No beat is lost, repeated or reordered.
Inside a pattern frame ``tx_tvalid`` stays high while ``tx_tready`` is high,
and a response frame has one idle cycle after every 4 beats.

Response frames have priority between pattern frames. While ``rsp_pending`` is
high at a frame boundary, the player requests beats 0 to ``rsp_beats``-1 with
``rsp_req`` and ``rsp_index``. The top drives the beat on ``rsp_data``,
``rsp_keep`` and ``rsp_last`` two cycles after ``rsp_req``. The frame is sent
unstamped and writes no table entry. ``rsp_done`` pulses in the cycle after
its last beat is accepted, and the top keeps ``rsp_pending`` low for at least
4 cycles after ``rsp_done``.

3.6 Transmit-time table
-----------------------

The table entry of flow ``f`` for SEQ_ID ``s`` lies at address
``(base + (s mod 2^window)) mod 256``. Its fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [63:48]
     - SEQ_ID tag
   * - [47:32]
     - transmit seconds [15:0]
   * - [31:0]
     - transmit nanoseconds

The single port serves the receive lookup first. A transmit write that meets
a lookup waits in a one-entry buffer and is written in the next free cycle.
A frame returns at least 12 cycles after it departs, so a lookup never meets
its own pending write.

3.7 Receive behaviour
---------------------

Every received frame is classified at beat 0 (beat 1 for a tagged frame) as
eCPRI, IEEE 1914.3, configuration or other. A frame is analyzed for the
lowest-numbered enabled flow whose format and flow identifier match, provided
the lane is enabled at beat 0 and the frame has at least 4 beats. With
received header length Hr and stored header length Hs, the difference
``d = Hr - Hs`` must be 0 or 4. A frame with ``d = -4`` counts as an alignment
error and is not analyzed. The first valid beat after reset starts a frame.

Aligned word ``k`` holds received bytes ``16k+d`` to ``16k+15+d`` and is
compared with stored word ``first + k`` for ``k`` below the flow's length.
Sample ``j`` of a word is bytes ``2j`` and ``2j+1``. A sample is compared when
both bytes lie at stored offsets of at least Hs + 6, inside the stored frame
and inside the received frame. A compared sample that differs in any bit
counts once, and the counts of a frame add up into ``err_count``.

The following constants hold for a frame received with back-to-back beats.
The compare result of every aligned word is registered exactly 7 cycles after
the beat that holds the word's first byte is in R0. That is 7 cycles after the
word's last contributing beat when ``d = 0`` and for the last word of every
frame (which is compared in the slot of the next frame's beat 0), and 6 cycles
for the other words of a frame that grew by a VLAN tag. A gap inside a frame
delays the word that waits for the next beat, but not the frame's events.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - last received beat of the frame at the ``rx_*`` pins
     - p
   * - the beat held in the receive port register (R0)
     - p + 1
   * - compare result of the frame's last word registered (receive latency 7)
     - p + 8
   * - ``err_valid`` and ``lat_valid`` high
     - p + 9

The receive time is the lane's registered time of day, which is ``tod_time``
at the block's pins 4 cycles earlier, in the cycle in which beat 0 is held in
R0. SEQ_ID is read from bytes Hr-2 and Hr-1. The table entry for the
flow and SEQ_ID is a hit when its tag equals SEQ_ID. The latency is
``(rx_sec - tx_sec) * 10^9 + rx_ns - tx_ns`` for a seconds difference of 0 or 1
(modulo 2^16), and a larger difference gives bin 255. The bin is
``(latency - LAT_OFFSET) >> LAT_SHIFT``, limited to 0 to 255, with a negative
value giving 0. A hit issues one latency event. A miss adds one to
FLOW_LAT_MISS and issues none. Every analyzed frame issues one error event.

Results are committed only on a last beat with ``rx_tuser`` low. A frame with
a bad FCS updates RX_FRAMES and RX_BAD_FCS only (and RX_UNKNOWN or
RX_ALIGN_ERR if it was not analyzed). It changes no sequence state and issues
no event.

3.8 Sequence checker
--------------------

Each flow keeps an expected SEQ_ID ``E``, a synchronized bit and a window
``W`` of 16 bits, where ``W[i]`` set means SEQ_ID ``E-1-i`` was received. A
good analyzed frame with SEQ_ID ``s`` is counted as follows, with
``diff = s - E`` taken modulo 2^16 as a signed 16-bit number.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - not synchronized
     - ``E = s+1``, ``W = 1``, synchronized, nothing counted
   * - ``diff = 0``
     - in order: ``E = s+1``, ``W = (W << 1) | 1``
   * - ``diff`` above 0
     - LOSS increases by ``diff``, ``E = s+1``, ``W = (W << (diff+1)) | 1``
   * - ``diff`` below 0, age ``E-1-s`` below 16, ``W[age]`` set
     - DUP increases by one
   * - ``diff`` below 0, age below 16, ``W[age]`` clear
     - REORDER increases by one, LOSS decreases by one (not below 0),
       ``W[age]`` is set
   * - ``diff`` below 0, age 16 or more
     - REORDER increases by one, LOSS and ``W`` unchanged

3.9 Configuration frames
------------------------

With ``divert_en`` high, every beat of an untagged frame with EtherType 0x88B5
is copied to ``cfgrx_*`` in order and at most 4 cycles after reception, with
``cfgrx_user`` set from ``rx_tuser`` on the last beat. There is no
backpressure.

4. Statistics Partition ``fht_stats``
=====================================

4.1 Ports
---------

The statistics partition's ports are listed below. Lane ``n`` uses bits
``8n`` to ``8n+7`` of ``lat_bin``, ``6n`` to ``6n+5`` of ``err_flow`` and
``16n`` to ``16n+15`` of ``err_count``.

.. list-table::
   :header-rows: 1
   :widths: 28 6 10 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and reset
   * - ``lat_valid``, ``lat_bin``
     - in
     - 4, 32
     - latency events of the four lanes
   * - ``err_valid``, ``err_flow``, ``err_count``
     - in
     - 4, 24, 64
     - error events of the four lanes
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - configuration request, as in section 3.2
   * - ``cfg_ack``, ``cfg_status``, ``cfg_rdata``
     - out
     - 1, 2, 32
     - configuration response
   * - ``lanes_idle``
     - in
     - 1
     - all four lanes drained
   * - ``stats_sweeping``
     - out
     - 1
     - a sweep is running
   * - ``bist_*``
     - in
     - as the lane
     - memory BIST bus
   * - ``bist_fail``
     - out
     - 8
     - [n] histogram of lane n, [4+n] flow counters of lane n
   * - ``dft_*``
     - in, out
     - as the lane
     - test ports, ``STATS_CHAINS`` chains

4.2 Statistics registers
------------------------

The statistics registers are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 22 8 46

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - STATS_CTRL
     - W
     - [0] clear all eight register files. A write with bit 0 clear is OK
       and has no effect. A read returns OK with data 0
   * - 0x0001
     - STATS_STATUS
     - RO
     - [0] sweeping
   * - 0x1000 + 256n + b
     - HIST
     - RO
     - 32-bit count of bin ``b`` of lane ``n``
   * - 0x2000 + 256n + 2f
     - FLOW_FRAMES
     - RO
     - frames of flow ``f`` of lane ``n``, ``f`` from 0 to 63. Flows at or
       above FLOWS read 0
   * - 0x2000 + 256n + 2f + 1
     - FLOW_SAMPLES
     - RO
     - mismatched samples of flow ``f`` of lane ``n``, ``f`` from 0 to 63.
       Flows at or above FLOWS read 0

A latency event adds one to its bin, and an error event adds one to the flow's
frame count and ``err_count`` to its sample count. Each unit accepts one event
per cycle with no loss, including events to one word in consecutive cycles.
The following rules give the outcome where requests meet.

- A read enters the lane's pipeline in the first cycle with no event for that
  lane and returns a count that includes every event accepted in that cycle
  or earlier. A read that finds no free cycle within 256 cycles returns BUSY.
- A read during a sweep, or while ``bist_sel`` is high, returns BUSY.
- A clear is accepted only while ``lanes_idle`` is high and neither a sweep
  nor BIST runs, and returns BUSY otherwise. Events arriving during a sweep are dropped, which
  cannot happen in operation because lanes cannot be enabled during a sweep.
- A lane's last events can still be inside the statistics pipeline for up to
  3 cycles after a clear is accepted. The sweep takes the register files'
  write port, so such an event is dropped, with the same result as counting
  it and then clearing it.
- After reset, and after an accepted clear, every word is written to zero in
  128 cycles. ``stats_sweeping`` is high from the first cycle after reset until
  the sweep ends.

5. Configuration Packets
========================

5.1 Targets
-----------

Each record names a target, as listed below. The decoder sends one request at
a time to the addressed target and waits for its response.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Target
     - Unit
   * - 0 to 3
     - lane 0 to 3
   * - 4
     - statistics partition
   * - 5
     - memory BIST controller
   * - 6
     - configuration decoder
   * - 7 to 255
     - none: ERROR

5.2 Request packet
------------------

A configuration packet arrives on lane 0's receive stream, untagged, with
EtherType 0x88B5. Beat 0 holds the destination MAC address (bytes 0 to 5), the
source MAC address (6 to 11), the EtherType (12 and 13) and a packet tag (14
and 15). Each later beat holds one request record, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Field
   * - 0
     - opcode: 0x00 no operation, 0x01 read, 0x02 write, any other value
       ERROR
   * - 1
     - target
   * - 2, 3
     - address [15:0]
   * - 4 to 7
     - write data [31:0]
   * - 8 to 15
     - ignored

The decoder buffers up to eight records and executes them in order once the
packet's last beat has arrived with ``rx0_tuser`` low. A record whose bytes 0
to 7 are not all present is ignored. The following cases meet the decoder's
buffer.

- Records after the eighth are dropped, and each adds one to DEC_OVERFLOW.
  The first eight execute.
- A packet that arrives while the decoder executes or its response is not yet
  sent is dropped whole and adds one to DEC_DROPPED.
- A packet whose last beat has ``rx0_tuser`` high is discarded whole, executes
  nothing and adds one to DEC_BAD_FCS.

The counters are updated as follows. DEC_DROPPED counts at beat 0 of a dropped
packet, and a dropped packet counts only in DEC_DROPPED, whatever its length
and FCS.
DEC_OVERFLOW counts each complete record after the eighth as it arrives, even
if the packet later fails its FCS. DEC_PACKETS counts at the packet's good last
beat, so a record that reads it sees its own packet. A record is present when
its byte 7 is present. A no-operation is always OK, whatever its target. A
bad opcode or a target of 7 or above gives ERROR with read data 0. A target's
read data is passed on whatever its status, and writes return 0. The decoder
accepts an acknowledge in cycles ``r`` to ``r+1023``, where ``r`` is the cycle
of its ``cfg_req``, and ``rsp_pending`` stays low for at least 4 cycles after
``rsp_done``.

5.3 Response frame
------------------

The response is sent on lane 0's transmit stream between pattern frames.
Beat 0 holds the request's source address as destination (bytes 0 to 5), the
request's destination address as source (6 to 11), EtherType 0x88B5 and the
request's tag. Each executed record gives one response record, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Bytes
     - Field
   * - 0
     - opcode of the request
   * - 1
     - target
   * - 2, 3
     - address
   * - 4 to 7
     - read data (zero for writes and no-operations)
   * - 8
     - status: 0 OK, 1 ERROR, 2 BUSY, 3 NO_RESPONSE
   * - 9 to 15
     - zero

Every beat of the response, the last included, has ``tkeep`` all ones. A
packet with no records gets a response of one beat.

5.4 Decoder and BIST registers
------------------------------

The decoder's own registers (target 6) and the BIST controller's registers
(target 5) are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 8 50

   * - Target
     - Address
     - Name
     - Access
     - Fields
   * - 6
     - 0x0
     - DEC_PACKETS
     - RO
     - packets executed
   * - 6
     - 0x1
     - DEC_DROPPED
     - RO
     - packets dropped while busy
   * - 6
     - 0x2
     - DEC_OVERFLOW
     - RO
     - records dropped after the eighth
   * - 6
     - 0x3
     - DEC_BAD_FCS
     - RO
     - packets discarded for a bad FCS
   * - 5
     - 0x0
     - MBIST_CTRL
     - W
     - [0] start
   * - 5
     - 0x1
     - MBIST_STATUS
     - RO
     - [0] running, [1] a run completed since reset, [2] a fail flag is set
   * - 5
     - 0x2
     - MBIST_FAIL
     - RO
     - bit ``6n+m`` lane ``n`` macro ``m``, bits ``24+k`` statistics macro ``k``
   * - 5
     - 0x3
     - MBIST_CYCLES
     - RO
     - cycles from the accepted start to the end of the last run. It restarts
       at 0 when a start is accepted and counts until the run ends

A start is accepted only once every lane has been idle for 8 cycles in a row,
while the statistics partition is not sweeping and no run is active, and
returns BUSY otherwise. The 8 cycles let a lane's last event reach its
statistics register file (6 cycles from the lane's output) before the collar
select changes. While a run
is active every lane sees ``lane_lock`` high, from the cycle after the start
is accepted. Reading MBIST_CTRL gives ERROR, and a write with bit 0 clear is
OK and has no effect. Bits 31 to 1 are ignored on write. The done and fail bits and MBIST_FAIL keep the last run's values
until the next run ends. A run takes exactly 2,580 cycles (one clear cycle, two
guard cycles, 2,560 operations and 17 drain cycles), and MBIST_CYCLES is a
16-bit count read as 32 bits.

6. Memory BIST
==============

The BIST controller drives one bus to every memory wrapper. Its signals are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Signal
     - Function
   * - ``bist_sel``
     - collar select: the macro is driven from the BIST bus
   * - ``bist_ce``, ``bist_we``
     - operation, write (1) or read (0)
   * - ``bist_addr``
     - address 0 to 255; a wrapper skips addresses beyond its depth
   * - ``bist_bg``
     - data background: every bit written, and every bit expected on a read
   * - ``bist_cmp``
     - compare the read data and set the wrapper's fail flag on a difference
   * - ``bist_clr``
     - clear the fail flags

A run applies March C-, {up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up(r0)}, to all 32 macros at once with one operation per cycle.
A register file is read through its read port and written through its write
port. The select changes only with CE and WE held low on both sides of every
collar for two cycles. A run takes about 2,600 cycles and leaves every macro
at zero, so patterns, profiles and the table must be written again after it.

7. Idle Values
==============

The following outputs are zero while their valid signal is low. While
``tx_tvalid`` is high and ``tx_tready`` low, the transmit outputs hold.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Valid
     - Outputs that are zero while it is low
   * - ``tx_tvalid`` (``txN_tvalid``)
     - ``tx_tdata``, ``tx_tkeep``, ``tx_tlast``
   * - ``lat_valid``
     - ``lat_bin``
   * - ``err_valid``
     - ``err_flow``, ``err_count``
   * - ``cfgrx_valid``
     - ``cfgrx_data``, ``cfgrx_keep``, ``cfgrx_last``, ``cfgrx_user``
   * - ``cfg_ack``
     - ``cfg_status``, ``cfg_rdata``
   * - ``rsp_req``
     - ``rsp_index``
   * - none
     - ``dft_scan_out`` in functional and BIST modes
