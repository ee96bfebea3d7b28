// ============================================================================
// fht_compare.sv
// Aligned word compare against the receive pattern copy
// ============================================================================

module fht_compare
  import fht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Selected flow of the current frame
  input  logic                  sel_valid,
  input  logic [8:0]            sel_start,
  input  logic [8:0]            sel_len,
  input  logic [3:0]            sel_lastb,
  input  logic                  sel_tagged,
  input  logic                  sel_shift,

  // Gathered words
  input  logic                  aw_valid,
  input  logic [DATA_W-1:0]     aw_data,
  input  logic [31:0]           aw_next,
  input  logic [KEEP_W-1:0]     aw_keep,
  input  logic [3:0]            aw_next_keep,
  input  logic [8:0]            aw_index,
  input  logic                  aw_final,
  input  logic                  aw_solo,
  input  logic                  aw_commit,
  input  logic [FLOW_W-1:0]     aw_flow,

  // Receive pattern copies
  output logic                  rxc_rd,
  output logic [PAT_AW-1:0]     rxc_addr,
  input  logic [DATA_W-1:0]     rxc_rdata0,
  input  logic [DATA_W-1:0]     rxc_rdata1,

  // Error event
  output logic                  err_valid,
  output logic [FLOW_W-1:0]     err_flow,
  output logic [15:0]           err_count
);

  localparam int SAMPLES    = DATA_W / 16;
  localparam int MASK_PLAIN = HDR_UNTAGGED + 6;
  localparam int MASK_VLAN  = HDR_TAGGED + 6;

  // ==========================================================================
  // P2: second rotator stage and pattern read
  // ==========================================================================

  logic              p2_valid;
  logic              p2_final;
  logic              p2_solo;
  logic              p2_commit;
  logic [FLOW_W-1:0] p2_flow;
  logic [DATA_W-1:0] p2_data;
  logic [31:0]       p2_next;
  logic [KEEP_W-1:0] p2_keep;
  logic [3:0]        p2_next_keep;
  logic [8:0]        p2_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid  <= 1'b0;
      p2_final  <= 1'b0;
      p2_solo   <= 1'b0;
      p2_commit <= 1'b0;
    end else begin
      p2_valid  <= aw_valid;
      p2_final  <= aw_final;
      p2_solo   <= aw_solo;
      p2_commit <= aw_commit;
    end
  end

  always_ff @(posedge clk) begin
    p2_flow      <= aw_flow;
    p2_data      <= aw_data;
    p2_next      <= aw_next;
    p2_keep      <= aw_keep;
    p2_next_keep <= aw_next_keep;
    p2_index     <= aw_index;
  end

  logic              p2_read;
  logic [DATA_W-1:0] p2_aligned;
  logic [KEEP_W-1:0] p2_aligned_keep;

  // The flow select of a one-beat frame is left over from the frame before,
  // so such a frame never reads.
  assign p2_read  = p2_valid & ~p2_solo & sel_valid & (p2_index < sel_len);
  assign rxc_rd   = p2_read;
  assign rxc_addr = sel_start + p2_index;

  assign p2_aligned      = sel_shift ? {p2_next, p2_data[DATA_W-1:32]}      : p2_data;
  assign p2_aligned_keep = sel_shift ? {p2_next_keep, p2_keep[KEEP_W-1:4]} : p2_keep;

  // ==========================================================================
  // P3: sample mask
  // ==========================================================================

  logic              p3_valid;
  logic              p3_read;
  logic              p3_bank;
  logic              p3_first;
  logic              p3_final;
  logic              p3_commit;
  logic [FLOW_W-1:0] p3_flow;
  logic [DATA_W-1:0] p3_data;
  logic [KEEP_W-1:0] p3_keep;
  logic [8:0]        p3_index;
  logic              p3_tagged;
  logic              p3_last_word;
  logic [3:0]        p3_lastb;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid  <= 1'b0;
      p3_read   <= 1'b0;
      p3_final  <= 1'b0;
      p3_commit <= 1'b0;
    end else begin
      p3_valid  <= p2_valid;
      p3_read   <= p2_read;
      p3_final  <= p2_final;
      p3_commit <= p2_commit;
    end
  end

  always_ff @(posedge clk) begin
    p3_bank      <= rxc_addr[PAT_AW-1];
    p3_first     <= (p2_index == 9'd0);
    p3_flow      <= p2_flow;
    p3_data      <= p2_aligned;
    p3_keep      <= p2_aligned_keep;
    p3_index     <= p2_index;
    p3_tagged    <= sel_tagged;
    p3_last_word <= (p2_index == sel_len - 9'd1);
    p3_lastb     <= sel_lastb;
  end

  logic [SAMPLES-1:0] p3_mask;
  logic [13:0]        mask_end;

  assign mask_end = p3_tagged ? 14'(MASK_VLAN) : 14'(MASK_PLAIN);

  // Samples of the header, SEQ_ID and stamp, past the stored last byte, or
  // past the received tkeep are left out.
  always_comb begin
    for (int j = 0; j < SAMPLES; j++) begin
      p3_mask[j] = p3_read &
                   ({1'b0, p3_index, 4'd0} + 14'(2*j) >= mask_end) &
                   (~p3_last_word | (5'(2*j+1) <= {1'b0, p3_lastb})) &
                   p3_keep[2*j] & p3_keep[2*j+1];
    end
  end

  // ==========================================================================
  // P4, P5: wait for the read data
  // ==========================================================================

  // The read presented in P2 returns from the wrapper's read register in P5,
  // so the aligned word waits two stages to meet it.
  logic               p4_valid;
  logic               p4_first;
  logic               p4_final;
  logic               p4_commit;
  logic               p4_bank;
  logic [FLOW_W-1:0]  p4_flow;
  logic [DATA_W-1:0]  p4_data;
  logic [SAMPLES-1:0] p4_mask;

  logic               p5_valid;
  logic               p5_first;
  logic               p5_final;
  logic               p5_commit;
  logic               p5_bank;
  logic [FLOW_W-1:0]  p5_flow;
  logic [DATA_W-1:0]  p5_data;
  logic [SAMPLES-1:0] p5_mask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid  <= 1'b0;
      p4_final  <= 1'b0;
      p4_commit <= 1'b0;
      p4_mask   <= '0;
      p5_valid  <= 1'b0;
      p5_final  <= 1'b0;
      p5_commit <= 1'b0;
      p5_mask   <= '0;
    end else begin
      p4_valid  <= p3_valid;
      p4_final  <= p3_final;
      p4_commit <= p3_commit;
      p4_mask   <= p3_mask;
      p5_valid  <= p4_valid;
      p5_final  <= p4_final;
      p5_commit <= p4_commit;
      p5_mask   <= p4_mask;
    end
  end

  always_ff @(posedge clk) begin
    p4_first <= p3_first;
    p4_bank  <= p3_bank;
    p4_flow  <= p3_flow;
    p4_data  <= p3_data;
    p5_first <= p4_first;
    p5_bank  <= p4_bank;
    p5_flow  <= p4_flow;
    p5_data  <= p4_data;
  end

  // ==========================================================================
  // Sample compare
  // ==========================================================================

  logic [DATA_W-1:0]  stored;
  logic [SAMPLES-1:0] sample_miss;

  assign stored = p5_bank ? rxc_rdata1 : rxc_rdata0;

  always_comb begin
    for (int j = 0; j < SAMPLES; j++) begin
      sample_miss[j] = p5_mask[j] & (|(stored[16*j +: 16] ^ p5_data[16*j +: 16]));
    end
  end

  logic               cmp_valid;
  logic               cmp_first;
  logic               cmp_final;
  logic               cmp_commit;
  logic [FLOW_W-1:0]  cmp_flow;
  logic [SAMPLES-1:0] cmp_miss;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_valid  <= 1'b0;
      cmp_first  <= 1'b0;
      cmp_final  <= 1'b0;
      cmp_commit <= 1'b0;
      cmp_miss   <= '0;
    end else begin
      cmp_valid  <= p5_valid;
      cmp_first  <= p5_valid & p5_first;
      cmp_final  <= p5_valid & p5_final;
      cmp_commit <= p5_valid & p5_commit;
      cmp_miss   <= sample_miss;
    end
  end

  always_ff @(posedge clk) begin
    cmp_flow <= p5_flow;
  end

  // ==========================================================================
  // Frame sum and error event
  // ==========================================================================

  logic [3:0]  word_misses;
  logic [15:0] frame_sum_q;
  logic [15:0] frame_sum;
  logic        event_now;

  always_comb begin
    word_misses = '0;
    for (int j = 0; j < SAMPLES; j++) begin
      word_misses = word_misses + 4'(cmp_miss[j]);
    end
  end

  // At most 511 words of eight samples are compared, so the sum cannot
  // reach the 16-bit limit and needs no saturation.
  assign frame_sum = (cmp_first ? 16'd0 : frame_sum_q) + {12'd0, word_misses};
  assign event_now = cmp_final & cmp_commit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sum_q <= '0;
      err_valid   <= 1'b0;
      err_flow    <= '0;
      err_count   <= '0;
    end else begin
      if (cmp_valid) begin
        frame_sum_q <= frame_sum;
      end
      err_valid <= event_now;
      err_flow  <= event_now ? cmp_flow  : '0;
      err_count <= event_now ? frame_sum : '0;
    end
  end

endmodule
