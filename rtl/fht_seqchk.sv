// ============================================================================
// fht_seqchk.sv
// Per-flow SEQ_ID tracking with loss, duplicate and reorder counts
// ============================================================================

module fht_seqchk
  import fht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [FLOWS-1:0]      flow_en,

  // Frame end record
  input  logic                  fr_commit,
  input  logic [FLOW_W-1:0]     fr_flow,
  input  logic [15:0]           fr_seq,

  // Register read port
  input  logic [FLOW_W-1:0]     seq_rflow,
  output logic [16:0]           seq_exp,
  output logic [15:0]           seq_loss,
  output logic [15:0]           seq_dup,
  output logic [15:0]           seq_reorder
);

  localparam logic [15:0] COUNT_MAX = '1;

  // ==========================================================================
  // Per-flow state
  // ==========================================================================

  logic [FLOWS-1:0] synced;
  logic [15:0]      expected [FLOWS];
  logic [15:0]      window   [FLOWS];
  logic [15:0]      loss     [FLOWS];
  logic [15:0]      dup      [FLOWS];
  logic [15:0]      reorder  [FLOWS];

  // An update in flight for a flow that is enabled again is dropped, so the
  // cleared state never takes in a frame from before the enable.
  logic [FLOWS-1:0] flow_en_q;
  logic [FLOWS-1:0] clear;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_en_q <= '0;
    end else begin
      flow_en_q <= flow_en;
    end
  end

  assign clear = flow_en & ~flow_en_q;

  function automatic logic cleared(input logic [FLOW_W-1:0] flow, input logic [FLOWS-1:0] pulse);
    logic hit;
    hit = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      hit = hit | (pulse[f] & (32'(flow) == f));
    end
    return hit;
  endfunction

  // ==========================================================================
  // S1: read the expected SEQ_ID
  // ==========================================================================

  // Committed frames are at least four cycles apart and the state is written
  // at the end of S3, so the next read always sees it. The rest of the state
  // is read one cycle later, in step with its use.
  logic              s1_valid;
  logic [FLOW_W-1:0] s1_flow;
  logic [15:0]       s1_seq;
  logic              s1_synced;
  logic [15:0]       s1_expected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= fr_commit & (32'(fr_flow) < FLOWS) & ~cleared(fr_flow, clear);
    end
  end

  logic        read_synced;
  logic [15:0] read_expected;

  always_comb begin
    read_synced   = 1'b0;
    read_expected = '0;
    for (int f = 0; f < FLOWS; f++) begin
      read_synced   = read_synced   | ((32'(fr_flow) == f) & synced[f]);
      read_expected = read_expected | ({16{32'(fr_flow) == f}} & expected[f]);
    end
  end

  always_ff @(posedge clk) begin
    s1_flow     <= fr_flow;
    s1_seq      <= fr_seq;
    s1_synced   <= read_synced;
    s1_expected <= read_expected;
  end

  // ==========================================================================
  // S2: difference to the expected SEQ_ID
  // ==========================================================================

  logic              s2_valid;
  logic [FLOW_W-1:0] s2_flow;
  logic [15:0]       s2_diff;
  logic [15:0]       s2_next;
  logic [15:0]       s2_expected;
  logic              s2_synced;
  logic [15:0]       s2_window;
  logic [15:0]       s2_loss;
  logic [15:0]       s2_dup;
  logic [15:0]       s2_reorder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid & ~cleared(s1_flow, clear);
    end
  end

  logic [15:0] read_window;
  logic [15:0] read_loss;
  logic [15:0] read_dup;
  logic [15:0] read_reorder;

  always_comb begin
    read_window  = '0;
    read_loss    = '0;
    read_dup     = '0;
    read_reorder = '0;
    for (int f = 0; f < FLOWS; f++) begin
      read_window  = read_window  | ({16{32'(s1_flow) == f}} & window[f]);
      read_loss    = read_loss    | ({16{32'(s1_flow) == f}} & loss[f]);
      read_dup     = read_dup     | ({16{32'(s1_flow) == f}} & dup[f]);
      read_reorder = read_reorder | ({16{32'(s1_flow) == f}} & reorder[f]);
    end
  end

  always_ff @(posedge clk) begin
    s2_flow     <= s1_flow;
    s2_diff     <= s1_seq - s1_expected;
    s2_next     <= s1_seq + 16'd1;
    s2_expected <= s1_expected;
    s2_synced   <= s1_synced;
    s2_window   <= read_window;
    s2_loss     <= read_loss;
    s2_dup      <= read_dup;
    s2_reorder  <= read_reorder;
  end

  // ==========================================================================
  // S3: classify
  // ==========================================================================

  logic [15:0] age;
  logic [16:0] loss_sum;

  assign age      = ~s2_diff;
  assign loss_sum = {1'b0, s2_loss} + {1'b0, s2_diff};

  logic              s3_valid;
  logic [FLOW_W-1:0] s3_flow;
  logic              s3_synced;
  logic              s3_behind;
  logic              s3_near;
  logic              s3_seen;
  logic              s3_small;
  logic [3:0]        s3_shift;
  logic [3:0]        s3_age;
  logic [15:0]       s3_next;
  logic [15:0]       s3_expected;
  logic [15:0]       s3_window;
  logic [15:0]       s3_loss;
  logic [15:0]       s3_loss_up;
  logic [15:0]       s3_dup;
  logic [15:0]       s3_reorder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid & ~cleared(s2_flow, clear);
    end
  end

  always_ff @(posedge clk) begin
    s3_flow     <= s2_flow;
    s3_synced   <= s2_synced;
    s3_behind   <= s2_diff[15];
    s3_near     <= (age < 16'd16);
    s3_seen     <= s2_window[age[3:0]];
    s3_small    <= (s2_diff < 16'd16);
    s3_shift    <= s2_diff[3:0];
    s3_age      <= age[3:0];
    s3_next     <= s2_next;
    s3_expected <= s2_expected;
    s3_window   <= s2_window;
    s3_loss     <= s2_loss;
    s3_loss_up  <= loss_sum[16] ? COUNT_MAX : loss_sum[15:0];
    s3_dup      <= s2_dup;
    s3_reorder  <= s2_reorder;
  end

  // ==========================================================================
  // New state of the flow
  // ==========================================================================

  logic [15:0] new_expected;
  logic [15:0] new_window;
  logic [15:0] new_loss;
  logic [15:0] new_dup;
  logic [15:0] new_reorder;

  always_comb begin
    new_expected = s3_next;
    new_window   = 16'd1;
    new_loss     = s3_loss;
    new_dup      = s3_dup;
    new_reorder  = s3_reorder;

    // An in-order frame is the ahead case with a difference of zero.
    if (!s3_synced) begin
      new_window = 16'd1;
    end else if (!s3_behind) begin
      new_loss   = s3_loss_up;
      new_window = s3_small ? (((s3_window << 1) << s3_shift) | 16'd1) : 16'd1;
    end else begin
      new_expected = s3_expected;
      new_window   = s3_window;
      if (s3_near && s3_seen) begin
        if (s3_dup != COUNT_MAX) begin
          new_dup = s3_dup + 16'd1;
        end
      end else begin
        if (s3_reorder != COUNT_MAX) begin
          new_reorder = s3_reorder + 16'd1;
        end
        if (s3_near) begin
          new_window[s3_age] = 1'b1;
          if (s3_loss != 16'd0) begin
            new_loss = s3_loss - 16'd1;
          end
        end
      end
    end
  end

  // One clock gate per flow. The gate opens for reset and for the clear on
  // enable as well, because the state flops reset synchronously.
  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    logic        flow_clk;
    logic        flow_load;
    logic        synced_q;
    logic [15:0] expected_q;
    logic [15:0] window_q;
    logic [15:0] loss_q;
    logic [15:0] dup_q;
    logic [15:0] reorder_q;

    assign flow_load = !rst_n | clear[f] | (s3_valid & (s3_flow == FLOW_W'(f)));

    fht_clock_gate u_gate (
      .clk         (clk),
      .enable      (flow_load),
      .test_enable (test_mode),
      .gated_clk   (flow_clk)
    );

    always_ff @(posedge flow_clk) begin
      if (!rst_n || clear[f]) begin
        synced_q   <= 1'b0;
        expected_q <= '0;
        window_q   <= '0;
        loss_q     <= '0;
        dup_q      <= '0;
        reorder_q  <= '0;
      end else begin
        synced_q   <= 1'b1;
        expected_q <= new_expected;
        window_q   <= new_window;
        loss_q     <= new_loss;
        dup_q      <= new_dup;
        reorder_q  <= new_reorder;
      end
    end

    assign synced[f]   = synced_q;
    assign expected[f] = expected_q;
    assign window[f]   = window_q;
    assign loss[f]     = loss_q;
    assign dup[f]      = dup_q;
    assign reorder[f]  = reorder_q;
  end

  // ==========================================================================
  // Register read port
  // ==========================================================================

  always_comb begin
    seq_exp     = '0;
    seq_loss    = '0;
    seq_dup     = '0;
    seq_reorder = '0;
    for (int f = 0; f < FLOWS; f++) begin
      seq_exp     = seq_exp     | ({17{32'(seq_rflow) == f}} & {synced[f], expected[f]});
      seq_loss    = seq_loss    | ({16{32'(seq_rflow) == f}} & loss[f]);
      seq_dup     = seq_dup     | ({16{32'(seq_rflow) == f}} & dup[f]);
      seq_reorder = seq_reorder | ({16{32'(seq_rflow) == f}} & reorder[f]);
    end
  end

endmodule
