// ============================================================================
// cheviot_fht_tb.sv
// Self-checking testbench of the Cheviot-FHT top level
// ============================================================================

module cheviot_fht_tb;

  import fht_pkg::*;

  // --------------------------------------------------------------------------
  // Sizes, delays and register map
  // --------------------------------------------------------------------------

  localparam int LANES         = 4;
  localparam int SLOTS         = 16;
  localparam int CYCLE_LIMIT   = 200000;
  localparam int RSP_TIMEOUT   = 4000;

  // Top pins to the lane's tod_q: fht_tod input register, trunk and branch
  // stages, then the lane's own register
  localparam int TOD_DELAY     = 1 + TOD_STAGES + 1;

  // Top rst_n pin to a partition rst_n input: fht_reset register and two
  // pipeline stages
  localparam int RESET_DELAY   = 3;

  // Loopback from acceptance of a transmit beat to its receive presentation
  localparam int LOOP_DELAY    = 16;

  localparam logic [7:0] OP_NOP   = 8'h00;
  localparam logic [7:0] OP_READ  = 8'h01;
  localparam logic [7:0] OP_WRITE = 8'h02;

  localparam logic [15:0] LANE_CTRL     = 16'h0000;
  localparam logic [15:0] LANE_STATUS   = 16'h0001;
  localparam logic [15:0] LAT_OFFSET    = 16'h0002;
  localparam logic [15:0] LAT_SHIFT     = 16'h0003;
  localparam logic [15:0] PAT_ADDR      = 16'h0004;
  localparam logic [15:0] PAT_DATA0     = 16'h0008;
  localparam logic [15:0] RX_FRAMES     = 16'h0010;
  localparam logic [15:0] RX_BAD_FCS    = 16'h0011;
  localparam logic [15:0] RX_UNKNOWN    = 16'h0012;
  localparam logic [15:0] RX_ALIGN_ERR  = 16'h0013;
  localparam logic [15:0] TX_FRAMES     = 16'h0014;
  localparam logic [15:0] TX_RSP_FRAMES = 16'h0015;

  localparam int FLOW_CTRL     = 0;
  localparam int FLOW_PAT      = 1;
  localparam int FLOW_PERIOD   = 2;
  localparam int FLOW_NOM_SEC  = 3;
  localparam int FLOW_NOM_NS   = 4;
  localparam int FLOW_SEQ      = 5;
  localparam int FLOW_ID       = 7;
  localparam int FLOW_TABLE    = 8;
  localparam int FLOW_EXP_SEQ  = 9;
  localparam int FLOW_LOSS     = 10;
  localparam int FLOW_DUP      = 11;
  localparam int FLOW_REORDER  = 12;
  localparam int FLOW_LAT_MISS = 13;

  localparam logic [15:0] STATS_CTRL   = 16'h0000;
  localparam logic [15:0] STATS_STATUS = 16'h0001;

  localparam logic [15:0] MBIST_CTRL   = 16'h0000;
  localparam logic [15:0] MBIST_STATUS = 16'h0001;
  localparam logic [15:0] MBIST_FAIL   = 16'h0002;
  localparam logic [15:0] MBIST_CYCLES = 16'h0003;

  localparam logic [15:0] DEC_PACKETS  = 16'h0000;
  localparam logic [15:0] DEC_DROPPED  = 16'h0001;
  localparam logic [15:0] DEC_OVERFLOW = 16'h0002;
  localparam logic [15:0] DEC_BAD_FCS  = 16'h0003;

  localparam logic [47:0] HOST_MAC  = 48'h02BB_0000_0002;
  localparam logic [47:0] BLOCK_MAC = 48'h02AA_0000_0001;

  localparam int ANY = -1;

  localparam int PERIOD_NS           = 4;

  // Paced flow on slot 0: launches at nominal time plus a profile offset
  localparam int PACED_PERIOD        = 200;
  localparam int PACED_LEAD          = 4000;
  localparam int PROFILE_BASE        = 8;
  localparam int PROFILE [4]         = '{20, 0, -10, 5};

  // Top tod pins reaching a flow's effective time to beat 0 at the port: the
  // lane input lags the pins by three cycles and the lane adds eight
  localparam int LAUNCH_DELAY        = (TOD_DELAY - 1) + 8;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic                clk;
  logic                rst_n;
  logic [127:0]        tx_tdata  [LANES];
  logic [15:0]         tx_tkeep  [LANES];
  logic                tx_tlast  [LANES];
  logic                tx_tvalid [LANES];
  logic                tx_tready [LANES];
  logic [127:0]        rx_tdata  [LANES];
  logic [15:0]         rx_tkeep  [LANES];
  logic                rx_tlast  [LANES];
  logic                rx_tvalid [LANES];
  logic                rx_tuser  [LANES];
  logic [79:0]         tod_time;
  logic                dft_scan_en;
  logic                dft_test_mode;
  logic [CHAINS-1:0]   dft_scan_in;
  logic [CHAINS-1:0]   dft_scan_out;

  cheviot_fht dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tx0_tdata     (tx_tdata[0]),
    .tx0_tkeep     (tx_tkeep[0]),
    .tx0_tlast     (tx_tlast[0]),
    .tx0_tvalid    (tx_tvalid[0]),
    .tx0_tready    (tx_tready[0]),
    .rx0_tdata     (rx_tdata[0]),
    .rx0_tkeep     (rx_tkeep[0]),
    .rx0_tlast     (rx_tlast[0]),
    .rx0_tvalid    (rx_tvalid[0]),
    .rx0_tuser     (rx_tuser[0]),
    .tx1_tdata     (tx_tdata[1]),
    .tx1_tkeep     (tx_tkeep[1]),
    .tx1_tlast     (tx_tlast[1]),
    .tx1_tvalid    (tx_tvalid[1]),
    .tx1_tready    (tx_tready[1]),
    .rx1_tdata     (rx_tdata[1]),
    .rx1_tkeep     (rx_tkeep[1]),
    .rx1_tlast     (rx_tlast[1]),
    .rx1_tvalid    (rx_tvalid[1]),
    .rx1_tuser     (rx_tuser[1]),
    .tx2_tdata     (tx_tdata[2]),
    .tx2_tkeep     (tx_tkeep[2]),
    .tx2_tlast     (tx_tlast[2]),
    .tx2_tvalid    (tx_tvalid[2]),
    .tx2_tready    (tx_tready[2]),
    .rx2_tdata     (rx_tdata[2]),
    .rx2_tkeep     (rx_tkeep[2]),
    .rx2_tlast     (rx_tlast[2]),
    .rx2_tvalid    (rx_tvalid[2]),
    .rx2_tuser     (rx_tuser[2]),
    .tx3_tdata     (tx_tdata[3]),
    .tx3_tkeep     (tx_tkeep[3]),
    .tx3_tlast     (tx_tlast[3]),
    .tx3_tvalid    (tx_tvalid[3]),
    .tx3_tready    (tx_tready[3]),
    .rx3_tdata     (rx_tdata[3]),
    .rx3_tkeep     (rx_tkeep[3]),
    .rx3_tlast     (rx_tlast[3]),
    .rx3_tvalid    (rx_tvalid[3]),
    .rx3_tuser     (rx_tuser[3]),
    .tod_time      (tod_time),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .dft_scan_in   (dft_scan_in),
    .dft_scan_out  (dft_scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock and watchdog
  // --------------------------------------------------------------------------

  realtime period_ns;
  realtime high_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) clk = 1'b1;
      #(period_ns - high_ns) clk = 1'b0;
    end
  end

  initial begin
    #(period_ns * (CYCLE_LIMIT + 1000));
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  // --------------------------------------------------------------------------
  // Assertion enable
  // --------------------------------------------------------------------------

  // Assertions stay off until the first reset has reached the SRAM wrappers,
  // which see the pin RESET_DELAY + 1 cycles late through flops without a
  // reset. Until then their rst_n and collar registers hold the simulator's
  // start values, so a check there would judge power-up state.
  int reset_low_edges;

  initial begin
    $assertoff;
    reset_low_edges = 0;
    while (reset_low_edges < RESET_DELAY + 2) begin
      @(posedge clk);
      reset_low_edges = rst_n ? 0 : reset_low_edges + 1;
    end
    $asserton;
  end

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [127:0] data;
    logic [15:0]  keep;
    logic         last;
    logic         user;
  } beat_t;

  typedef struct packed {
    beat_t        beat;
    logic [31:0]  ready;
  } loop_beat_t;

  // One looped pattern frame, as the receive side will see it
  typedef struct packed {
    logic [3:0]   slot;
    logic [15:0]  seq;
    logic [47:0]  stamp;
    logic [7:0]   errors;
    logic         bad_fcs;
  } loop_frame_t;

  string        test_name;
  int           cycle;
  int           errors;
  bit           checking;

  // Pattern memory images and flow slots, as written by model/gen_top_cases.py
  logic [131:0] patterns [LANES * 512];
  logic [127:0] flow_lines [SLOTS];
  int           slot_flow [SLOTS];
  int           slot_format [SLOTS];
  int           slot_tagged [SLOTS];
  int           slot_start [SLOTS];
  int           slot_beats [SLOTS];
  int           slot_lastb [SLOTS];
  int           slot_table [SLOTS];
  int           slot_log2 [SLOTS];
  logic [15:0]  slot_seq [SLOTS];
  logic [15:0]  slot_id [SLOTS];

  logic [31:0]  nominal_sec [LANES][SLOTS];
  logic [31:0]  nominal_ns [LANES][SLOTS];
  int           period_of [LANES][SLOTS];

  // Transmit-time table as the lanes must hold it: {valid, tag, sec, ns}
  logic [64:0]  table_model [LANES][256];

  // Time of day driven at the pins, by cycle
  logic [47:0]  tod_sec;
  logic [31:0]  tod_ns;
  logic [79:0]  tod_history [1024];
  int           tod_step_min;
  int           tod_step_max;

  // MAC policy
  int           ready_percent;
  bit           loop_on [LANES];
  int           loop_drop_every [LANES];
  int           loop_corrupt_every [LANES];
  int           loop_bad_every [LANES];

  // Transmit monitor
  bit           tx_in_frame [LANES];
  bit           tx_response [LANES];
  bit           tx_looped [LANES];
  int           tx_slot [LANES];
  int           tx_beat [LANES];
  logic [15:0]  tx_seq [LANES];
  logic [47:0]  tx_stamp [LANES];
  bit           tx_bad_fcs [LANES];
  int           tx_corrupt [LANES][$];
  bit           tx_hold [LANES];
  beat_t        tx_last_beat [LANES];
  bit           tx_last_valid [LANES];
  int           tx_frames [LANES];
  int           tx_quiet_from;
  bit           flow_allowed [LANES][SLOTS];
  logic [15:0]  seq_next [LANES][SLOTS];
  int           frames_sent [LANES][SLOTS];

  // Launch times of paced flows, in cycles of beat 0 at the port
  bit           paced [LANES];
  longint       paced_nominal [LANES];
  int           paced_index [LANES];
  int           paced_due [LANES][$];

  // Window counters for the figures
  bit           window_on;
  int           window_tx [LANES];
  int           window_rx [LANES];
  int           window_cycles;

  // Receive drivers
  loop_beat_t   loop_queue [LANES][$];
  loop_frame_t  loop_frames [LANES][$];
  int           loop_ready [LANES];
  beat_t        cfg_queue [LANES][$];
  int           inject_lane;
  bit           rx_busy [LANES];
  bit           rx_from_cfg [LANES];
  bit           rx_enable;
  int           rx_frames [LANES];

  // Receive side expectations
  int           lat_offset [LANES];
  int           lat_shift [LANES];
  int           hist_expected [LANES][256];
  longint       frames_expected [LANES][SLOTS];
  longint       samples_expected [LANES][SLOTS];
  bit           seq_synced [LANES][SLOTS];
  logic [15:0]  seq_expected [LANES][SLOTS];
  int           loss_expected [LANES][SLOTS];
  int           miss_expected [LANES][SLOTS];
  int           bad_expected [LANES];
  int           unknown_expected [LANES];
  logic [31:0]  rx_frames_read [LANES];
  int           rx_frames_expect [LANES];

  // Response frames seen on tx0
  beat_t        rsp_beats [$];
  int           rsp_lengths [$];
  beat_t        rsp_building [$];
  int           rsp_first_seen;
  int           rsp_count;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------

  function automatic void fail(string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, text);
    end
  endfunction

  function automatic void expect_value(string what, longint got, longint expected);
    if (got != expected) begin
      fail($sformatf("%s is %0h, expected %0h", what, got, expected));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Frame helpers
  // --------------------------------------------------------------------------

  function automatic logic [7:0] byte_of(logic [127:0] data, int index);
    return data[8*index +: 8];
  endfunction

  function automatic logic [127:0] set_byte(logic [127:0] data, int index, logic [7:0] value);
    logic [127:0] result;
    result = data;
    result[8*index +: 8] = value;
    return result;
  endfunction

  function automatic logic [15:0] keep_of(int bytes);
    return (bytes >= 16) ? 16'hFFFF : 16'((32'd1 << bytes) - 1);
  endfunction

  function automatic logic [127:0] keep_mask(logic [15:0] keep);
    logic [127:0] mask;
    for (int index = 0; index < 16; index++) begin
      mask[8*index +: 8] = keep[index] ? 8'hFF : 8'h00;
    end
    return mask;
  endfunction

  function automatic logic [127:0] stored_word(int lane, int slot, int word);
    return patterns[lane * 512 + (slot_start[slot] + word) % 512][127:0];
  endfunction

  function automatic int header_length(int slot);
    return slot_tagged[slot] ? HDR_TAGGED : HDR_UNTAGGED;
  endfunction

  // Expected transmit beat: stored word, SEQ_ID and stamp in beat 1
  function automatic beat_t pattern_beat(int lane, int slot, int index, logic [15:0] seq,
                                         logic [47:0] stamp);
    beat_t beat;
    int    base;
    beat.data = stored_word(lane, slot, index);
    beat.last = (index == slot_beats[slot] - 1);
    beat.keep = beat.last ? keep_of(slot_lastb[slot]) : 16'hFFFF;
    beat.user = 1'b0;
    if (index == 1) begin
      base = header_length(slot) - 2 - 16;
      beat.data = set_byte(beat.data, base, seq[15:8]);
      beat.data = set_byte(beat.data, base + 1, seq[7:0]);
      for (int position = 0; position < 6; position++) begin
        beat.data = set_byte(beat.data, base + 2 + position, stamp[47 - 8*position -: 8]);
      end
    end
    return beat;
  endfunction

  function automatic int match_slot(int lane, logic [127:0] data);
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (data == stored_word(lane, slot, 0)) begin
        return slot;
      end
    end
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Latency binning and sequence checks of the receive side
  // --------------------------------------------------------------------------

  function automatic int table_address(int slot, logic [15:0] seq);
    return (slot_table[slot] + int'(seq & ((16'd1 << slot_log2[slot]) - 1))) % 256;
  endfunction

  function automatic int latency_bin(int lane, logic [47:0] tx_stamp, logic [79:0] rx_time);
    logic [15:0] seconds;
    longint      latency;
    longint      shifted;
    seconds = rx_time[47:32] - tx_stamp[47:32];
    if (seconds >= 2) begin
      return 255;
    end
    latency = longint'(seconds) * 1000000000 + longint'(rx_time[31:0]) - longint'(tx_stamp[31:0]);
    latency = latency - longint'(unsigned'(lat_offset[lane]));
    if (latency < 0) begin
      return 0;
    end
    shifted = latency >>> lat_shift[lane];
    return (shifted > 255) ? 255 : int'(shifted);
  endfunction

  // A tag miss issues no latency event and counts in FLOW_LAT_MISS
  function automatic void commit_frame(int lane, loop_frame_t frame, logic [79:0] rx_time);
    logic [15:0] difference;
    logic [64:0] entry;
    int          slot;
    slot = frame.slot;
    entry = table_model[lane][table_address(slot, frame.seq)];
    if (entry[64] && entry[63:48] == frame.seq) begin
      hist_expected[lane][latency_bin(lane, entry[47:0], rx_time)]++;
    end else begin
      miss_expected[lane][slot]++;
    end
    if (!seq_synced[lane][slot]) begin
      seq_synced[lane][slot] = 1'b1;
    end else begin
      difference = frame.seq - seq_expected[lane][slot];
      if (difference != 0 && difference < 16'h8000) begin
        loss_expected[lane][slot] += difference;
      end
    end
    seq_expected[lane][slot] = frame.seq + 1;
    frames_expected[lane][slot]++;
    samples_expected[lane][slot] += frame.errors;
  endfunction

  // --------------------------------------------------------------------------
  // Per-cycle MAC, time of day and checks
  // --------------------------------------------------------------------------

  // Outputs are sampled and inputs driven at the falling edge. Test code runs
  // after cycle_done and may still change inputs of the same cycle.
  event cycle_done;

  always @(negedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      $display("BENCH FAIL %s cycle limit", test_name);
      $finish;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      transmit_side(lane);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      receive_side(lane);
    end
    drive_tod();
    for (int lane = 0; lane < LANES; lane++) begin
      pace(lane);
    end
    dft_scan_in = {CHAINS{1'b0}} | CHAINS'({$urandom, $urandom, $urandom});
    if (window_on) begin
      window_cycles++;
    end
    ->cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic steps(int count);
    repeat (count) begin
      @(cycle_done);
    end
  endtask

  function automatic void drive_tod();
    int increment;
    increment = $urandom_range(tod_step_max, tod_step_min);
    tod_ns += increment;
    if (tod_ns >= 1000000000) begin
      tod_ns -= 1000000000;
      tod_sec++;
    end
    tod_time = {tod_sec, tod_ns};
    tod_history[cycle % 1024] = tod_time;
  endfunction

  function automatic logic [79:0] tod_at(int when);
    return tod_history[when % 1024];
  endfunction

  // Schedule times compare seconds[31:0] and nanoseconds
  function automatic longint schedule_time(logic [31:0] seconds, logic [31:0] nanoseconds);
    return longint'(seconds) * 1000000000 + longint'(nanoseconds);
  endfunction

  function automatic void pace(int lane);
    longint due;
    if (!paced[lane]) begin
      return;
    end
    due = paced_nominal[lane] + longint'(paced_index[lane]) * PACED_PERIOD + PROFILE[paced_index[lane] % 4];
    if (schedule_time(tod_sec[31:0], tod_ns) >= due) begin
      paced_due[lane].push_back(cycle + LAUNCH_DELAY);
      paced_index[lane]++;
    end
  endfunction

  // Transmit port of one lane: idle values, hold under tready, frame content
  function automatic void transmit_side(int lane);
    beat_t beat;
    bit    valid;
    bit    ready;
    beat = '{tx_tdata[lane], tx_tkeep[lane], tx_tlast[lane], 1'b0};
    valid = (tx_tvalid[lane] === 1'b1);

    if (!checking) begin
      tx_tready[lane] = 1'b1;
      return;
    end

    // Reset reaches the lane: a frame in progress is cut
    if (cycle == tx_quiet_from) begin
      tx_in_frame[lane] = 1'b0;
      tx_hold[lane] = 1'b0;
      rsp_building.delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        flow_allowed[lane][slot] = 1'b0;
      end
    end

    if (tx_tvalid[lane] !== 1'b0 && tx_tvalid[lane] !== 1'b1) begin
      fail($sformatf("tx%0d_tvalid unknown", lane));
    end
    if (!valid && (tx_tdata[lane] !== '0 || tx_tkeep[lane] !== '0 || tx_tlast[lane] !== 1'b0)) begin
      fail($sformatf("tx%0d data %h keep %h last %b while tvalid is low", lane, tx_tdata[lane],
                     tx_tkeep[lane], tx_tlast[lane]));
    end
    if (tx_hold[lane] && (!valid || beat != tx_last_beat[lane])) begin
      fail($sformatf("tx%0d beat changed while tready was low", lane));
    end

    ready = ($urandom_range(99) < ready_percent);
    tx_tready[lane] = ready;
    tx_hold[lane] = valid && !ready;
    tx_last_beat[lane] = beat;
    if (!valid) begin
      if (tx_in_frame[lane] && ready_percent == 100 && !tx_response[lane]) begin
        fail($sformatf("tx%0d gap inside a pattern frame", lane));
      end
      return;
    end
    if (window_on) begin
      window_tx[lane] += ready;
    end
    if (!ready) begin
      return;
    end
    accept_beat(lane, beat);
  endfunction

  function automatic void accept_beat(int lane, beat_t beat);
    beat_t       expected;
    loop_frame_t frame;
    loop_beat_t  entry;
    logic [79:0] stamp_time;

    // Beat 0 decides the kind of frame
    if (!tx_in_frame[lane]) begin
      tx_in_frame[lane] = 1'b1;
      tx_beat[lane] = 0;
      tx_response[lane] = ({byte_of(beat.data, 12), byte_of(beat.data, 13)} == ETH_CONFIG);
      if (tx_response[lane]) begin
        if (lane != 0) begin
          fail($sformatf("response frame on tx%0d", lane));
        end
        rsp_first_seen = cycle;
        tx_looped[lane] = 1'b0;
      end else begin
        tx_slot[lane] = match_slot(lane, beat.data);
        if (tx_slot[lane] < 0 || !flow_allowed[lane][tx_slot[lane] < 0 ? 0 : tx_slot[lane]]) begin
          fail($sformatf("tx%0d unexpected frame, beat 0 %h", lane, beat.data));
          tx_slot[lane] = -1;
        end else begin
          tx_seq[lane] = seq_next[lane][tx_slot[lane]];
          stamp_time = tod_at(cycle - TOD_DELAY);
          table_model[lane][table_address(tx_slot[lane], tx_seq[lane])] =
            {1'b1, tx_seq[lane], stamp_time[47:32], stamp_time[31:0]};
          if (paced[lane] && tx_slot[lane] == 0) begin
            if (paced_due[lane].size() == 0) begin
              fail($sformatf("tx%0d launch before the flow is due", lane));
            end else begin
              expect_value($sformatf("tx%0d launch cycle of frame %0d", lane, frames_sent[lane][0]),
                           cycle, paced_due[lane].pop_front());
            end
          end
          seq_next[lane][tx_slot[lane]]++;
          stamp_time = tod_at(cycle - TOD_DELAY);
          tx_stamp[lane] = {stamp_time[47:32], stamp_time[31:0]};
          tx_looped[lane] = loop_on[lane];
          tx_corrupt[lane].delete();
          frames_sent[lane][tx_slot[lane]]++;
          if (tx_looped[lane]) begin
            frame.slot = 4'(tx_slot[lane]);
            frame.seq = tx_seq[lane];
            frame.stamp = tx_stamp[lane];
            frame.errors = 0;
            frame.bad_fcs = 1'b0;
            if (loop_drop_every[lane] > 0 && frames_sent[lane][tx_slot[lane]] % loop_drop_every[lane] == 0) begin
              tx_looped[lane] = 1'b0;
            end
            if (loop_bad_every[lane] > 0 && frames_sent[lane][tx_slot[lane]] % loop_bad_every[lane] == 0) begin
              frame.bad_fcs = 1'b1;
            end
            if (loop_corrupt_every[lane] > 0 && frames_sent[lane][tx_slot[lane]] % loop_corrupt_every[lane] == 0) begin
              frame.errors = 8'(corrupt_samples(lane, tx_slot[lane], $urandom_range(3, 1)));
            end
            if (tx_looped[lane]) begin
              loop_frames[lane].push_back(frame);
            end
            tx_bad_fcs[lane] = frame.bad_fcs;
          end
        end
      end
    end

    // Content
    if (tx_response[lane]) begin
      rsp_building.push_back(beat);
    end else if (tx_slot[lane] >= 0) begin
      if (tx_beat[lane] >= slot_beats[tx_slot[lane]]) begin
        fail($sformatf("tx%0d frame longer than %0d beats", lane, slot_beats[tx_slot[lane]]));
      end else begin
        expected = pattern_beat(lane, tx_slot[lane], tx_beat[lane], tx_seq[lane], tx_stamp[lane]);
        if (beat != expected) begin
          fail($sformatf("tx%0d flow %0d beat %0d: %h/%h/%b, expected %h/%h/%b", lane,
                         slot_flow[tx_slot[lane]], tx_beat[lane], beat.data, beat.keep, beat.last,
                         expected.data, expected.keep, expected.last));
        end
      end
      if (tx_looped[lane]) begin
        entry.beat = beat;
        foreach (tx_corrupt[lane][position]) begin
          if (tx_corrupt[lane][position] / 16 == tx_beat[lane]) begin
            entry.beat.data[8 * (tx_corrupt[lane][position] % 16)] ^= 1'b1;
          end
        end
        // The receive side can take a long frame's record from loop_frames
        // before its last beat is sent, so the flag comes from tx_bad_fcs.
        entry.beat.user = beat.last && tx_bad_fcs[lane];
        entry.ready = cycle + LOOP_DELAY;
        loop_queue[lane].push_back(entry);
        if (beat.last) begin
          loop_ready[lane]++;
        end
      end
    end
    tx_beat[lane]++;

    // Frame end
    if (beat.last) begin
      tx_in_frame[lane] = 1'b0;
      if (tx_response[lane]) begin
        foreach (rsp_building[index]) begin
          rsp_beats.push_back(rsp_building[index]);
        end
        rsp_lengths.push_back(rsp_building.size());
        rsp_building.delete();
        rsp_count++;
      end else begin
        tx_frames[lane]++;
      end
    end
  endfunction

  // Flip bit 0 of the first byte of distinct compared samples; returns the count
  function automatic int corrupt_samples(int lane, int slot, int count);
    int first;
    int length;
    int offset;
    bit taken;
    first = (header_length(slot) + 6) / 2;
    length = (16 * (slot_beats[slot] - 1) + slot_lastb[slot]) / 2;
    while (tx_corrupt[lane].size() < count) begin
      offset = 2 * $urandom_range(length - 1, first);
      taken = 1'b0;
      foreach (tx_corrupt[lane][position]) begin
        taken |= (tx_corrupt[lane][position] == offset);
      end
      if (!taken) begin
        tx_corrupt[lane].push_back(offset);
      end
    end
    return count;
  endfunction

  // Receive port of one lane: injected frames first, then looped frames.
  // With tready always high a looped frame streams LOOP_DELAY cycles behind
  // the transmit port; otherwise it waits until its last beat has been sent.
  function automatic void receive_side(int lane);
    loop_beat_t  entry;
    beat_t       beat;
    loop_frame_t frame;
    bit          valid;

    valid = 1'b0;
    beat = '0;
    if (rx_enable && !rx_busy[lane]) begin
      if (cfg_queue[lane].size() > 0) begin
        rx_busy[lane] = 1'b1;
        rx_from_cfg[lane] = 1'b1;
      end else if (loop_queue[lane].size() > 0 && loop_queue[lane][0].ready <= cycle &&
                   (loop_ready[lane] > 0 || ready_percent == 100)) begin
        rx_busy[lane] = 1'b1;
        rx_from_cfg[lane] = 1'b0;
        frame = loop_frames[lane].pop_front();
        if (!frame.bad_fcs) begin
          commit_frame(lane, frame, tod_at(cycle + 1 - TOD_DELAY));
        end else begin
          bad_expected[lane]++;
        end
      end
    end
    if (rx_busy[lane]) begin
      valid = 1'b1;
      if (rx_from_cfg[lane]) begin
        beat = cfg_queue[lane].pop_front();
      end else if (loop_queue[lane].size() == 0) begin
        fail($sformatf("rx%0d loopback ran dry inside a frame", lane));
        rx_busy[lane] = 1'b0;
        beat.last = 1'b1;
      end else begin
        entry = loop_queue[lane].pop_front();
        beat = entry.beat;
        if (beat.last) begin
          loop_ready[lane]--;
        end
      end
      if (beat.last) begin
        rx_busy[lane] = 1'b0;
        rx_frames[lane]++;
      end
      if (window_on) begin
        window_rx[lane]++;
      end
    end
    rx_tvalid[lane] = valid;
    rx_tdata[lane] = valid ? beat.data : {$urandom, $urandom, $urandom, $urandom};
    rx_tkeep[lane] = valid ? beat.keep : 16'($urandom);
    rx_tlast[lane] = valid ? beat.last : 1'($urandom);
    rx_tuser[lane] = valid ? beat.user : 1'($urandom);
  endfunction

  // --------------------------------------------------------------------------
  // Configuration packets
  // --------------------------------------------------------------------------

  int           rec_count;
  logic [7:0]   rec_op [9];
  logic [7:0]   rec_target [9];
  logic [15:0]  rec_addr [9];
  logic [31:0]  rec_wdata [9];
  int           rec_status_exp [9];
  bit           rec_check [9];
  logic [31:0]  rec_rdata_exp [9];
  logic [31:0]  rec_rdata [9];
  int           rec_status [9];
  int           packet_tag;
  int           extra_records;

  function automatic void records_clear();
    rec_count = 0;
  endfunction

  function automatic void add_record(logic [7:0] op, int target, logic [15:0] addr, logic [31:0] wdata,
                                     int status_exp, bit check, logic [31:0] rdata_exp);
    rec_op[rec_count] = op;
    rec_target[rec_count] = 8'(target);
    rec_addr[rec_count] = addr;
    rec_wdata[rec_count] = wdata;
    rec_status_exp[rec_count] = status_exp;
    rec_check[rec_count] = check;
    rec_rdata_exp[rec_count] = rdata_exp;
    rec_count++;
  endfunction

  function automatic void add_write(int target, logic [15:0] addr, logic [31:0] wdata,
                                    int status_exp = ST_OK);
    add_record(OP_WRITE, target, addr, wdata, status_exp, 1'b0, 0);
  endfunction

  function automatic void add_read(int target, logic [15:0] addr, logic [31:0] rdata_exp,
                                   int status_exp = ST_OK);
    add_record(OP_READ, target, addr, 0, status_exp, status_exp == ST_OK, rdata_exp);
  endfunction

  function automatic void add_read_any(int target, logic [15:0] addr);
    add_record(OP_READ, target, addr, 0, ST_OK, 1'b0, 0);
  endfunction

  function automatic logic [15:0] flow_addr(int slot, int register);
    return 16'h0100 + 16'(16 * slot_flow[slot] + register);
  endfunction

  // Packet beats go to the rx0 injector queue
  function automatic void queue_packet(logic [15:0] tag, bit bad_fcs);
    beat_t beat;
    beat.data = '0;
    for (int index = 0; index < 6; index++) begin
      beat.data = set_byte(beat.data, index, BLOCK_MAC[47 - 8*index -: 8]);
      beat.data = set_byte(beat.data, 6 + index, HOST_MAC[47 - 8*index -: 8]);
    end
    beat.data = set_byte(beat.data, 12, ETH_CONFIG[15:8]);
    beat.data = set_byte(beat.data, 13, ETH_CONFIG[7:0]);
    beat.data = set_byte(beat.data, 14, tag[15:8]);
    beat.data = set_byte(beat.data, 15, tag[7:0]);
    beat.keep = 16'hFFFF;
    beat.last = (rec_count == 0);
    beat.user = bad_fcs && beat.last;
    cfg_queue[inject_lane].push_back(beat);
    // Bytes 8..15 of a record are ignored, so they carry a marker
    for (int index = 0; index < rec_count; index++) begin
      beat.data = {32'(packet_tag * 977 + index), 32'h5A5A_A5A5,
                   rec_wdata[index][7:0], rec_wdata[index][15:8], rec_wdata[index][23:16],
                   rec_wdata[index][31:24], rec_addr[index][7:0], rec_addr[index][15:8],
                   rec_target[index], rec_op[index]};
      beat.last = (index == rec_count - 1 + extra_records);
      beat.user = bad_fcs && beat.last;
      cfg_queue[inject_lane].push_back(beat);
    end

    // Records beyond the eighth repeat the last one
    for (int index = 0; index < extra_records; index++) begin
      beat.last = (index == extra_records - 1);
      beat.user = bad_fcs && beat.last;
      cfg_queue[inject_lane].push_back(beat);
    end
  endfunction

  function automatic beat_t response_header(logic [15:0] tag);
    beat_t beat;
    beat.data = '0;
    for (int index = 0; index < 6; index++) begin
      beat.data = set_byte(beat.data, index, HOST_MAC[47 - 8*index -: 8]);
      beat.data = set_byte(beat.data, 6 + index, BLOCK_MAC[47 - 8*index -: 8]);
    end
    beat.data = set_byte(beat.data, 12, ETH_CONFIG[15:8]);
    beat.data = set_byte(beat.data, 13, ETH_CONFIG[7:0]);
    beat.data = set_byte(beat.data, 14, tag[15:8]);
    beat.data = set_byte(beat.data, 15, tag[7:0]);
    beat.keep = 16'hFFFF;
    beat.last = 1'b0;
    beat.user = 1'b0;
    return beat;
  endfunction

  task automatic wait_response(output bit got);
    int start;
    start = cycle;
    while (rsp_lengths.size() == 0 && cycle - start < RSP_TIMEOUT) begin
      step();
    end
    got = (rsp_lengths.size() > 0);
    if (!got) begin
      fail("no response frame");
    end
  endtask

  // One process serves every packet, so that Verilator expands the body once
  // and not at each of the hundreds of calls.
  int packets_asked;
  int packets_done;

  task automatic exec_packet();
    packets_asked++;
    wait (packets_done == packets_asked);
  endtask

  initial begin
    packets_asked = 0;
    packets_done = 0;
    forever begin
      wait (packets_done != packets_asked);
      serve_packet();
      packets_done++;
    end
  end

  // Send the records, wait for the response and check every field of it
  task automatic serve_packet();
    beat_t       beat;
    beat_t       header;
    bit          got;
    int          length;
    logic [15:0] tag;

    while (cfg_queue[0].size() > 0 || rx_busy[0]) begin
      step();
    end
    packet_tag++;
    tag = 16'(packet_tag);
    queue_packet(tag, 1'b0);
    wait_response(got);
    if (!got) begin
      return;
    end
    length = rsp_lengths.pop_front();
    if (length != rec_count + 1) begin
      fail($sformatf("response of %0d beats to %0d records", length, rec_count));
    end
    header = response_header(tag);
    for (int index = 0; index < length; index++) begin
      beat = rsp_beats.pop_front();
      if (index == 0) begin
        expect_value("response header", beat.data, header.data);
      end else if (index <= rec_count) begin
        check_record(index - 1, beat);
      end
      expect_value("response tkeep", beat.keep, 16'hFFFF);
      expect_value("response tlast", beat.last, index == length - 1);
    end
    steps(12);
  endtask

  function automatic void check_record(int index, beat_t beat);
    logic [31:0] rdata;
    rdata = {byte_of(beat.data, 4), byte_of(beat.data, 5), byte_of(beat.data, 6), byte_of(beat.data, 7)};
    rec_rdata[index] = rdata;
    rec_status[index] = byte_of(beat.data, 8);
    expect_value($sformatf("record %0d opcode", index), byte_of(beat.data, 0), rec_op[index]);
    expect_value($sformatf("record %0d target", index), byte_of(beat.data, 1), rec_target[index]);
    expect_value($sformatf("record %0d address", index),
                 {byte_of(beat.data, 2), byte_of(beat.data, 3)}, rec_addr[index]);
    expect_value($sformatf("record %0d zero bytes", index), beat.data[127:72], 0);
    if (rec_status_exp[index] != ANY) begin
      expect_value($sformatf("record %0d (target %0d addr %h) status", index, rec_target[index],
                             rec_addr[index]), rec_status[index], rec_status_exp[index]);
    end
    if (rec_op[index] != OP_READ) begin
      expect_value($sformatf("record %0d write data field", index), rdata, 0);
    end else if (rec_check[index] && rec_status[index] == ST_OK) begin
      expect_value($sformatf("read target %0d addr %h", rec_target[index], rec_addr[index]),
                   rdata, rec_rdata_exp[index]);
    end
  endfunction

  // Writes accumulate and go out eight to a packet
  int           pending_target [$];
  logic [15:0]  pending_addr [$];
  logic [31:0]  pending_data [$];

  function automatic void queue_write(int target, logic [15:0] addr, logic [31:0] wdata);
    pending_target.push_back(target);
    pending_addr.push_back(addr);
    pending_data.push_back(wdata);
  endfunction

  task automatic flush_writes();
    while (pending_target.size() > 0) begin
      records_clear();
      while (pending_target.size() > 0 && rec_count < 8) begin
        add_write(pending_target.pop_front(), pending_addr.pop_front(), pending_data.pop_front());
      end
      exec_packet();
    end
  endtask

  // --------------------------------------------------------------------------
  // Lane configuration
  // --------------------------------------------------------------------------

  function automatic logic [31:0] flow_ctrl_value(int slot);
    return 1 | (slot_format[slot] << 1) | (slot_tagged[slot] << 2);
  endfunction

  function automatic logic [31:0] flow_pat_value(int slot);
    return slot_start[slot] | (slot_beats[slot] << 16) | ((slot_lastb[slot] - 1) << 28);
  endfunction

  function automatic logic [31:0] flow_id_value(int lane, int slot);
    return slot_id[slot] + 16 * lane;
  endfunction

  function automatic logic [31:0] flow_table_value(int slot);
    return slot_table[slot] | (slot_log2[slot] << 8);
  endfunction

  function automatic bit word_used(int address, int slots);
    for (int slot = 0; slot < slots; slot++) begin
      if ((address - slot_start[slot] + 512) % 512 < slot_beats[slot]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void configure_lane(int lane, int offset, int shift, int slots = SLOTS);
    logic [127:0] word;
    lat_offset[lane] = offset;
    lat_shift[lane] = shift;
    queue_write(lane, LAT_OFFSET, offset);
    queue_write(lane, LAT_SHIFT, shift);
    for (int address = 0; address < 512; address++) begin
      if (patterns[lane * 512 + address][128] && (slots == SLOTS || word_used(address, slots))) begin
        word = patterns[lane * 512 + address][127:0];
        for (int part = 0; part < 4; part++) begin
          queue_write(lane, PAT_DATA0 + 16'(part), word[32*part +: 32]);
        end
        queue_write(lane, PAT_ADDR, address);
      end
    end
    // Nominal times a whole second apart per slot, so that a flow that took
    // another flow's time would read back wrong
    for (int slot = 0; slot < slots; slot++) begin
      nominal_sec[lane][slot] = tod_sec[31:0] - 32'(slot);
      nominal_ns[lane][slot] = tod_ns;
      period_of[lane][slot] = PERIOD_NS;
      queue_write(lane, flow_addr(slot, FLOW_PAT), flow_pat_value(slot));
      queue_write(lane, flow_addr(slot, FLOW_PERIOD), PERIOD_NS);
      queue_write(lane, flow_addr(slot, FLOW_NOM_SEC), nominal_sec[lane][slot]);
      queue_write(lane, flow_addr(slot, FLOW_NOM_NS), nominal_ns[lane][slot]);
      queue_write(lane, flow_addr(slot, FLOW_SEQ), slot_seq[slot] + 16'(lane));
      queue_write(lane, flow_addr(slot, FLOW_ID), flow_id_value(lane, slot));
      queue_write(lane, flow_addr(slot, FLOW_TABLE), flow_table_value(slot));
      seq_next[lane][slot] = slot_seq[slot] + 16'(lane);
    end
  endfunction

  // Every flow register reads back as written while the flows are disabled
  task automatic verify_lane(int lane, int slots = SLOTS);
    for (int slot = 0; slot < slots; slot++) begin
      records_clear();
      add_read(lane, flow_addr(slot, FLOW_CTRL), 0);
      add_read(lane, flow_addr(slot, FLOW_PAT), flow_pat_value(slot));
      add_read(lane, flow_addr(slot, FLOW_PERIOD), PERIOD_NS);
      add_read(lane, flow_addr(slot, FLOW_NOM_SEC), nominal_sec[lane][slot]);
      add_read(lane, flow_addr(slot, FLOW_NOM_NS), nominal_ns[lane][slot]);
      add_read(lane, flow_addr(slot, FLOW_SEQ), seq_next[lane][slot]);
      add_read(lane, flow_addr(slot, FLOW_ID), flow_id_value(lane, slot));
      add_read(lane, flow_addr(slot, FLOW_TABLE), flow_table_value(slot));
      exec_packet();
    end
  endtask

  // Slot 0 only, paced, with a four-entry profile. Patterns stay in the
  // macros across a reset, so they are not written again.
  function automatic void configure_paced(int lane, int offset, int shift, logic [15:0] seq_base);
    lat_offset[lane] = offset;
    lat_shift[lane] = shift;
    queue_write(lane, LAT_OFFSET, offset);
    queue_write(lane, LAT_SHIFT, shift);
    for (int entry = 0; entry < 4; entry++) begin
      queue_write(lane, 16'h0006, 32'(PROFILE[entry]) & 32'h0FFF_FFFF);
      queue_write(lane, 16'h0005, PROFILE_BASE + entry);
    end
    paced_nominal[lane] = schedule_time(tod_sec[31:0], tod_ns) + PACED_LEAD;
    paced_index[lane] = 0;
    paced_due[lane].delete();
    queue_write(lane, flow_addr(0, FLOW_PAT), flow_pat_value(0));
    queue_write(lane, flow_addr(0, FLOW_PERIOD), PACED_PERIOD);
    nominal_sec[lane][0] = 32'(paced_nominal[lane] / 1000000000);
    nominal_ns[lane][0] = 32'(paced_nominal[lane] % 1000000000);
    period_of[lane][0] = PACED_PERIOD;
    queue_write(lane, flow_addr(0, FLOW_NOM_SEC), nominal_sec[lane][0]);
    queue_write(lane, flow_addr(0, FLOW_NOM_NS), nominal_ns[lane][0]);
    queue_write(lane, flow_addr(0, FLOW_SEQ), seq_base);
    queue_write(lane, flow_addr(0, 6), PROFILE_BASE | (4 << 8));
    queue_write(lane, flow_addr(0, FLOW_ID), flow_id_value(lane, 0));
    queue_write(lane, flow_addr(0, FLOW_TABLE), flow_table_value(0));
    seq_next[lane][0] = seq_base;
  endfunction

  function automatic void clear_expectations();
    for (int lane = 0; lane < LANES; lane++) begin
      paced[lane] = 1'b0;
      paced_due[lane].delete();
      for (int bin = 0; bin < 256; bin++) begin
        hist_expected[lane][bin] = 0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        frames_expected[lane][slot] = 0;
        samples_expected[lane][slot] = 0;
        seq_synced[lane][slot] = 1'b0;
        seq_expected[lane][slot] = 0;
        loss_expected[lane][slot] = 0;
        miss_expected[lane][slot] = 0;
        frames_sent[lane][slot] = 0;
        flow_allowed[lane][slot] = 1'b0;
        seq_next[lane][slot] = 0;
        nominal_sec[lane][slot] = 0;
        nominal_ns[lane][slot] = 0;
        period_of[lane][slot] = 0;
      end
      bad_expected[lane] = 0;
      unknown_expected[lane] = 0;
      rx_frames[lane] = 0;
      tx_frames[lane] = 0;
      lat_offset[lane] = 0;
      lat_shift[lane] = 0;
      loop_queue[lane].delete();
      loop_frames[lane].delete();
      loop_ready[lane] = 0;
      rx_busy[lane] = 1'b0;
      tx_in_frame[lane] = 1'b0;
    end
    rsp_count = 0;
  endfunction

  task automatic configure_all(int base_offset, int shift_base, int slots = SLOTS);
    for (int lane = 0; lane < LANES; lane++) begin
      configure_lane(lane, base_offset + 3 * lane, (shift_base + lane) % 4, slots);
    end
    flush_writes();
    for (int lane = 0; lane < LANES; lane++) begin
      verify_lane(lane, slots);
    end
  endtask

  // Flow enables first, lane enables last
  task automatic enable_all(int slots = SLOTS);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < slots; slot++) begin
        flow_allowed[lane][slot] = 1'b1;
        loop_on[lane] = 1'b1;
        queue_write(lane, flow_addr(slot, FLOW_CTRL), flow_ctrl_value(slot));
      end
    end
    flush_writes();
    for (int lane = 0; lane < LANES; lane++) begin
      queue_write(lane, LANE_CTRL, 1);
    end
    flush_writes();
  endtask

  // Stop looping, let looped frames arrive, then disable and drain. Every
  // enabled flow must have sent frames by now.
  task automatic stop_all();
    for (int lane = 0; lane < LANES; lane++) begin
      loop_on[lane] = 1'b0;
      paced[lane] = 1'b0;
      paced_due[lane].delete();
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (flow_allowed[lane][slot] && frames_sent[lane][slot] < 3) begin
          fail($sformatf("lane %0d flow %0d sent %0d frames", lane, slot_flow[slot], frames_sent[lane][slot]));
        end
      end
    end
    steps(LOOP_DELAY + 20);
    while (loop_queue[0].size() + loop_queue[1].size() + loop_queue[2].size() + loop_queue[3].size() > 0) begin
      step();
    end
    steps(40);
    for (int lane = 0; lane < LANES; lane++) begin
      queue_write(lane, LANE_CTRL, 0);
    end
    flush_writes();
    steps(60);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        flow_allowed[lane][slot] = 1'b0;
      end
    end
  endtask

  // Every counter the looped traffic touched, in lanes and statistics
  task automatic check_counters(int slots = SLOTS);
    longint nominal;
    for (int lane = 0; lane < LANES; lane++) begin
      records_clear();
      rx_frames_expect[lane] = rx_frames[lane] + (lane == 0 ? 1 : 0);
      add_read(lane, RX_FRAMES, rx_frames_expect[lane]);
      add_read(lane, RX_BAD_FCS, bad_expected[lane]);
      add_read(lane, RX_UNKNOWN, unknown_expected[lane]);
      add_read(lane, RX_ALIGN_ERR, 0);
      add_read(lane, TX_FRAMES, tx_frames[lane]);
      add_read(lane, TX_RSP_FRAMES, lane == 0 ? rsp_count : 0);
      add_read(lane, LANE_STATUS, 32'h2);
      add_read(lane, LANE_CTRL, 0);
      exec_packet();
      rx_frames_read[lane] = rec_rdata[0];
      for (int slot = 0; slot < slots; slot++) begin
        records_clear();
        add_read(lane, flow_addr(slot, FLOW_SEQ), seq_next[lane][slot]);
        add_read(lane, flow_addr(slot, FLOW_EXP_SEQ), {15'd0, seq_synced[lane][slot], seq_expected[lane][slot]});
        add_read(lane, flow_addr(slot, FLOW_LOSS), loss_expected[lane][slot]);
        add_read(lane, flow_addr(slot, FLOW_DUP), 0);
        add_read(lane, flow_addr(slot, FLOW_REORDER), 0);
        add_read(lane, flow_addr(slot, FLOW_LAT_MISS), miss_expected[lane][slot]);
        add_read(TGT_STATS, 16'h2000 + 16'(256 * lane + 2 * slot_flow[slot]), 32'(frames_expected[lane][slot]));
        add_read(TGT_STATS, 16'h2001 + 16'(256 * lane + 2 * slot_flow[slot]), 32'(samples_expected[lane][slot]));
        exec_packet();
      end

      // Each launch advances its flow's nominal time by one period
      records_clear();
      for (int slot = 0; slot < slots; slot++) begin
        nominal = longint'(nominal_sec[lane][slot]) * 1000000000 + longint'(nominal_ns[lane][slot]) +
                  longint'(frames_sent[lane][slot]) * period_of[lane][slot];
        add_read(lane, flow_addr(slot, FLOW_NOM_SEC), 32'(nominal / 1000000000));
        add_read(lane, flow_addr(slot, FLOW_NOM_NS), 32'(nominal % 1000000000));
        if (rec_count == 8) begin
          exec_packet();
          records_clear();
        end
      end
      if (rec_count > 0) begin
        exec_packet();
      end

      // Bins around every populated one, and both ends
      records_clear();
      add_read(TGT_STATS, 16'h1000 + 16'(256 * lane), hist_expected[lane][0]);
      add_read(TGT_STATS, 16'h1000 + 16'(256 * lane + 255), hist_expected[lane][255]);
      for (int bin = 1; bin < 255; bin++) begin
        if (hist_expected[lane][bin] > 0 || hist_expected[lane][bin - 1] > 0 || hist_expected[lane][bin + 1] > 0) begin
          add_read(TGT_STATS, 16'h1000 + 16'(256 * lane + bin), hist_expected[lane][bin]);
          if (rec_count == 8) begin
            exec_packet();
            records_clear();
          end
        end
      end
      if (rec_count > 0) begin
        exec_packet();
      end
    end
  endtask

  // Every configuration bit of a lane is set and read back; FLOW_CTRL keeps
  // enable low, and the flow SEQ_ID stays at 0xFFFF
  task automatic walk_registers(int lane);
    logic [31:0] values [8];
    int          registers [8];
    registers = '{FLOW_CTRL, FLOW_PAT, FLOW_PERIOD, FLOW_NOM_SEC, FLOW_NOM_NS, FLOW_SEQ, 6, FLOW_TABLE};
    records_clear();
    add_write(lane, LAT_OFFSET, 32'hFFFF_FFFF);
    add_write(lane, LAT_SHIFT, 32'h1F);
    add_write(lane, 16'h0006, 32'h0FFF_FFFF);
    add_write(lane, PAT_DATA0 + 2, 32'hFFFF_FFFF);
    add_read(lane, LAT_OFFSET, 32'hFFFF_FFFF);
    add_read(lane, LAT_SHIFT, 32'h1F);
    add_read(lane, 16'h0006, 32'h0FFF_FFFF);
    add_read(lane, PAT_DATA0 + 2, 32'hFFFF_FFFF);
    exec_packet();
    for (int flow = 0; flow < FLOWS; flow++) begin
      values = '{32'h6, 32'hF1FF_01FF, 32'd999999999, 32'hFFFF_FFFF, 32'd999999999, 32'hFFFF,
                 (flow % 2 == 0) ? 32'h4000 : 32'h013F, 32'h08FF};
      records_clear();
      for (int index = 0; index < 8; index++) begin
        add_write(lane, 16'h0100 + 16'(16 * flow + registers[index]), values[index]);
      end
      exec_packet();
      records_clear();
      for (int index = 0; index < 8; index++) begin
        add_read(lane, 16'h0100 + 16'(16 * flow + registers[index]), values[index]);
      end
      exec_packet();
      records_clear();
      add_write(lane, 16'h0100 + 16'(16 * flow + FLOW_ID), 32'hFFFF);
      add_read(lane, 16'h0100 + 16'(16 * flow + FLOW_ID), 32'hFFFF);
      exec_packet();
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      seq_next[lane][slot] = 16'hFFFF;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // rst_n is low for exactly length cycles; returns in the first cycle with
  // rst_n high
  task automatic apply_reset(int length);
    rst_n = 1'b0;
    tx_quiet_from = cycle + RESET_DELAY + 2;
    steps(length);
    rst_n = 1'b1;
  endtask

  task automatic wait_sweep();
    steps(200);
  endtask

  task automatic start_after_reset();
    rx_enable = 1'b0;
    apply_reset(8);
    steps(RESET_DELAY + 2);
    checking = 1'b1;
    clear_expectations();
    rx_enable = 1'b1;
    wait_sweep();
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  task automatic traffic_window(int length);
    for (int lane = 0; lane < LANES; lane++) begin
      window_tx[lane] = 0;
      window_rx[lane] = 0;
    end
    window_cycles = 0;
    window_on = 1'b1;
    steps(length);
    window_on = 1'b0;
  endtask

  task automatic run_workload();
    longint tx_total;
    longint rx_total;
    longint counted;
    longint looped;

    // Flows 0..7 share one table entry and flows 8..15 another, so each frame
    // but the last of a group finds its entry overwritten by the next flow
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_table[slot] = (slot < 8) ? 0 : 128;
      slot_log2[slot] = 0;
    end
    start_after_reset();
    configure_all(0, 0);
    enable_all();

    // Writes that an enabled lane or flow must refuse
    records_clear();
    add_write(3, PAT_ADDR, 7, ST_ERROR);
    add_write(2, flow_addr(0, FLOW_PAT), 32'h0004_0000, ST_ERROR);
    add_write(1, flow_addr(7, FLOW_PERIOD), 100, ST_ERROR);
    add_read(1, flow_addr(7, FLOW_PERIOD), PERIOD_NS);
    add_read(0, LANE_STATUS, 32'h1);
    add_write(0, LANE_STATUS, 0, ST_ERROR);
    add_write(TGT_MBIST, MBIST_CTRL, 1, ST_BUSY);
    add_write(TGT_STATS, STATS_CTRL, 1, ST_BUSY);
    exec_packet();
    steps(200);
    traffic_window(3000);
    stop_all();
    check_counters();

    // Receive beats count in the share of frames that RX_FRAMES accounted for
    tx_total = 0;
    rx_total = 0;
    counted = 0;
    looped = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_total += window_tx[lane];
      rx_total += window_rx[lane];
      counted += rx_frames_read[lane];
      looped += rx_frames_expect[lane];
    end
    if (counted > looped) begin
      counted = looped;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (window_tx[lane] != window_cycles) begin
        fail($sformatf("tx%0d sent %0d beats in %0d cycles", lane, window_tx[lane], window_cycles));
      end
    end
    $display("FIGURE tx_beats_per_cycle %0.6f", real'(tx_total) / real'(LANES * window_cycles));
    $display("FIGURE rx_beats_per_cycle %0.6f",
             real'(rx_total) * real'(counted) / real'(looped) / real'(LANES * window_cycles));
  endtask

  task automatic run_tod();
    start_after_reset();
    tod_step_min = 0;
    tod_step_max = 9;
    ready_percent = 75;
    loop_drop_every[2] = 7;
    loop_bad_every[1] = 9;
    loop_corrupt_every[3] = 3;
    loop_corrupt_every[0] = 11;
    configure_all(40, 1);
    enable_all();
    steps(300);

    // A second boundary, with seconds[15:0] wrapping
    tod_sec = 48'h8001_9234_FFFF;
    tod_ns = 1000000000 - 1500;
    steps(700);

    // A jump of two seconds gives bin 255 to the frames in flight
    tod_sec += 2;
    steps(400);

    // A packet between looped frames on rx0
    records_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      add_read(lane, LANE_STATUS, 32'h1);
      add_read(lane, LANE_CTRL, 1);
    end
    exec_packet();

    // A step back gives negative latencies, which go to bin 0
    tod_ns = (tod_ns > 5000) ? tod_ns - 5000 : 0;
    steps(400);
    stop_all();
    check_counters();

    // Enabling a flow again clears its receive state
    records_clear();
    add_read(2, flow_addr(4, FLOW_LAT_MISS), miss_expected[2][4]);
    add_write(2, flow_addr(1, FLOW_CTRL), 0);
    add_write(2, flow_addr(1, FLOW_CTRL), flow_ctrl_value(1));
    add_read(2, flow_addr(1, FLOW_EXP_SEQ), 0);
    add_read(2, flow_addr(1, FLOW_LOSS), 0);
    add_write(2, flow_addr(4, FLOW_CTRL), 0);
    add_write(2, flow_addr(4, FLOW_CTRL), flow_ctrl_value(4));
    add_read(2, flow_addr(4, FLOW_LAT_MISS), 0);
    exec_packet();
  endtask

  // Minimum reset, then an access on every port in the first cycle after
  // the reset ends. In the last cycle of reset every receive port carries a
  // whole frame, which must be dropped. In the first cycle after it, rx0
  // starts the packet already in the records, lanes 1 to 3 start a
  // configuration frame, which they count as unknown, and tready toggles on
  // every transmit port.
  task automatic reset_with_access();
    beat_t header;
    ready_percent = 50;
    apply_reset(4);
    for (int lane = 0; lane < LANES; lane++) begin
      loop_on[lane] = 1'b0;
    end
    steps(RESET_DELAY);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_busy[lane] = 1'b0;
      loop_queue[lane].delete();
      loop_frames[lane].delete();
      loop_ready[lane] = 0;
      cfg_queue[lane].delete();
    end
    rsp_beats.delete();
    rsp_lengths.delete();
    clear_expectations();

    header = response_header(16'h0BAD);
    for (int lane = 0; lane < LANES; lane++) begin
      rx_tvalid[lane] = 1'b1;
      rx_tdata[lane] = header.data;
      rx_tkeep[lane] = 16'hFFFF;
      rx_tlast[lane] = 1'b1;
      rx_tuser[lane] = 1'b0;
    end
    for (int lane = 1; lane < LANES; lane++) begin
      inject_lane = lane;
      queue_packet(16'h0999, 1'b0);
      unknown_expected[lane] = 1;
    end
    inject_lane = 0;
    rx_enable = 1'b1;
    exec_packet();
    ready_percent = 100;
    if (rec_op[rec_count - 1] == OP_READ && rec_target[rec_count - 1] == TGT_DECODER &&
        rec_addr[rec_count - 1] == DEC_PACKETS && rec_rdata[rec_count - 1] > 1) begin
      fail($sformatf("DEC_PACKETS %0d after reset", rec_rdata[rec_count - 1]));
    end

    records_clear();
    add_read(0, RX_FRAMES, 2);
    add_read(0, TX_RSP_FRAMES, 1);
    for (int lane = 1; lane < LANES; lane++) begin
      add_read(lane, RX_FRAMES, 1);
      add_read(lane, RX_UNKNOWN, 1);
    end
    exec_packet();
  endtask

  // A packet of lane register writes, cut by a reset while its beats arrive
  // (stage 0), while its records execute (1) or while its response leaves
  // (2). Nothing of it may survive the reset.
  task automatic packet_reset(int stage);
    int start;
    records_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      add_write(lane, LAT_OFFSET, 32'h100 + 32'(lane));
      add_write(lane, LAT_SHIFT, 2);
    end
    packet_tag++;
    queue_packet(16'(packet_tag), 1'b0);
    start = cycle;
    case (stage)
      0: steps($urandom_range(4, 1));
      1: begin
        while (cfg_queue[0].size() > 0 || rx_busy[0]) begin
          step();
        end
        steps($urandom_range(40, 8));
      end
      default: begin
        while (rsp_first_seen < start) begin
          step();
        end
        steps($urandom_range(3, 0));
      end
    endcase

    records_clear();
    add_read(0, LAT_OFFSET, 0);
    add_read(1, LAT_SHIFT, 0);
    add_read(2, LAT_OFFSET, 0);
    add_read(3, LAT_SHIFT, 0);
    add_read(3, 16'h0006, 0);
    add_read(2, flow_addr(5, FLOW_PERIOD), 0);
    add_read(TGT_STATS, STATS_STATUS, 1);
    add_read_any(TGT_DECODER, DEC_PACKETS);
    reset_with_access();
    wait_sweep();
  endtask

  task automatic run_reset();
    start_after_reset();
    configure_all(12, 2);
    enable_all();
    steps($urandom_range(600, 150));

    // Minimum reset in mid-traffic; receive beats keep coming until the
    // lanes leave reset
    records_clear();
    add_read(0, LANE_CTRL, 0);
    add_read(1, LAT_OFFSET, 0);
    add_read(2, LANE_STATUS, 32'h6);
    add_read(TGT_STATS, STATS_STATUS, 1);
    add_read(TGT_MBIST, MBIST_STATUS, 0);
    add_read(TGT_STATS, 16'h1000 + 16'(256 * 1 + 20), 0, ST_BUSY);
    add_write(3, LANE_CTRL, 1, ST_BUSY);
    add_read_any(TGT_DECODER, DEC_PACKETS);
    reset_with_access();
    records_clear();
    add_read(3, flow_addr(1, FLOW_CTRL), 0);
    add_read(2, flow_addr(0, FLOW_EXP_SEQ), 0);
    add_read(TGT_DECODER, DEC_DROPPED, 0);
    exec_packet();
    wait_sweep();

    // Every lane register is back at its reset value
    for (int lane = 0; lane < LANES; lane++) begin
      records_clear();
      add_read(lane, LANE_CTRL, 0);
      add_read(lane, LANE_STATUS, 32'h2);
      add_read(lane, LAT_OFFSET, 0);
      add_read(lane, LAT_SHIFT, 0);
      add_read(lane, 16'h0006, 0);
      add_read(lane, PAT_DATA0, 0);
      add_read(lane, PAT_DATA0 + 1, 0);
      add_read(lane, PAT_DATA0 + 3, 0);
      exec_packet();
      for (int flow = 0; flow < FLOWS; flow++) begin
        for (int half = 0; half < 2; half++) begin
          records_clear();
          for (int register = 8 * half; register < 8 * half + 8; register++) begin
            add_read(lane, 16'h0100 + 16'(16 * flow + register), 0, register < 14 ? ST_OK : ST_ERROR);
          end
          exec_packet();
        end
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      walk_registers(lane);
    end

    // Minimum resets in the middle of a packet's beats, of its records and
    // of its response
    for (int stage = 0; stage < 3; stage++) begin
      packet_reset(stage);
    end

    // Everything counts from zero again. The patterns written before the
    // reset are still in the macros.
    for (int lane = 0; lane < LANES; lane++) begin
      configure_paced(lane, 2 * lane, 0, 16'h7FFE);
    end
    flush_writes();
    for (int lane = 0; lane < LANES; lane++) begin
      paced[lane] = 1'b1;
      flow_allowed[lane][0] = 1'b1;
      loop_on[lane] = 1'b1;
      queue_write(lane, flow_addr(0, FLOW_CTRL), 1);
    end
    flush_writes();
    for (int lane = 0; lane < LANES; lane++) begin
      queue_write(lane, LANE_CTRL, 1);
    end
    flush_writes();
    while (paced_index[0] < 8) begin
      step();
    end
    steps(300);
    stop_all();
    check_counters();
  endtask

  // Statistics clear by packet, the lane lock during its sweep, and range
  // errors of the lane registers seen through the decoder
  task automatic run_clear();
    bit populated [LANES][256];
    start_after_reset();
    configure_all(30, 3);
    enable_all();
    records_clear();
    add_write(TGT_STATS, STATS_CTRL, 1, ST_BUSY);
    add_read(TGT_STATS, STATS_STATUS, 0);
    exec_packet();
    steps(400);
    stop_all();
    check_counters();
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < 256; bin++) begin
        populated[lane][bin] = (hist_expected[lane][bin] > 0);
      end
    end

    // Lanes idle: the clear is accepted, and while it sweeps every enable,
    // memory write, BIST start and counter read is refused
    records_clear();
    add_write(TGT_STATS, STATS_CTRL, 1);
    add_read(TGT_STATS, STATS_STATUS, 1);
    add_read(0, LANE_STATUS, 32'h6);
    add_write(1, LANE_CTRL, 1, ST_BUSY);
    add_write(2, flow_addr(3, FLOW_CTRL), flow_ctrl_value(3), ST_BUSY);
    add_write(3, PAT_ADDR, 5, ST_BUSY);
    add_write(TGT_MBIST, MBIST_CTRL, 1, ST_BUSY);
    add_read(TGT_STATS, 16'h1000 + 16'(256 * 2 + 9), 0, ST_BUSY);
    exec_packet();
    wait_sweep();
    records_clear();
    add_read(TGT_STATS, STATS_STATUS, 0);
    add_read(0, LANE_STATUS, 32'h2);
    add_read(1, LANE_CTRL, 0);
    add_read(TGT_MBIST, MBIST_STATUS, 0);
    exec_packet();

    // Every bin that counted before the clear reads zero
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bin = 0; bin < 256; bin++) begin
        hist_expected[lane][bin] = 0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        frames_expected[lane][slot] = 0;
        samples_expected[lane][slot] = 0;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      records_clear();
      for (int bin = 0; bin < 256; bin++) begin
        if (populated[lane][bin]) begin
          add_read(TGT_STATS, 16'h1000 + 16'(256 * lane + bin), 0);
          if (rec_count == 8) begin
            exec_packet();
            records_clear();
          end
        end
      end
      if (rec_count > 0) begin
        exec_packet();
      end
    end

    // Counting starts again from zero
    enable_all();
    steps(400);
    stop_all();
    check_counters();

    // Out-of-range values leave a disabled flow unchanged
    records_clear();
    add_write(1, flow_addr(5, FLOW_CTRL), 0);
    add_write(1, flow_addr(5, FLOW_PAT), flow_pat_value(5) & 32'hFE00_FFFF | 32'h0003_0000, ST_ERROR);
    add_write(1, flow_addr(5, FLOW_PERIOD), 0, ST_ERROR);
    add_write(1, flow_addr(5, FLOW_PERIOD), 1000000000, ST_ERROR);
    add_write(1, flow_addr(5, FLOW_NOM_NS), 1000000000, ST_ERROR);
    add_write(1, flow_addr(5, 6), 32'h0000_053C, ST_ERROR);
    add_write(1, flow_addr(5, FLOW_TABLE), flow_table_value(5) & 32'hFFFF_F0FF | 32'h0000_0900, ST_ERROR);
    add_write(1, flow_addr(5, FLOW_EXP_SEQ), 0, ST_ERROR);
    exec_packet();
    records_clear();
    add_read(1, flow_addr(5, FLOW_CTRL), 0);
    add_read(1, flow_addr(5, FLOW_PAT), flow_pat_value(5));
    add_read(1, flow_addr(5, FLOW_PERIOD), PERIOD_NS);
    add_read(1, flow_addr(5, 6), 0);
    add_read(1, flow_addr(5, FLOW_TABLE), flow_table_value(5));
    add_write(1, flow_addr(5, 6), 32'h0000_0438);
    add_read(1, flow_addr(5, 6), 32'h0000_0438);
    exec_packet();

    // With dft_test_mode high a register file read returns the wrapper's
    // write-data register, which still holds the last zero of the sweep
    // after reset. The lanes' clock gates are open then, so the lanes are
    // left alone until the next reset.
    start_after_reset();
    dft_test_mode = 1'b1;
    steps(4);
    records_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      add_read(TGT_STATS, 16'h1000 + 16'(256 * lane + $urandom_range(255)), 0);
      add_read(TGT_STATS, 16'h2000 + 16'(256 * lane + $urandom_range(127)), 0);
    end
    exec_packet();
    dft_test_mode = 1'b0;
    apply_reset(4);
    steps(RESET_DELAY + 2);
    wait_sweep();
  endtask

  logic [151:0] requests [512];
  logic [151:0] responses [512];
  logic [127:0] masks [512];
  int           expected_position;
  int           packets_read [$];

  task automatic run_cfgpkt();
    int           position;
    int           waiting;
    int           mode;
    beat_t        beat;
    bit           answered;

    $readmemh("tests/cases/top/cfg_requests.hex", requests);
    $readmemh("tests/cases/top/cfg_responses.hex", responses);
    $readmemh("tests/cases/top/cfg_masks.hex", masks);
    start_after_reset();

    position = 0;
    expected_position = 0;
    waiting = 0;
    while (requests[position][151] !== 1'b1) begin
      mode = requests[position][151:144] & 8'h18;
      if (mode == 0) begin
        while (waiting > 0) begin
          collect_file_response();
          waiting--;
        end
        while (cfg_queue[0].size() > 0 || rx_busy[0]) begin
          step();
        end
        steps(16);
      end else if (mode == 16) begin
        rsp_first_seen = 0;
        while (rsp_first_seen == 0) begin
          step();
        end
      end

      // One packet into the injector
      answered = 1'b1;
      do begin
        beat.data = requests[position][127:0];
        beat.keep = requests[position][143:128];
        beat.last = requests[position][144];
        beat.user = requests[position][145];
        if (beat.user || mode != 0) begin
          answered = 1'b0;
        end
        cfg_queue[0].push_back(beat);
        position++;
      end while (!beat.last);
      if (answered) begin
        waiting++;
      end
    end
    while (waiting > 0) begin
      collect_file_response();
      waiting--;
    end
    steps(2000);
    if (rsp_lengths.size() != 0) begin
      fail($sformatf("%0d responses to packets that must not answer", rsp_lengths.size()));
    end

    // Configuration frames on other lanes are unknown frames, never executed
    inject_lane = 1;
    records_clear();
    add_write(1, LAT_OFFSET, 32'h77);
    queue_packet(16'h0777, 1'b0);
    inject_lane = 2;
    records_clear();
    add_write(2, LAT_SHIFT, 32'h3);
    add_write(2, LAT_SHIFT, 32'h3);
    add_write(2, LAT_SHIFT, 32'h3);
    queue_packet(16'h0778, 1'b0);
    inject_lane = 0;
    steps(2000);
    expect_value("responses to frames on rx1 and rx2", rsp_lengths.size(), 0);
    records_clear();
    add_read(1, LAT_OFFSET, 32'h1234_5678);
    add_read(1, RX_UNKNOWN, 1);
    add_read(1, RX_FRAMES, 1);
    add_read(2, LAT_SHIFT, 32'h15);
    add_read(2, RX_UNKNOWN, 1);
    add_read(0, RX_UNKNOWN, 0);
    add_read(3, RX_FRAMES, 0);
    exec_packet();

    // Twelve records beyond the eighth are dropped and counted
    records_clear();
    for (int index = 0; index < 8; index++) begin
      add_read(2, LAT_SHIFT, 32'h15);
    end
    extra_records = 12;
    exec_packet();
    extra_records = 0;
    records_clear();
    add_read(TGT_DECODER, DEC_OVERFLOW, 13);
    add_read(TGT_DECODER, DEC_DROPPED, 2);
    add_read(TGT_DECODER, DEC_BAD_FCS, 1);
    exec_packet();

    // DEC_PACKETS counts the same packets whether or not it includes its own
    if (packets_read.size() != 2) begin
      fail("DEC_PACKETS reads missing");
    end else begin
      if (packets_read[0] != 4 && packets_read[0] != 5) begin
        fail($sformatf("DEC_PACKETS %0d after four executed packets", packets_read[0]));
      end
      expect_value("DEC_PACKETS advance over four packets", packets_read[1] - packets_read[0], 4);
    end
  endtask

  task automatic collect_file_response();
    bit    got;
    int    length;
    beat_t beat;
    logic [127:0] mask;
    wait_response(got);
    if (!got) begin
      return;
    end
    length = rsp_lengths.pop_front();
    for (int index = 0; index < length; index++) begin
      beat = rsp_beats.pop_front();
      mask = masks[expected_position];
      if (responses[expected_position][151] === 1'b1) begin
        fail("response beyond the expected ones");
        return;
      end
      if ((beat.data & mask) != (responses[expected_position][127:0] & mask) ||
          beat.keep != responses[expected_position][143:128] ||
          beat.last != responses[expected_position][144]) begin
        fail($sformatf("response beat %0d: %h/%h/%b, expected %h/%h/%b", index, beat.data, beat.keep,
                       beat.last, responses[expected_position][127:0],
                       responses[expected_position][143:128], responses[expected_position][144]));
      end
      if (index > 0 && byte_of(beat.data, 1) == TGT_DECODER && byte_of(beat.data, 3) == 0 &&
          byte_of(beat.data, 0) == OP_READ) begin
        packets_read.push_back({byte_of(beat.data, 4), byte_of(beat.data, 5), byte_of(beat.data, 6),
                                byte_of(beat.data, 7)});
      end
      expected_position++;
    end
    if (responses[expected_position - 1][144] !== 1'b1) begin
      fail("response shorter than expected");
      while (responses[expected_position][144] !== 1'b1) begin
        expected_position++;
      end
      expected_position++;
    end
  endtask

  task automatic run_mbist();
    int          fault_bit;
    bit          faulty;
    logic [31:0] fail_expected;
    int          start_sent;
    int          start_answered;
    int          poll_sent;
    int          poll_answered;
    int          last_running_sent;
    int          done_answered;
    logic [31:0] status;
    logic [31:0] cycles;
    bit          done;

    faulty = $value$plusargs("fault_bit=%d", fault_bit);
    fail_expected = faulty ? 32'(1) << fault_bit : 32'd0;
    if ($value$plusargs("fault_mask=%h", fail_expected)) begin
      faulty = 1'b1;
    end

    // A start during the sweep after reset is refused
    rx_enable = 1'b0;
    apply_reset(8);
    steps(RESET_DELAY + 2);
    checking = 1'b1;
    clear_expectations();
    rx_enable = 1'b1;
    records_clear();
    add_write(TGT_MBIST, MBIST_CTRL, 1, ST_BUSY);
    add_read(TGT_MBIST, MBIST_STATUS, 0);
    exec_packet();
    wait_sweep();

    // Refused while a lane is enabled, and while it drains
    configure_lane(1, 0, 0);
    flush_writes();
    flow_allowed[1][0] = 1'b1;
    flow_allowed[1][1] = 1'b1;
    loop_on[1] = 1'b1;
    queue_write(1, flow_addr(0, FLOW_CTRL), flow_ctrl_value(0));
    queue_write(1, flow_addr(1, FLOW_CTRL), flow_ctrl_value(1));
    queue_write(1, LANE_CTRL, 1);
    flush_writes();
    steps(100);
    records_clear();
    add_write(TGT_MBIST, MBIST_CTRL, 1, ST_BUSY);
    add_write(1, LANE_CTRL, 0);
    add_write(TGT_MBIST, MBIST_CTRL, 1, ST_BUSY);
    add_read(TGT_MBIST, MBIST_STATUS, 0);
    exec_packet();
    loop_on[1] = 1'b0;
    steps(200);
    flow_allowed[1][0] = 1'b0;
    flow_allowed[1][1] = 1'b0;

    // Start, then requests that BIST must refuse while it runs
    records_clear();
    add_read(1, LANE_STATUS, 32'h2);
    add_write(TGT_MBIST, MBIST_CTRL, 1);
    start_sent = cycle;
    exec_packet();
    start_answered = cycle - 12;
    records_clear();
    add_read(TGT_MBIST, MBIST_STATUS, 1);
    add_write(TGT_MBIST, MBIST_CTRL, 1, ST_BUSY);
    add_write(0, LANE_CTRL, 1, ST_BUSY);
    add_write(2, PAT_ADDR, 5, ST_BUSY);
    add_read(3, LANE_STATUS, 32'h6);
    add_write(3, LANE_CTRL, 0);
    add_read(TGT_STATS, 16'h1000, 0, ST_BUSY);
    add_read(0, LANE_CTRL, 0);
    exec_packet();

    // Poll until done; MBIST_CYCLES must fall between the bench's bounds
    done = 1'b0;
    last_running_sent = start_sent;
    done_answered = 0;
    while (!done && cycle - start_sent < 40000) begin
      records_clear();
      add_read_any(TGT_MBIST, MBIST_STATUS);
      poll_sent = cycle;
      exec_packet();
      status = rec_rdata[0];
      if (status[0]) begin
        last_running_sent = poll_sent;
      end else begin
        done = 1'b1;
        done_answered = cycle - 12;
      end
    end
    expect_value("MBIST_STATUS after the run", status, faulty ? 32'h6 : 32'h2);
    records_clear();
    add_read_any(TGT_MBIST, MBIST_CYCLES);
    add_read(TGT_MBIST, MBIST_FAIL, fail_expected);
    add_read(TGT_MBIST, MBIST_STATUS, faulty ? 32'h6 : 32'h2);
    add_read(0, LANE_STATUS, 32'h2);
    if (!faulty) begin
      add_read(TGT_STATS, 16'h1000 + 16'(256 * 2 + 9), 0);
      add_read(TGT_STATS, 16'h2000 + 16'(256 * 3 + 1), 0);
    end
    exec_packet();
    cycles = rec_rdata[0];

    // One line per macro from MBIST_FAIL
    for (int macro = 0; macro < 32; macro++) begin
      string unit;
      case (macro < 24 ? macro % 6 : 6 + (macro - 24) / 4)
        0, 1:    unit = $sformatf("u_lane%0d.u_txbank%0d", macro / 6, macro % 6);
        2, 3:    unit = $sformatf("u_lane%0d.u_rxcopy%0d", macro / 6, macro % 6 - 2);
        4:       unit = $sformatf("u_lane%0d.u_table", macro / 6);
        5:       unit = $sformatf("u_lane%0d.u_profile", macro / 6);
        6:       unit = $sformatf("u_stats.u_hist%0d", macro - 24);
        default: unit = $sformatf("u_stats.u_flowcnt%0d", macro - 28);
      endcase
      $display("MBIST macro %0d %s %s", macro, unit, rec_rdata[1][macro] ? "fail" : "pass");
    end

    if (!faulty) begin
      $display("FIGURE mbist_cycles %0d", cycles);
    end
    if (cycles < 10 * 256 + 20) begin
      fail($sformatf("MBIST_CYCLES %0d is shorter than March C- on 256 addresses", cycles));
    end
    if (cycles < last_running_sent - start_answered || cycles > done_answered - start_sent) begin
      fail($sformatf("MBIST_CYCLES %0d outside the bench's bounds %0d..%0d", cycles,
                     last_running_sent - start_answered, done_answered - start_sent));
    end

    // Lanes accept enables again after the run
    records_clear();
    add_write(2, LANE_CTRL, 1);
    add_read(2, LANE_CTRL, 1);
    add_write(2, LANE_CTRL, 0);
    exec_packet();
  endtask

  // --------------------------------------------------------------------------
  // BIST against reset and the statistics pipeline
  // --------------------------------------------------------------------------

  // The controller accepts a start this many cycles after the last beat of
  // a one-record start packet is presented on rx0.
  localparam int PACKET_TO_START = 5;

  // Cycles from the accepted start to the reset reaching the collars, one
  // aim for each phase of a run: guard, the six March C- elements, the cycle
  // after the last operation and the drain. The collars see the select rise
  // 6 cycles after the start and operation k at 8 + k. In an element the aim
  // falls among addresses 0 to 63, which every macro has, so that every
  // collar has CE high when the reset arrives.
  localparam int BIST_AIMS [9] = '{7, 40, 330, 840, 1740, 2250, 2340, 2568, 2576};

  // Pin to collar: fht_reset, the boundary stage and the partition's own
  // reset register
  localparam int COLLAR_RESET_DELAY = RESET_DELAY + 1;

  // Lane status reads ahead of the start records in bistidle
  localparam int BISTIDLE_PAD = 1;

  // Returns in the cycle after the last beat of the packet
  task automatic send_start(output int accepted);
    while (cfg_queue[0].size() > 0 || rx_busy[0]) begin
      step();
    end
    packet_tag++;
    records_clear();
    add_write(TGT_MBIST, MBIST_CTRL, 1);
    queue_packet(16'(packet_tag), 1'b0);
    while (cfg_queue[0].size() > 0 || rx_busy[0]) begin
      step();
    end
    accepted = cycle + PACKET_TO_START;
  endtask

  task automatic start_bist();
    records_clear();
    add_write(TGT_MBIST, MBIST_CTRL, 1);
    exec_packet();
  endtask

  // Poll until the run ends; a clean run takes exactly 2,580 cycles
  task automatic finish_bist(logic [31:0] fail_expected);
    int          start;
    logic [31:0] status;
    start = cycle;
    status = 32'h1;
    while (status[0] && cycle - start < 6000) begin
      records_clear();
      add_read_any(TGT_MBIST, MBIST_STATUS);
      exec_packet();
      status = rec_rdata[0];
    end
    records_clear();
    add_read(TGT_MBIST, MBIST_STATUS, fail_expected != 0 ? 32'h6 : 32'h2);
    add_read(TGT_MBIST, MBIST_FAIL, fail_expected);
    add_read(TGT_MBIST, MBIST_CYCLES, 2580);
    exec_packet();
  endtask

  task automatic run_bistreset();
    int accepted;
    start_after_reset();

    // One minimum reset in each phase of a run. The reset may cut the
    // response to the start.
    foreach (BIST_AIMS[index]) begin
      send_start(accepted);
      while (cycle < accepted + BIST_AIMS[index] - COLLAR_RESET_DELAY) begin
        step();
      end
      records_clear();
      add_read(TGT_MBIST, MBIST_STATUS, 0);
      add_read(TGT_MBIST, MBIST_FAIL, 0);
      add_read(TGT_MBIST, MBIST_CYCLES, 0);
      add_write(TGT_MBIST, MBIST_CTRL, 1, ST_BUSY);
      reset_with_access();
      wait_sweep();
    end

    // Traffic through every lane memory, then a full run on all 32 macros
    configure_all(6, 1, 4);
    enable_all(4);
    steps(400);
    stop_all();
    check_counters(4);
    finish_after_start();
  endtask

  // A full run, after which every memory takes writes again
  task automatic finish_after_start();
    start_bist();
    finish_bist(0);
    records_clear();
    add_write(1, PAT_DATA0, 32'h1234_5678);
    add_write(1, PAT_ADDR, 300);
    add_read(TGT_STATS, 16'h1000 + 16'(256 * 3 + 7), 0);
    add_read(TGT_STATS, 16'h2000 + 16'(256 * 2 + 2 * slot_flow[1]), 0);
    exec_packet();
  endtask

  // Lane 3 is disabled last, in a packet that then asks for BIST until a
  // start is accepted. A start is accepted only once every lane has been
  // idle for 8 cycles in a row, so a lane status read first lets part of
  // that time pass, and at least the first start record must still be
  // refused. A trial with n no-operation records
  // in between samples n cycles later, so three trials take their starts in
  // three consecutive cycles, and one of them in the first cycle in which a
  // start is accepted. Its last statistics writes then come as close to the
  // select change as operation allows.
  task automatic run_bistidle();
    int accepted_record;
    int offsets [3];
    int first_start;
    for (int trial = 0; trial < 3; trial++) begin
      start_after_reset();
      configure_all(9, 2, 4);
      enable_all(4);
      steps(300);
      records_clear();
      for (int lane = 0; lane < LANES - 1; lane++) begin
        add_write(lane, LANE_CTRL, 0);
      end
      exec_packet();

      records_clear();
      add_write(3, LANE_CTRL, 0);
      for (int index = 0; index < BISTIDLE_PAD; index++) begin
        add_read_any(0, LANE_STATUS);
      end
      for (int index = 0; index < trial; index++) begin
        add_record(OP_NOP, TGT_DECODER, 0, 0, ST_OK, 1'b0, 0);
      end
      first_start = rec_count;
      while (rec_count < 8) begin
        add_record(OP_WRITE, TGT_MBIST, MBIST_CTRL, 1, ANY, 1'b0, 0);
      end
      exec_packet();
      accepted_record = -1;
      for (int index = first_start; index < 8; index++) begin
        if (rec_status[index] == ST_OK && accepted_record < 0) begin
          accepted_record = index;
        end else if (rec_status[index] != ST_BUSY) begin
          fail($sformatf("trial %0d start record %0d status %0d", trial, index, rec_status[index]));
        end
      end
      if (accepted_record < 0) begin
        fail($sformatf("trial %0d: no start accepted", trial));
      end
      if (accepted_record == first_start) begin
        fail($sformatf("trial %0d: the first start record was accepted, so the test does not reach the first cycle that takes a start", trial));
      end
      $display("bistidle trial %0d: start record %0d of %0d..7 accepted", trial, accepted_record, first_start);
      offsets[trial] = trial + 3 * (accepted_record - first_start);
      for (int lane = 0; lane < LANES; lane++) begin
        loop_on[lane] = 1'b0;
      end
      finish_bist(0);

      // BIST leaves every word at zero, so no event write lands after it
      records_clear();
      for (int slot = 0; slot < 4; slot++) begin
        add_read(TGT_STATS, 16'h2000 + 16'(256 * 3 + 2 * slot_flow[slot]), 0);
      end
      for (int bin = 0; bin < 256 && rec_count < 8; bin++) begin
        if (hist_expected[3][bin] > 0) begin
          add_read(TGT_STATS, 16'h1000 + 16'(256 * 3 + bin), 0);
        end
      end
      exec_packet();
    end

    // The three accepted starts fall in three consecutive cycles
    offsets.sort();
    if (offsets[1] != offsets[0] + 1 || offsets[2] != offsets[0] + 2) begin
      fail($sformatf("start cycles %0d %0d %0d are not consecutive", offsets[0], offsets[1], offsets[2]));
    end
  endtask

  // A statistics clear taken in the first cycles with every lane idle meets
  // lane 3's last events still inside the statistics pipeline. The sweep
  // owns the register files' write port, so every bin and counter must read
  // zero afterwards.
  task automatic run_clearidle();
    int accepted_record;
    int offsets [3];
    int first_clear;
    for (int trial = 0; trial < 3; trial++) begin
      start_after_reset();
      configure_all(9, 2, 4);
      enable_all(4);
      steps(300);
      records_clear();
      for (int lane = 0; lane < LANES - 1; lane++) begin
        add_write(lane, LANE_CTRL, 0);
      end
      exec_packet();

      records_clear();
      add_write(3, LANE_CTRL, 0);
      for (int index = 0; index < trial; index++) begin
        add_record(OP_NOP, TGT_DECODER, 0, 0, ST_OK, 1'b0, 0);
      end
      first_clear = rec_count;
      while (rec_count < 8) begin
        add_record(OP_WRITE, TGT_STATS, STATS_CTRL, 1, ANY, 1'b0, 0);
      end
      exec_packet();
      accepted_record = -1;
      for (int index = first_clear; index < 8; index++) begin
        if (rec_status[index] == ST_OK && accepted_record < 0) begin
          accepted_record = index;
        end else if (rec_status[index] != ST_BUSY) begin
          fail($sformatf("trial %0d clear record %0d status %0d", trial, index, rec_status[index]));
        end
      end
      if (accepted_record < 0) begin
        fail($sformatf("trial %0d: no clear accepted", trial));
      end
      if (accepted_record == first_clear) begin
        fail($sformatf("trial %0d: the first clear record was accepted, so the test does not reach the first cycle that takes a clear", trial));
      end
      $display("clearidle trial %0d: clear record %0d of %0d..7 accepted", trial, accepted_record, first_clear);
      offsets[trial] = trial + 3 * (accepted_record - first_clear);
      for (int lane = 0; lane < LANES; lane++) begin
        loop_on[lane] = 1'b0;
      end
      wait_sweep();

      // Every bin and flow counter of lane 3
      records_clear();
      for (int bin = 0; bin < 256; bin++) begin
        add_read(TGT_STATS, 16'h1000 + 16'(256 * 3 + bin), 0);
        if (rec_count == 8) begin
          exec_packet();
          records_clear();
        end
      end
      for (int slot = 0; slot < 4; slot++) begin
        for (int half = 0; half < 2; half++) begin
          add_read(TGT_STATS, 16'h2000 + 16'(256 * 3 + 2 * slot_flow[slot] + half), 0);
        end
      end
      exec_packet();
    end

    // The three accepted clears fall in three consecutive cycles
    offsets.sort();
    if (offsets[1] != offsets[0] + 1 || offsets[2] != offsets[0] + 2) begin
      fail($sformatf("clear cycles %0d %0d %0d are not consecutive", offsets[0], offsets[1], offsets[2]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    cycle = 0;
    errors = 0;
    checking = 1'b0;
    rst_n = 1'b0;
    tod_sec = 48'hA5C3_8000_5A00;
    tod_ns = 32'd1000;
    tod_step_min = 1;
    tod_step_max = 1;
    tod_time = {tod_sec, tod_ns};
    ready_percent = 100;
    rx_enable = 1'b0;
    window_on = 1'b0;
    tx_quiet_from = -1;
    packet_tag = 16'h0200;
    extra_records = 0;
    inject_lane = 0;
    rsp_first_seen = 0;
    rsp_count = 0;
    dft_scan_en = 1'b0;
    dft_test_mode = 1'b0;
    dft_scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      tx_tready[lane] = 1'b1;
      rx_tvalid[lane] = 1'b0;
      rx_tdata[lane] = '0;
      rx_tkeep[lane] = '0;
      rx_tlast[lane] = 1'b0;
      rx_tuser[lane] = 1'b0;
      loop_on[lane] = 1'b0;
      loop_drop_every[lane] = 0;
      loop_corrupt_every[lane] = 0;
      loop_bad_every[lane] = 0;
      tx_hold[lane] = 1'b0;
      rx_from_cfg[lane] = 1'b0;
    end
    clear_expectations();
    $readmemh("tests/cases/top/patterns.hex", patterns);
    $readmemh("tests/cases/top/flows.hex", flow_lines);
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_flow[slot] = flow_lines[slot][7:0];
      slot_format[slot] = flow_lines[slot][15:8];
      slot_tagged[slot] = flow_lines[slot][23:16];
      slot_start[slot] = flow_lines[slot][39:24];
      slot_beats[slot] = flow_lines[slot][55:40];
      slot_lastb[slot] = flow_lines[slot][63:56];
      slot_table[slot] = flow_lines[slot][71:64];
      slot_log2[slot] = flow_lines[slot][79:72];
      slot_seq[slot] = flow_lines[slot][95:80];
      slot_id[slot] = flow_lines[slot][111:96];
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 256; entry++) begin
        table_model[lane][entry] = '0;
      end
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    case (test_name)
      "workload":  run_workload();
      "cfgpkt":    run_cfgpkt();
      "mbist":     run_mbist();
      "tod":       run_tod();
      "reset":     run_reset();
      "clear":     run_clear();
      "bistreset": run_bistreset();
      "bistidle":  run_bistidle();
      "clearidle": run_clearidle();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    steps(20);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  end

endmodule
