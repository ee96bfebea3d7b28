// ============================================================================
// cheviot_fht.sv
// Cheviot-FHT top level
// ============================================================================

module cheviot_fht
  import fht_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // MAC lane 0
  output logic [DATA_W-1:0] tx0_tdata,
  output logic [KEEP_W-1:0] tx0_tkeep,
  output logic              tx0_tlast,
  output logic              tx0_tvalid,
  input  logic              tx0_tready,
  input  logic [DATA_W-1:0] rx0_tdata,
  input  logic [KEEP_W-1:0] rx0_tkeep,
  input  logic              rx0_tlast,
  input  logic              rx0_tvalid,
  input  logic              rx0_tuser,

  // MAC lane 1
  output logic [DATA_W-1:0] tx1_tdata,
  output logic [KEEP_W-1:0] tx1_tkeep,
  output logic              tx1_tlast,
  output logic              tx1_tvalid,
  input  logic              tx1_tready,
  input  logic [DATA_W-1:0] rx1_tdata,
  input  logic [KEEP_W-1:0] rx1_tkeep,
  input  logic              rx1_tlast,
  input  logic              rx1_tvalid,
  input  logic              rx1_tuser,

  // MAC lane 2
  output logic [DATA_W-1:0] tx2_tdata,
  output logic [KEEP_W-1:0] tx2_tkeep,
  output logic              tx2_tlast,
  output logic              tx2_tvalid,
  input  logic              tx2_tready,
  input  logic [DATA_W-1:0] rx2_tdata,
  input  logic [KEEP_W-1:0] rx2_tkeep,
  input  logic              rx2_tlast,
  input  logic              rx2_tvalid,
  input  logic              rx2_tuser,

  // MAC lane 3
  output logic [DATA_W-1:0] tx3_tdata,
  output logic [KEEP_W-1:0] tx3_tkeep,
  output logic              tx3_tlast,
  output logic              tx3_tvalid,
  input  logic              tx3_tready,
  input  logic [DATA_W-1:0] rx3_tdata,
  input  logic [KEEP_W-1:0] rx3_tkeep,
  input  logic              rx3_tlast,
  input  logic              rx3_tvalid,
  input  logic              rx3_tuser,

  // Time of day
  input  logic [TOD_W-1:0]  tod_time,

  // Test
  input  logic              dft_scan_en,
  input  logic              dft_test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CHAINS-1:0] dft_scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [CHAINS-1:0] dft_scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  localparam int PARTS      = 5;
  localparam int STATS_PART = 4;
  localparam int STATS_SCAN = 4 * LANE_CHAINS;
  localparam int TOP_SCAN   = 4 * LANE_CHAINS + STATS_CHAINS;

  logic                rst_dist_n;
  logic                rst_q;
  logic [4*TOD_W-1:0]  tod_lane;

  // Partition outputs
  logic [3:0]          lane_cfg_ack;
  logic [1:0]          lane_cfg_status [4];
  logic [31:0]         lane_cfg_rdata [4];
  logic [3:0]          lane_lat_valid;
  logic [7:0]          lane_lat_bin [4];
  logic [3:0]          lane_err_valid;
  logic [FLOW_W-1:0]   lane_err_flow [4];
  logic [15:0]         lane_err_count [4];
  logic [3:0]          lane_idle;
  logic [5:0]          lane_bist_fail [4];

  logic                lane0_cfgrx_valid;
  logic [DATA_W-1:0]   lane0_cfgrx_data;
  logic [KEEP_W-1:0]   lane0_cfgrx_keep;
  logic                lane0_cfgrx_last;
  logic                lane0_cfgrx_user;
  logic                lane0_rsp_req;
  logic [3:0]          lane0_rsp_index;
  logic                lane0_rsp_done;

  logic                stats_cfg_ack;
  logic [1:0]          stats_cfg_status;
  logic [31:0]         stats_cfg_rdata;
  logic                stats_sweeping;
  logic [7:0]          stats_bist_fail;

  // Top unit outputs
  logic [5:0]          dec_cfg_req;
  logic                dec_cfg_write;
  logic [15:0]         dec_cfg_addr;
  logic [31:0]         dec_cfg_wdata;
  logic                dec_rsp_pending;
  logic [3:0]          dec_rsp_beats;
  logic [DATA_W-1:0]   dec_rsp_data;
  logic [KEEP_W-1:0]   dec_rsp_keep;
  logic                dec_rsp_last;

  logic                mbist_cfg_ack;
  logic [1:0]          mbist_cfg_status;
  logic [31:0]         mbist_cfg_rdata;
  logic                mbist_lane_lock;
  logic                mbist_sel;
  logic                mbist_ce;
  logic                mbist_we;
  logic [7:0]          mbist_addr;
  logic                mbist_bg;
  logic                mbist_cmp;
  logic                mbist_clr;

  // Band registers, index 0 to 3 for the lanes and 4 for statistics
  logic [PARTS-1:0]    band_cfg_req;
  logic                band_cfg_write;
  logic [15:0]         band_cfg_addr;
  logic [31:0]         band_cfg_wdata;
  logic [PARTS-1:0]    band_cfg_ack;
  logic [1:0]          band_cfg_status [PARTS];
  logic [31:0]         band_cfg_rdata [PARTS];

  // One collar select and one lock register per partition, each placed
  // beside its own partition: one register for all four lanes drove a wire
  // of about 500 um to lane 3 and missed setup there (lane_lock -42.7 ps at
  // the top, bist_sel -131 ps in flat timing). Synthesis would merge the
  // equal registers, so the canonicalize step marks them to be kept.
  logic                band_bist_sel [PARTS];
  logic                band_bist_ce;
  logic                band_bist_we;
  logic [7:0]          band_bist_addr;
  logic                band_bist_bg;
  logic                band_bist_cmp;
  logic                band_bist_clr;
  logic [31:0]         band_bist_fail;

  logic                band_lane_lock [4];
  logic [3:0]          band_lane_idle;
  logic                band_lanes_idle;
  logic                band_stats_sweeping;

  logic [3:0]          band_lat_valid;
  logic [31:0]         band_lat_bin;
  logic [3:0]          band_err_valid;
  localparam int FLOW_USED = $clog2(FLOWS);

  logic [4*FLOW_W-1:0]    band_err_flow;
  logic [4*FLOW_USED-1:0] band_err_flow_q;
  logic [63:0]         band_err_count;

  logic                band_cfgrx_valid;
  logic [DATA_W-1:0]   band_cfgrx_data;
  logic [KEEP_W-1:0]   band_cfgrx_keep;
  logic                band_cfgrx_last;
  logic                band_cfgrx_user;
  logic                band_rsp_pending;
  logic [3:0]          band_rsp_beats;
  logic [DATA_W-1:0]   band_rsp_data;
  logic [KEEP_W-1:0]   band_rsp_keep;
  logic                band_rsp_last;
  logic                band_rsp_req;
  logic [3:0]          band_rsp_index;
  logic                band_rsp_done;

  // ==========================================================================
  // Reset and time of day
  // ==========================================================================

  fht_reset u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_out_n (rst_dist_n)
  );

  // The band registers take the same boundary stage as every partition, so
  // they leave reset in the same cycle as the logic on both sides.
  always_ff @(posedge clk) begin
    rst_q <= rst_dist_n;
  end

  fht_tod u_tod (
    .clk      (clk),
    .tod_time (tod_time),
    .tod_lane (tod_lane)
  );

  // ==========================================================================
  // Band registers
  // ==========================================================================

  // Configuration requests
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      band_cfg_req   <= '0;
      band_cfg_write <= 1'b0;
    end else begin
      band_cfg_req   <= dec_cfg_req[PARTS-1:0];
      band_cfg_write <= dec_cfg_write;
    end
  end

  // Configuration responses
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      band_cfg_ack <= '0;
      for (int part = 0; part < PARTS; part++) begin
        band_cfg_status[part] <= '0;
      end
    end else begin
      band_cfg_ack <= {stats_cfg_ack, lane_cfg_ack};
      for (int lane = 0; lane < 4; lane++) begin
        band_cfg_status[lane] <= lane_cfg_status[lane];
      end
      band_cfg_status[STATS_PART] <= stats_cfg_status;
    end
  end

  // Address, write data and read-back data carry no reset, as the other
  // band data registers: the request and acknowledge flags qualify them.
  // With a reset, the one reset register steered 208 band bits across the
  // die, and that net set the top's worst setup path.
  always_ff @(posedge clk) begin
    band_cfg_addr  <= dec_cfg_addr;
    band_cfg_wdata <= dec_cfg_wdata;
    for (int lane = 0; lane < 4; lane++) begin
      band_cfg_rdata[lane] <= lane_cfg_rdata[lane];
    end
    band_cfg_rdata[STATS_PART] <= stats_cfg_rdata;
  end

  // BIST bus and fail flags
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int part = 0; part < PARTS; part++) begin
        band_bist_sel[part] <= 1'b0;
      end
      band_bist_ce   <= 1'b0;
      band_bist_we   <= 1'b0;
      band_bist_addr <= '0;
      band_bist_bg   <= 1'b0;
      band_bist_cmp  <= 1'b0;
      band_bist_clr  <= 1'b0;
      band_bist_fail <= '0;
    end else begin
      for (int part = 0; part < PARTS; part++) begin
        band_bist_sel[part] <= mbist_sel;
      end
      band_bist_ce   <= mbist_ce;
      band_bist_we   <= mbist_we;
      band_bist_addr <= mbist_addr;
      band_bist_bg   <= mbist_bg;
      band_bist_cmp  <= mbist_cmp;
      band_bist_clr  <= mbist_clr;
      band_bist_fail <= {stats_bist_fail, lane_bist_fail[3], lane_bist_fail[2],
                         lane_bist_fail[1], lane_bist_fail[0]};
    end
  end

  // Lock and idle
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      for (int lane = 0; lane < 4; lane++) begin
        band_lane_lock[lane] <= 1'b0;
      end
      band_lane_idle      <= '0;
      band_lanes_idle     <= 1'b0;
      band_stats_sweeping <= 1'b0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        band_lane_lock[lane] <= mbist_lane_lock;
      end
      band_lane_idle      <= lane_idle;
      band_lanes_idle     <= &lane_idle;
      band_stats_sweeping <= stats_sweeping;
    end
  end

  // Lane events
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      band_lat_valid <= '0;
      band_err_valid <= '0;
    end else begin
      band_lat_valid <= lane_lat_valid;
      band_err_valid <= lane_err_valid;
    end
  end

  // Flow numbers above FLOWS-1 never occur, so only the used bits are
  // registered and the upper bits of the statistics inputs are tied low.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      band_lat_bin[8*lane +: 8]                  <= lane_lat_bin[lane];
      band_err_flow_q[FLOW_USED*lane +: FLOW_USED] <= lane_err_flow[lane][FLOW_USED-1:0];
      band_err_count[16*lane +: 16]              <= lane_err_count[lane];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      band_err_flow[FLOW_W*lane +: FLOW_W] = FLOW_W'(band_err_flow_q[FLOW_USED*lane +: FLOW_USED]);
    end
  end

  // Lane 0 configuration stream
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      band_cfgrx_valid <= 1'b0;
      band_cfgrx_keep  <= '0;
      band_cfgrx_last  <= 1'b0;
      band_cfgrx_user  <= 1'b0;
      band_rsp_pending <= 1'b0;
      band_rsp_beats   <= '0;
      band_rsp_keep    <= '0;
      band_rsp_last    <= 1'b0;
      band_rsp_req     <= 1'b0;
      band_rsp_index   <= '0;
      band_rsp_done    <= 1'b0;
    end else begin
      band_cfgrx_valid <= lane0_cfgrx_valid;
      band_cfgrx_keep  <= lane0_cfgrx_keep;
      band_cfgrx_last  <= lane0_cfgrx_last;
      band_cfgrx_user  <= lane0_cfgrx_user;
      band_rsp_pending <= dec_rsp_pending;
      band_rsp_beats   <= dec_rsp_beats;
      band_rsp_keep    <= dec_rsp_keep;
      band_rsp_last    <= dec_rsp_last;
      band_rsp_req     <= lane0_rsp_req;
      band_rsp_index   <= lane0_rsp_index;
      band_rsp_done    <= lane0_rsp_done;
    end
  end

  always_ff @(posedge clk) begin
    band_cfgrx_data <= lane0_cfgrx_data;
    band_rsp_data   <= dec_rsp_data;
  end

  // ==========================================================================
  // Configuration decoder and BIST controller
  // ==========================================================================

  fht_cfg_decoder u_cfg (
    .clk         (clk),
    .rst_n       (rst_dist_n),
    .cfgrx_valid (band_cfgrx_valid),
    .cfgrx_data  (band_cfgrx_data),
    .cfgrx_keep  (band_cfgrx_keep),
    .cfgrx_last  (band_cfgrx_last),
    .cfgrx_user  (band_cfgrx_user),
    .rsp_pending (dec_rsp_pending),
    .rsp_beats   (dec_rsp_beats),
    .rsp_req     (band_rsp_req),
    .rsp_index   (band_rsp_index),
    .rsp_done    (band_rsp_done),
    .rsp_data    (dec_rsp_data),
    .rsp_keep    (dec_rsp_keep),
    .rsp_last    (dec_rsp_last),
    .cfg_req     (dec_cfg_req),
    .cfg_write   (dec_cfg_write),
    .cfg_addr    (dec_cfg_addr),
    .cfg_wdata   (dec_cfg_wdata),
    .cfg_ack     ({mbist_cfg_ack, band_cfg_ack}),
    .cfg_status  ({mbist_cfg_status, band_cfg_status[4], band_cfg_status[3],
                   band_cfg_status[2], band_cfg_status[1], band_cfg_status[0]}),
    .cfg_rdata   ({mbist_cfg_rdata, band_cfg_rdata[4], band_cfg_rdata[3],
                   band_cfg_rdata[2], band_cfg_rdata[1], band_cfg_rdata[0]})
  );

  fht_mbist_ctrl u_mbist (
    .clk            (clk),
    .rst_n          (rst_dist_n),
    .cfg_req        (dec_cfg_req[TGT_MBIST]),
    .cfg_write      (dec_cfg_write),
    .cfg_addr       (dec_cfg_addr),
    .cfg_wdata      (dec_cfg_wdata),
    .cfg_ack        (mbist_cfg_ack),
    .cfg_status     (mbist_cfg_status),
    .cfg_rdata      (mbist_cfg_rdata),
    .lane_idle      (band_lane_idle),
    .stats_sweeping (band_stats_sweeping),
    .lane_lock      (mbist_lane_lock),
    .bist_sel       (mbist_sel),
    .bist_ce        (mbist_ce),
    .bist_we        (mbist_we),
    .bist_addr      (mbist_addr),
    .bist_bg        (mbist_bg),
    .bist_cmp       (mbist_cmp),
    .bist_clr       (mbist_clr),
    .bist_fail      (band_bist_fail)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  // Lanes 1 to 3 divert no configuration frames, so their cfgrx and rsp
  // outputs stay open and their response inputs are tied low.
  // verilator lint_off PINCONNECTEMPTY

  fht_lane u_lane0 (
    .clk           (clk),
    .rst_n         (rst_dist_n),
    .tx_tdata      (tx0_tdata),
    .tx_tkeep      (tx0_tkeep),
    .tx_tlast      (tx0_tlast),
    .tx_tvalid     (tx0_tvalid),
    .tx_tready     (tx0_tready),
    .rx_tdata      (rx0_tdata),
    .rx_tkeep      (rx0_tkeep),
    .rx_tlast      (rx0_tlast),
    .rx_tvalid     (rx0_tvalid),
    .rx_tuser      (rx0_tuser),
    .tod_time      (tod_lane[0*TOD_W +: TOD_W]),
    .divert_en     (1'b1),
    .cfg_req       (band_cfg_req[0]),
    .cfg_write     (band_cfg_write),
    .cfg_addr      (band_cfg_addr),
    .cfg_wdata     (band_cfg_wdata),
    .cfg_ack       (lane_cfg_ack[0]),
    .cfg_status    (lane_cfg_status[0]),
    .cfg_rdata     (lane_cfg_rdata[0]),
    .cfgrx_valid   (lane0_cfgrx_valid),
    .cfgrx_data    (lane0_cfgrx_data),
    .cfgrx_keep    (lane0_cfgrx_keep),
    .cfgrx_last    (lane0_cfgrx_last),
    .cfgrx_user    (lane0_cfgrx_user),
    .rsp_pending   (band_rsp_pending),
    .rsp_beats     (band_rsp_beats),
    .rsp_req       (lane0_rsp_req),
    .rsp_index     (lane0_rsp_index),
    .rsp_done      (lane0_rsp_done),
    .rsp_data      (band_rsp_data),
    .rsp_keep      (band_rsp_keep),
    .rsp_last      (band_rsp_last),
    .lat_valid     (lane_lat_valid[0]),
    .lat_bin       (lane_lat_bin[0]),
    .err_valid     (lane_err_valid[0]),
    .err_flow      (lane_err_flow[0]),
    .err_count     (lane_err_count[0]),
    .lane_lock     (band_lane_lock[0]),
    .lane_idle     (lane_idle[0]),
    .bist_sel      (band_bist_sel[0]),
    .bist_ce       (band_bist_ce),
    .bist_we       (band_bist_we),
    .bist_bg       (band_bist_bg),
    .bist_cmp      (band_bist_cmp),
    .bist_clr      (band_bist_clr),
    .bist_addr     (band_bist_addr),
    .bist_fail     (lane_bist_fail[0]),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .dft_scan_in   (dft_scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .dft_scan_out  (dft_scan_out[0*LANE_CHAINS +: LANE_CHAINS])
  );

  fht_lane u_lane1 (
    .clk           (clk),
    .rst_n         (rst_dist_n),
    .tx_tdata      (tx1_tdata),
    .tx_tkeep      (tx1_tkeep),
    .tx_tlast      (tx1_tlast),
    .tx_tvalid     (tx1_tvalid),
    .tx_tready     (tx1_tready),
    .rx_tdata      (rx1_tdata),
    .rx_tkeep      (rx1_tkeep),
    .rx_tlast      (rx1_tlast),
    .rx_tvalid     (rx1_tvalid),
    .rx_tuser      (rx1_tuser),
    .tod_time      (tod_lane[1*TOD_W +: TOD_W]),
    .divert_en     (1'b0),
    .cfg_req       (band_cfg_req[1]),
    .cfg_write     (band_cfg_write),
    .cfg_addr      (band_cfg_addr),
    .cfg_wdata     (band_cfg_wdata),
    .cfg_ack       (lane_cfg_ack[1]),
    .cfg_status    (lane_cfg_status[1]),
    .cfg_rdata     (lane_cfg_rdata[1]),
    .cfgrx_valid   (),
    .cfgrx_data    (),
    .cfgrx_keep    (),
    .cfgrx_last    (),
    .cfgrx_user    (),
    .rsp_pending   (1'b0),
    .rsp_beats     (4'd0),
    .rsp_req       (),
    .rsp_index     (),
    .rsp_done      (),
    .rsp_data      ('0),
    .rsp_keep      ('0),
    .rsp_last      (1'b0),
    .lat_valid     (lane_lat_valid[1]),
    .lat_bin       (lane_lat_bin[1]),
    .err_valid     (lane_err_valid[1]),
    .err_flow      (lane_err_flow[1]),
    .err_count     (lane_err_count[1]),
    .lane_lock     (band_lane_lock[1]),
    .lane_idle     (lane_idle[1]),
    .bist_sel      (band_bist_sel[1]),
    .bist_ce       (band_bist_ce),
    .bist_we       (band_bist_we),
    .bist_bg       (band_bist_bg),
    .bist_cmp      (band_bist_cmp),
    .bist_clr      (band_bist_clr),
    .bist_addr     (band_bist_addr),
    .bist_fail     (lane_bist_fail[1]),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .dft_scan_in   (dft_scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .dft_scan_out  (dft_scan_out[1*LANE_CHAINS +: LANE_CHAINS])
  );

  fht_lane u_lane2 (
    .clk           (clk),
    .rst_n         (rst_dist_n),
    .tx_tdata      (tx2_tdata),
    .tx_tkeep      (tx2_tkeep),
    .tx_tlast      (tx2_tlast),
    .tx_tvalid     (tx2_tvalid),
    .tx_tready     (tx2_tready),
    .rx_tdata      (rx2_tdata),
    .rx_tkeep      (rx2_tkeep),
    .rx_tlast      (rx2_tlast),
    .rx_tvalid     (rx2_tvalid),
    .rx_tuser      (rx2_tuser),
    .tod_time      (tod_lane[2*TOD_W +: TOD_W]),
    .divert_en     (1'b0),
    .cfg_req       (band_cfg_req[2]),
    .cfg_write     (band_cfg_write),
    .cfg_addr      (band_cfg_addr),
    .cfg_wdata     (band_cfg_wdata),
    .cfg_ack       (lane_cfg_ack[2]),
    .cfg_status    (lane_cfg_status[2]),
    .cfg_rdata     (lane_cfg_rdata[2]),
    .cfgrx_valid   (),
    .cfgrx_data    (),
    .cfgrx_keep    (),
    .cfgrx_last    (),
    .cfgrx_user    (),
    .rsp_pending   (1'b0),
    .rsp_beats     (4'd0),
    .rsp_req       (),
    .rsp_index     (),
    .rsp_done      (),
    .rsp_data      ('0),
    .rsp_keep      ('0),
    .rsp_last      (1'b0),
    .lat_valid     (lane_lat_valid[2]),
    .lat_bin       (lane_lat_bin[2]),
    .err_valid     (lane_err_valid[2]),
    .err_flow      (lane_err_flow[2]),
    .err_count     (lane_err_count[2]),
    .lane_lock     (band_lane_lock[2]),
    .lane_idle     (lane_idle[2]),
    .bist_sel      (band_bist_sel[2]),
    .bist_ce       (band_bist_ce),
    .bist_we       (band_bist_we),
    .bist_bg       (band_bist_bg),
    .bist_cmp      (band_bist_cmp),
    .bist_clr      (band_bist_clr),
    .bist_addr     (band_bist_addr),
    .bist_fail     (lane_bist_fail[2]),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .dft_scan_in   (dft_scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .dft_scan_out  (dft_scan_out[2*LANE_CHAINS +: LANE_CHAINS])
  );

  fht_lane u_lane3 (
    .clk           (clk),
    .rst_n         (rst_dist_n),
    .tx_tdata      (tx3_tdata),
    .tx_tkeep      (tx3_tkeep),
    .tx_tlast      (tx3_tlast),
    .tx_tvalid     (tx3_tvalid),
    .tx_tready     (tx3_tready),
    .rx_tdata      (rx3_tdata),
    .rx_tkeep      (rx3_tkeep),
    .rx_tlast      (rx3_tlast),
    .rx_tvalid     (rx3_tvalid),
    .rx_tuser      (rx3_tuser),
    .tod_time      (tod_lane[3*TOD_W +: TOD_W]),
    .divert_en     (1'b0),
    .cfg_req       (band_cfg_req[3]),
    .cfg_write     (band_cfg_write),
    .cfg_addr      (band_cfg_addr),
    .cfg_wdata     (band_cfg_wdata),
    .cfg_ack       (lane_cfg_ack[3]),
    .cfg_status    (lane_cfg_status[3]),
    .cfg_rdata     (lane_cfg_rdata[3]),
    .cfgrx_valid   (),
    .cfgrx_data    (),
    .cfgrx_keep    (),
    .cfgrx_last    (),
    .cfgrx_user    (),
    .rsp_pending   (1'b0),
    .rsp_beats     (4'd0),
    .rsp_req       (),
    .rsp_index     (),
    .rsp_done      (),
    .rsp_data      ('0),
    .rsp_keep      ('0),
    .rsp_last      (1'b0),
    .lat_valid     (lane_lat_valid[3]),
    .lat_bin       (lane_lat_bin[3]),
    .err_valid     (lane_err_valid[3]),
    .err_flow      (lane_err_flow[3]),
    .err_count     (lane_err_count[3]),
    .lane_lock     (band_lane_lock[3]),
    .lane_idle     (lane_idle[3]),
    .bist_sel      (band_bist_sel[3]),
    .bist_ce       (band_bist_ce),
    .bist_we       (band_bist_we),
    .bist_bg       (band_bist_bg),
    .bist_cmp      (band_bist_cmp),
    .bist_clr      (band_bist_clr),
    .bist_addr     (band_bist_addr),
    .bist_fail     (lane_bist_fail[3]),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .dft_scan_in   (dft_scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .dft_scan_out  (dft_scan_out[3*LANE_CHAINS +: LANE_CHAINS])
  );

  // verilator lint_on PINCONNECTEMPTY

  // ==========================================================================
  // Statistics
  // ==========================================================================

  fht_stats u_stats (
    .clk           (clk),
    .rst_n         (rst_dist_n),
    .lat_valid     (band_lat_valid),
    .lat_bin       (band_lat_bin),
    .err_valid     (band_err_valid),
    .err_flow      (band_err_flow),
    .err_count     (band_err_count),
    .cfg_req       (band_cfg_req[STATS_PART]),
    .cfg_write     (band_cfg_write),
    .cfg_addr      (band_cfg_addr),
    .cfg_wdata     (band_cfg_wdata),
    .cfg_ack       (stats_cfg_ack),
    .cfg_status    (stats_cfg_status),
    .cfg_rdata     (stats_cfg_rdata),
    .lanes_idle    (band_lanes_idle),
    .stats_sweeping(stats_sweeping),
    .bist_sel      (band_bist_sel[STATS_PART]),
    .bist_ce       (band_bist_ce),
    .bist_we       (band_bist_we),
    .bist_bg       (band_bist_bg),
    .bist_cmp      (band_bist_cmp),
    .bist_clr      (band_bist_clr),
    .bist_addr     (band_bist_addr),
    .bist_fail     (stats_bist_fail),
    .dft_scan_en   (dft_scan_en),
    .dft_test_mode (dft_test_mode),
    .dft_scan_in   (dft_scan_in[STATS_SCAN +: STATS_CHAINS]),
    .dft_scan_out  (dft_scan_out[STATS_SCAN +: STATS_CHAINS])
  );

  // Scan chains of the top are stitched after synthesis
  assign dft_scan_out[TOP_SCAN +: TOP_CHAINS] = '0;

endmodule
