// ============================================================================
// fht_lane.sv
// Lane partition: traffic generator and analyzer
// ============================================================================

module fht_lane
  import fht_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // MAC transmit
  output logic [DATA_W-1:0]      tx_tdata,
  output logic [KEEP_W-1:0]      tx_tkeep,
  output logic                   tx_tlast,
  output logic                   tx_tvalid,
  input  logic                   tx_tready,

  // MAC receive
  input  logic [DATA_W-1:0]      rx_tdata,
  input  logic [KEEP_W-1:0]      rx_tkeep,
  input  logic                   rx_tlast,
  input  logic                   rx_tvalid,
  input  logic                   rx_tuser,

  input  logic [TOD_W-1:0]       tod_time,
  input  logic                   divert_en,

  // Configuration bus
  input  logic                   cfg_req,
  input  logic                   cfg_write,
  input  logic [15:0]            cfg_addr,
  input  logic [31:0]            cfg_wdata,
  output logic                   cfg_ack,
  output logic [1:0]             cfg_status,
  output logic [31:0]            cfg_rdata,

  // Diverted configuration frames
  output logic                   cfgrx_valid,
  output logic [DATA_W-1:0]      cfgrx_data,
  output logic [KEEP_W-1:0]      cfgrx_keep,
  output logic                   cfgrx_last,
  output logic                   cfgrx_user,

  // Response frames
  input  logic                   rsp_pending,
  input  logic [3:0]             rsp_beats,
  output logic                   rsp_req,
  output logic [3:0]             rsp_index,
  output logic                   rsp_done,
  input  logic [DATA_W-1:0]      rsp_data,
  input  logic [KEEP_W-1:0]      rsp_keep,
  input  logic                   rsp_last,

  // Statistics events
  output logic                   lat_valid,
  output logic [7:0]             lat_bin,
  output logic                   err_valid,
  output logic [FLOW_W-1:0]      err_flow,
  output logic [15:0]            err_count,

  input  logic                   lane_lock,
  output logic                   lane_idle,

  // Memory BIST
  input  logic                   bist_sel,
  input  logic                   bist_ce,
  input  logic                   bist_we,
  input  logic                   bist_bg,
  input  logic                   bist_cmp,
  input  logic                   bist_clr,
  input  logic [7:0]             bist_addr,
  output logic [5:0]             bist_fail,

  // Scan
  // verilator lint_off UNUSEDSIGNAL
  input  logic                   dft_scan_en,
  input  logic [LANE_CHAINS-1:0] dft_scan_in,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   dft_test_mode,
  output logic [LANE_CHAINS-1:0] dft_scan_out
);

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic             rst_q;
  logic [TOD_W-1:0] tod_q;
  logic             divert_q;

  always_ff @(posedge clk) begin
    rst_q    <= rst_n;
    tod_q    <= tod_time;
    divert_q <= divert_en;
  end

  logic       bist_sel_q;
  logic       bist_ce_q;
  logic       bist_we_q;
  logic       bist_bg_q;
  logic       bist_cmp_q;
  logic       bist_clr_q;
  logic [7:0] bist_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bist_sel_q <= 1'b0;
      bist_ce_q  <= 1'b0;
      bist_we_q  <= 1'b0;
      bist_bg_q  <= 1'b0;
      bist_cmp_q <= 1'b0;
      bist_clr_q <= 1'b0;
    end else begin
      bist_sel_q <= bist_sel;
      bist_ce_q  <= bist_ce;
      bist_we_q  <= bist_we;
      bist_bg_q  <= bist_bg;
      bist_cmp_q <= bist_cmp;
      bist_clr_q <= bist_clr;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist_addr;
  end

  // Scan chains are stitched after synthesis
  assign dft_scan_out = '0;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic                  lane_en;
  logic [31:0]           lat_offset;
  logic [4:0]            lat_shift;
  logic [FLOWS-1:0]      flow_en;
  logic [FLOWS-1:0]      flow_format;
  logic [FLOWS-1:0]      flow_tagged;
  logic [FLOWS*9-1:0]    flow_start;
  logic [FLOWS*9-1:0]    flow_len;
  logic [FLOWS*4-1:0]    flow_lastb;
  logic [FLOWS*30-1:0]   flow_period;
  logic [FLOWS*6-1:0]    flow_prof_base;
  logic [FLOWS*7-1:0]    flow_prof_len;
  logic [FLOWS*16-1:0]   flow_id;
  logic [FLOWS*8-1:0]    flow_tbl_base;
  logic [FLOWS*4-1:0]    flow_tbl_log2;

  logic                  sched_wr;
  logic [1:0]            sched_wsel;
  logic [FLOW_W-1:0]     sched_wflow;
  logic [31:0]           sched_wdata;
  logic [FLOW_W-1:0]     sched_rflow;
  logic [1:0]            sched_rsel;
  logic [31:0]           sched_rdata;

  logic [FLOW_W-1:0]     seq_rflow;
  logic [16:0]           seq_exp;
  logic [15:0]           seq_loss;
  logic [15:0]           seq_dup;
  logic [15:0]           seq_reorder;
  logic [FLOW_W-1:0]     lat_rflow;
  logic [15:0]           lat_miss;

  logic                  pat_wr;
  logic [PAT_AW-1:0]     pat_waddr;
  logic [DATA_W-1:0]     pat_wdata;
  logic                  prof_wr;
  logic [PROF_AW-1:0]    prof_waddr;
  logic [PROF_W-1:0]     prof_wdata;

  logic                  rx_frame_inc;
  logic                  rx_badfcs_inc;
  logic                  rx_unknown_inc;
  logic                  rx_align_inc;
  logic                  tx_frame_inc;
  logic                  tx_rsp_inc;
  logic                  tx_busy;
  logic                  rx_busy;
  logic                  tbl_busy;

  fht_lane_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_q),
    .test_mode      (dft_test_mode),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_status     (cfg_status),
    .cfg_rdata      (cfg_rdata),
    .lane_lock      (lane_lock),
    .lane_idle      (lane_idle),
    .lane_en        (lane_en),
    .lat_offset     (lat_offset),
    .lat_shift      (lat_shift),
    .flow_en        (flow_en),
    .flow_format    (flow_format),
    .flow_tagged    (flow_tagged),
    .flow_start     (flow_start),
    .flow_len       (flow_len),
    .flow_lastb     (flow_lastb),
    .flow_period    (flow_period),
    .flow_prof_base (flow_prof_base),
    .flow_prof_len  (flow_prof_len),
    .flow_id        (flow_id),
    .flow_tbl_base  (flow_tbl_base),
    .flow_tbl_log2  (flow_tbl_log2),
    .sched_wr       (sched_wr),
    .sched_wsel     (sched_wsel),
    .sched_wflow    (sched_wflow),
    .sched_wdata    (sched_wdata),
    .sched_rflow    (sched_rflow),
    .sched_rsel     (sched_rsel),
    .sched_rdata    (sched_rdata),
    .seq_rflow      (seq_rflow),
    .seq_exp        (seq_exp),
    .seq_loss       (seq_loss),
    .seq_dup        (seq_dup),
    .seq_reorder    (seq_reorder),
    .lat_rflow      (lat_rflow),
    .lat_miss       (lat_miss),
    .pat_wr         (pat_wr),
    .pat_waddr      (pat_waddr),
    .pat_wdata      (pat_wdata),
    .prof_wr        (prof_wr),
    .prof_waddr     (prof_waddr),
    .prof_wdata     (prof_wdata),
    .rx_frame_inc   (rx_frame_inc),
    .rx_badfcs_inc  (rx_badfcs_inc),
    .rx_unknown_inc (rx_unknown_inc),
    .rx_align_inc   (rx_align_inc),
    .tx_frame_inc   (tx_frame_inc),
    .tx_rsp_inc     (tx_rsp_inc),
    .tx_busy        (tx_busy),
    .rx_busy        (rx_busy),
    .tbl_busy       (tbl_busy)
  );

  // ==========================================================================
  // Transmit path
  // ==========================================================================

  logic                  prof_req;
  logic [FLOW_W-1:0]     prof_req_flow;
  logic [PROF_AW-1:0]    prof_req_index;
  logic                  prof_rsp_valid;
  logic [FLOW_W-1:0]     prof_rsp_flow;
  logic [PROF_W-1:0]     prof_rsp_offset;
  logic                  prof_rd_ce;
  logic [PROF_AW-1:0]    prof_rd_addr;
  logic [PROF_W-1:0]     prof_rd_data;

  logic                  pick_valid;
  logic [FLOW_W-1:0]     pick_flow;
  logic [15:0]           pick_seq;
  logic                  pick_ready;

  logic                  txb_rd;
  logic [PAT_AW-1:0]     txb_addr;
  logic [DATA_W-1:0]     txb_rdata0;
  logic [DATA_W-1:0]     txb_rdata1;

  logic                  tw_valid;
  logic [FLOW_W-1:0]     tw_flow;
  logic [15:0]           tw_seq;
  logic [15:0]           tw_sec;
  logic [31:0]           tw_ns;

  fht_sched u_sched (
    .clk             (clk),
    .rst_n           (rst_q),
    .lane_en         (lane_en),
    .flow_en         (flow_en),
    .flow_period     (flow_period),
    .flow_prof_base  (flow_prof_base),
    .flow_prof_len   (flow_prof_len),
    .tod_q           (tod_q),
    .sched_wr        (sched_wr),
    .sched_wsel      (sched_wsel),
    .sched_wflow     (sched_wflow),
    .sched_wdata     (sched_wdata),
    .sched_rflow     (sched_rflow),
    .sched_rsel      (sched_rsel),
    .sched_rdata     (sched_rdata),
    .prof_req        (prof_req),
    .prof_req_flow   (prof_req_flow),
    .prof_req_index  (prof_req_index),
    .prof_rsp_valid  (prof_rsp_valid),
    .prof_rsp_flow   (prof_rsp_flow),
    .prof_rsp_offset (prof_rsp_offset),
    .pick_valid      (pick_valid),
    .pick_flow       (pick_flow),
    .pick_seq        (pick_seq),
    .pick_ready      (pick_ready)
  );

  fht_profile u_profile_unit (
    .clk             (clk),
    .rst_n           (rst_q),
    .prof_req        (prof_req),
    .prof_req_flow   (prof_req_flow),
    .prof_req_index  (prof_req_index),
    .prof_rsp_valid  (prof_rsp_valid),
    .prof_rsp_flow   (prof_rsp_flow),
    .prof_rsp_offset (prof_rsp_offset),
    .prof_rd_ce      (prof_rd_ce),
    .prof_rd_addr    (prof_rd_addr),
    .prof_rd_data    (prof_rd_data)
  );

  fht_player u_player (
    .clk          (clk),
    .rst_n        (rst_q),
    .pick_valid   (pick_valid),
    .pick_flow    (pick_flow),
    .pick_seq     (pick_seq),
    .pick_ready   (pick_ready),
    .flow_start   (flow_start),
    .flow_len     (flow_len),
    .flow_lastb   (flow_lastb),
    .flow_tagged  (flow_tagged),
    .tod_q        (tod_q),
    .txb_rd       (txb_rd),
    .txb_addr     (txb_addr),
    .txb_rdata0   (txb_rdata0),
    .txb_rdata1   (txb_rdata1),
    .tx_tdata     (tx_tdata),
    .tx_tkeep     (tx_tkeep),
    .tx_tlast     (tx_tlast),
    .tx_tvalid    (tx_tvalid),
    .tx_tready    (tx_tready),
    .rsp_pending  (rsp_pending),
    .rsp_beats    (rsp_beats),
    .rsp_req      (rsp_req),
    .rsp_index    (rsp_index),
    .rsp_done     (rsp_done),
    .rsp_data     (rsp_data),
    .rsp_keep     (rsp_keep),
    .rsp_last     (rsp_last),
    .tw_valid     (tw_valid),
    .tw_flow      (tw_flow),
    .tw_seq       (tw_seq),
    .tw_sec       (tw_sec),
    .tw_ns        (tw_ns),
    .tx_frame_inc (tx_frame_inc),
    .tx_rsp_inc   (tx_rsp_inc),
    .tx_busy      (tx_busy)
  );

  // ==========================================================================
  // Transmit-time table
  // ==========================================================================

  logic                  lk_valid;
  logic [FLOW_W-1:0]     lk_flow;
  logic [15:0]           lk_seq;
  logic                  lk_rvalid;
  logic [63:0]           lk_entry;
  logic                  tbl_ce;
  logic                  tbl_we;
  logic [TBL_AW-1:0]     tbl_addr;
  logic [63:0]           tbl_wdata;
  logic [63:0]           tbl_rdata;

  fht_txtime u_txtime (
    .clk           (clk),
    .rst_n         (rst_q),
    .flow_tbl_base (flow_tbl_base),
    .flow_tbl_log2 (flow_tbl_log2),
    .tw_valid      (tw_valid),
    .tw_flow       (tw_flow),
    .tw_seq        (tw_seq),
    .tw_sec        (tw_sec),
    .tw_ns         (tw_ns),
    .lk_valid      (lk_valid),
    .lk_flow       (lk_flow),
    .lk_seq        (lk_seq),
    .lk_rvalid     (lk_rvalid),
    .lk_entry      (lk_entry),
    .tbl_ce        (tbl_ce),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_wdata     (tbl_wdata),
    .tbl_rdata     (tbl_rdata),
    .tbl_busy      (tbl_busy)
  );

  // ==========================================================================
  // Receive path
  // ==========================================================================

  logic                  sel_valid;
  logic [8:0]            sel_start;
  logic [8:0]            sel_len;
  logic [3:0]            sel_lastb;
  logic                  sel_tagged;
  logic                  sel_shift;

  logic                  aw_valid;
  logic [DATA_W-1:0]     aw_data;
  logic [31:0]           aw_next;
  logic [KEEP_W-1:0]     aw_keep;
  logic [3:0]            aw_next_keep;
  logic [8:0]            aw_index;
  logic                  aw_final;
  logic                  aw_solo;
  logic                  aw_commit;
  logic [FLOW_W-1:0]     aw_flow;

  logic                  fr_commit;
  logic [FLOW_W-1:0]     fr_flow;
  logic [15:0]           fr_seq;

  logic                  look_req;
  logic [FLOW_W-1:0]     look_flow;
  logic [15:0]           look_seq;
  logic [15:0]           look_sec;
  logic [31:0]           look_ns;

  logic                  rxc_rd;
  logic [PAT_AW-1:0]     rxc_addr;
  logic [DATA_W-1:0]     rxc_rdata0;
  logic [DATA_W-1:0]     rxc_rdata1;

  fht_rx_parser u_parser (
    .clk            (clk),
    .rst_n          (rst_q),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tlast       (rx_tlast),
    .rx_tvalid      (rx_tvalid),
    .rx_tuser       (rx_tuser),
    .tod_q          (tod_q),
    .lane_en        (lane_en),
    .divert_en      (divert_q),
    .flow_en        (flow_en),
    .flow_format    (flow_format),
    .flow_tagged    (flow_tagged),
    .flow_start     (flow_start),
    .flow_len       (flow_len),
    .flow_lastb     (flow_lastb),
    .flow_id        (flow_id),
    .cfgrx_valid    (cfgrx_valid),
    .cfgrx_data     (cfgrx_data),
    .cfgrx_keep     (cfgrx_keep),
    .cfgrx_last     (cfgrx_last),
    .cfgrx_user     (cfgrx_user),
    .rx_frame_inc   (rx_frame_inc),
    .rx_badfcs_inc  (rx_badfcs_inc),
    .rx_unknown_inc (rx_unknown_inc),
    .rx_align_inc   (rx_align_inc),
    .rx_busy        (rx_busy),
    .sel_valid      (sel_valid),
    .sel_start      (sel_start),
    .sel_len        (sel_len),
    .sel_lastb      (sel_lastb),
    .sel_tagged     (sel_tagged),
    .sel_shift      (sel_shift),
    .aw_valid       (aw_valid),
    .aw_data        (aw_data),
    .aw_next        (aw_next),
    .aw_keep        (aw_keep),
    .aw_next_keep   (aw_next_keep),
    .aw_index       (aw_index),
    .aw_final       (aw_final),
    .aw_solo        (aw_solo),
    .aw_commit      (aw_commit),
    .aw_flow        (aw_flow),
    .fr_commit      (fr_commit),
    .fr_flow        (fr_flow),
    .fr_seq         (fr_seq),
    .look_req       (look_req),
    .look_flow      (look_flow),
    .look_seq       (look_seq),
    .look_sec       (look_sec),
    .look_ns        (look_ns)
  );

  fht_seqchk u_seqchk (
    .clk         (clk),
    .rst_n       (rst_q),
    .test_mode   (dft_test_mode),
    .flow_en     (flow_en),
    .fr_commit   (fr_commit),
    .fr_flow     (fr_flow),
    .fr_seq      (fr_seq),
    .seq_rflow   (seq_rflow),
    .seq_exp     (seq_exp),
    .seq_loss    (seq_loss),
    .seq_dup     (seq_dup),
    .seq_reorder (seq_reorder)
  );

  fht_compare u_compare (
    .clk          (clk),
    .rst_n        (rst_q),
    .sel_valid    (sel_valid),
    .sel_start    (sel_start),
    .sel_len      (sel_len),
    .sel_lastb    (sel_lastb),
    .sel_tagged   (sel_tagged),
    .sel_shift    (sel_shift),
    .aw_valid     (aw_valid),
    .aw_data      (aw_data),
    .aw_next      (aw_next),
    .aw_keep      (aw_keep),
    .aw_next_keep (aw_next_keep),
    .aw_index     (aw_index),
    .aw_final     (aw_final),
    .aw_solo      (aw_solo),
    .aw_commit    (aw_commit),
    .aw_flow      (aw_flow),
    .rxc_rd       (rxc_rd),
    .rxc_addr     (rxc_addr),
    .rxc_rdata0   (rxc_rdata0),
    .rxc_rdata1   (rxc_rdata1),
    .err_valid    (err_valid),
    .err_flow     (err_flow),
    .err_count    (err_count)
  );

  fht_latency u_latency (
    .clk        (clk),
    .rst_n      (rst_q),
    .test_mode  (dft_test_mode),
    .flow_en    (flow_en),
    .lat_offset (lat_offset),
    .lat_shift  (lat_shift),
    .look_req   (look_req),
    .look_flow  (look_flow),
    .look_seq   (look_seq),
    .look_sec   (look_sec),
    .look_ns    (look_ns),
    .lk_valid   (lk_valid),
    .lk_flow    (lk_flow),
    .lk_seq     (lk_seq),
    .lk_rvalid  (lk_rvalid),
    .lk_entry   (lk_entry),
    .fr_commit  (fr_commit),
    .fr_flow    (fr_flow),
    .lat_valid  (lat_valid),
    .lat_bin    (lat_bin),
    .lat_rflow  (lat_rflow),
    .lat_miss   (lat_miss)
  );

  // ==========================================================================
  // Pattern banks and receive copies
  // ==========================================================================

  // Pattern writes take the port over reads. They only happen while the lane
  // is disabled and drained, so the two never meet.
  logic [1:0]        txb_ce;
  logic [1:0]        rxc_ce;
  logic [7:0]        txb_port_addr;
  logic [7:0]        rxc_port_addr;

  assign txb_port_addr = pat_wr ? pat_waddr[7:0] : txb_addr[7:0];
  assign rxc_port_addr = pat_wr ? pat_waddr[7:0] : rxc_addr[7:0];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank_select
    assign txb_ce[bank] = (txb_rd & (txb_addr[8] == bank[0])) | (pat_wr & (pat_waddr[8] == bank[0]));
    assign rxc_ce[bank] = (rxc_rd & (rxc_addr[8] == bank[0])) | (pat_wr & (pat_waddr[8] == bank[0]));
  end

  fht_sram_sp #(.WIDTH(DATA_W), .DEPTH(256)) u_txbank0 (
    .clk        (clk),
    .rst_n      (rst_q),
    .func_ce    (txb_ce[0]),
    .func_we    (pat_wr),
    .func_addr  (txb_port_addr),
    .func_wdata (pat_wdata),
    .func_rdata (txb_rdata0),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (bist_fail[0]),
    .test_mode  (dft_test_mode)
  );

  fht_sram_sp #(.WIDTH(DATA_W), .DEPTH(256)) u_txbank1 (
    .clk        (clk),
    .rst_n      (rst_q),
    .func_ce    (txb_ce[1]),
    .func_we    (pat_wr),
    .func_addr  (txb_port_addr),
    .func_wdata (pat_wdata),
    .func_rdata (txb_rdata1),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (bist_fail[1]),
    .test_mode  (dft_test_mode)
  );

  fht_sram_sp #(.WIDTH(DATA_W), .DEPTH(256)) u_rxcopy0 (
    .clk        (clk),
    .rst_n      (rst_q),
    .func_ce    (rxc_ce[0]),
    .func_we    (pat_wr),
    .func_addr  (rxc_port_addr),
    .func_wdata (pat_wdata),
    .func_rdata (rxc_rdata0),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (bist_fail[2]),
    .test_mode  (dft_test_mode)
  );

  fht_sram_sp #(.WIDTH(DATA_W), .DEPTH(256)) u_rxcopy1 (
    .clk        (clk),
    .rst_n      (rst_q),
    .func_ce    (rxc_ce[1]),
    .func_we    (pat_wr),
    .func_addr  (rxc_port_addr),
    .func_wdata (pat_wdata),
    .func_rdata (rxc_rdata1),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (bist_fail[3]),
    .test_mode  (dft_test_mode)
  );

  // ==========================================================================
  // Table and profile memories
  // ==========================================================================

  fht_sram_sp #(.WIDTH(64), .DEPTH(256)) u_table (
    .clk        (clk),
    .rst_n      (rst_q),
    .func_ce    (tbl_ce),
    .func_we    (tbl_we),
    .func_addr  (tbl_addr),
    .func_wdata (tbl_wdata),
    .func_rdata (tbl_rdata),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (bist_fail[4]),
    .test_mode  (dft_test_mode)
  );

  // Profile writes take the port over the reads of fht_profile
  logic               prof_ce;
  logic [PROF_AW-1:0] prof_port_addr;

  assign prof_ce        = prof_wr | prof_rd_ce;
  assign prof_port_addr = prof_wr ? prof_waddr : prof_rd_addr;

  fht_sram_sp #(.WIDTH(PROF_W), .DEPTH(64)) u_profile (
    .clk        (clk),
    .rst_n      (rst_q),
    .func_ce    (prof_ce),
    .func_we    (prof_wr),
    .func_addr  (prof_port_addr),
    .func_wdata (prof_wdata),
    .func_rdata (prof_rd_data),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (bist_fail[5]),
    .test_mode  (dft_test_mode)
  );

endmodule
