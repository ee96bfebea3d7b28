// ============================================================================
// fht_player.sv
// Pattern and response frame player
// ============================================================================

module fht_player
  import fht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  pick_valid,
  input  logic [FLOW_W-1:0]     pick_flow,
  input  logic [15:0]           pick_seq,
  output logic                  pick_ready,

  input  logic [FLOWS*9-1:0]    flow_start,
  input  logic [FLOWS*9-1:0]    flow_len,
  input  logic [FLOWS*4-1:0]    flow_lastb,
  input  logic [FLOWS-1:0]      flow_tagged,
  input  logic [TOD_W-1:0]      tod_q,

  output logic                  txb_rd,
  output logic [PAT_AW-1:0]     txb_addr,
  input  logic [DATA_W-1:0]     txb_rdata0,
  input  logic [DATA_W-1:0]     txb_rdata1,

  output logic [DATA_W-1:0]     tx_tdata,
  output logic [KEEP_W-1:0]     tx_tkeep,
  output logic                  tx_tlast,
  output logic                  tx_tvalid,
  input  logic                  tx_tready,

  input  logic                  rsp_pending,
  input  logic [3:0]            rsp_beats,
  output logic                  rsp_req,
  output logic [3:0]            rsp_index,
  output logic                  rsp_done,
  input  logic [DATA_W-1:0]     rsp_data,
  input  logic [KEEP_W-1:0]     rsp_keep,
  input  logic                  rsp_last,

  output logic                  tw_valid,
  output logic [FLOW_W-1:0]     tw_flow,
  output logic [15:0]           tw_seq,
  output logic [15:0]           tw_sec,
  output logic [31:0]           tw_ns,

  output logic                  tx_frame_inc,
  output logic                  tx_rsp_inc,
  output logic                  tx_busy
);

  localparam int IDX_W          = $clog2(FLOWS);
  localparam int SKID_DEPTH     = 4;
  localparam int SEQ_UNTAGGED   = HDR_UNTAGGED - 18;
  localparam int SEQ_TAGGED     = HDR_TAGGED - 18;
  localparam int STAMP_UNTAGGED = HDR_UNTAGGED - 16;
  localparam int STAMP_TAGGED   = HDR_TAGGED - 16;

  // ==========================================================================
  // T2 descriptor register
  // ==========================================================================

  logic                 desc_valid_q;
  logic [FLOW_W-1:0]    desc_flow_q;
  logic [PAT_AW-1:0]    desc_start_q;
  logic [8:0]           desc_len_q;
  logic [3:0]           desc_lastb_q;
  logic                 desc_tagged_q;
  logic [15:0]          desc_seq_q;
  logic                 desc_take;
  logic                 pick_take;

  logic [PAT_AW-1:0]    pick_start;
  logic [8:0]           pick_len;
  logic [3:0]           pick_lastb;
  logic                 pick_tagged;

  logic [IDX_W-1:0]     pick_index;

  assign pick_index  = pick_flow[IDX_W-1:0];
  assign pick_start  = flow_start[pick_index*9 +: 9];
  assign pick_len    = flow_len[pick_index*9 +: 9];
  assign pick_lastb  = flow_lastb[pick_index*4 +: 4];
  assign pick_tagged = flow_tagged[pick_index];

  assign pick_ready = ~desc_valid_q;
  assign pick_take  = pick_valid & pick_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid_q <= 1'b0;
    end else if (pick_take) begin
      desc_valid_q <= 1'b1;
    end else if (desc_take) begin
      desc_valid_q <= 1'b0;
    end
  end

  // The start address drives the bank address even while idle, so the
  // descriptor is reset to keep that bus defined.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_flow_q   <= '0;
      desc_start_q  <= '0;
      desc_len_q    <= '0;
      desc_lastb_q  <= '0;
      desc_tagged_q <= 1'b0;
    end else if (pick_take) begin
      desc_flow_q   <= pick_flow;
      desc_start_q  <= pick_start;
      desc_len_q    <= pick_len;
      desc_lastb_q  <= pick_lastb;
      desc_tagged_q <= pick_tagged;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_take) begin
      desc_seq_q <= pick_seq;
    end
  end

  // ==========================================================================
  // Issue credit
  // ==========================================================================

  // Beats past the issue slot and not yet in the port register never exceed
  // the skid depth, so a beat is issued only while fewer are outstanding.

  logic [2:0]           skid_count;
  logic                 m3_valid_q;
  logic                 m4_valid_q;
  logic                 m5_valid_q;
  logic [3:0]           outstanding;
  logic                 credit;
  logic                 rsp_credit;
  logic                 rsp_req_q;

  assign outstanding = {1'b0, skid_count} + {3'd0, m3_valid_q} + {3'd0, m4_valid_q} + {3'd0, m5_valid_q};
  assign credit      = outstanding < 4'(SKID_DEPTH);

  // Response beats are requested one cycle ahead of their slot, so they
  // also count the beat requested in the previous cycle.
  assign rsp_credit  = (outstanding + {3'd0, rsp_req_q}) < 4'(SKID_DEPTH);

  // ==========================================================================
  // Pattern read sequencer
  // ==========================================================================

  logic                 read_active_q;
  logic [PAT_AW-1:0]    read_addr_q;
  logic [8:0]           read_left_q;
  logic                 read_second_q;
  logic [FLOW_W-1:0]    read_flow_q;
  logic [3:0]           read_lastb_q;
  logic                 read_tagged_q;
  logic [15:0]          read_seq_q;
  logic                 rsp_active_q;
  logic                 rsp_start;
  logic                 frame_start;
  logic                 issue;
  logic                 between;
  logic                 rsp_pending_q;
  logic                 rsp_served_q;

  assign between     = ~read_active_q & ~rsp_active_q & ~rsp_req_q;
  assign rsp_start   = between & rsp_pending_q & ~rsp_served_q;
  assign frame_start = between & ~(rsp_pending_q & ~rsp_served_q) & desc_valid_q & credit;
  assign desc_take   = frame_start;
  assign issue       = read_active_q ? credit : frame_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_second_q <= 1'b0;
      read_addr_q   <= '0;
      read_left_q   <= '0;
    end else if (frame_start) begin
      read_active_q <= desc_len_q > 9'd1;
      read_second_q <= 1'b1;
      read_addr_q   <= desc_start_q + 9'd1;
      read_left_q   <= desc_len_q - 9'd2;
    end else if (read_active_q && credit) begin
      read_active_q <= read_left_q != 9'd0;
      read_second_q <= 1'b0;
      read_addr_q   <= read_addr_q + 9'd1;
      read_left_q   <= read_left_q - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_start) begin
      read_flow_q   <= desc_flow_q;
      read_lastb_q  <= desc_lastb_q;
      read_tagged_q <= desc_tagged_q;
      read_seq_q    <= desc_seq_q;
    end
  end

  assign txb_rd   = issue;
  assign txb_addr = read_active_q ? read_addr_q : desc_start_q;

  // ==========================================================================
  // Response sequencer
  // ==========================================================================

  logic [3:0]           rsp_beats_q;
  logic [3:0]           rsp_total_q;
  logic [3:0]           rsp_next_q;
  logic [3:0]           rsp_index_q;
  logic                 rsp_ask;
  logic                 rsp_final;

  // A response starts once per rising rsp_pending, because the level stays
  // high for a few cycles after rsp_done while the top sees the strobe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_pending_q <= 1'b0;
      rsp_beats_q   <= '0;
      rsp_served_q  <= 1'b0;
    end else begin
      rsp_pending_q <= rsp_pending;
      rsp_beats_q   <= rsp_beats;
      if (rsp_start) begin
        rsp_served_q <= 1'b1;
      end else if (!rsp_pending_q) begin
        rsp_served_q <= 1'b0;
      end
    end
  end

  assign rsp_ask   = rsp_active_q & rsp_credit;
  assign rsp_final = (rsp_next_q + 4'd1) >= rsp_total_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_active_q <= 1'b0;
      rsp_total_q  <= '0;
      rsp_next_q   <= '0;
      rsp_req_q    <= 1'b0;
      rsp_index_q  <= '0;
    end else begin
      rsp_req_q   <= rsp_ask;
      rsp_index_q <= rsp_ask ? rsp_next_q : 4'd0;
      if (rsp_start) begin
        rsp_active_q <= 1'b1;
        rsp_total_q  <= rsp_beats_q;
        rsp_next_q   <= '0;
      end else if (rsp_ask) begin
        rsp_active_q <= ~rsp_final;
        rsp_next_q   <= rsp_next_q + 4'd1;
      end
    end
  end

  assign rsp_req   = rsp_req_q;
  assign rsp_index = rsp_index_q;

  // Response beat input register
  logic [DATA_W-1:0]    rsp_data_q;
  logic [KEEP_W-1:0]    rsp_keep_q;
  logic                 rsp_last_q;

  always_ff @(posedge clk) begin
    rsp_data_q <= rsp_data;
    rsp_keep_q <= rsp_keep;
    rsp_last_q <= rsp_last;
  end

  // ==========================================================================
  // Beat tags along the read latency (T3 to T5)
  // ==========================================================================

  logic                 slot_valid;
  logic                 slot_rsp;
  logic                 slot_bank;
  logic                 slot_second;
  logic                 slot_last;
  logic [3:0]           slot_lastb;
  logic                 slot_tagged;
  logic [15:0]          slot_seq;
  logic [FLOW_W-1:0]    slot_flow;

  assign slot_valid  = issue | rsp_req_q;
  assign slot_rsp    = rsp_req_q;
  assign slot_bank   = txb_addr[8];
  assign slot_second = read_active_q & read_second_q;
  assign slot_last   = read_active_q ? (read_left_q == 9'd0) : (desc_len_q <= 9'd1);
  assign slot_lastb  = read_active_q ? read_lastb_q : desc_lastb_q;
  assign slot_tagged = read_active_q ? read_tagged_q : desc_tagged_q;
  assign slot_seq    = read_active_q ? read_seq_q : desc_seq_q;
  assign slot_flow   = read_active_q ? read_flow_q : desc_flow_q;

  logic                 m3_rsp_q;
  logic                 m3_bank_q;
  logic                 m3_second_q;
  logic                 m3_last_q;
  logic [3:0]           m3_lastb_q;
  logic                 m3_tagged_q;
  logic [15:0]          m3_seq_q;
  logic [FLOW_W-1:0]    m3_flow_q;
  logic                 m4_rsp_q;
  logic                 m4_bank_q;
  logic                 m4_second_q;
  logic                 m4_last_q;
  logic [3:0]           m4_lastb_q;
  logic                 m4_tagged_q;
  logic [15:0]          m4_seq_q;
  logic [FLOW_W-1:0]    m4_flow_q;
  logic                 m5_rsp_q;
  logic                 m5_bank_q;
  logic                 m5_second_q;
  logic                 m5_last_q;
  logic [3:0]           m5_lastb_q;
  logic                 m5_tagged_q;
  logic [15:0]          m5_seq_q;
  logic [FLOW_W-1:0]    m5_flow_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m3_valid_q <= 1'b0;
      m4_valid_q <= 1'b0;
      m5_valid_q <= 1'b0;
      m3_rsp_q   <= 1'b0;
      m4_rsp_q   <= 1'b0;
      m5_rsp_q   <= 1'b0;
    end else begin
      m3_valid_q <= slot_valid;
      m4_valid_q <= m3_valid_q;
      m5_valid_q <= m4_valid_q;
      m3_rsp_q   <= slot_rsp;
      m4_rsp_q   <= m3_rsp_q;
      m5_rsp_q   <= m4_rsp_q;
    end
  end

  always_ff @(posedge clk) begin
    m3_bank_q   <= slot_bank;
    m3_second_q <= slot_second & ~slot_rsp;
    m3_last_q   <= slot_last;
    m3_lastb_q  <= slot_lastb;
    m3_tagged_q <= slot_tagged;
    m3_seq_q    <= slot_seq;
    m3_flow_q   <= slot_flow;
    m4_bank_q   <= m3_bank_q;
    m4_second_q <= m3_second_q;
    m4_last_q   <= m3_last_q;
    m4_lastb_q  <= m3_lastb_q;
    m4_tagged_q <= m3_tagged_q;
    m4_seq_q    <= m3_seq_q;
    m4_flow_q   <= m3_flow_q;
    m5_bank_q   <= m4_bank_q;
    m5_second_q <= m4_second_q;
    m5_last_q   <= m4_last_q;
    m5_lastb_q  <= m4_lastb_q;
    m5_tagged_q <= m4_tagged_q;
    m5_seq_q    <= m4_seq_q;
    m5_flow_q   <= m4_flow_q;
  end

  // ==========================================================================
  // T5 bank select and SEQ_ID insertion
  // ==========================================================================

  logic [DATA_W-1:0]    bank_data;
  logic [DATA_W-1:0]    pattern_data;
  logic [KEEP_W-1:0]    pattern_keep;
  logic [DATA_W-1:0]    beat_data;
  logic [KEEP_W-1:0]    beat_keep;
  logic                 beat_last;

  assign bank_data = m5_bank_q ? txb_rdata1 : txb_rdata0;

  always_comb begin
    pattern_data = bank_data;
    if (m5_second_q && m5_tagged_q) begin
      pattern_data[8*SEQ_TAGGED +: 16] = {m5_seq_q[7:0], m5_seq_q[15:8]};
    end else if (m5_second_q) begin
      pattern_data[8*SEQ_UNTAGGED +: 16] = {m5_seq_q[7:0], m5_seq_q[15:8]};
    end
  end

  always_comb begin
    for (int b = 0; b < KEEP_W; b++) begin
      pattern_keep[b] = ~m5_last_q | (4'(b) <= m5_lastb_q);
    end
  end

  assign beat_data = m5_rsp_q ? rsp_data_q : pattern_data;
  assign beat_keep = m5_rsp_q ? rsp_keep_q : pattern_keep;
  assign beat_last = m5_rsp_q ? rsp_last_q : m5_last_q;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  logic                 load;
  logic                 out_valid;
  logic [DATA_W-1:0]    out_data;
  logic [KEEP_W-1:0]    out_keep;
  logic                 out_last;
  logic                 out_second;
  logic                 out_rsp;
  logic                 out_tagged;
  logic [FLOW_W-1:0]    out_flow;

  // tx_tready reaches only the port register enable, the skid read pointer
  // and count, and the single-bit event flops below.
  assign load = ~tx_tvalid | tx_tready;

  fht_tx_skid u_skid (
    .clk         (clk),
    .rst_n       (rst_n),
    .push        (m5_valid_q),
    .push_data   (beat_data),
    .push_keep   (beat_keep),
    .push_last   (beat_last),
    .push_second (m5_second_q),
    .push_rsp    (m5_rsp_q),
    .push_tagged (m5_tagged_q),
    .push_flow   (m5_flow_q),
    .take        (load),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_keep    (out_keep),
    .out_last    (out_last),
    .out_second  (out_second),
    .out_rsp     (out_rsp),
    .out_tagged  (out_tagged),
    .out_flow    (out_flow),
    .count       (skid_count)
  );

  // ==========================================================================
  // Stamp insertion
  // ==========================================================================

  // Beat 1 enters the port register at the edge that accepts beat 0, so the
  // stamp comes straight from tod_q. Beat 1 is never late: its issue waits
  // only for a credit that the first of the three beats ahead of beat 0
  // returns, which brings it to T5 no later than beat 0 can be accepted.

  logic                 port_rsp_q;
  logic [47:0]          stamp;
  logic [DATA_W-1:0]    stamped_data;
  logic [15:0]          out_seq;
  logic [47:0]          stamp_wire;

  assign stamp = tod_q[47:0];

  // Big-endian fields in a little-endian byte lane order
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      stamp_wire[8*k +: 8] = stamp[8*(5-k) +: 8];
    end
  end

  always_comb begin
    stamped_data = out_data;
    if (out_second && out_tagged) begin
      stamped_data[8*STAMP_TAGGED +: 48] = stamp_wire;
    end else if (out_second) begin
      stamped_data[8*STAMP_UNTAGGED +: 48] = stamp_wire;
    end
  end

  assign out_seq = out_tagged ? {out_data[8*SEQ_TAGGED +: 8], out_data[8*(SEQ_TAGGED+1) +: 8]}
                              : {out_data[8*SEQ_UNTAGGED +: 8], out_data[8*(SEQ_UNTAGGED+1) +: 8]};

  // ==========================================================================
  // T6 port register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tvalid    <= 1'b0;
      tx_tdata     <= '0;
      tx_tkeep     <= '0;
      tx_tlast     <= 1'b0;
      port_rsp_q   <= 1'b0;
    end else if (load) begin
      tx_tvalid    <= out_valid;
      tx_tdata     <= out_valid ? stamped_data : '0;
      tx_tkeep     <= out_valid ? out_keep : '0;
      tx_tlast     <= out_valid & out_last;
      port_rsp_q   <= out_valid & out_rsp;
    end
  end

  // ==========================================================================
  // Table write and counters
  // ==========================================================================

  logic                 tw_valid_q;
  logic [FLOW_W-1:0]    tw_flow_q;
  logic [15:0]          tw_seq_q;
  logic [47:0]          tw_stamp_q;
  logic                 accept_last;

  // Table entry of the frame whose beat 0 is accepted
  always_ff @(posedge clk) begin
    if (out_valid && out_second) begin
      tw_flow_q  <= out_flow;
      tw_seq_q   <= out_seq;
      tw_stamp_q <= stamp;
    end
  end

  assign accept_last = tx_tvalid & tx_tready & tx_tlast;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tw_valid_q   <= 1'b0;
      tx_frame_inc <= 1'b0;
      tx_rsp_inc   <= 1'b0;
      rsp_done     <= 1'b0;
    end else begin
      tw_valid_q   <= load & out_valid & out_second;
      tx_frame_inc <= accept_last & ~port_rsp_q;
      tx_rsp_inc   <= accept_last & port_rsp_q;
      rsp_done     <= accept_last & port_rsp_q;
    end
  end

  assign tw_valid = tw_valid_q;
  assign tw_flow  = tw_flow_q;
  assign tw_seq   = tw_seq_q;
  assign tw_sec   = tw_stamp_q[47:32];
  assign tw_ns    = tw_stamp_q[31:0];

  // ==========================================================================
  // Busy
  // ==========================================================================

  assign tx_busy = pick_valid | desc_valid_q | read_active_q
                 | (m3_valid_q & ~m3_rsp_q) | (m4_valid_q & ~m4_rsp_q) | (m5_valid_q & ~m5_rsp_q)
                 | (skid_count != 3'd0) | (tx_tvalid & ~port_rsp_q);

endmodule
