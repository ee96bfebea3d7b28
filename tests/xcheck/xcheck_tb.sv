// ============================================================================
// xcheck_tb.sv
// Four-state reset benches of every level
// ============================================================================

`timescale 1ns/1ps

// ============================================================================
// Shared reset sequence and probe
// ============================================================================

package xcheck_pkg;

  localparam int RESET_CYCLES = 4;
  localparam int CHECK_CYCLES = 20;

  int    unknown_count = 0;
  string first_output  = "";
  int    first_cycle   = 0;

  // Outputs narrower than 128 bits are zero-extended, which keeps X and Z.
  task automatic probe(input string name, input logic [127:0] value, input int cycle);
    if ($isunknown(value)) begin
      if (unknown_count == 0) begin
        first_output = name;
        first_cycle  = cycle;
      end
      unknown_count++;
    end
  endtask

  task automatic report(input string level);
    if (unknown_count == 0) begin
      $display("XCHECK PASS %s %0d cycles", level, CHECK_CYCLES);
    end else begin
      $display("XCHECK FAIL %s %s unknown in cycle %0d after reset (%0d unknown samples)",
               level, first_output, first_cycle, unknown_count);
    end
  endtask

endpackage

// ============================================================================
// Lane partition
// ============================================================================

module xcheck_lane_tb;

  import fht_pkg::*;
  import xcheck_pkg::*;

  // Reset leaves the partition one cycle after rst_n rises
  localparam int RESET_LAG = 1;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;

  logic [DATA_W-1:0]      tx_tdata;
  logic [KEEP_W-1:0]      tx_tkeep;
  logic                   tx_tlast;
  logic                   tx_tvalid;
  logic                   cfg_ack;
  logic [1:0]             cfg_status;
  logic [31:0]            cfg_rdata;
  logic                   cfgrx_valid;
  logic [DATA_W-1:0]      cfgrx_data;
  logic [KEEP_W-1:0]      cfgrx_keep;
  logic                   cfgrx_last;
  logic                   cfgrx_user;
  logic                   rsp_req;
  logic [3:0]             rsp_index;
  logic                   rsp_done;
  logic                   lat_valid;
  logic [7:0]             lat_bin;
  logic                   err_valid;
  logic [FLOW_W-1:0]      err_flow;
  logic [15:0]            err_count;
  logic                   lane_idle;
  logic [5:0]             bist_fail;
  logic [LANE_CHAINS-1:0] dft_scan_out;

  always #5 clk = ~clk;

  fht_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .tx_tdata      (tx_tdata),
    .tx_tkeep      (tx_tkeep),
    .tx_tlast      (tx_tlast),
    .tx_tvalid     (tx_tvalid),
    .tx_tready     (1'b1),
    .rx_tdata      ('0),
    .rx_tkeep      ('0),
    .rx_tlast      (1'b0),
    .rx_tvalid     (1'b0),
    .rx_tuser      (1'b0),
    .tod_time      ('0),
    .divert_en     (1'b1),
    .cfg_req       (1'b0),
    .cfg_write     (1'b0),
    .cfg_addr      ('0),
    .cfg_wdata     ('0),
    .cfg_ack       (cfg_ack),
    .cfg_status    (cfg_status),
    .cfg_rdata     (cfg_rdata),
    .cfgrx_valid   (cfgrx_valid),
    .cfgrx_data    (cfgrx_data),
    .cfgrx_keep    (cfgrx_keep),
    .cfgrx_last    (cfgrx_last),
    .cfgrx_user    (cfgrx_user),
    .rsp_pending   (1'b0),
    .rsp_beats     ('0),
    .rsp_req       (rsp_req),
    .rsp_index     (rsp_index),
    .rsp_done      (rsp_done),
    .rsp_data      ('0),
    .rsp_keep      ('0),
    .rsp_last      (1'b0),
    .lat_valid     (lat_valid),
    .lat_bin       (lat_bin),
    .err_valid     (err_valid),
    .err_flow      (err_flow),
    .err_count     (err_count),
    .lane_lock     (1'b0),
    .lane_idle     (lane_idle),
    .bist_sel      (1'b0),
    .bist_ce       (1'b0),
    .bist_we       (1'b0),
    .bist_bg       (1'b0),
    .bist_cmp      (1'b0),
    .bist_clr      (1'b0),
    .bist_addr     ('0),
    .bist_fail     (bist_fail),
    .dft_scan_en   (1'b0),
    .dft_scan_in   ('0),
    .dft_test_mode (1'b0),
    .dft_scan_out  (dft_scan_out)
  );

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (RESET_LAG) @(posedge clk);

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      probe("tx_tvalid",   tx_tvalid,   cycle);
      probe("tx_tlast",    tx_tlast,    cycle);
      probe("cfg_ack",     cfg_ack,     cycle);
      probe("cfg_status",  cfg_status,  cycle);
      probe("cfgrx_valid", cfgrx_valid, cycle);
      probe("cfgrx_last",  cfgrx_last,  cycle);
      probe("cfgrx_user",  cfgrx_user,  cycle);
      probe("rsp_req",     rsp_req,     cycle);
      probe("rsp_index",   rsp_index,   cycle);
      probe("rsp_done",    rsp_done,    cycle);
      probe("lat_valid",   lat_valid,   cycle);
      probe("err_valid",   err_valid,   cycle);
      probe("lane_idle",   lane_idle,   cycle);
      probe("bist_fail",   bist_fail,   cycle);
    end

    report("fht_lane");
    $finish;
  end

endmodule

// ============================================================================
// Statistics partition
// ============================================================================

module xcheck_stats_tb;

  import fht_pkg::*;
  import xcheck_pkg::*;

  localparam int RESET_LAG = 1;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;

  logic                    cfg_ack;
  logic [1:0]              cfg_status;
  logic [31:0]             cfg_rdata;
  logic                    stats_sweeping;
  logic [7:0]              bist_fail;
  logic [STATS_CHAINS-1:0] dft_scan_out;

  always #5 clk = ~clk;

  fht_stats dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .lat_valid      ('0),
    .lat_bin        ('0),
    .err_valid      ('0),
    .err_flow       ('0),
    .err_count      ('0),
    .cfg_req        (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       ('0),
    .cfg_wdata      ('0),
    .cfg_ack        (cfg_ack),
    .cfg_status     (cfg_status),
    .cfg_rdata      (cfg_rdata),
    .lanes_idle     (1'b1),
    .stats_sweeping (stats_sweeping),
    .bist_sel       (1'b0),
    .bist_ce        (1'b0),
    .bist_we        (1'b0),
    .bist_bg        (1'b0),
    .bist_cmp       (1'b0),
    .bist_clr       (1'b0),
    .bist_addr      ('0),
    .bist_fail      (bist_fail),
    .dft_scan_en    (1'b0),
    .dft_test_mode  (1'b0),
    .dft_scan_in    ('0),
    .dft_scan_out   (dft_scan_out)
  );

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (RESET_LAG) @(posedge clk);

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      probe("cfg_ack",        cfg_ack,        cycle);
      probe("cfg_status",     cfg_status,     cycle);
      probe("stats_sweeping", stats_sweeping, cycle);
      probe("bist_fail",      bist_fail,      cycle);
    end

    report("fht_stats");
    $finish;
  end

endmodule

// ============================================================================
// Top level
// ============================================================================

module xcheck_top_tb;

  import fht_pkg::*;
  import xcheck_pkg::*;

  // Three distribution stages and the unit register
  localparam int RESET_LAG = 4;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;

  logic [DATA_W-1:0] tx_tdata  [4];
  logic [KEEP_W-1:0] tx_tkeep  [4];
  logic [3:0]        tx_tlast;
  logic [3:0]        tx_tvalid;
  logic [CHAINS-1:0] dft_scan_out;

  always #5 clk = ~clk;

  cheviot_fht dut (
    .clk           (clk),
    .rst_n         (rst_n),

    .tx0_tdata     (tx_tdata[0]),
    .tx0_tkeep     (tx_tkeep[0]),
    .tx0_tlast     (tx_tlast[0]),
    .tx0_tvalid    (tx_tvalid[0]),
    .tx0_tready    (1'b1),
    .rx0_tdata     ('0),
    .rx0_tkeep     ('0),
    .rx0_tlast     (1'b0),
    .rx0_tvalid    (1'b0),
    .rx0_tuser     (1'b0),

    .tx1_tdata     (tx_tdata[1]),
    .tx1_tkeep     (tx_tkeep[1]),
    .tx1_tlast     (tx_tlast[1]),
    .tx1_tvalid    (tx_tvalid[1]),
    .tx1_tready    (1'b1),
    .rx1_tdata     ('0),
    .rx1_tkeep     ('0),
    .rx1_tlast     (1'b0),
    .rx1_tvalid    (1'b0),
    .rx1_tuser     (1'b0),

    .tx2_tdata     (tx_tdata[2]),
    .tx2_tkeep     (tx_tkeep[2]),
    .tx2_tlast     (tx_tlast[2]),
    .tx2_tvalid    (tx_tvalid[2]),
    .tx2_tready    (1'b1),
    .rx2_tdata     ('0),
    .rx2_tkeep     ('0),
    .rx2_tlast     (1'b0),
    .rx2_tvalid    (1'b0),
    .rx2_tuser     (1'b0),

    .tx3_tdata     (tx_tdata[3]),
    .tx3_tkeep     (tx_tkeep[3]),
    .tx3_tlast     (tx_tlast[3]),
    .tx3_tvalid    (tx_tvalid[3]),
    .tx3_tready    (1'b1),
    .rx3_tdata     ('0),
    .rx3_tkeep     ('0),
    .rx3_tlast     (1'b0),
    .rx3_tvalid    (1'b0),
    .rx3_tuser     (1'b0),

    .tod_time      ('0),
    .dft_scan_en   (1'b0),
    .dft_test_mode (1'b0),
    .dft_scan_in   ('0),
    .dft_scan_out  (dft_scan_out)
  );

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (RESET_LAG) @(posedge clk);

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      probe("tx0_tvalid", tx_tvalid[0], cycle);
      probe("tx0_tlast",  tx_tlast[0],  cycle);
      probe("tx1_tvalid", tx_tvalid[1], cycle);
      probe("tx1_tlast",  tx_tlast[1],  cycle);
      probe("tx2_tvalid", tx_tvalid[2], cycle);
      probe("tx2_tlast",  tx_tlast[2],  cycle);
      probe("tx3_tvalid", tx_tvalid[3], cycle);
      probe("tx3_tlast",  tx_tlast[3],  cycle);
    end

    report("cheviot_fht");
    $finish;
  end

endmodule
