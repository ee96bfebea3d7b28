// ============================================================================
// fht_stats.sv
// Statistics partition
// ============================================================================

module fht_stats
  import fht_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [3:0]              lat_valid,
  input  logic [31:0]             lat_bin,
  input  logic [3:0]              err_valid,
  input  logic [4*FLOW_W-1:0]     err_flow,
  input  logic [63:0]             err_count,

  input  logic                    cfg_req,
  input  logic                    cfg_write,
  input  logic [15:0]             cfg_addr,
  input  logic [31:0]             cfg_wdata,
  output logic                    cfg_ack,
  output logic [1:0]              cfg_status,
  output logic [31:0]             cfg_rdata,

  input  logic                    lanes_idle,
  output logic                    stats_sweeping,

  input  logic                    bist_sel,
  input  logic                    bist_ce,
  input  logic                    bist_we,
  input  logic                    bist_bg,
  input  logic                    bist_cmp,
  input  logic                    bist_clr,
  input  logic [7:0]              bist_addr,
  output logic [7:0]              bist_fail,

  input  logic                    dft_scan_en,
  input  logic                    dft_test_mode,
  input  logic [STATS_CHAINS-1:0] dft_scan_in,
  output logic [STATS_CHAINS-1:0] dft_scan_out
);

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Input boundary registers
  // --------------------------------------------------------------------------

  logic [3:0]          lat_valid_q;
  logic [31:0]         lat_bin_q;
  logic [3:0]          err_valid_q;
  logic [4*FLOW_W-1:0] err_flow_q;
  logic [63:0]         err_count_q;

  logic                cfg_req_q;
  logic                cfg_write_q;
  logic [15:0]         cfg_addr_q;
  logic                cfg_clear_q;
  logic                lanes_idle_q;

  logic                bist_sel_q;
  logic                bist_ce_q;
  logic                bist_we_q;
  logic                bist_bg_q;
  logic                bist_cmp_q;
  logic                bist_clr_q;
  logic [7:0]          bist_addr_q;

  // Valids clear while rst_q is low, which includes the first cycle with
  // rst_n high. The first strobe taken is the one in the cycle after.

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      lat_valid_q  <= '0;
      err_valid_q  <= '0;
      cfg_req_q    <= 1'b0;
      lanes_idle_q <= 1'b0;
      bist_sel_q   <= 1'b0;
      bist_ce_q    <= 1'b0;
      bist_we_q    <= 1'b0;
      bist_cmp_q   <= 1'b0;
      bist_clr_q   <= 1'b0;
    end else begin
      lat_valid_q  <= lat_valid;
      err_valid_q  <= err_valid;
      cfg_req_q    <= cfg_req;
      lanes_idle_q <= lanes_idle;
      bist_sel_q   <= bist_sel;
      bist_ce_q    <= bist_ce;
      bist_we_q    <= bist_we;
      bist_cmp_q   <= bist_cmp;
      bist_clr_q   <= bist_clr;
    end
  end

  always_ff @(posedge clk) begin
    lat_bin_q   <= lat_bin;
    err_flow_q  <= err_flow;
    err_count_q <= err_count;
    cfg_write_q <= cfg_write;
    cfg_addr_q  <= cfg_addr;
    cfg_clear_q <= cfg_wdata[0];
    bist_bg_q   <= bist_bg;
    bist_addr_q <= bist_addr;
  end

  // --------------------------------------------------------------------------
  // Configuration target
  // --------------------------------------------------------------------------

  logic         sweep;
  logic [6:0]   sweep_addr;
  logic [3:0]   hist_rd_req;
  logic [3:0]   flow_rd_req;
  logic [6:0]   rd_addr;
  logic         rd_upper;
  logic [7:0]   rd_valid;
  logic [255:0] rd_data;

  fht_stats_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_q),
    .cfg_req        (cfg_req_q),
    .cfg_write      (cfg_write_q),
    .cfg_addr       (cfg_addr_q),
    .cfg_clear      (cfg_clear_q),
    .cfg_ack        (cfg_ack),
    .cfg_status     (cfg_status),
    .cfg_rdata      (cfg_rdata),
    .lanes_idle     (lanes_idle_q),
    .bist_sel       (bist_sel_q),
    .lat_valid      (lat_valid_q),
    .err_valid      (err_valid_q),
    .sweep          (sweep),
    .sweep_addr     (sweep_addr),
    .stats_sweeping (stats_sweeping),
    .hist_rd_req    (hist_rd_req),
    .flow_rd_req    (flow_rd_req),
    .rd_addr        (rd_addr),
    .rd_upper       (rd_upper),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data)
  );

  // --------------------------------------------------------------------------
  // Per-lane units
  // --------------------------------------------------------------------------

  logic [7:0] unit_fail;

  fht_hist u_hist0 (
    .clk        (clk),
    .rst_n      (rst_q),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .ev_valid   (lat_valid_q[0]),
    .ev_bin     (lat_bin_q[7:0]),
    .rd_req     (hist_rd_req[0]),
    .rd_addr    (rd_addr),
    .rd_upper   (rd_upper),
    .rd_valid   (rd_valid[0]),
    .rd_data    (rd_data[31:0]),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (unit_fail[0]),
    .test_mode  (dft_test_mode)
  );

  fht_hist u_hist1 (
    .clk        (clk),
    .rst_n      (rst_q),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .ev_valid   (lat_valid_q[1]),
    .ev_bin     (lat_bin_q[15:8]),
    .rd_req     (hist_rd_req[1]),
    .rd_addr    (rd_addr),
    .rd_upper   (rd_upper),
    .rd_valid   (rd_valid[1]),
    .rd_data    (rd_data[63:32]),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (unit_fail[1]),
    .test_mode  (dft_test_mode)
  );

  fht_hist u_hist2 (
    .clk        (clk),
    .rst_n      (rst_q),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .ev_valid   (lat_valid_q[2]),
    .ev_bin     (lat_bin_q[23:16]),
    .rd_req     (hist_rd_req[2]),
    .rd_addr    (rd_addr),
    .rd_upper   (rd_upper),
    .rd_valid   (rd_valid[2]),
    .rd_data    (rd_data[95:64]),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (unit_fail[2]),
    .test_mode  (dft_test_mode)
  );

  fht_hist u_hist3 (
    .clk        (clk),
    .rst_n      (rst_q),
    .sweep      (sweep),
    .sweep_addr (sweep_addr),
    .ev_valid   (lat_valid_q[3]),
    .ev_bin     (lat_bin_q[31:24]),
    .rd_req     (hist_rd_req[3]),
    .rd_addr    (rd_addr),
    .rd_upper   (rd_upper),
    .rd_valid   (rd_valid[3]),
    .rd_data    (rd_data[127:96]),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (unit_fail[3]),
    .test_mode  (dft_test_mode)
  );

  fht_flowcnt u_flowcnt0 (
    .clk        (clk),
    .rst_n      (rst_q),
    .sweep      (sweep),
    .sweep_addr (sweep_addr[5:0]),
    .ev_valid   (err_valid_q[0]),
    .ev_flow    (err_flow_q[5:0]),
    .ev_count   (err_count_q[15:0]),
    .rd_req     (flow_rd_req[0]),
    .rd_addr    (rd_addr[5:0]),
    .rd_upper   (rd_upper),
    .rd_valid   (rd_valid[4]),
    .rd_data    (rd_data[159:128]),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (unit_fail[4]),
    .test_mode  (dft_test_mode)
  );

  fht_flowcnt u_flowcnt1 (
    .clk        (clk),
    .rst_n      (rst_q),
    .sweep      (sweep),
    .sweep_addr (sweep_addr[5:0]),
    .ev_valid   (err_valid_q[1]),
    .ev_flow    (err_flow_q[11:6]),
    .ev_count   (err_count_q[31:16]),
    .rd_req     (flow_rd_req[1]),
    .rd_addr    (rd_addr[5:0]),
    .rd_upper   (rd_upper),
    .rd_valid   (rd_valid[5]),
    .rd_data    (rd_data[191:160]),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (unit_fail[5]),
    .test_mode  (dft_test_mode)
  );

  fht_flowcnt u_flowcnt2 (
    .clk        (clk),
    .rst_n      (rst_q),
    .sweep      (sweep),
    .sweep_addr (sweep_addr[5:0]),
    .ev_valid   (err_valid_q[2]),
    .ev_flow    (err_flow_q[17:12]),
    .ev_count   (err_count_q[47:32]),
    .rd_req     (flow_rd_req[2]),
    .rd_addr    (rd_addr[5:0]),
    .rd_upper   (rd_upper),
    .rd_valid   (rd_valid[6]),
    .rd_data    (rd_data[223:192]),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (unit_fail[6]),
    .test_mode  (dft_test_mode)
  );

  fht_flowcnt u_flowcnt3 (
    .clk        (clk),
    .rst_n      (rst_q),
    .sweep      (sweep),
    .sweep_addr (sweep_addr[5:0]),
    .ev_valid   (err_valid_q[3]),
    .ev_flow    (err_flow_q[23:18]),
    .ev_count   (err_count_q[63:48]),
    .rd_req     (flow_rd_req[3]),
    .rd_addr    (rd_addr[5:0]),
    .rd_upper   (rd_upper),
    .rd_valid   (rd_valid[7]),
    .rd_data    (rd_data[255:224]),
    .bist_sel   (bist_sel_q),
    .bist_ce    (bist_ce_q),
    .bist_we    (bist_we_q),
    .bist_addr  (bist_addr_q),
    .bist_bg    (bist_bg_q),
    .bist_cmp   (bist_cmp_q),
    .bist_clr   (bist_clr_q),
    .bist_fail  (unit_fail[7]),
    .test_mode  (dft_test_mode)
  );

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= unit_fail;
    end
  end

  // Only the clear bit of cfg_wdata has a function here. Scan chains are
  // stitched after synthesis, so the scan inputs have no load in RTL.

  logic unused_inputs;

  assign unused_inputs = (^cfg_wdata[31:1]) ^ dft_scan_en ^ (^dft_scan_in);
  assign dft_scan_out  = '0;

endmodule
