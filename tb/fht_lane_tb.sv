// ============================================================================
// fht_lane_tb.sv
// Self-checking testbench of the fht_lane partition
// ============================================================================

module fht_lane_tb;

  import fht_pkg::*;

  // ==========================================================================
  // Sizes, files and register map
  // ==========================================================================

  localparam int      PATTERN_FLOWS = 48;
  localparam int      MAXB          = 1024;
  localparam int      RX_MAXB       = 8704;
  localparam int      RXN           = 512;
  localparam int      CAPN          = 512;
  localparam int      CAPK          = 128;
  localparam int      EVN           = 64;
  localparam longint  NS            = 64'd1_000_000_000;
  localparam string   CASES         = "tests/cases/lane/";

  localparam logic [15:0] A_LANE_CTRL   = 16'h0000;
  localparam logic [15:0] A_LANE_STATUS = 16'h0001;
  localparam logic [15:0] A_LAT_OFFSET  = 16'h0002;
  localparam logic [15:0] A_LAT_SHIFT   = 16'h0003;
  localparam logic [15:0] A_PAT_ADDR    = 16'h0004;
  localparam logic [15:0] A_PROF_ADDR   = 16'h0005;
  localparam logic [15:0] A_PROF_DATA   = 16'h0006;
  localparam logic [15:0] A_PAT_DATA0   = 16'h0008;
  localparam logic [15:0] A_RX_FRAMES   = 16'h0010;
  localparam logic [15:0] A_RX_BAD_FCS  = 16'h0011;
  localparam logic [15:0] A_RX_UNKNOWN  = 16'h0012;
  localparam logic [15:0] A_RX_ALIGN    = 16'h0013;
  localparam logic [15:0] A_TX_FRAMES   = 16'h0014;
  localparam logic [15:0] A_TX_RSP      = 16'h0015;

  localparam int R_CTRL     = 0;
  localparam int R_PAT      = 1;
  localparam int R_PERIOD   = 2;
  localparam int R_NOM_SEC  = 3;
  localparam int R_NOM_NS   = 4;
  localparam int R_SEQ      = 5;
  localparam int R_PROFILE  = 6;
  localparam int R_ID       = 7;
  localparam int R_TABLE    = 8;
  localparam int R_EXP_SEQ  = 9;
  localparam int R_LOSS     = 10;
  localparam int R_DUP      = 11;
  localparam int R_REORDER  = 12;
  localparam int R_LAT_MISS = 13;

  localparam int K_ANALYZED = 0;
  localparam int K_UNKNOWN  = 1;
  localparam int K_ALIGN    = 2;
  localparam int K_CONFIG   = 3;

  function automatic logic [15:0] flow_addr(int flow, int index);
    return 16'(16'h0100 + 16 * flow + index);
  endfunction

  // ==========================================================================
  // Clock, reset and run control
  // ==========================================================================

  real         period_ns;
  logic        clk;
  logic        rst_n;
  string       test_name;
  int          seed;
  longint      cycle;
  int          errors;
  longint      watchdog_limit;
  event        tick;
  int unsigned rng;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic [DATA_W-1:0]      tx_tdata;
  logic [KEEP_W-1:0]      tx_tkeep;
  logic                   tx_tlast;
  logic                   tx_tvalid;
  logic                   tx_tready;
  logic [DATA_W-1:0]      rx_tdata;
  logic [KEEP_W-1:0]      rx_tkeep;
  logic                   rx_tlast;
  logic                   rx_tvalid;
  logic                   rx_tuser;
  logic [TOD_W-1:0]       tod_time;
  logic                   divert_en;
  logic                   cfg_req;
  logic                   cfg_write;
  logic [15:0]            cfg_addr;
  logic [31:0]            cfg_wdata;
  logic                   cfg_ack;
  logic [1:0]             cfg_status;
  logic [31:0]            cfg_rdata;
  logic                   cfgrx_valid;
  logic [DATA_W-1:0]      cfgrx_data;
  logic [KEEP_W-1:0]      cfgrx_keep;
  logic                   cfgrx_last;
  logic                   cfgrx_user;
  logic                   rsp_pending;
  logic [3:0]             rsp_beats;
  logic                   rsp_req;
  logic [3:0]             rsp_index;
  logic                   rsp_done;
  logic [DATA_W-1:0]      rsp_data;
  logic [KEEP_W-1:0]      rsp_keep;
  logic                   rsp_last;
  logic                   lat_valid;
  logic [7:0]             lat_bin;
  logic                   err_valid;
  logic [5:0]             err_flow;
  logic [15:0]            err_count;
  logic                   lane_lock;
  logic                   lane_idle;
  logic                   bist_sel;
  logic                   bist_ce;
  logic                   bist_we;
  logic                   bist_bg;
  logic                   bist_cmp;
  logic                   bist_clr;
  logic [7:0]             bist_addr;
  logic [5:0]             bist_fail;
  logic                   dft_scan_en;
  logic                   dft_test_mode;
  logic [LANE_CHAINS-1:0] dft_scan_in;
  logic [LANE_CHAINS-1:0] dft_scan_out;

  fht_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tx_tdata      (tx_tdata),
    .tx_tkeep      (tx_tkeep),
    .tx_tlast      (tx_tlast),
    .tx_tvalid     (tx_tvalid),
    .tx_tready     (tx_tready),
    .rx_tdata      (rx_tdata),
    .rx_tkeep      (rx_tkeep),
    .rx_tlast      (rx_tlast),
    .rx_tvalid     (rx_tvalid),
    .rx_tuser      (rx_tuser),
    .tod_time      (tod_time),
    .divert_en     (divert_en),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_status    (cfg_status),
    .cfg_rdata     (cfg_rdata),
    .cfgrx_valid   (cfgrx_valid),
    .cfgrx_data    (cfgrx_data),
    .cfgrx_keep    (cfgrx_keep),
    .cfgrx_last    (cfgrx_last),
    .cfgrx_user    (cfgrx_user),
    .rsp_pending   (rsp_pending),
    .rsp_beats     (rsp_beats),
    .rsp_req       (rsp_req),
    .rsp_index     (rsp_index),
    .rsp_done      (rsp_done),
    .rsp_data      (rsp_data),
    .rsp_keep      (rsp_keep),
    .rsp_last      (rsp_last),
    .lat_valid     (lat_valid),
    .lat_bin       (lat_bin),
    .err_valid     (err_valid),
    .err_flow      (err_flow),
    .err_count     (err_count),
    .lane_lock     (lane_lock),
    .lane_idle     (lane_idle),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_bg       (bist_bg),
    .bist_cmp      (bist_cmp),
    .bist_clr      (bist_clr),
    .bist_addr     (bist_addr),
    .bist_fail     (bist_fail),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .dft_scan_in   (dft_scan_in),
    .dft_scan_out  (dft_scan_out)
  );

  // ==========================================================================
  // Reporting
  // ==========================================================================

  task automatic finish_run();
    $display("%s: %0d cycles, %0d frames received, %0d sent, %0d error and %0d latency events", test_name,
             cycle, rx_frames_m, tx_frames_m, events_err, events_lat);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, message);
    if (errors >= 12) finish_run();
  endtask

  function automatic int unsigned next_random();
    rng = rng * 32'd1664525 + 32'd1013904223;
    return rng;
  endfunction

  function automatic int random_below(int limit);
    return int'((next_random() >> 8) % limit);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [127:0] pattern_image [512];
  logic [27:0]  profile_image [64];
  int           fl_start      [PATTERN_FLOWS];
  int           fl_beats      [PATTERN_FLOWS];
  int           fl_lastb      [PATTERN_FLOWS];
  int           fl_format     [PATTERN_FLOWS];
  int           fl_tagged     [PATTERN_FLOWS];
  int           fl_regid      [PATTERN_FLOWS];

  function automatic int open_case(string name);
    int    fd;
    string line;
    fd = $fopen({CASES, name}, "r");
    if (fd == 0) begin
      $display("BENCH FAIL cannot open %s%s", CASES, name);
      $finish;
    end
    void'($fgets(line, fd));
    return fd;
  endfunction

  task automatic read_static_cases();
    int    fd;
    int    count;
    int    number;
    int    start;
    int    beats;
    int    lastb;
    int    format;
    int    tag_bit;
    int    regid;
    int    wireid;
    string line;
    $readmemh({CASES, "patterns.hex"}, pattern_image);
    $readmemh({CASES, "profile.hex"}, profile_image);
    fd = open_case("flows.txt");
    while ($fgets(line, fd) > 0) begin
      count = $sscanf(line, "%h %h %h %h %h %h %h %h", number, start, beats, lastb,
                      format, tag_bit, regid, wireid);
      if (count == 8 && number < PATTERN_FLOWS) begin
        fl_start[number]  = start;
        fl_beats[number]  = beats;
        fl_lastb[number]  = lastb;
        fl_format[number] = format;
        fl_tagged[number] = tag_bit;
        fl_regid[number]  = regid;
      end
    end
    $fclose(fd);
  endtask

  // ==========================================================================
  // Mirror of the lane's state
  // ==========================================================================

  // Time of day, one ns a cycle unless a test sets it
  longint       tod_now;
  longint       tod_ring      [256];

  function automatic longint tod_at(longint at);
    return tod_ring[at[7:0]];
  endfunction

  // Memories as the lane holds them
  logic [127:0] pattern_mirror [512];
  logic [27:0]  profile_mirror [64];
  bit           table_valid    [256];
  logic [63:0]  table_word     [256];

  function automatic logic [7:0] stored_byte(int flow, int offset);
    logic [127:0] word;
    word = pattern_mirror[(fl_start[flow] + offset / 16) % 512];
    return word[8 * (offset % 16) +: 8];
  endfunction

  // Pattern slot of each flow; the stored frames carry the slot number
  int           flow_slot      [FLOWS];
  int           slot_flow      [PATTERN_FLOWS];

  // Configuration
  bit           lane_en_m;
  longint       lane_off_cycle;
  logic [31:0]  lat_offset_m;
  logic [4:0]   lat_shift_m;
  logic [31:0]  pat_data_m     [4];
  logic [27:0]  prof_data_m;
  bit           flow_en_m      [FLOWS];
  longint       flow_off_cycle [FLOWS];
  int           flow_format_m  [FLOWS];
  int           flow_tagged_m  [FLOWS];
  int           flow_pat_m     [FLOWS];
  int           flow_period_m  [FLOWS];
  longint       flow_nominal_m [FLOWS];
  int           flow_seq_m     [FLOWS];
  int           flow_pbase_m   [FLOWS];
  int           flow_plen_m    [FLOWS];
  int           flow_id_m      [FLOWS];
  int           flow_tbase_m   [FLOWS];
  int           flow_tlog2_m   [FLOWS];

  // Schedule tracking
  longint       sched_e        [FLOWS];
  longint       sched_c0       [FLOWS];
  int           sched_k        [FLOWS];
  int           launches       [FLOWS];
  bit           exact_launch;
  longint       profile_e      [FLOWS][64];
  bit           profile_check;

  // Receive state
  int           seq_exp_m      [FLOWS];
  bit           seq_synced_m   [FLOWS];
  logic [15:0]  seq_window_m   [FLOWS];
  int           seq_loss_m     [FLOWS];
  int           seq_dup_m      [FLOWS];
  int           seq_reorder_m  [FLOWS];
  int           lat_miss_m     [FLOWS];

  // Counters
  longint       rx_frames_m;
  longint       rx_badfcs_m;
  longint       rx_unknown_m;
  longint       rx_align_m;
  longint       tx_frames_m;
  longint       tx_rsp_m;

  function automatic int signed28(logic [27:0] value);
    return int'({{4{value[27]}}, value});
  endfunction

  function automatic longint effective_time(int flow);
    int offset;
    offset = 0;
    if (flow_plen_m[flow] != 0)
      offset = signed28(profile_mirror[(flow_pbase_m[flow] + sched_k[flow] % flow_plen_m[flow]) % 64]);
    return flow_nominal_m[flow] + longint'(offset);
  endfunction

  // First cycle, of the last 256, that the time of day reached a value
  function automatic longint first_cycle_at(longint when);
    longint at;
    at = cycle;
    if (tod_at(at) < when) return -1;
    for (int back = 1; back < 255; back++) begin
      if (cycle - back < 0 || tod_at(cycle - back) < when) return at;
      at = cycle - back;
    end
    return at;
  endfunction

  function automatic void clear_receive_state(int flow);
    seq_exp_m[flow]     = 0;
    seq_synced_m[flow]  = 1'b0;
    seq_window_m[flow]  = 16'h0;
    seq_loss_m[flow]    = 0;
    seq_dup_m[flow]     = 0;
    seq_reorder_m[flow] = 0;
    lat_miss_m[flow]    = 0;
  endfunction

  function automatic void reset_mirror();
    lane_en_m    = 1'b0;
    lat_offset_m = '0;
    lat_shift_m  = '0;
    prof_data_m  = '0;
    for (int i = 0; i < 4; i++) pat_data_m[i] = '0;
    for (int f = 0; f < FLOWS; f++) begin
      flow_en_m[f]      = 1'b0;
      flow_off_cycle[f] = -1000;
      flow_format_m[f]  = 0;
      flow_tagged_m[f]  = 0;
      flow_pat_m[f]     = 0;
      flow_period_m[f]  = 0;
      flow_nominal_m[f] = 0;
      flow_seq_m[f]     = 0;
      flow_pbase_m[f]   = 0;
      flow_plen_m[f]    = 0;
      flow_id_m[f]      = 0;
      flow_tbase_m[f]   = 0;
      flow_tlog2_m[f]   = 0;
      sched_c0[f]       = -1;
      sched_k[f]        = 0;
      launches[f]       = 0;
      clear_receive_state(f);
    end
    lane_off_cycle = -1000;
    rx_frames_m    = 0;
    rx_badfcs_m    = 0;
    rx_unknown_m   = 0;
    rx_align_m     = 0;
    tx_frames_m    = 0;
    tx_rsp_m       = 0;
  endfunction

  function automatic void seq_receive(int flow, int seq_id);
    int diff;
    int age;
    if (!seq_synced_m[flow]) begin
      seq_exp_m[flow]    = (seq_id + 1) & 16'hFFFF;
      seq_window_m[flow] = 16'h1;
      seq_synced_m[flow] = 1'b1;
      return;
    end
    diff = (seq_id - seq_exp_m[flow]) & 16'hFFFF;
    if (diff >= 16'h8000) diff = diff - 32'h10000;
    if (diff == 0) begin
      seq_exp_m[flow]    = (seq_id + 1) & 16'hFFFF;
      seq_window_m[flow] = (seq_window_m[flow] << 1) | 16'h1;
    end else if (diff > 0) begin
      seq_loss_m[flow]   = (seq_loss_m[flow] + diff > 16'hFFFF) ? 16'hFFFF : seq_loss_m[flow] + diff;
      seq_exp_m[flow]    = (seq_id + 1) & 16'hFFFF;
      seq_window_m[flow] = (diff >= 16) ? 16'h1 : 16'((seq_window_m[flow] << (diff + 1)) | 16'h1);
    end else begin
      age = -diff - 1;
      if (age >= 16) begin
        if (seq_reorder_m[flow] < 16'hFFFF) seq_reorder_m[flow]++;
      end else if (seq_window_m[flow][age]) begin
        if (seq_dup_m[flow] < 16'hFFFF) seq_dup_m[flow]++;
      end else begin
        if (seq_reorder_m[flow] < 16'hFFFF) seq_reorder_m[flow]++;
        if (seq_loss_m[flow] > 0) seq_loss_m[flow]--;
        seq_window_m[flow][age] = 1'b1;
      end
    end
  endfunction

  function automatic int table_address(int flow, int seq_id);
    int mask;
    mask = (1 << flow_tlog2_m[flow]) - 1;
    return (flow_tbase_m[flow] + (seq_id & mask)) & 255;
  endfunction

  function automatic int latency_bin(longint rx_tod, logic [63:0] entry);
    longint       latency;
    longint       value;
    int           delta;
    longint       rx_sec;
    longint       rx_ns;
    rx_sec = rx_tod / NS;
    rx_ns  = rx_tod % NS;
    delta  = int'((rx_sec - longint'(entry[47:32])) & 64'hFFFF);
    if (delta >= 2) return 255;
    latency = longint'(delta) * NS + rx_ns - longint'(entry[31:0]);
    value   = latency - longint'(lat_offset_m);
    if (value < 0) return 0;
    value = value >>> lat_shift_m;
    return (value > 255) ? 255 : int'(value);
  endfunction

  // ==========================================================================
  // Idle-value and output checks
  // ==========================================================================

  bit     checks_on;
  longint quiet_from;
  bit     pattern_on_port;

  task automatic check_idle_values();
    if (!tx_tvalid && (tx_tdata != '0 || tx_tkeep != '0 || tx_tlast))
      fail("tx_tdata/tkeep/tlast not zero while tx_tvalid is low");
    if (!lat_valid && lat_bin != '0)
      fail($sformatf("lat_bin %0d while lat_valid is low", lat_bin));
    if (!err_valid && (err_flow != '0 || err_count != '0))
      fail("err_flow/err_count not zero while err_valid is low");
    if (!cfgrx_valid && (cfgrx_data != '0 || cfgrx_keep != '0 || cfgrx_last || cfgrx_user))
      fail("cfgrx outputs not zero while cfgrx_valid is low");
    if (!cfg_ack && (cfg_status != '0 || cfg_rdata != '0))
      fail("cfg_status/cfg_rdata not zero while cfg_ack is low");
    if (!rsp_req && rsp_index != '0)
      fail("rsp_index not zero while rsp_req is low");
    if (bist_fail != '0)
      fail($sformatf("bist_fail %b without a BIST run", bist_fail));
  endtask

  // Mid-traffic reset window
  longint reset_start;
  bit     reset_window;

  task automatic check_reset_outputs();
    if (tx_tvalid || cfg_ack || lat_valid || err_valid || cfgrx_valid || rsp_req || rsp_done)
      fail("an output valid is high while the lane is in reset");
  endtask

  // ==========================================================================
  // Configuration bus monitor
  // ==========================================================================

  bit          req_open;
  longint      req_cycle;
  longint      last_ack_cycle;
  bit          ack_seen;
  logic [1:0]  ack_status;
  logic [31:0] ack_rdata;
  int          ack_delay_max;

  task automatic monitor_cfg();
    if (cfg_ack) begin
      if (!req_open) fail("cfg_ack without an open request");
      else begin
        if (cycle - req_cycle > ack_delay_max) ack_delay_max = int'(cycle - req_cycle);
        req_open   = 1'b0;
        last_ack_cycle = cycle;
        ack_seen   = 1'b1;
        ack_status = cfg_status;
        ack_rdata  = cfg_rdata;
      end
    end else if (req_open && cycle > req_cycle + 4) begin
      fail($sformatf("no cfg_ack within 4 cycles of the request to %04h", cfg_addr));
      req_open = 1'b0;
      ack_seen = 1'b1;
      ack_status = 2'b11;
      ack_rdata = '0;
    end
  endtask

  // ==========================================================================
  // Response source
  // ==========================================================================

  int           rsp_state;
  int           rsp_total;
  int           rsp_next;
  longint       rsp_release;
  logic [127:0] rsp_image_data [16];
  logic [15:0]  rsp_image_keep [16];
  bit           rsp_image_last [16];
  bit           rsp_ret_valid  [4];
  int           rsp_ret_index  [4];
  longint       rsp_done_cycle;
  int           rsp_frames_after_rise;

  task automatic start_response(int beats);
    for (int i = 0; i < beats; i++) begin
      for (int w = 0; w < 4; w++) rsp_image_data[i][32 * w +: 32] = next_random();
      if (i == 0) begin
        rsp_image_data[i][8 * 12 +: 8] = 8'h88;
        rsp_image_data[i][8 * 13 +: 8] = 8'hB5;
      end
      rsp_image_keep[i] = 16'hFFFF;
      rsp_image_last[i] = (i == beats - 1);
    end
    rsp_total = beats;
    rsp_next  = 0;
    rsp_state = 1;
    rsp_frames_after_rise = 0;
  endtask

  task automatic drive_response();
    int slot;
    slot = int'(cycle % 4);
    if (rsp_req) begin
      if (rsp_state != 1) fail("rsp_req with no response pending");
      else if (rsp_index != 4'(rsp_next) || rsp_next >= rsp_total)
        fail($sformatf("rsp_index %0d, expected %0d of %0d", rsp_index, rsp_next, rsp_total));
      else begin
        rsp_ret_valid[(slot + 2) % 4] = 1'b1;
        rsp_ret_index[(slot + 2) % 4] = rsp_next;
        rsp_next++;
      end
    end
    if (rsp_done != (cycle == rsp_done_cycle))
      fail($sformatf("rsp_done %0d, expected %0d", rsp_done, cycle == rsp_done_cycle));
    if (rsp_done && rsp_state == 1) begin
      rsp_state   = 2;
      rsp_release = cycle + 3;
    end
    if (rsp_state == 2 && cycle >= rsp_release) begin
      rsp_state   = 3;
      rsp_release = cycle + 4;
    end
    if (rsp_state == 3 && cycle >= rsp_release) rsp_state = 0;

    rsp_pending <= (rsp_state == 1 || rsp_state == 2);
    rsp_beats   <= (rsp_state == 1 || rsp_state == 2) ? 4'(rsp_total) : 4'(next_random());
    if (rsp_ret_valid[slot]) begin
      rsp_data <= rsp_image_data[rsp_ret_index[slot]];
      rsp_keep <= rsp_image_keep[rsp_ret_index[slot]];
      rsp_last <= rsp_image_last[rsp_ret_index[slot]];
      rsp_ret_valid[slot] = 1'b0;
    end else begin
      rsp_data <= '0;
      rsp_keep <= '0;
      rsp_last <= 1'b0;
    end
  endtask

  // ==========================================================================
  // Receive queue and driver
  // ==========================================================================

  logic [7:0] rq_bytes   [RXN][RX_MAXB];
  int         rq_len     [RXN];
  bit         rq_tuser   [RXN];
  bit         rq_tumid   [RXN];
  bit         rq_loop    [RXN];
  longint     rq_a0      [RXN];
  longint     rq_alast   [RXN];
  int         rq_gap     [RXN];
  int         rq_kind    [RXN];
  int         rq_err     [RXN];
  int         rq_head;
  int         rq_tail;
  int         rq_count;

  bit         rx_active;
  int         rx_slot;
  int         rx_beat;
  longint     rx_start_cycle;
  longint     rx_prev_last;
  bit         rx_lane_en_at0;
  int         loop_delay;
  int         max_loop_delay;
  int         min_loop_delay;
  longint     rx_beats_window;

  // Expected event ring, by cycle
  bit         ev_err_v   [EVN];
  int         ev_err_f   [EVN];
  int         ev_err_c   [EVN];
  bit         ev_lat_v   [EVN];
  int         ev_lat_b   [EVN];
  longint     events_err;
  longint     events_lat;
  int         lat_last_delay;
  longint     ev_last_beat [$];
  int         cross_second;

  // Diverted beats
  logic [127:0] dv_data  [64];
  logic [15:0]  dv_keep  [64];
  bit           dv_last  [64];
  bit           dv_user  [64];
  longint       dv_cycle [64];
  int           dv_head;
  int           dv_count;
  int           divert_delay;

  function automatic bit in_reset();
    return reset_window && cycle >= reset_start && cycle < reset_start + 4;
  endfunction

  function automatic int ethertype_of(int slot);
    if (rq_len[slot] < 14) return 0;
    return {rq_bytes[slot][12], rq_bytes[slot][13]};
  endfunction

  function automatic int rq_push();
    int slot;
    slot       = rq_tail;
    rq_tail    = (rq_tail + 1) % RXN;
    rq_count++;
    rq_tuser[slot] = 1'b0;
    rq_tumid[slot] = 1'b0;
    rq_loop[slot]  = 1'b0;
    rq_a0[slot]    = 0;
    rq_alast[slot] = 0;
    rq_gap[slot]   = 0;
    rq_kind[slot]  = -1;
    rq_err[slot]   = -1;
    return slot;
  endfunction

  function automatic bit rx_can_start();
    int     slot;
    longint release_at;
    if (rq_count == 0) return 1'b0;
    slot = rq_head;
    if (rq_loop[slot]) begin
      release_at = rq_a0[slot] + loop_delay;
      if (release_at < rq_alast[slot] + 1) release_at = rq_alast[slot] + 1;
      return cycle >= release_at;
    end
    return cycle > rx_prev_last + rq_gap[slot];
  endfunction

  // The result is worked out at the last beat from the frame's bytes, with
  // the lane enable of its beat 0.
  task automatic rx_frame_result(int slot);
    int         kind;
    int         flow;
    int         ethertype;
    int         header;
    int         ident;
    int         beats;
    int         errors_seen;
    int         shift;
    int         stored_len;
    int         seq_id;
    int         address;
    int         ev;
    int         stored_header;
    logic [7:0] got0;
    logic [7:0] got1;

    beats = (rq_len[slot] + 15) / 16;
    flow  = -1;
    kind  = K_UNKNOWN;
    ethertype = ethertype_of(slot);
    header = 22;
    if (ethertype == ETH_CONFIG) begin
      kind = divert_en ? K_CONFIG : K_UNKNOWN;
    end else begin
      if (ethertype == ETH_VLAN) begin
        ethertype = {rq_bytes[slot][16], rq_bytes[slot][17]};
        header = 26;
      end
      if (beats >= 4 && rx_lane_en_at0 && (ethertype == ETH_ECPRI || ethertype == ETH_ROE)) begin
        if (ethertype == ETH_ECPRI) ident = {rq_bytes[slot][header - 4], rq_bytes[slot][header - 3]};
        else ident = rq_bytes[slot][header - 7];
        for (int f = FLOWS - 1; f >= 0; f--) begin
          if (flow_en_m[f] && flow_format_m[f] == (ethertype == ETH_ROE ? 1 : 0) &&
              ((ethertype == ETH_ECPRI) ? (flow_id_m[f] & 16'hFFFF) : (flow_id_m[f] & 8'hFF)) == ident)
            flow = f;
        end
        if (flow >= 0) begin
          stored_header = flow_tagged_m[flow] ? 26 : 22;
          kind = (header < stored_header) ? K_ALIGN : K_ANALYZED;
        end
      end
    end

    if (rq_kind[slot] >= 0 && rq_kind[slot] != kind)
      fail($sformatf("bench model gives kind %0d, case file %0d", kind, rq_kind[slot]));

    rx_frames_m++;
    if (rq_tuser[slot]) rx_badfcs_m++;
    if (kind == K_UNKNOWN) rx_unknown_m++;
    if (kind == K_ALIGN) rx_align_m++;
    if (kind != K_ANALYZED || rq_tuser[slot]) return;

    // Masked sample compare
    stored_header = flow_tagged_m[flow] ? 26 : 22;
    shift = header - stored_header;
    stored_len = 16 * (((flow_pat_m[flow] >> 16) & 9'h1FF) - 1) + ((flow_pat_m[flow] >> 28) & 4'hF) + 1;
    errors_seen = 0;
    for (int o = stored_header + 6; o + 1 < stored_len; o += 2) begin
      if (o + 1 + shift < rq_len[slot]) begin
        got0 = rq_bytes[slot][o + shift];
        got1 = rq_bytes[slot][o + 1 + shift];
        if (got0 != pattern_mirror[((flow_pat_m[flow] & 9'h1FF) + o / 16) % 512][8 * (o % 16) +: 8] ||
            got1 != pattern_mirror[((flow_pat_m[flow] & 9'h1FF) + (o + 1) / 16) % 512][8 * ((o + 1) % 16) +: 8])
          errors_seen++;
      end
    end
    if (rq_err[slot] >= 0 && rq_err[slot] != errors_seen)
      fail($sformatf("bench model gives %0d mismatches, case file %0d", errors_seen, rq_err[slot]));

    seq_id = {rq_bytes[slot][header - 2], rq_bytes[slot][header - 1]};
    seq_receive(flow, seq_id);

    ev = int'((cycle + 9) % EVN);
    ev_last_beat.push_back(cycle);
    ev_err_v[ev] = 1'b1;
    ev_err_f[ev] = flow;
    ev_err_c[ev] = errors_seen > 16'hFFFF ? 16'hFFFF : errors_seen;
    address = table_address(flow, seq_id);
    if (table_valid[address] && table_word[address][63:48] == 16'(seq_id)) begin
      ev_lat_v[ev] = 1'b1;
      ev_lat_b[ev] = latency_bin(tod_at(rx_start_cycle), table_word[address]);
      if (tready_mode_run && rq_loop[slot] && rx_start_cycle - rq_a0[slot] <= 255 &&
          ev_lat_b[ev] != rx_start_cycle - rq_a0[slot])
        fail($sformatf("bench latency %0d differs from the loop delay %0d", ev_lat_b[ev], rx_start_cycle - rq_a0[slot]));
      if (16'(tod_at(rx_start_cycle) / NS) != table_word[address][47:32]) cross_second++;
    end else if (lat_miss_m[flow] < 16'hFFFF) begin
      lat_miss_m[flow]++;
    end
  endtask

  task automatic drive_rx();
    int          base;
    int          beats;
    logic [15:0] keep;
    if (!rx_active && rx_can_start()) begin
      rx_active      = 1'b1;
      rx_slot        = rq_head;
      rx_beat        = 0;
      rx_start_cycle = cycle;
      rx_lane_en_at0 = lane_en_m;
      if (rq_loop[rx_slot]) begin
        if (cycle - rq_a0[rx_slot] > max_loop_delay) max_loop_delay = int'(cycle - rq_a0[rx_slot]);
        if (cycle - rq_a0[rx_slot] < min_loop_delay) min_loop_delay = int'(cycle - rq_a0[rx_slot]);
      end
    end
    if (rx_active) begin
      base  = 16 * rx_beat;
      beats = (rq_len[rx_slot] + 15) / 16;
      // Bytes past tkeep carry noise, except in configuration frames, whose
      // beats are forwarded and compared whole.
      for (int b = 0; b < 16; b++) begin
        keep[b] = (base + b < rq_len[rx_slot]);
        if (keep[b]) rx_tdata[8 * b +: 8] <= rq_bytes[rx_slot][base + b];
        else rx_tdata[8 * b +: 8] <= (ethertype_of(rx_slot) == ETH_CONFIG) ? 8'h00 : 8'(next_random());
      end
      rx_tkeep  <= keep;
      rx_tvalid <= 1'b1;
      rx_tlast  <= (rx_beat == beats - 1);
      rx_tuser  <= (rx_beat == beats - 1) ? rq_tuser[rx_slot] : (rx_beat == 1 && rq_tumid[rx_slot]);
      rx_beats_window++;
      if (ethertype_of(rx_slot) == ETH_CONFIG && divert_en && !in_reset()) begin
        dv_data[(dv_head + dv_count) % 64]  = '0;
        for (int b = 0; b < 16; b++)
          dv_data[(dv_head + dv_count) % 64][8 * b +: 8] = (base + b < rq_len[rx_slot]) ? rq_bytes[rx_slot][base + b] : 8'h00;
        dv_keep[(dv_head + dv_count) % 64]  = keep;
        dv_last[(dv_head + dv_count) % 64]  = (rx_beat == beats - 1);
        dv_user[(dv_head + dv_count) % 64]  = (rx_beat == beats - 1) ? rq_tuser[rx_slot] : 1'b0;
        dv_cycle[(dv_head + dv_count) % 64] = cycle;
        dv_count++;
      end
      if (rx_beat == beats - 1) begin
        if (!in_reset()) rx_frame_result(rx_slot);
        rx_active    = 1'b0;
        rx_prev_last = cycle;
        rq_head      = (rq_head + 1) % RXN;
        rq_count--;
      end else begin
        rx_beat++;
      end
    end else begin
      rx_tvalid <= 1'b0;
      rx_tdata  <= {next_random(), next_random(), next_random(), next_random()};
      rx_tkeep  <= 16'(next_random());
      rx_tlast  <= next_random() & 1;
      rx_tuser  <= next_random() & 1;
    end
  endtask

  // Events in exactly the cycle the frame result gives
  task automatic check_events();
    int ev;
    ev = int'(cycle % EVN);
    if (err_valid != ev_err_v[ev])
      fail($sformatf("err_valid %0d, expected %0d", err_valid, ev_err_v[ev]));
    else if (err_valid && (err_flow != 6'(ev_err_f[ev]) || err_count != 16'(ev_err_c[ev])))
      fail($sformatf("error event flow %0d count %0d, expected flow %0d count %0d",
                     err_flow, err_count, ev_err_f[ev], ev_err_c[ev]));
    if (lat_valid != ev_lat_v[ev])
      fail($sformatf("lat_valid %0d, expected %0d", lat_valid, ev_lat_v[ev]));
    else if (lat_valid && lat_bin != 8'(ev_lat_b[ev]))
      fail($sformatf("lat_bin %0d, expected %0d", lat_bin, ev_lat_b[ev]));
    if (err_valid && ev_last_beat.size() > 0) lat_last_delay = int'(cycle - ev_last_beat.pop_front());
    if (err_valid) events_err++;
    if (lat_valid) events_lat++;
    ev_err_v[ev] = 1'b0;
    ev_err_f[ev] = 0;
    ev_err_c[ev] = 0;
    ev_lat_v[ev] = 1'b0;
    ev_lat_b[ev] = 0;
  endtask

  task automatic check_divert();
    if (cfgrx_valid) begin
      if (dv_count == 0) fail("cfgrx_valid with no configuration beat received");
      else begin
        if (divert_delay < 0) begin
          divert_delay = int'(cycle - dv_cycle[dv_head]);
          if (divert_delay < 1 || divert_delay > 5)
            fail($sformatf("diverted beat after %0d cycles", divert_delay));
        end
        if (cycle - dv_cycle[dv_head] != divert_delay)
          fail($sformatf("diverted beat after %0d cycles, earlier %0d", cycle - dv_cycle[dv_head], divert_delay));
        if (cfgrx_data != dv_data[dv_head] || cfgrx_keep != dv_keep[dv_head] ||
            cfgrx_last != dv_last[dv_head] || cfgrx_user != dv_user[dv_head])
          fail($sformatf("diverted beat %h/%h/%0d/%0d, expected %h/%h/%0d/%0d", cfgrx_data, cfgrx_keep,
                         cfgrx_last, cfgrx_user, dv_data[dv_head], dv_keep[dv_head], dv_last[dv_head],
                         dv_user[dv_head]));
        dv_head = (dv_head + 1) % 64;
        dv_count--;
      end
    end else if (dv_count > 0 && cycle - dv_cycle[dv_head] > (divert_delay < 0 ? 5 : divert_delay)) begin
      fail("configuration beat not diverted");
      dv_head = (dv_head + 1) % 64;
      dv_count--;
    end
  endtask

  // ==========================================================================
  // Transmit checker, loop and capture
  // ==========================================================================

  bit           tx_in_frame;
  bit           tx_is_rsp;
  int           tx_flow;
  int           tx_beat;
  int           tx_seq;
  longint       tx_stamp;
  bit           prev_valid;
  bit           prev_ready;
  logic [127:0] prev_data;
  logic [15:0]  prev_keep;
  bit           prev_last;
  bit           loop_on;
  bit           capture_on;
  int           loop_slot;
  longint       tx_beats_window;
  longint       tready_window;
  bit           window_on;
  int           tx_latency_seen;
  int           tx_latency_max;
  int           tx_latency_bad;
  int           tready_mode;
  bit           tready_mode_run;

  logic [7:0]   cap_bytes [CAPN][MAXB];
  int           cap_len   [CAPN];
  int           cap_slot  [FLOWS][CAPK];
  int           cap_count [FLOWS];
  int           cap_used;
  int           cap_write;

  function automatic logic [7:0] expected_tx_byte(int flow, int offset);
    int header;
    header = flow_tagged_m[flow] ? 26 : 22;
    if (offset == header - 2) return 8'(tx_seq >> 8);
    if (offset == header - 1) return 8'(tx_seq);
    if (offset == header)     return 8'((tx_stamp / NS) >> 8);
    if (offset == header + 1) return 8'(tx_stamp / NS);
    if (offset >= header + 2 && offset < header + 6)
      return 8'((tx_stamp % NS) >> (8 * (header + 5 - offset)));
    return pattern_mirror[((flow_pat_m[flow] & 9'h1FF) + offset / 16) % 512][8 * (offset % 16) +: 8];
  endfunction

  task automatic launch_check(int flow);
    longint due;
    if (!flow_en_m[flow] && cycle > flow_off_cycle[flow] + 24)
      fail($sformatf("frame of disabled flow %0d", flow));
    if (!lane_en_m && cycle > lane_off_cycle + 24)
      fail($sformatf("frame of flow %0d while the lane is disabled", flow));
    if (sched_c0[flow] < 0) begin
      fail($sformatf("flow %0d launched before its time %0d", flow, sched_e[flow]));
    end else begin
      due = sched_c0[flow] + 8;
      if (cycle < due)
        fail($sformatf("flow %0d launched %0d cycles early", flow, due - cycle));
      if (exact_launch) begin
        if (cycle != due) begin
          fail($sformatf("flow %0d beat 0 in cycle %0d, expected %0d (c0 %0d)", flow, cycle, due, sched_c0[flow]));
          tx_latency_bad++;
        end
        tx_latency_seen = int'(cycle - (sched_c0[flow] + 2));
        if (tx_latency_seen > tx_latency_max) tx_latency_max = tx_latency_seen;
      end
    end
    if (profile_check && sched_k[flow] < 64 && profile_e[flow][sched_k[flow]] != 0 &&
        profile_e[flow][sched_k[flow]] != sched_e[flow])
      fail($sformatf("bench launch time %0d differs from the case file %0d", sched_e[flow],
                     profile_e[flow][sched_k[flow]]));
    launches[flow]++;
    sched_k[flow]++;
    flow_nominal_m[flow] += flow_period_m[flow];
    sched_e[flow]  = effective_time(flow);
    sched_c0[flow] = first_cycle_at(sched_e[flow]);
  endtask

  task automatic check_tx();
    logic [7:0]  want;
    logic [15:0] keep_want;
    bit          last_want;
    int          length;
    int          flow;
    bit          accepted;

    if (prev_valid && !prev_ready &&
        (!tx_tvalid || tx_tdata != prev_data || tx_tkeep != prev_keep || tx_tlast != prev_last))
      fail("tx port changed while tvalid was high and tready low");

    accepted = tx_tvalid && tx_tready;
    if (window_on && tx_tready) tready_window++;
    if (window_on && accepted) tx_beats_window++;

    if (tx_tvalid) begin
      if (!tx_in_frame) begin
        tx_in_frame = 1'b1;
        tx_beat     = 0;
        if (tx_tdata[8 * 12 +: 8] == 8'h88 && tx_tdata[8 * 13 +: 8] == 8'hB5) begin
          tx_is_rsp = 1'b1;
          if (rsp_state != 1) fail("response frame with no response pending");
        end else begin
          tx_is_rsp = 1'b0;
          flow = tx_tdata[8 * 11 +: 8];
          if (flow >= PATTERN_FLOWS || tx_tdata[8 * 5 +: 8] != 8'(flow) || slot_flow[flow] < 0) begin
            fail($sformatf("tx frame of no known flow (byte 11 = %0d)", flow));
            flow = 0;
          end else begin
            flow = slot_flow[flow];
          end
          tx_flow = flow;
          tx_seq  = flow_seq_m[flow];
          if (rsp_state == 1) rsp_frames_after_rise++;
          if (rsp_state == 1 && rsp_frames_after_rise > 3)
            fail($sformatf("response waited behind %0d pattern frames", rsp_frames_after_rise));
          launch_check(flow);
        end
      end

      if (tx_is_rsp) begin
        if (tx_beat >= rsp_next) fail($sformatf("response beat %0d sent before it was requested", tx_beat));
        else if (tx_tdata != rsp_image_data[tx_beat] || tx_tkeep != rsp_image_keep[tx_beat] ||
                 tx_tlast != rsp_image_last[tx_beat])
          fail($sformatf("response beat %0d differs", tx_beat));
      end else begin
        length    = 16 * (((flow_pat_m[tx_flow] >> 16) & 9'h1FF) - 1) + ((flow_pat_m[tx_flow] >> 28) & 4'hF) + 1;
        last_want = (tx_beat == ((flow_pat_m[tx_flow] >> 16) & 9'h1FF) - 1);
        for (int b = 0; b < 16; b++) keep_want[b] = (16 * tx_beat + b < length);
        if (tx_tkeep != keep_want || tx_tlast != last_want)
          fail($sformatf("flow %0d beat %0d tkeep %h tlast %0d, expected %h %0d", tx_flow, tx_beat,
                         tx_tkeep, tx_tlast, keep_want, last_want));
        for (int b = 0; b < 16; b++) begin
          want = expected_tx_byte(tx_flow, 16 * tx_beat + b);
          if (keep_want[b] && tx_tdata[8 * b +: 8] != want) begin
            fail($sformatf("flow %0d beat %0d byte %0d is %h, expected %h (SEQ_ID %04h, stamp ToD %0d)",
                           tx_flow, tx_beat, b, tx_tdata[8 * b +: 8], want, tx_seq, tx_stamp));
            break;
          end
        end
      end

      if (accepted) begin
        if (!tx_is_rsp && tx_beat == 0) begin
          tx_stamp = tod_at(cycle - 1);
          begin
            int address;
            address = table_address(tx_flow, tx_seq);
            table_valid[address] = 1'b1;
            table_word[address]  = {16'(tx_seq), 16'(tx_stamp / NS), 32'(tx_stamp % NS)};
          end
          flow_seq_m[tx_flow] = (flow_seq_m[tx_flow] + 1) & 16'hFFFF;
        end
        if (!tx_is_rsp) loop_capture();
        if (tx_tlast) begin
          tx_in_frame = 1'b0;
          if (tx_is_rsp) begin
            tx_rsp_m++;
            rsp_done_cycle = cycle + 1;
          end else begin
            tx_frames_m++;
          end
        end else begin
          tx_beat++;
        end
      end
    end

    prev_valid = tx_tvalid;
    prev_ready = tx_tready;
    prev_data  = tx_tdata;
    prev_keep  = tx_tkeep;
    prev_last  = tx_tlast;
  endtask

  // Loop faults: a frame is dropped, sent twice, sent again after later
  // frames, or held back behind up to 24 later frames. Every flow loses its
  // fourth frame, and its other first frames pass untouched so that the loss
  // stays counted.
  bit           loop_impair;
  int           impair_seen [FLOWS];
  int           history     [8];
  int           history_len;
  logic [7:0]   held_bytes [MAXB];
  int           held_len;
  longint       held_a0;
  longint       held_alast;
  int           held_wait;
  int           impaired;

  function automatic int copy_to_queue(int src);
    int slot;
    slot = rq_push();
    for (int i = 0; i < rq_len[src]; i++) rq_bytes[slot][i] = rq_bytes[src][i];
    rq_len[slot]   = rq_len[src];
    rq_loop[slot]  = 1'b1;
    rq_a0[slot]    = rq_a0[src];
    rq_alast[slot] = rq_alast[src];
    return slot;
  endfunction

  task automatic impair_loop(int slot);
    int pick;
    int copy;
    pick = random_below(100);
    impair_seen[tx_flow]++;
    if (impair_seen[tx_flow] < 6) pick = (impair_seen[tx_flow] == 4) ? 0 : 99;
    if (pick < 12) impaired++;
    if (pick < 3) begin
      rq_tail = (rq_tail + RXN - 1) % RXN;
      rq_count--;
    end else if (pick < 6) begin
      copy = copy_to_queue(slot);
    end else if (pick < 9 && history_len > 0) begin
      copy = copy_to_queue(history[random_below(history_len)]);
    end else if (pick < 12 && held_wait == 0) begin
      for (int i = 0; i < rq_len[slot]; i++) held_bytes[i] = rq_bytes[slot][i];
      held_len   = rq_len[slot];
      held_a0    = rq_a0[slot];
      held_alast = rq_alast[slot];
      held_wait  = 1 + random_below(24);
      rq_tail = (rq_tail + RXN - 1) % RXN;
      rq_count--;
    end else if (held_wait > 0) begin
      held_wait--;
      if (held_wait == 0) begin
        copy = rq_push();
        for (int i = 0; i < held_len; i++) rq_bytes[copy][i] = held_bytes[i];
        rq_len[copy]   = held_len;
        rq_loop[copy]  = 1'b1;
        rq_a0[copy]    = held_a0;
        rq_alast[copy] = held_alast;
      end
    end
    if (pick >= 3 && !(pick >= 9 && pick < 12)) begin
      for (int i = 7; i > 0; i--) history[i] = history[i - 1];
      history[0] = slot;
      if (history_len < 8) history_len++;
    end
  endtask

  task automatic loop_capture();
    int base;
    if (tx_beat == 0) begin
      if (loop_on) begin
        if (rq_count >= RXN - 1) begin
          fail("receive queue overflow");
          loop_slot = -1;
        end else begin
          loop_slot = rq_push();
          rq_loop[loop_slot] = 1'b1;
          rq_a0[loop_slot]   = cycle;
          rq_alast[loop_slot] = 64'd1 << 40;
          rq_len[loop_slot]  = 0;
        end
      end else begin
        loop_slot = -1;
      end
      if (capture_on && cap_count[tx_flow] < CAPK && cap_used < CAPN) begin
        cap_write = cap_used;
        cap_used++;
        cap_slot[tx_flow][cap_count[tx_flow]] = cap_write;
        cap_len[cap_write] = 0;
      end else begin
        cap_write = -1;
      end
    end
    base = 16 * tx_beat;
    for (int b = 0; b < 16; b++) begin
      if (tx_tkeep[b]) begin
        if (loop_slot >= 0) rq_bytes[loop_slot][base + b] = tx_tdata[8 * b +: 8];
        if (cap_write >= 0) cap_bytes[cap_write][base + b] = tx_tdata[8 * b +: 8];
      end
    end
    if (tx_tlast) begin
      if (loop_slot >= 0) begin
        rq_len[loop_slot]   = base + $countones(tx_tkeep);
        rq_alast[loop_slot] = cycle;
        if (loop_impair) impair_loop(loop_slot);
      end
      if (cap_write >= 0) begin
        cap_len[cap_write] = base + $countones(tx_tkeep);
        cap_count[tx_flow]++;
      end
    end
  endtask

  // ==========================================================================
  // Per-cycle process
  // ==========================================================================

  longint enable_cycle;

  task automatic drive_tready();
    bit ready;
    case (tready_mode)
      0: ready = 1'b1;
      1: ready = (random_below(4) != 0);
      2: ready = (cycle % 3 == 0);
      3: ready = 1'b0;
      default: ready = (random_below(8) < 5);
    endcase
    tx_tready = ready;
  endtask

  task automatic track_schedule();
    for (int f = 0; f < FLOWS; f++)
      if (flow_en_m[f] && sched_c0[f] < 0 && tod_now >= sched_e[f]) sched_c0[f] = cycle;
  endtask

  always @(negedge clk) begin
    cycle++;
    if (cycle > watchdog_limit) begin
      fail("watchdog");
      finish_run();
    end

    // Time of day for this cycle
    tod_now = tod_now + 1;
    tod_ring[cycle[7:0]] = tod_now;
    tod_time <= {48'(tod_now / NS), 32'(tod_now % NS)};
    track_schedule();

    if (checks_on && reset_window) begin
      if (cycle >= reset_start + 2 && cycle < reset_start + 6) check_reset_outputs();
      if (cycle >= reset_start + 2) check_idle_values();
    end else if (checks_on) begin
      check_idle_values();
    end

    drive_tready();
    if (checks_on && !(reset_window && cycle < reset_start + 2)) begin
      monitor_cfg();
      check_tx();
      check_events();
      check_divert();
      drive_response();
      if (!lane_en_m && cycle > quiet_from + 24 && !lane_idle)
        fail("lane_idle low in a disabled and drained lane");
      // A write takes effect between its request and its acknowledge, and the
      // mirror follows a cycle after the acknowledge.
      if (lane_en_m && !req_open && cycle > last_ack_cycle + 2 && cycle > enable_cycle + 2 && lane_idle)
        fail("lane_idle high while the lane is enabled");
      if (pattern_on_port && lane_idle)
        fail("lane_idle high while a pattern frame is on the port");
      pattern_on_port = tx_tvalid && !tx_is_rsp;
      if (tx_tvalid || rx_active || rq_count != 0 || lane_en_m || req_open) quiet_from = cycle;
    end else begin
      rsp_pending <= 1'b0;
      rsp_data    <= '0;
      rsp_keep    <= '0;
      rsp_last    <= 1'b0;
      prev_valid  = 1'b0;
      pattern_on_port = 1'b0;
    end
    drive_rx();
    -> tick;
  end

  // ==========================================================================
  // Sequencer helpers
  // ==========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // One request: strobe for one cycle, hold the shared bus until the ack,
  // then let it wander as another target's traffic would.
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [1:0] status, output logic [31:0] rdata);
    cfg_req   <= 1'b1;
    cfg_write <= write;
    cfg_addr  <= address;
    cfg_wdata <= data;
    ack_seen  = 1'b0;
    @(tick);
    req_open  = 1'b1;
    req_cycle = cycle - 1;
    cfg_req   <= 1'b0;
    while (!ack_seen) @(tick);
    status = ack_status;
    rdata  = ack_rdata;
    if (write && status != 2'b11 && rdata != '0) fail($sformatf("write to %04h returned data %h", address, rdata));
    cfg_write <= next_random() & 1;
    cfg_addr  <= 16'(next_random());
    cfg_wdata <= next_random();
  endtask

  task automatic mirror_write(logic [15:0] address, logic [31:0] data);
    int flow;
    int index;
    if (address == A_LANE_CTRL) begin
      if (lane_en_m && !data[0]) lane_off_cycle = cycle;
      if (!lane_en_m && data[0]) enable_cycle = cycle;
      lane_en_m = data[0];
    end else if (address == A_LAT_OFFSET) lat_offset_m = data;
    else if (address == A_LAT_SHIFT) lat_shift_m = data[4:0];
    else if (address == A_PROF_DATA) prof_data_m = data[27:0];
    else if (address >= A_PAT_DATA0 && address < A_PAT_DATA0 + 4) pat_data_m[address - A_PAT_DATA0] = data;
    else if (address == A_PAT_ADDR)
      pattern_mirror[data[8:0]] = {pat_data_m[3], pat_data_m[2], pat_data_m[1], pat_data_m[0]};
    else if (address == A_PROF_ADDR) profile_mirror[data[5:0]] = prof_data_m;
    else if (address >= 16'h0100 && address < 16'h0100 + 16 * FLOWS) begin
      flow  = (address - 16'h0100) / 16;
      index = (address - 16'h0100) % 16;
      case (index)
        R_CTRL: begin
          if (data[0] && !flow_en_m[flow]) begin
            clear_receive_state(flow);
            sched_k[flow]  = 0;
            sched_e[flow]  = effective_time(flow);
            sched_c0[flow] = first_cycle_at(sched_e[flow]);
          end
          if (!data[0] && flow_en_m[flow]) flow_off_cycle[flow] = cycle;
          flow_en_m[flow]     = data[0];
          flow_format_m[flow] = data[1];
          flow_tagged_m[flow] = data[2];
        end
        R_PAT:     flow_pat_m[flow] = data & 32'hF1FF01FF;
        R_PERIOD:  flow_period_m[flow] = data[29:0];
        R_NOM_SEC: flow_nominal_m[flow] = (((tod_now / NS) & ~64'hFFFF_FFFF) | longint'(data)) * NS +
                                           flow_nominal_m[flow] % NS;
        R_NOM_NS:  flow_nominal_m[flow] = (flow_nominal_m[flow] / NS) * NS + longint'(data[29:0]);
        R_SEQ:     flow_seq_m[flow] = data[15:0];
        R_PROFILE: begin
          flow_pbase_m[flow] = data[5:0];
          flow_plen_m[flow]  = data[14:8];
        end
        R_ID:      flow_id_m[flow] = data[15:0];
        R_TABLE: begin
          flow_tbase_m[flow] = data[7:0];
          flow_tlog2_m[flow] = data[11:8];
        end
        default: ;
      endcase
    end
  endtask

  // Configuration requests run in their own process, so that the many
  // callers below stay small when the simulator inlines them.
  bit          op_pending;
  bit          op_done;
  int          op_mode;
  bit          op_write;
  logic [15:0] op_addr;
  logic [31:0] op_data;
  logic [1:0]  op_want_status;
  logic [31:0] op_want_data;
  string       op_what;
  logic [1:0]  op_status;
  logic [31:0] op_rdata;

  task automatic finish_op();
    case (op_mode)
      0: begin
        if (op_status != ST_OK) fail($sformatf("write %08h to %04h gave status %0d", op_data, op_addr, op_status));
        else mirror_write(op_addr, op_data);
      end
      1: begin
        if (op_status != ST_OK || op_rdata != op_want_data)
          fail($sformatf("%s: read %04h gave %08h status %0d, expected %08h", op_what, op_addr, op_rdata,
                         op_status, op_want_data));
      end
      3: begin
        if (op_status != op_want_status || op_rdata != op_want_data)
          fail($sformatf("%s %04h (%08h): status %0d data %08h, expected %0d %08h", op_write ? "write" : "read",
                         op_addr, op_data, op_status, op_rdata, op_want_status, op_want_data));
        else if (op_write && op_status == ST_OK) mirror_write(op_addr, op_data);
      end
      default: ;
    endcase
  endtask

  initial begin
    op_pending = 1'b0;
    op_done    = 1'b0;
    forever begin
      @(tick);
      if (op_pending) begin
        op_pending = 1'b0;
        cfg_access(op_write, op_addr, op_data, op_status, op_rdata);
        finish_op();
        op_done = 1'b1;
      end
    end
  end

  task automatic cfg_op(int mode, bit write, logic [15:0] address, logic [31:0] data, logic [1:0] want_status,
                        logic [31:0] want_data, string what);
    op_mode        = mode;
    op_write       = write;
    op_addr        = address;
    op_data        = data;
    op_want_status = want_status;
    op_want_data   = want_data;
    op_what        = what;
    op_done        = 1'b0;
    op_pending     = 1'b1;
    while (!op_done) @(tick);
  endtask

  task automatic write_ok(logic [15:0] address, logic [31:0] data);
    cfg_op(0, 1'b1, address, data, ST_OK, '0, "");
  endtask

  task automatic read_expect(logic [15:0] address, logic [31:0] want, string what);
    cfg_op(1, 1'b0, address, '0, ST_OK, want, what);
  endtask

  task automatic access_expect(bit write, logic [15:0] address, logic [31:0] data, logic [1:0] want_status,
                               logic [31:0] want_data);
    cfg_op(3, write, address, data, want_status, want_data, "");
  endtask

  task automatic load_patterns(int first, int last);
    for (int f = first; f <= last; f++) begin
      for (int k = 0; k < fl_beats[f]; k++) begin
        for (int i = 0; i < 4; i++)
          write_ok(16'(A_PAT_DATA0 + i), pattern_image[(fl_start[f] + k) % 512][32 * i +: 32]);
        write_ok(A_PAT_ADDR, 32'((fl_start[f] + k) % 512));
      end
    end
  endtask

  task automatic load_profile();
    for (int e = 0; e < 64; e++) begin
      write_ok(A_PROF_DATA, 32'(profile_image[e]));
      write_ok(A_PROF_ADDR, e);
    end
  endtask

  task automatic setup_flow(int flow, int seq0, int table_base, int table_log2, int period,
                            longint nominal, int profile_base, int profile_len);
    int slot;
    slot = flow_slot[flow];
    write_ok(flow_addr(flow, R_PAT), fl_start[slot] | (fl_beats[slot] << 16) | ((fl_lastb[slot] - 1) << 28));
    write_ok(flow_addr(flow, R_PERIOD), period);
    write_ok(flow_addr(flow, R_NOM_SEC), 32'(nominal / NS));
    write_ok(flow_addr(flow, R_NOM_NS), 32'(nominal % NS));
    write_ok(flow_addr(flow, R_SEQ), seq0);
    write_ok(flow_addr(flow, R_PROFILE), profile_base | (profile_len << 8));
    write_ok(flow_addr(flow, R_ID), fl_regid[slot]);
    write_ok(flow_addr(flow, R_TABLE), table_base | (table_log2 << 8));
  endtask

  task automatic enable_flow(int flow);
    write_ok(flow_addr(flow, R_CTRL), 1 | (fl_format[flow_slot[flow]] << 1) | (fl_tagged[flow_slot[flow]] << 2));
  endtask

  task automatic disable_flow(int flow);
    write_ok(flow_addr(flow, R_CTRL), (fl_format[flow_slot[flow]] << 1) | (fl_tagged[flow_slot[flow]] << 2));
  endtask

  task automatic set_tod(longint value);
    tod_now = value - 1;
  endtask

  task automatic wait_rx_drained();
    int guard;
    guard = 0;
    while ((rq_count != 0 || rx_active) && guard < 100000) begin
      @(tick);
      guard++;
    end
    wait_cycles(14);
  endtask

  task automatic wait_tx_idle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(tick);
      quiet = (tx_tvalid || tx_in_frame) ? 0 : quiet + 1;
    end
  endtask

  task automatic wait_launches(int flow, int first, int count, longint limit, string what);
    longint deadline;
    deadline = cycle + limit;
    while (launches[flow] < first + count && cycle < deadline) @(tick);
    if (launches[flow] < first + count)
      fail($sformatf("%s: flow %0d sent %0d frames, expected %0d within %0d cycles", what, flow,
                     launches[flow] - first, count, limit));
  endtask

  task automatic disable_all_flows();
    for (int f = 0; f < FLOWS; f++) if (flow_en_m[f]) disable_flow(f);
  endtask

  task automatic check_flow_state(int flow, string what);
    read_expect(flow_addr(flow, R_EXP_SEQ), {15'h0, seq_synced_m[flow], 16'(seq_exp_m[flow])}, what);
    read_expect(flow_addr(flow, R_LOSS), seq_loss_m[flow], what);
    read_expect(flow_addr(flow, R_DUP), seq_dup_m[flow], what);
    read_expect(flow_addr(flow, R_REORDER), seq_reorder_m[flow], what);
    read_expect(flow_addr(flow, R_LAT_MISS), lat_miss_m[flow], what);
  endtask

  task automatic check_flow_tx_state(int flow, string what);
    read_expect(flow_addr(flow, R_CTRL), {29'h0, flow_tagged_m[flow][0], flow_format_m[flow][0], flow_en_m[flow]}, what);
    read_expect(flow_addr(flow, R_PAT), flow_pat_m[flow], what);
    read_expect(flow_addr(flow, R_PERIOD), flow_period_m[flow], what);
    read_expect(flow_addr(flow, R_PROFILE), flow_pbase_m[flow] | (flow_plen_m[flow] << 8), what);
    read_expect(flow_addr(flow, R_ID), flow_id_m[flow], what);
    read_expect(flow_addr(flow, R_TABLE), flow_tbase_m[flow] | (flow_tlog2_m[flow] << 8), what);
    read_expect(flow_addr(flow, R_SEQ), flow_seq_m[flow], what);
    read_expect(flow_addr(flow, R_NOM_SEC), 32'(flow_nominal_m[flow] / NS), what);
    read_expect(flow_addr(flow, R_NOM_NS), 32'(flow_nominal_m[flow] % NS), what);
  endtask

  task automatic check_counters(string what);
    read_expect(A_RX_FRAMES, 32'(rx_frames_m), what);
    read_expect(A_RX_BAD_FCS, 32'(rx_badfcs_m), what);
    read_expect(A_RX_UNKNOWN, 32'(rx_unknown_m), what);
    read_expect(A_RX_ALIGN, 32'(rx_align_m), what);
    read_expect(A_TX_FRAMES, 32'(tx_frames_m), what);
    read_expect(A_TX_RSP, 32'(tx_rsp_m), what);
  endtask

  // Loop stop, lane stop, drain
  task automatic drain_and_disable();
    loop_on = 1'b0;
    wait_rx_drained();
    write_ok(A_LANE_CTRL, 0);
    wait_tx_idle();
    wait_rx_drained();
    read_expect(A_LANE_STATUS, 32'h2, "drained");
  endtask

  task automatic reset_dut(int length);
    rst_n <= 1'b0;
    wait_cycles(length);
    rst_n <= 1'b1;
  endtask

  // ==========================================================================
  // Replay of captured frames
  // ==========================================================================

  function automatic int build_replay(int flow, int k, int add_tag, int remove_tag, int xor_off0,
                                      int xor_val0, int xor_off1, int xor_val1, int trim, int extend,
                                      int bad_fcs);
    int slot;
    int src;
    int n;
    int o;
    slot = rq_push();
    src  = cap_slot[flow][k];
    n    = 0;
    for (int i = 0; i < cap_len[src]; i++) begin
      if (add_tag && i == 12) begin
        rq_bytes[slot][n]     = 8'h81;
        rq_bytes[slot][n + 1] = 8'h00;
        rq_bytes[slot][n + 2] = 8'h01;
        rq_bytes[slot][n + 3] = 8'h23;
        n += 4;
      end
      if (!(remove_tag && i >= 12 && i < 16)) begin
        rq_bytes[slot][n] = cap_bytes[src][i];
        n++;
      end
    end
    n = n - trim;
    for (int i = 0; i < extend; i++) begin
      rq_bytes[slot][n] = 8'hA5;
      n++;
    end
    if (xor_val0 != 0) rq_bytes[slot][xor_off0] ^= 8'(xor_val0);
    if (xor_val1 != 0) rq_bytes[slot][xor_off1] ^= 8'(xor_val1);
    rq_len[slot]   = n;
    rq_tuser[slot] = bad_fcs[0];
    return slot;
  endfunction

  function automatic int build_synthetic(int kind, int beats, int bad_fcs);
    int slot;
    slot = rq_push();
    for (int i = 0; i < 16 * beats; i++) rq_bytes[slot][i] = 8'(next_random() >> 5);
    case (kind)
      0: {rq_bytes[slot][12], rq_bytes[slot][13]} = ETH_CONFIG;
      1: begin
        {rq_bytes[slot][12], rq_bytes[slot][13]} = ETH_VLAN;
        {rq_bytes[slot][16], rq_bytes[slot][17]} = ETH_CONFIG;
      end
      2: {rq_bytes[slot][12], rq_bytes[slot][13]} = 16'h0800;
      3: begin
        {rq_bytes[slot][12], rq_bytes[slot][13]} = ETH_ECPRI;
        {rq_bytes[slot][18], rq_bytes[slot][19]} = 16'h1234;
      end
      default: for (int i = 0; i < 16 * beats; i++) rq_bytes[slot][i] = stored_byte(0, i);
    endcase
    rq_len[slot]   = (kind == 0 && beats > 1) ? 16 * beats - 3 * (beats % 4) : 16 * beats;
    rq_tuser[slot] = bad_fcs[0];
    return slot;
  endfunction

  task automatic wait_captured(int flow, int k);
    int guard;
    guard = 0;
    while (cap_count[flow] <= k && guard < 20000) begin
      @(tick);
      guard++;
    end
    if (cap_count[flow] <= k) fail($sformatf("flow %0d frame %0d never captured", flow, k));
  endtask

  // Case lines: F flow setup, P captured frame, X made-up frame, C counters
  task automatic run_replay(string name, int lat_offset, int lat_shift);
    int     fd;
    string  line;
    string  lines [$];
    int     bound [FLOWS];
    int     v [24];
    int     count;
    int     slot;
    int     check_flow;
    int     flows_used [$];

    fd = open_case(name);
    while ($fgets(line, fd) > 0) if (line.len() > 2) lines.push_back(line);
    $fclose(fd);

    foreach (lines[i]) begin
      if (lines[i].substr(0, 0) == "F") begin
        count = $sscanf(lines[i].substr(2, lines[i].len() - 1), "%h %h %h %h %h %h %h",
                        v[0], v[1], v[2], v[3], v[4], v[5], v[6]);
        flows_used.push_back(v[0]);
      end
    end
    foreach (flows_used[i]) load_patterns(flows_used[i], flows_used[i]);
    write_ok(A_LAT_OFFSET, lat_offset);
    write_ok(A_LAT_SHIFT, lat_shift);
    foreach (lines[i]) begin
      if (lines[i].substr(0, 0) == "F") begin
        count = $sscanf(lines[i].substr(2, lines[i].len() - 1), "%h %h %h %h %h %h %h %h",
                        v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7]);
        setup_flow(v[0], v[1], v[2], v[3], v[4], tod_now + v[5], 0, 0);
        if (v[7] < 32'h10000) write_ok(flow_addr(v[0], R_ID), v[7]);
        bound[v[0]] = v[6];
      end
    end
    capture_on = 1'b1;
    foreach (flows_used[i]) enable_flow(flows_used[i]);
    write_ok(A_LANE_CTRL, 1);

    for (int i = 0; i < lines.size(); i++) begin
      line = lines[i].substr(2, lines[i].len() - 1);
      check_flow = -1;
      if (lines[i].substr(0, 0) == "P") begin
        count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11],
                        v[12], v[13], v[14], v[15], v[16], v[17], v[18], v[19], v[20]);
        if (count != 21) fail($sformatf("bad case line: %s", line));
        wait_captured(v[0], v[1]);
        slot = build_replay(v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10]);
        rq_gap[slot]  = v[11];
        rq_kind[slot] = v[12];
        rq_err[slot]  = v[13];
        if (v[20]) check_flow = v[0];
      end else if (lines[i].substr(0, 0) == "X") begin
        count = $sscanf(line, "%h %h %h %h %h", v[0], v[1], v[2], v[3], v[4]);
        slot = build_synthetic(v[0], v[1], v[2]);
        rq_gap[slot]  = v[3];
        rq_kind[slot] = v[4];
      end else if (lines[i].substr(0, 0) == "C") begin
        count = $sscanf(line, "%h %h %h %h", v[0], v[1], v[2], v[3]);
        wait_rx_drained();
        if (v[0] != rx_frames_m || v[1] != rx_badfcs_m || v[2] != rx_unknown_m || v[3] != rx_align_m)
          fail("bench counters differ from the case file");
        check_counters(name);
        continue;
      end else begin
        continue;
      end

      // No wait before a frame that follows with no gap
      if (i + 1 < lines.size() && lines[i + 1].substr(0, 0) != "C") begin
        string next;
        int    next_gap;
        next = lines[i + 1].substr(2, lines[i + 1].len() - 1);
        if (lines[i + 1].substr(0, 0) == "P")
          count = $sscanf(next, "%h %h %h %h %h %h %h %h %h %h %h %h", v[0], v[1], v[2], v[3], v[4],
                          v[5], v[6], v[7], v[8], v[9], v[10], next_gap);
        else
          count = $sscanf(next, "%h %h %h %h", v[0], v[1], v[2], next_gap);
        if (next_gap == 0) continue;
      end
      wait_rx_drained();
      if (check_flow >= 0) begin
        count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                        v[0], v[1], v[2], v[3], v[4], v[5], v[6], v[7], v[8], v[9], v[10], v[11],
                        v[12], v[13], v[14], v[15], v[16], v[17], v[18], v[19], v[20]);
        if (v[14] != seq_exp_m[check_flow] || v[15] != seq_loss_m[check_flow] ||
            v[16] != seq_dup_m[check_flow] || v[17] != seq_reorder_m[check_flow] ||
            v[18] != seq_synced_m[check_flow] || v[19] != lat_miss_m[check_flow])
          fail($sformatf("bench sequence model differs from the case file at: %s", line));
        check_flow_state(check_flow, $sformatf("%s line %0d", name, i));
      end
    end

    foreach (flows_used[i])
      if (cap_count[flows_used[i]] >= bound[flows_used[i]])
        fail($sformatf("flow %0d sent %0d frames, beyond the case file's table bound", flows_used[i],
                       cap_count[flows_used[i]]));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic test_workload();
    longint start;
    int     beats;
    int     period;
    int     stride;
    int     log2;
    longint window_start;
    longint rx_window_beats;
    real    tx_rate;
    real    rx_rate;
    load_patterns(0, FLOWS - 1);
    load_profile();
    write_ok(A_LAT_OFFSET, 32'h20);
    write_ok(A_LAT_SHIFT, 1);

    // A quarter more beats than the port carries, so that a frame is always due
    beats = 0;
    for (int f = 0; f < FLOWS; f++) beats += fl_beats[f];
    period = beats * 4 / 5;
    log2 = 0;
    while ((2 << log2) * FLOWS <= 256) log2++;
    stride = 1 << log2;
    start = tod_now + 100 + 60 * FLOWS;
    for (int f = 0; f < FLOWS; f++)
      setup_flow(f, (f * 16'h0801) & 16'hFFFF, (stride * f + stride / 2) % 256, log2, period, start + 5 * f,
                 20 + f % 40, 4);
    for (int f = 0; f < FLOWS; f++) enable_flow(f);
    loop_delay = 40;
    loop_on    = 1'b1;
    write_ok(A_LANE_CTRL, 1);
    wait_cycles(1500);

    window_start    = cycle;
    tx_beats_window = 0;
    tready_window   = 0;
    rx_beats_window = 0;
    window_on       = 1'b1;
    wait_cycles(4000);
    window_on       = 1'b0;
    rx_window_beats = rx_beats_window;
    tx_rate = real'(tx_beats_window) / real'(tready_window);
    rx_rate = real'(rx_window_beats) / real'(cycle - window_start);
    $display("FIGURE tx_beats_per_cycle %0.3f", tx_rate);
    $display("FIGURE rx_beats_per_cycle %0.3f", rx_rate);
    if (tx_beats_window != tready_window) fail($sformatf("%0d idle transmit cycles in the window",
                                                         tready_window - tx_beats_window));
    if (rx_window_beats < cycle - window_start - 1) fail("receive port not busy in every cycle");

    drain_and_disable();
    for (int f = 0; f < FLOWS; f++) begin
      if (launches[f] < 5 || launches[f] > launches[0] + 2 || launches[f] + 2 < launches[0])
        fail($sformatf("flow %0d sent %0d frames, flow 0 sent %0d", f, launches[f], launches[0]));
      check_flow_state(f, "workload");
      check_flow_tx_state(f, "workload");
    end
    check_counters("workload");

    // Every flow again with the other format and tag setting
    for (int f = 0; f < FLOWS; f++) disable_flow(f);
    for (int i = 0; i < PATTERN_FLOWS; i++) slot_flow[i] = -1;
    for (int f = 0; f < FLOWS; f++) begin
      flow_slot[f] = f ^ 3;
      slot_flow[f ^ 3] = f;
      if ((f ^ 3) >= FLOWS) load_patterns(f ^ 3, f ^ 3);
    end
    start = tod_now + 100 + 30 * FLOWS;
    for (int f = 0; f < FLOWS; f++) begin
      write_ok(flow_addr(f, R_PAT), fl_start[f ^ 3] | (fl_beats[f ^ 3] << 16) | ((fl_lastb[f ^ 3] - 1) << 28));
      write_ok(flow_addr(f, R_ID), fl_regid[f ^ 3]);
      write_ok(flow_addr(f, R_NOM_SEC), 32'((start + 7 * f) / NS));
      write_ok(flow_addr(f, R_NOM_NS), 32'((start + 7 * f) % NS));
    end
    for (int f = 0; f < FLOWS; f++) enable_flow(f);
    loop_on = 1'b1;
    write_ok(A_LANE_CTRL, 1);
    wait_cycles(800);

    // A quarter of the flows stopped while they wait their turn
    loop_on = 1'b0;
    wait_rx_drained();
    for (int f = 1; f < FLOWS; f += 4) disable_flow(f);
    loop_on = 1'b1;
    wait_cycles(400);

    // The same flows enabled again while the others keep the scheduler busy
    for (int f = 1; f < FLOWS; f += 4) enable_flow(f);
    wait_cycles(500);
    drain_and_disable();
    for (int f = 0; f < FLOWS; f++) begin
      check_flow_state(f, "workload, second setting");
      check_flow_tx_state(f, "workload, second setting");
    end
    check_counters("workload, second setting");
    if (events_err != rx_frames_m) fail("not every frame gave an error event");
  endtask

  task automatic test_latency();
    int flows [4] = '{0, 9, 14, 15};
    foreach (flows[i]) load_patterns(flows[i], flows[i]);
    write_ok(A_LAT_OFFSET, 0);
    write_ok(A_LAT_SHIFT, 0);
    for (int i = 0; i < 4; i++) setup_flow(flows[i], 16'h1000 * (i + 1), 16 * i, 4, 600, tod_now + 800 + 150 * i, 0, 0);
    for (int i = 0; i < 4; i++) enable_flow(flows[i]);
    exact_launch = 1'b1;
    loop_delay   = 20;
    loop_on      = 1'b1;
    write_ok(A_LANE_CTRL, 1);
    wait_cycles(800 + 600 * 6);
    drain_and_disable();
    exact_launch = 1'b0;
    $display("FIGURE tx_latency_cycles %0d", tx_latency_max);
    $display("FIGURE rx_latency_cycles %0d", lat_last_delay - 2);
    if (tx_latency_max != TX_LATENCY || tx_latency_bad != 0) fail("transmit latency is not 6 cycles");
    if (lat_last_delay != RX_LATENCY + 2) fail("receive event delay is not 9 cycles");
    for (int i = 0; i < 4; i++) begin
      if (launches[flows[i]] < 6) fail($sformatf("flow %0d sent %0d frames", flows[i], launches[flows[i]]));
      check_flow_state(flows[i], "latency");
    end
    if (events_lat != rx_frames_m) fail("not every frame was binned");
    check_counters("latency");
  endtask

  // Flow 0 sends a five-beat pattern every 13 ns from the time of day and is
  // disabled at 24 successive cycle offsets, more than one launch interval.
  task automatic test_disable_after_launch();
    longint nominal;
    int     seq0;
    int     sent;
    string  what;

    disable_all_flows();
    slot_flow[flow_slot[0]] = -1;
    flow_slot[0] = 4;
    slot_flow[4] = 0;
    load_patterns(4, 4);
    setup_flow(0, 0, 0, 4, 13, tod_now, 0, 0);

    for (int offset = 100; offset < 124; offset++) begin
      what    = $sformatf("flow disabled %0d cycles after the lane enable", offset);
      nominal = tod_now;
      seq0    = 16'h2000 + 16'h0100 * (offset - 100);
      write_ok(flow_addr(0, R_NOM_SEC), 32'(nominal / NS));
      write_ok(flow_addr(0, R_NOM_NS), 32'(nominal % NS));
      write_ok(flow_addr(0, R_SEQ), seq0);
      sent = launches[0];
      enable_flow(0);
      write_ok(A_LANE_CTRL, 1);
      wait_cycles(offset);
      disable_flow(0);
      wait_tx_idle();

      // Every frame sent advances the nominal time and SEQ_ID
      sent    = launches[0] - sent;
      nominal = nominal + 13 * sent;
      read_expect(A_TX_FRAMES, 32'(tx_frames_m), what);
      read_expect(flow_addr(0, R_NOM_SEC), 32'(nominal / NS), what);
      read_expect(flow_addr(0, R_NOM_NS), 32'(nominal % NS), what);
      read_expect(flow_addr(0, R_SEQ), (seq0 + sent) & 16'hFFFF, what);

      // The time of day is stepped back below the next nominal time, so that
      // a frame sent again for a nominal time already used leaves early.
      set_tod(nominal - 60);
      exact_launch = 1'b1;
      enable_flow(0);
      wait_launches(0, launches[0], 1, 120, what);
      exact_launch = 1'b0;
      drain_and_disable();
      disable_flow(0);
      check_flow_tx_state(0, what);
    end

    // A nominal time written right after the disable wins over the write-back
    // of a frame taken just before it, whichever half is written first.
    for (int half = 0; half < 2; half++) begin
      for (int offset = 100; offset < 114; offset++) begin
        what = $sformatf("FLOW_NOM %s written after a disable %0d cycles after the lane enable",
                         half ? "seconds" : "nanoseconds", offset);
        write_ok(flow_addr(0, R_NOM_SEC), 32'(tod_now / NS));
        write_ok(flow_addr(0, R_NOM_NS), 32'(tod_now % NS));
        enable_flow(0);
        write_ok(A_LANE_CTRL, 1);
        wait_cycles(offset);
        disable_flow(0);
        if (half) write_ok(flow_addr(0, R_NOM_SEC), 32'h0000_5A5A);
        else      write_ok(flow_addr(0, R_NOM_NS), 32'd123_456_789);
        wait_tx_idle();
        if (half) read_expect(flow_addr(0, R_NOM_SEC), 32'h0000_5A5A, what);
        else      read_expect(flow_addr(0, R_NOM_NS), 32'd123_456_789, what);
        drain_and_disable();
      end
    end

    // A flow enabled again right after the disable waits for the write-back
    // of its last frame, so that its nominal time keeps step with its frames.
    for (int offset = 100; offset < 114; offset++) begin
      what    = $sformatf("flow enabled again after a disable %0d cycles after the lane enable", offset);
      nominal = tod_now;
      write_ok(flow_addr(0, R_NOM_SEC), 32'(nominal / NS));
      write_ok(flow_addr(0, R_NOM_NS), 32'(nominal % NS));
      sent = launches[0];
      enable_flow(0);
      write_ok(A_LANE_CTRL, 1);
      wait_cycles(offset);
      disable_flow(0);
      enable_flow(0);
      wait_cycles(40);
      disable_flow(0);
      wait_tx_idle();
      sent    = launches[0] - sent;
      nominal = nominal + 13 * sent;
      read_expect(flow_addr(0, R_NOM_SEC), 32'(nominal / NS), what);
      read_expect(flow_addr(0, R_NOM_NS), 32'(nominal % NS), what);
      drain_and_disable();
    end

    slot_flow[4] = 4;
    flow_slot[0] = 0;
    slot_flow[0] = 0;
    check_counters("disable after launch");
  endtask

  function automatic int lat_miss_total();
    int total;
    total = 0;
    for (int f = 0; f < FLOWS; f++) total += lat_miss_m[f];
    return total;
  endfunction

  task automatic test_tready();
    load_patterns(0, 15);
    write_ok(A_LAT_OFFSET, 1);
    write_ok(A_LAT_SHIFT, 0);
    // Flows 0 and 1 due together
    for (int f = 0; f < 16; f++)
      setup_flow(f, 16'hF000 + 16 * f, 16 * f, 4, (f < 2) ? 90 : 160 + 10 * f,
                 tod_now + 1000 + ((f < 2) ? 0 : 7 * f), 0, 0);
    for (int f = 0; f < 16; f++) enable_flow(f);
    loop_delay = 24;
    loop_on    = 1'b1;
    write_ok(A_LANE_CTRL, 1);
    loop_impair = 1'b1;
    tready_mode = 1;
    for (int i = 0; i < 6; i++) begin
      wait_cycles(300 + random_below(200));
      start_response(1 + random_below(9));
      while (rsp_state != 0) @(tick);
    end
    tready_mode = 2;
    wait_cycles(1200);
    tready_mode = 3;
    wait_cycles(25);
    tready_mode = 4;
    start_response(9);
    wait_cycles(1500);
    tready_mode = 0;
    wait_cycles(400);
    loop_impair = 1'b0;
    held_wait   = 0;
    drain_and_disable();
    $display("loop delay %0d to %0d cycles, bins follow it with LAT_OFFSET 1; %0d frames dropped, doubled or held",
             min_loop_delay, max_loop_delay, impaired);
    if (max_loop_delay == min_loop_delay) fail("throttling never changed the loop delay");
    for (int f = 0; f < 16; f++) begin
      check_flow_state(f, "tready");
      check_flow_tx_state(f, "tready");
      if (seq_loss_m[f] == 0) fail($sformatf("bench left flow %0d without a loss", f));
    end
    check_counters("tready");
    if (events_lat + lat_miss_total() != rx_frames_m) fail("a frame was neither binned nor a tag miss");

    // Re-enabling clears a flow's own receive state and no other
    for (int f = 0; f < 16; f++) disable_flow(f);
    for (int f = 0; f < 16; f += 2) enable_flow(f);
    for (int f = 0; f < 16; f++) check_flow_state(f, "tready, after re-enabling even flows");
  endtask

  task automatic test_profile();
    int     fd;
    string  line;
    int     v [8];
    int     count;
    int     groups;
    longint start     [4];
    int     frames    [4];
    int     group_of  [FLOWS];
    longint high_sec;
    int     flows     [$];

    for (int f = 0; f < FLOWS; f++) begin
      group_of[f] = -1;
      for (int k = 0; k < 64; k++) profile_e[f][k] = 0;
    end

    // Seconds in the file are the schedule's 32 bits; each group's start
    // carries the bits above them.
    groups = 0;
    fd = open_case("profile_launch.txt");
    while ($fgets(line, fd) > 0) begin
      if (line.substr(0, 0) == "T") begin
        count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h", start[groups], v[1], frames[groups]);
        high_sec = start[groups] & ~64'hFFFF_FFFF;
        start[groups] = start[groups] * NS + v[1];
        groups++;
      end else if (line.substr(0, 0) == "E") begin
        count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h %h", v[0], v[1], v[2], v[3]);
        profile_e[v[0]][v[1]] = (high_sec | longint'(unsigned'(v[2]))) * NS + v[3];
      end else if (line.substr(0, 0) == "F") begin
        count = $sscanf(line.substr(2, line.len() - 1), "%h", v[0]);
        group_of[v[0]] = groups - 1;
        flows.push_back(v[0]);
      end
    end
    $fclose(fd);

    foreach (flows[i]) load_patterns(flows[i], flows[i]);
    load_profile();
    write_ok(A_LAT_SHIFT, 4);
    loop_delay = 30;

    for (int g = 0; g < groups; g++) begin
      set_tod(start[g]);
      fd = open_case("profile_launch.txt");
      while ($fgets(line, fd) > 0) begin
        if (line.substr(0, 0) == "F") begin
          count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h %h %h %h", v[0], v[1], v[2], v[3], v[4], v[5]);
          if (group_of[v[0]] == g)
            setup_flow(v[0], 16'h0100 * v[0], 16 * v[0], 4, v[3],
                       ((start[g] / NS) & ~64'hFFFF_FFFF | longint'(unsigned'(v[1]))) * NS + v[2], v[4], v[5]);
        end
      end
      $fclose(fd);
      if (tod_now + 200 > start[g] + 1500) fail("profile run configured too slowly for its start time");
      foreach (flows[i]) if (group_of[flows[i]] == g) enable_flow(flows[i]);
      profile_check = 1'b1;
      exact_launch  = 1'b1;
      loop_on       = 1'b1;
      write_ok(A_LANE_CTRL, 1);
      foreach (flows[i]) if (group_of[flows[i]] == g) while (launches[flows[i]] < frames[g]) @(tick);
      drain_and_disable();
      exact_launch  = 1'b0;
      profile_check = 1'b0;
      foreach (flows[i]) begin
        if (group_of[flows[i]] == g) begin
          if (launches[flows[i]] > frames[g] + 1)
            fail($sformatf("flow %0d sent %0d frames", flows[i], launches[flows[i]]));
          check_flow_tx_state(flows[i], "profile");
          disable_flow(flows[i]);
        end
      end
    end
    check_counters("profile");
  endtask

  // Effective times behind the time of day are due, below second 0 and across
  // the wrap of the 32 seconds bits alike.
  task automatic test_due_compare();
    longint wrap;
    int     first;
    longint due_frames;

    disable_all_flows();
    load_patterns(0, 0);

    // First effective time below second 0
    set_tod(2_000);
    write_ok(A_PROF_DATA, 32'(-5_000) & 32'h0FFF_FFFF);
    write_ok(A_PROF_ADDR, 0);
    write_ok(A_PROF_DATA, 0);
    write_ok(A_PROF_ADDR, 1);
    setup_flow(0, 16'h4000, 0, 4, 3_000, 3_047, 0, 2);
    enable_flow(0);
    write_ok(A_LANE_CTRL, 1);
    first = launches[0];
    wait_launches(0, first, 1, 40, "effective time below second 0");
    exact_launch = 1'b1;
    wait_launches(0, first, 2, 6_047 + 40 - tod_now, "second frame after one below second 0");
    exact_launch = 1'b0;
    wait_launches(0, first, 3, 40, "third frame after one below second 0");
    drain_and_disable();
    disable_flow(0);
    check_flow_tx_state(0, "below second 0");

    // Nominal time at second 0 with an offset of -1 ns
    set_tod(5_000 * NS);
    write_ok(A_PROF_DATA, 32'h0FFF_FFFF);
    write_ok(A_PROF_ADDR, 2);
    write_ok(A_PROF_DATA, 0);
    write_ok(A_PROF_ADDR, 3);
    setup_flow(0, 16'h5000, 0, 4, 999_999_999, 0, 2, 2);
    enable_flow(0);
    write_ok(A_LANE_CTRL, 1);
    first = launches[0];
    wait_launches(0, first, 1, 40, "effective time 5,000 s behind");
    drain_and_disable();
    disable_flow(0);
    check_flow_tx_state(0, "5,000 s behind");

    // Backlog across the wrap of the 32 seconds bits
    wrap = 64'h2_0000_0000 * NS;
    set_tod(wrap - 10_000);
    tready_mode = 3;
    setup_flow(0, 16'h6000, 0, 4, 100, wrap - 4_000, 0, 0);
    enable_flow(0);
    write_ok(A_LANE_CTRL, 1);
    first = launches[0];
    while (tod_now < wrap + 2_000) @(tick);
    tready_mode = 0;
    wait_cycles(5_000);
    due_frames = (tod_now - 8 - (wrap - 4_000)) / 100 + 1;
    $display("seconds wrap: %0d of %0d due frames sent", launches[0] - first, due_frames);
    if (launches[0] - first + 2 < due_frames)
      fail($sformatf("flow 0 sent %0d frames across the seconds wrap, %0d were due", launches[0] - first,
                     due_frames));
    drain_and_disable();
    disable_flow(0);
    check_flow_tx_state(0, "seconds wrap");
    check_counters("due compare");
  endtask

  task automatic test_table();
    int     rate;
    longint first;
    int     outstanding_max;

    // One flow with about 210 frames in the loop
    set_tod(64'h1_FFFF * NS + NS - 2500);
    load_patterns(0, 0);
    load_patterns(12, 15);
    write_ok(A_LAT_SHIFT, 0);
    setup_flow(0, 16'h7F00, 0, 8, 4, tod_now + 300, 0, 0);
    loop_delay = 1 << 20;
    loop_on    = 1'b1;
    enable_flow(0);
    write_ok(A_LANE_CTRL, 1);
    while (launches[0] < 1) @(tick);
    first = cycle;
    while (launches[0] < 33) @(tick);
    rate = int'((cycle - first + 31) / 32);
    loop_delay = 210 * rate;
    write_ok(A_LAT_OFFSET, loop_delay - 100);
    $display("one flow sends a frame every %0d cycles, loop delay %0d", rate, loop_delay);
    outstanding_max = 0;
    while (rx_frames_m < 260) begin
      @(tick);
      if (rq_count > outstanding_max) outstanding_max = rq_count;
    end
    if (outstanding_max < 200) fail($sformatf("only %0d table entries outstanding", outstanding_max));
    drain_and_disable();
    if (events_lat != rx_frames_m) fail("not every frame was binned");
    if (lat_miss_m[0] != 0) fail("bench table model saw misses inside the window");
    if (cross_second == 0) fail("no frame crossed a seconds boundary");
    check_flow_state(0, "table window 256");

    // The same loop with a 128-entry window misses every lookup
    disable_flow(0);
    write_ok(flow_addr(0, R_TABLE), 8'h00 | (7 << 8));
    write_ok(flow_addr(0, R_NOM_SEC), 32'((tod_now + 200) / NS));
    write_ok(flow_addr(0, R_NOM_NS), 32'((tod_now + 200) % NS));
    enable_flow(0);
    loop_on = 1'b1;
    write_ok(A_LANE_CTRL, 1);
    first = rx_frames_m;
    while (rx_frames_m < first + 300) @(tick);
    drain_and_disable();
    if (lat_miss_m[0] < 256) fail($sformatf("only %0d tag misses past the window", lat_miss_m[0]));
    check_flow_state(0, "table window 128");
    disable_flow(0);

    // Shortest loop, four flows at one frame every four cycles
    write_ok(A_LAT_OFFSET, 14);
    write_ok(A_LAT_SHIFT, 0);
    for (int f = 12; f < 16; f++) setup_flow(f, 16'h0100 * f, 16 * (f - 11), 4, 16, tod_now + 300 + 4 * (f - 12), 0, 0);
    for (int f = 12; f < 16; f++) enable_flow(f);
    write_ok(A_LANE_CTRL, 1);
    for (int delay = 12; delay < 16; delay++) begin
      loop_delay = delay;
      loop_on    = 1'b1;
      wait_cycles(320);
      loop_on    = 1'b0;
      wait_rx_drained();
    end
    drain_and_disable();
    for (int f = 12; f < 16; f++) check_flow_state(f, "shortest loop");
    for (int f = 12; f < 16; f++) disable_flow(f);

    // Two seconds between stamp and arrival give bin 255
    write_ok(A_LAT_OFFSET, 0);
    setup_flow(14, 16'h2000, 128, 2, 999_999_999, tod_now + 300, 0, 0);
    capture_on = 1'b1;
    enable_flow(14);
    write_ok(A_LANE_CTRL, 1);
    wait_captured(14, 0);
    begin
      int slot;
      // Nine tenths of a second later, against a large offset
      write_ok(A_LAT_OFFSET, 899_999_000);
      write_ok(A_LAT_SHIFT, 5);
      set_tod(tod_now + 900_000_000);
      wait_cycles(2);
      slot = build_replay(14, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
      rq_gap[slot] = 2;
      wait_rx_drained();
      write_ok(A_LAT_OFFSET, 0);
      write_ok(A_LAT_SHIFT, 0);
      set_tod(tod_now + 2 * NS + 500);
      wait_captured(14, 1);
      slot = build_replay(14, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0);
      rq_gap[slot] = 2;
      slot = build_replay(14, 1, 0, 0, 0, 0, 0, 0, 0, 0, 0);
      rq_gap[slot] = 2;
    end
    wait_rx_drained();
    write_ok(A_LANE_CTRL, 0);
    wait_tx_idle();
    check_flow_state(14, "two seconds");
    check_counters("table");
  endtask

  task automatic run_regs_script();
    int          fd;
    string       line;
    string       op;
    int          address;
    int          data;
    int          status;
    int          count;
    fd = open_case("regs.txt");
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 3) continue;
      op = line.substr(0, 0);
      if (op == "L") begin
        count = $sscanf(line.substr(2, line.len() - 1), "%h", data);
        lane_lock <= data[0];
        wait_cycles(4);
      end else if (op == "R" || op == "W") begin
        count = $sscanf(line.substr(2, line.len() - 1), "%h %h %h", address, data, status);
        // The case file covers 48 flows; those beyond FLOWS are unlisted addresses.
        if (address >= 16'h0100 + 16 * FLOWS && address < 16'h0100 + 16 * PATTERN_FLOWS) begin
          status = ST_ERROR;
          if (op == "R") data = 0;
        end
        if (op == "W") access_expect(1'b1, 16'(address), data, 2'(status), '0);
        else access_expect(1'b0, 16'(address), '0, 2'(status), data);
        if (op == "W" && address == A_LANE_CTRL && status == ST_OK) wait_cycles(4);
      end
    end
    $fclose(fd);
  endtask

  task automatic test_regs();
    int slot;
    run_regs_script();
    reset_dut(4);
    reset_mirror();
    wait_cycles(4);

    // Diverted configuration frames
    divert_en <= 1'b1;
    for (int beats = 4; beats <= 9; beats++) begin
      slot = build_synthetic(0, beats, beats == 6);
      rq_gap[slot] = (beats == 7) ? 0 : 3;
    end
    slot = build_synthetic(1, 4, 0);
    rq_gap[slot] = 1;
    slot = build_synthetic(2, 4, 0);
    rq_gap[slot] = 0;
    wait_rx_drained();
    check_counters("diverted");
    for (int beats = 1; beats <= 3; beats++) begin
      slot = build_synthetic(0, beats, 0);
      rq_gap[slot] = 0;
    end
    wait_rx_drained();
    wait_cycles(10);
    divert_en <= 1'b0;
    wait_cycles(10);
    read_expect(A_RX_FRAMES, 32'(rx_frames_m), "short configuration frames");
    // Whether a diverted frame under four beats also counts in RX_UNKNOWN
    // is not fixed, so either count is taken.
    cfg_op(2, 1'b0, A_RX_UNKNOWN, '0, ST_OK, '0, "");
    if (op_rdata != rx_unknown_m && op_rdata != rx_unknown_m + 3) fail("RX_UNKNOWN after short configuration frames");
    rx_unknown_m = op_rdata;
    for (int beats = 4; beats <= 6; beats++) begin
      slot = build_synthetic(0, beats, 0);
      rq_gap[slot] = 2;
    end
    wait_rx_drained();
    check_counters("configuration frames with divert_en 0");

    // Responses while the lane is disabled, then between pattern frames
    start_response(1);
    while (rsp_state != 0) @(tick);
    start_response(9);
    while (rsp_state != 0) @(tick);
    load_patterns(0, 3);
    for (int f = 0; f < 4; f++) setup_flow(f, 16'h0400 * f, 32 * f, 5, 60 + 7 * f, tod_now + 400 + 13 * f, 0, 0);
    for (int f = 0; f < 4; f++) enable_flow(f);
    write_ok(A_LANE_CTRL, 1);
    for (int i = 0; i < 12; i++) begin
      wait_cycles(40 + random_below(60));
      tready_mode = (i >= 6) ? 1 : 0;
      start_response(1 + random_below(9));
      while (rsp_state != 0) @(tick);
    end
    tready_mode = 0;
    drain_and_disable();
    check_counters("responses");
    for (int f = 0; f < 4; f++) check_flow_tx_state(f, "responses");
  endtask

  // Flow 12 is always due and launches every 9 cycles while flow 15, which
  // is disabled, takes three writes in each phase of that interval.
  task automatic test_write_collision();
    longint nominal;
    int     sent;
    string  what;

    disable_all_flows();
    load_patterns(12, 12);
    setup_flow(12, 0, 0, 4, 7, tod_now, 0, 0);

    for (int offset = 0; offset < 12; offset++) begin
      what    = $sformatf("flow 15 written %0d cycles after the lane enable", offset);
      nominal = tod_now;
      write_ok(flow_addr(12, R_NOM_SEC), 32'(nominal / NS));
      write_ok(flow_addr(12, R_NOM_NS), 32'(nominal % NS));
      write_ok(flow_addr(12, R_SEQ), 16'h1000);
      sent = launches[12];
      enable_flow(12);
      write_ok(A_LANE_CTRL, 1);
      wait_cycles(offset);
      write_ok(flow_addr(15, R_NOM_SEC), 32'h0001_0000 + offset);
      write_ok(flow_addr(15, R_NOM_NS), 250_000_000 + offset);
      write_ok(flow_addr(15, R_SEQ), 16'hC000 + offset);
      wait_cycles(30);
      drain_and_disable();

      // Flow 12 keeps its own schedule, and flow 15 holds what was written
      sent    = launches[12] - sent;
      nominal = nominal + 7 * sent;
      if (sent < 5) fail($sformatf("%s: flow 12 sent only %0d frames", what, sent));
      read_expect(flow_addr(12, R_NOM_SEC), 32'(nominal / NS), what);
      read_expect(flow_addr(12, R_NOM_NS), 32'(nominal % NS), what);
      read_expect(flow_addr(12, R_SEQ), 16'h1000 + sent, what);
      read_expect(flow_addr(15, R_NOM_SEC), 32'h0001_0000 + offset, what);
      read_expect(flow_addr(15, R_NOM_NS), 250_000_000 + offset, what);
      read_expect(flow_addr(15, R_SEQ), 16'hC000 + offset, what);
      disable_flow(12);
    end
    check_counters("write collision");
  endtask

  task automatic test_reset();
    int          slot;
    int          offset;
    logic [1:0]  status;
    logic [31:0] rdata;

    divert_en <= 1'b1;
    slot = build_synthetic(0, 4, 0);
    rq_gap[slot] = 2;
    wait_rx_drained();
    load_patterns(0, 3);

    // Five resets, each a different number of cycles after a received frame
    for (int round = 0; round < 5; round++) begin
      for (int f = 0; f < 4; f++) begin
        setup_flow(f, 16'h0A00 * (f + round), (64 * round + 16 * f) % 256, 4, 40 + 3 * f,
                   tod_now + 300 + 5 * f, 0, 0);
        impair_seen[f] = 0;
      end
      for (int f = 0; f < 4; f++) enable_flow(f);
      write_ok(A_LAT_OFFSET, 5);
      loop_delay  = 20;
      loop_on     = 1'b1;
      loop_impair = 1'b1;
      write_ok(A_LANE_CTRL, 1);
      wait_cycles(300 + random_below(300));
      start_response(3);
      wait_cycles(random_below(4));
      offset = (5 * seed + round) % 10;
      while (rx_prev_last != cycle) @(tick);
      wait_cycles(offset);

      // Reset for exactly four cycles, with a request inside it
      $display("reset at cycle %0d, %0d after a received frame: transmit %0s, receive %0s, response %0s",
               cycle, offset, tx_in_frame ? "in a frame" : "between frames",
               rx_active ? "in a frame" : "between frames", (rsp_state == 1) ? "pending" : "idle");
      reset_start  = cycle;
      reset_window = 1'b1;
      rst_n     <= 1'b0;
      cfg_req   <= 1'b1;
      cfg_write <= 1'b0;
      cfg_addr  <= A_LANE_CTRL;
      @(tick);
      cfg_req <= 1'b0;
      loop_on     = 1'b0;
      loop_impair = 1'b0;
      held_wait   = 0;

      // In-flight expectations dropped
      reset_mirror();
      rsp_state      = 0;
      rsp_done_cycle = -1;
      foreach (rsp_ret_valid[i]) rsp_ret_valid[i] = 1'b0;
      for (int i = 0; i < EVN; i++) begin
        ev_err_v[i] = 1'b0;
        ev_lat_v[i] = 1'b0;
      end
      ev_last_beat.delete();
      req_open    = 1'b0;
      tx_in_frame = 1'b0;
      dv_count    = 0;
      wait_cycles(2);
      rst_n <= 1'b1;

      // The receive driver keeps sending the old frame up to here, so that
      // its last beats fall into the reset.
      rx_active    = 1'b0;
      rq_count     = 0;
      rq_head      = rq_tail;
      rx_prev_last = -10;
      slot = build_synthetic(0, 4, 0);
      rq_gap[slot] = 0;
      slot = build_synthetic(4, 4, 0);
      rq_gap[slot] = 0;
      @(tick);
      if (cycle != reset_start + 4) fail("bench reset timing");
      cfg_access(1'b1, A_LAT_OFFSET, 32'h0000_1234 + round, status, rdata);
      if (status != ST_OK) fail("write in the first cycle after reset refused");
      else mirror_write(A_LAT_OFFSET, 32'h0000_1234 + round);
      reset_window = 1'b0;
      read_expect(A_LAT_OFFSET, 32'h0000_1234 + round, "write in the first cycle after reset");
      wait_rx_drained();

      // Reset values of every flow and counter
      read_expect(A_LANE_CTRL, 0, "after reset");
      read_expect(A_LAT_SHIFT, 0, "after reset");
      for (int f = 0; f < FLOWS; f++) begin
        read_expect(flow_addr(f, R_CTRL), 0, "after reset");
        read_expect(flow_addr(f, R_SEQ), 0, "after reset");
        check_flow_state(f, "after reset");
      end
      check_counters("after reset");
    end

    // Traffic again from the kept patterns
    for (int f = 0; f < 4; f++) setup_flow(f, 16'h0F00 * (f + 1), 128 + 16 * f, 4, 50 + 3 * f, tod_now + 300 + 5 * f, 0, 0);
    for (int f = 0; f < 4; f++) enable_flow(f);
    loop_on = 1'b1;
    write_ok(A_LANE_CTRL, 1);
    wait_cycles(1200);
    drain_and_disable();
    for (int f = 0; f < 4; f++) check_flow_state(f, "traffic after reset");
    check_counters("traffic after reset");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  string replay_case;

  initial begin
    replay_case = "";
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng = 32'(seed) * 32'h9E3779B9 + 32'h1234567;
    errors         = 0;
    cycle          = 0;
    watchdog_limit = 120000;
    tod_now        = 64'h100 * NS;
    checks_on      = 1'b0;
    reset_window   = 1'b0;
    reset_start    = -100;
    quiet_from     = 0;
    pattern_on_port = 1'b0;
    enable_cycle   = 0;
    exact_launch   = 1'b0;
    profile_check  = 1'b0;
    loop_on        = 1'b0;
    loop_impair    = 1'b0;
    held_wait      = 0;
    impaired       = 0;
    history_len    = 0;
    for (int f = 0; f < FLOWS; f++) impair_seen[f] = 0;
    capture_on     = 1'b0;
    window_on      = 1'b0;
    tready_mode    = 0;
    tready_mode_run = (test_name == "tready");
    loop_delay     = 20;
    max_loop_delay = 0;
    min_loop_delay = 1 << 30;
    divert_delay   = -1;
    rsp_state      = 0;
    rsp_next       = 0;
    rsp_total      = 0;
    rsp_done_cycle = -1;
    rq_head        = 0;
    rq_tail        = 0;
    rq_count       = 0;
    rx_active      = 1'b0;
    rx_prev_last   = -10;
    dv_head        = 0;
    dv_count       = 0;
    tx_in_frame    = 1'b0;
    tx_is_rsp      = 1'b0;
    prev_valid     = 1'b0;
    prev_ready     = 1'b1;
    cap_used       = 0;
    events_err     = 0;
    events_lat     = 0;
    lat_last_delay = 0;
    cross_second   = 0;
    tx_latency_max = 0;
    tx_latency_bad = 0;
    req_open       = 1'b0;
    ack_seen       = 1'b0;
    ack_delay_max  = 0;
    for (int i = 0; i < 256; i++) begin
      tod_ring[i]    = tod_now;
      table_valid[i] = 1'b0;
      table_word[i]  = '0;
    end
    for (int i = 0; i < EVN; i++) begin
      ev_err_v[i] = 1'b0;
      ev_err_f[i] = 0;
      ev_err_c[i] = 0;
      ev_lat_v[i] = 1'b0;
      ev_lat_b[i] = 0;
    end
    for (int i = 0; i < 4; i++) rsp_ret_valid[i] = 1'b0;
    for (int f = 0; f < FLOWS; f++) cap_count[f] = 0;
    for (int i = 0; i < 512; i++) pattern_mirror[i] = '0;
    for (int i = 0; i < 64; i++) profile_mirror[i] = '0;
    reset_mirror();
    read_static_cases();
    for (int i = 0; i < PATTERN_FLOWS; i++) slot_flow[i] = (i < FLOWS) ? i : -1;
    for (int f = 0; f < FLOWS; f++) flow_slot[f] = f;

    // Inputs at rest
    rst_n         = 1'b0;
    tx_tready     = 1'b1;
    rx_tvalid     = 1'b0;
    rx_tdata      = '0;
    rx_tkeep      = '0;
    rx_tlast      = 1'b0;
    rx_tuser      = 1'b0;
    tod_time      = '0;
    divert_en     = 1'b1;
    cfg_req       = 1'b0;
    cfg_write     = 1'b0;
    cfg_addr      = '0;
    cfg_wdata     = '0;
    rsp_pending   = 1'b0;
    rsp_beats     = '0;
    rsp_data      = '0;
    rsp_keep      = '0;
    rsp_last      = 1'b0;
    lane_lock     = 1'b0;
    bist_sel      = 1'b0;
    bist_ce       = 1'b0;
    bist_we       = 1'b0;
    bist_bg       = 1'b0;
    bist_cmp      = 1'b0;
    bist_clr      = 1'b0;
    bist_addr     = '0;
    dft_scan_en   = 1'b0;
    dft_test_mode = 1'b0;
    dft_scan_in   = '0;

    if (FLOWS < 16 || FLOWS > PATTERN_FLOWS) begin
      $display("BENCH FAIL the bench takes 16 to %0d flows, not %0d", PATTERN_FLOWS, FLOWS);
      $finish;
    end

    wait_cycles(2);
    reset_dut(6);
    wait_cycles(1);
    checks_on = 1'b1;
    wait_cycles(2);

    case (test_name)
      "workload": test_workload();
      "latency": begin
        test_latency();
        test_disable_after_launch();
      end
      "tready":   test_tready();
      "profile": begin
        test_profile();
        test_due_compare();
      end
      "sequence": replay_case = "sequence.txt";
      "vlan":     replay_case = "vlan.txt";
      "badfcs":   replay_case = "badfcs.txt";
      "long":     replay_case = "long.txt";
      "table":    test_table();
      "regs": begin
        test_regs();
        test_write_collision();
      end
      "reset":    test_reset();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    if (replay_case != "")
      run_replay(replay_case, (test_name == "vlan") ? 32'h100 : 0, (test_name == "vlan") ? 2 : (test_name == "sequence") ? 8 : 17);
    wait_cycles(20);
    if (req_open) fail("request still open at the end");
    if (ack_delay_max > 4) fail($sformatf("cfg_ack took %0d cycles", ack_delay_max));
    finish_run();
  end

endmodule
