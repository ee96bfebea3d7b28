// ============================================================================
// fht_txtime.sv
// Transmit-time table writes and lookups
// ============================================================================

module fht_txtime
  import fht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [FLOWS*8-1:0]    flow_tbl_base,
  input  logic [FLOWS*4-1:0]    flow_tbl_log2,

  input  logic                  tw_valid,
  input  logic [FLOW_W-1:0]     tw_flow,
  input  logic [15:0]           tw_seq,
  input  logic [15:0]           tw_sec,
  input  logic [31:0]           tw_ns,

  input  logic                  lk_valid,
  input  logic [FLOW_W-1:0]     lk_flow,
  input  logic [15:0]           lk_seq,
  output logic                  lk_rvalid,
  output logic [63:0]           lk_entry,

  output logic                  tbl_ce,
  output logic                  tbl_we,
  output logic [TBL_AW-1:0]     tbl_addr,
  output logic [63:0]           tbl_wdata,
  input  logic [63:0]           tbl_rdata,

  output logic                  tbl_busy
);

  localparam int IDX_W = $clog2(FLOWS);

  // ==========================================================================
  // Entry address per flow
  // ==========================================================================

  logic [TBL_AW-1:0] lk_addr;
  logic [TBL_AW-1:0] tw_addr;
  logic [7:0]        lk_base;
  logic [3:0]        lk_log2;
  logic [7:0]        tw_base;
  logic [3:0]        tw_log2;
  logic [7:0]        lk_mask;
  logic [7:0]        tw_mask;

  assign lk_base = flow_tbl_base[lk_flow[IDX_W-1:0]*8 +: 8];
  assign lk_log2 = flow_tbl_log2[lk_flow[IDX_W-1:0]*4 +: 4];
  assign tw_base = flow_tbl_base[tw_flow[IDX_W-1:0]*8 +: 8];
  assign tw_log2 = flow_tbl_log2[tw_flow[IDX_W-1:0]*4 +: 4];

  // A window of 2^8 or more covers the whole table.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      lk_mask[b] = lk_log2 > 4'(b);
      tw_mask[b] = tw_log2 > 4'(b);
    end
  end

  assign lk_addr = lk_base + (lk_seq[7:0] & lk_mask);
  assign tw_addr = tw_base + (tw_seq[7:0] & tw_mask);

  // ==========================================================================
  // One-entry write buffer
  // ==========================================================================

  // Writes and lookups each come at most once every four cycles, so a write
  // held by a lookup always finds the next cycle free.

  logic              hold_valid_q;
  logic [TBL_AW-1:0] hold_addr_q;
  logic [63:0]       hold_data_q;
  logic [63:0]       tw_entry;

  assign tw_entry = {tw_seq, tw_sec, tw_ns};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
    end else begin
      hold_valid_q <= lk_valid & tw_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid && tw_valid) begin
      hold_addr_q <= tw_addr;
      hold_data_q <= tw_entry;
    end
  end

  // ==========================================================================
  // Table port: lookup, then held write, then new write
  // ==========================================================================

  always_comb begin
    tbl_ce    = 1'b0;
    tbl_we    = 1'b0;
    tbl_addr  = '0;
    tbl_wdata = '0;
    if (lk_valid) begin
      tbl_ce   = 1'b1;
      tbl_addr = lk_addr;
    end else if (hold_valid_q) begin
      tbl_ce    = 1'b1;
      tbl_we    = 1'b1;
      tbl_addr  = hold_addr_q;
      tbl_wdata = hold_data_q;
    end else if (tw_valid) begin
      tbl_ce    = 1'b1;
      tbl_we    = 1'b1;
      tbl_addr  = tw_addr;
      tbl_wdata = tw_entry;
    end
  end

  // ==========================================================================
  // Lookup answer
  // ==========================================================================

  logic [SRAM_LATENCY-1:0] lk_pipe_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_pipe_q <= '0;
    end else begin
      lk_pipe_q <= {lk_pipe_q[SRAM_LATENCY-2:0], lk_valid};
    end
  end

  assign lk_rvalid = lk_pipe_q[SRAM_LATENCY-1];
  assign lk_entry  = tbl_rdata;
  assign tbl_busy  = hold_valid_q;

endmodule
