// ============================================================================
// fht_sched.sv
// Per-flow launch schedule and round-robin pick
// ============================================================================

module fht_sched
  import fht_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    lane_en,
  input  logic [FLOWS-1:0]        flow_en,
  input  logic [FLOWS*30-1:0]     flow_period,
  input  logic [FLOWS*6-1:0]      flow_prof_base,
  input  logic [FLOWS*7-1:0]      flow_prof_len,
  input  logic [TOD_W-1:0]        tod_q,

  input  logic                    sched_wr,
  input  logic [1:0]              sched_wsel,
  input  logic [FLOW_W-1:0]       sched_wflow,
  input  logic [31:0]             sched_wdata,
  input  logic [FLOW_W-1:0]       sched_rflow,
  input  logic [1:0]              sched_rsel,
  output logic [31:0]             sched_rdata,

  output logic                    prof_req,
  output logic [FLOW_W-1:0]       prof_req_flow,
  output logic [PROF_AW-1:0]      prof_req_index,
  input  logic                    prof_rsp_valid,
  input  logic [FLOW_W-1:0]       prof_rsp_flow,
  input  logic [PROF_W-1:0]       prof_rsp_offset,

  output logic                    pick_valid,
  output logic [FLOW_W-1:0]       pick_flow,
  output logic [15:0]             pick_seq,
  input  logic                    pick_ready
);

  localparam int          IDX_W        = $clog2(FLOWS);
  localparam logic [29:0] NS_PER_SEC   = 30'd1_000_000_000;
  localparam logic [30:0] NS_PER_SEC31 = 31'd1_000_000_000;
  localparam logic [31:0] NS_PER_SEC32 = 32'd1_000_000_000;

  // ==========================================================================
  // Per-flow state
  // ==========================================================================

  logic [31:0]        nom_sec_q   [FLOWS];
  logic [29:0]        nom_ns_q    [FLOWS];
  logic [31:0]        eff_sec_q   [FLOWS];
  logic [29:0]        eff_ns_q    [FLOWS];
  logic [15:0]        seq_q       [FLOWS];
  logic [5:0]         prof_next_q [FLOWS];
  logic [FLOWS-1:0]   computed_q;
  logic [FLOWS-1:0]   pending_q;
  logic [FLOWS-1:0]   inflight_q;

  // Per-flow write selects (driven in the per-flow register section)
  logic [FLOWS-1:0]   wb_hit;
  logic [FLOWS-1:0]   adv_hit;
  logic [FLOWS-1:0]   nom_hit;
  logic [FLOWS-1:0]   cfg_hit;
  logic [FLOWS-1:0]   cfg_sec;
  logic [FLOWS-1:0]   cfg_ns;
  logic [FLOWS-1:0]   cfg_seq;
  logic [FLOWS-1:0]   take_hit;
  logic [FLOWS-1:0]   seq_hit;
  logic [FLOWS-1:0]   keep_sec_q;
  logic [FLOWS-1:0]   keep_ns_q;
  logic [FLOWS-1:0]   match_q;

  logic [29:0]        period      [FLOWS];
  logic [5:0]         prof_base   [FLOWS];
  logic [6:0]         prof_len    [FLOWS];

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      period[f]    = flow_period[f*30 +: 30];
      prof_base[f] = flow_prof_base[f*6 +: 6];
      prof_len[f]  = flow_prof_len[f*7 +: 7];
    end
  end

  // ==========================================================================
  // T0 match register
  // ==========================================================================

  logic [31:0] tod_sec;
  logic [31:0] tod_ns;
  logic [FLOWS-1:0] due;

  assign tod_sec = tod_q[63:32];
  assign tod_ns  = tod_q[31:0];

  // E is due when the time of day minus E, taken modulo 2^64 over
  // {seconds, nanoseconds}, is not negative: the seconds are compared modulo
  // 2^32, so an E up to 2^31 s behind the time of day is due, across the wrap
  // of the 32 seconds bits and below second 0 alike, and equal seconds are
  // settled by the nanoseconds through the borrow.
  logic [63:0] tod_minus_eff [FLOWS];

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      tod_minus_eff[f] = {tod_sec, tod_ns} - {eff_sec_q[f], 2'b00, eff_ns_q[f]};
      due[f]           = ~tod_minus_eff[f][63];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_q <= '0;
    end else begin
      match_q <= due & computed_q & flow_en & {FLOWS{lane_en}};
    end
  end

  // ==========================================================================
  // T1 round-robin arbitration register
  // ==========================================================================

  logic                    pick_valid_q;
  logic [FLOW_W-1:0]       pick_flow_q;
  logic [FLOWS-1:0]        rr_mask_q;
  logic [FLOWS-1:0]        pick_grant_q;
  logic [FLOWS-1:0]        rr_mask;
  logic                    take;
  logic [FLOWS-1:0]        request;
  logic [FLOWS-1:0]        above;
  logic [FLOWS-1:0]        candidates;
  logic [FLOWS-1:0]        grant;
  logic                    seen;
  logic [FLOW_W-1:0]       winner;
  logic                    arb_load;
  logic                    pick_en;

  assign take = pick_valid_q & pick_ready;

  // rr_mask_q marks the flows above the last winner, which go first.
  // The held pick is masked because its computed bit clears only at the take.
  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      request[f] = match_q[f] & computed_q[f] & flow_en[f] & lane_en
                 & ~(pick_valid_q & pick_grant_q[f]);
      above[f]   = request[f] & rr_mask_q[f];
    end
  end

  assign candidates = (|above) ? above : request;

  always_comb begin
    seen   = 1'b0;
    winner = '0;
    for (int f = 0; f < FLOWS; f++) begin
      grant[f]   = candidates[f] & ~seen;
      rr_mask[f] = seen;
      seen       = seen | candidates[f];
      winner     = winner | (grant[f] ? FLOW_W'(f) : '0);
    end
  end

  assign pick_en = flow_en[pick_flow_q[IDX_W-1:0]];

  assign arb_load = ~pick_valid_q | take;

  // A held pick is withdrawn when its flow or the lane is disabled.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_flow_q  <= '0;
      rr_mask_q    <= {{(FLOWS-1){1'b1}}, 1'b0};
      pick_grant_q <= '0;
    end else if (arb_load) begin
      pick_valid_q <= |request;
      if (|request) begin
        pick_flow_q  <= winner;
        rr_mask_q    <= rr_mask;
        pick_grant_q <= grant;
      end
    end else begin
      pick_valid_q <= lane_en & pick_en;
    end
  end

  assign pick_valid = pick_valid_q;
  assign pick_flow  = pick_flow_q;

  assign pick_seq = seq_q[pick_flow_q[IDX_W-1:0]];

  // ==========================================================================
  // Update engine entry
  // ==========================================================================

  // Enabled flows that still need their first effective time wait in a
  // select register, and a take always has priority over it. Both start a
  // profile read, so neither happens while the lane is disabled, which keeps
  // the profile macro quiet during memory BIST.

  logic                    sel_valid_q;
  logic [FLOW_W-1:0]       sel_flow_q;
  logic                    sel_cancel_q;
  logic                    sel_go;
  logic                    sel_load;
  logic [FLOWS-1:0]        waiting;
  logic                    wait_seen;
  logic [FLOWS-1:0]        wait_grant;
  logic [FLOW_W-1:0]       wait_flow;
  logic                    sel_en;

  // A flow whose taken frame has not yet written its nominal time back waits
  // for it, so that its first effective time after a re-enable starts from
  // the advanced nominal time.
  assign waiting  = pending_q & flow_en & {FLOWS{lane_en}} & ~inflight_q;
  assign sel_go   = sel_valid_q & ~take;
  assign sel_load = ~sel_valid_q | sel_go;

  always_comb begin
    wait_seen = 1'b0;
    wait_flow = '0;
    for (int f = 0; f < FLOWS; f++) begin
      wait_grant[f] = waiting[f] & ~wait_seen;
      wait_seen     = wait_seen | waiting[f];
      wait_flow     = wait_flow | (wait_grant[f] ? FLOW_W'(f) : '0);
    end
  end

  assign sel_en = flow_en[sel_flow_q[IDX_W-1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid_q  <= 1'b0;
      sel_flow_q   <= '0;
      sel_cancel_q <= 1'b0;
    end else if (sel_load) begin
      sel_valid_q  <= |waiting;
      sel_flow_q   <= wait_flow;
      sel_cancel_q <= 1'b0;
    end else begin
      sel_cancel_q <= sel_cancel_q | ~sel_en;
    end
  end

  // ==========================================================================
  // Update engine
  // ==========================================================================

  // Stage 1: flow state of the entering flow
  logic [FLOW_W-1:0]       entry_flow;
  logic                    entry_valid;
  logic [31:0]             entry_nom_sec;
  logic [29:0]             entry_nom_ns;
  logic [29:0]             entry_period;
  logic [5:0]              entry_prof;
  logic [5:0]              entry_base;
  logic [6:0]              entry_len;
  logic                    entry_en;

  assign entry_valid = take | sel_go;
  assign entry_flow  = take ? pick_flow_q : sel_flow_q;

  logic [IDX_W-1:0]        entry_index;

  assign entry_index   = entry_flow[IDX_W-1:0];
  assign entry_nom_sec = nom_sec_q[entry_index];
  assign entry_nom_ns  = nom_ns_q[entry_index];
  assign entry_period  = period[entry_index];
  assign entry_prof    = take ? prof_next_q[entry_index] : prof_base[entry_index];
  assign entry_base    = prof_base[entry_index];
  assign entry_len     = prof_len[entry_index];
  assign entry_en      = flow_en[entry_index];

  logic                    s1_valid_q;
  logic [FLOW_W-1:0]       s1_flow_q;
  logic                    s1_cancel_q;
  logic                    s1_advance_q;
  logic [31:0]             s1_nom_sec_q;
  logic [29:0]             s1_nom_ns_q;
  logic [29:0]             s1_period_q;
  logic [5:0]              s1_prof_q;
  logic [5:0]              s1_base_q;
  logic [6:0]              s1_len_q;
  logic [15:0]             s1_seq_q;
  logic                    prof_req_q;
  logic [FLOW_W-1:0]       prof_req_flow_q;
  logic [PROF_AW-1:0]      prof_req_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid_q       <= 1'b0;
      s1_flow_q        <= '0;
      s1_cancel_q      <= 1'b0;
      s1_advance_q     <= 1'b0;
      prof_req_q       <= 1'b0;
      prof_req_flow_q  <= '0;
      prof_req_index_q <= '0;
    end else begin
      s1_valid_q       <= entry_valid;
      s1_flow_q        <= entry_flow;
      s1_cancel_q      <= ~entry_en | (~take & sel_cancel_q);
      s1_advance_q     <= take;
      prof_req_q       <= entry_valid & (entry_len != '0);
      prof_req_flow_q  <= entry_flow;
      prof_req_index_q <= entry_prof;
    end
  end

  always_ff @(posedge clk) begin
    s1_nom_sec_q <= entry_nom_sec;
    s1_nom_ns_q  <= entry_nom_ns;
    s1_period_q  <= take ? entry_period : '0;
    s1_prof_q    <= entry_prof;
    s1_base_q    <= entry_base;
    s1_len_q     <= entry_len;
    s1_seq_q     <= pick_seq;
  end

  assign prof_req       = prof_req_q;
  assign prof_req_flow  = prof_req_flow_q;
  assign prof_req_index = prof_req_index_q;

  // Per-stage cancel: a flow disabled while in flight gets no new effective
  // time; the advance flag marks a take, whose nominal time is written back.
  logic [5:0]              stage_valid;
  logic [FLOW_W-1:0]       stage_flow   [6];
  logic [5:0]              stage_cancel;
  logic [5:0]              stage_adv;
  logic [5:1]              tail_adv_q;
  logic [5:0]              stage_en;
  logic [5:1]              tail_valid_q;
  logic [FLOW_W-1:0]       tail_flow_q  [1:5];
  logic [5:1]              tail_cancel_q;

  always_comb begin
    stage_valid[0]  = s1_valid_q;
    stage_flow[0]   = s1_flow_q;
    stage_cancel[0] = s1_cancel_q;
    stage_adv[0]    = s1_advance_q;
    for (int s = 1; s < 6; s++) begin
      stage_adv[s]    = tail_adv_q[s];
      stage_valid[s]  = tail_valid_q[s];
      stage_flow[s]   = tail_flow_q[s];
      stage_cancel[s] = tail_cancel_q[s];
    end
  end

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      stage_en[s] = flow_en[stage_flow[s][IDX_W-1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid_q  <= '0;
      tail_cancel_q <= '0;
      tail_adv_q    <= '0;
      for (int s = 1; s < 6; s++) begin
        tail_flow_q[s] <= '0;
      end
    end else begin
      for (int s = 1; s < 6; s++) begin
        tail_valid_q[s]  <= stage_valid[s-1];
        tail_adv_q[s]    <= stage_adv[s-1];
        tail_flow_q[s]   <= stage_flow[s-1];
        tail_cancel_q[s] <= stage_cancel[s-1] | ~stage_en[s-1];
      end
    end
  end

  // Stage 2: nominal plus period, next profile entry, seconds halves
  // The seconds neighbours (-1, +1, +2) are formed in 16-bit halves over
  // stages 2 and 3 to keep every carry chain short.
  logic [30:0]             s2_ns_sum_q;
  logic [31:0]             s2_sec_q;
  logic [16:0]             s2_low_dec_q;
  logic [16:0]             s2_low_inc_q;
  logic [16:0]             s2_low_inc2_q;
  logic [15:0]             s2_high_dec_q;
  logic [15:0]             s2_high_inc_q;
  logic [5:0]              s2_prof_q;
  logic [6:0]              prof_step;
  logic [6:0]              prof_end;

  assign prof_step = {1'b0, s1_prof_q} + 7'd1;
  assign prof_end  = {1'b0, s1_base_q} + s1_len_q;

  always_ff @(posedge clk) begin
    s2_ns_sum_q   <= {1'b0, s1_nom_ns_q} + {1'b0, s1_period_q};
    s2_sec_q      <= s1_nom_sec_q;
    s2_low_dec_q  <= {1'b0, s1_nom_sec_q[15:0]} - 17'd1;
    s2_low_inc_q  <= {1'b0, s1_nom_sec_q[15:0]} + 17'd1;
    s2_low_inc2_q <= {1'b0, s1_nom_sec_q[15:0]} + 17'd2;
    s2_high_dec_q <= s1_nom_sec_q[31:16] - 16'd1;
    s2_high_inc_q <= s1_nom_sec_q[31:16] + 16'd1;
    s2_prof_q     <= (prof_step >= prof_end) ? s1_base_q : prof_step[5:0];
  end

  // Stage 3: normalized nominal nanoseconds, seconds neighbours
  logic [29:0]             s3_nom_ns_q;
  logic                    s3_wrap_q;
  logic [31:0]             s3_sec_q;
  logic [31:0]             s3_sec_dec_q;
  logic [31:0]             s3_sec_inc_q;
  logic [31:0]             s3_sec_inc2_q;
  logic [5:0]              s3_prof_q;
  logic                    nom_wrap;
  logic [29:0]             nom_ns_wrapped;

  // Differences are taken modulo 2^30, which is exact for results below 10^9.
  assign nom_wrap       = s2_ns_sum_q >= NS_PER_SEC31;
  assign nom_ns_wrapped = s2_ns_sum_q[29:0] - NS_PER_SEC;

  always_ff @(posedge clk) begin
    s3_nom_ns_q   <= nom_wrap ? nom_ns_wrapped : s2_ns_sum_q[29:0];
    s3_wrap_q     <= nom_wrap;
    s3_sec_q      <= s2_sec_q;
    s3_sec_dec_q  <= {s2_low_dec_q[16] ? s2_high_dec_q : s2_sec_q[31:16], s2_low_dec_q[15:0]};
    s3_sec_inc_q  <= {s2_low_inc_q[16] ? s2_high_inc_q : s2_sec_q[31:16], s2_low_inc_q[15:0]};
    s3_sec_inc2_q <= {s2_low_inc2_q[16] ? s2_high_inc_q : s2_sec_q[31:16], s2_low_inc2_q[15:0]};
    s3_prof_q     <= s2_prof_q;
  end

  // Stage 4: normalized nominal seconds and their neighbours
  logic [29:0]             s4_nom_ns_q;
  logic [31:0]             s4_nom_sec_q;
  logic [31:0]             s4_sec_inc_q;
  logic [31:0]             s4_sec_dec_q;
  logic [5:0]              s4_prof_q;

  always_ff @(posedge clk) begin
    s4_nom_ns_q  <= s3_nom_ns_q;
    s4_nom_sec_q <= s3_wrap_q ? s3_sec_inc_q : s3_sec_q;
    s4_sec_inc_q <= s3_wrap_q ? s3_sec_inc2_q : s3_sec_inc_q;
    s4_sec_dec_q <= s3_wrap_q ? s3_sec_q : s3_sec_dec_q;
    s4_prof_q    <= s3_prof_q;
  end

  // Stage 5: nominal plus signed offset (profile answer arrives here)
  logic [31:0]             s5_sum_q;
  logic [29:0]             s5_nom_ns_q;
  logic [31:0]             s5_nom_sec_q;
  logic [31:0]             s5_sec_inc_q;
  logic [31:0]             s5_sec_dec_q;
  logic [5:0]              s5_prof_q;
  logic [31:0]             offset_sum;

  // A flow without a profile issues no read, so prof_rsp_valid stays low.
  assign offset_sum = {2'b00, s4_nom_ns_q} + {{(32-PROF_W){prof_rsp_offset[PROF_W-1]}}, prof_rsp_offset};

  always_ff @(posedge clk) begin
    s5_sum_q     <= prof_rsp_valid ? offset_sum : {2'b00, s4_nom_ns_q};
    s5_nom_ns_q  <= s4_nom_ns_q;
    s5_nom_sec_q <= s4_nom_sec_q;
    s5_sec_inc_q <= s4_sec_inc_q;
    s5_sec_dec_q <= s4_sec_dec_q;
    s5_prof_q    <= s4_prof_q;
  end

  // Stage 6: normalized effective time, written back at the end of the stage
  logic [29:0]             s6_eff_ns_q;
  logic [31:0]             s6_eff_sec_q;
  logic [29:0]             s6_nom_ns_q;
  logic [31:0]             s6_nom_sec_q;
  logic [5:0]              s6_prof_q;
  logic                    eff_borrow;
  logic                    eff_carry;
  logic [29:0]             eff_up;
  logic [29:0]             eff_down;

  assign eff_borrow = s5_sum_q[31];
  assign eff_carry  = ~s5_sum_q[31] & (s5_sum_q >= NS_PER_SEC32);
  assign eff_up     = s5_sum_q[29:0] + NS_PER_SEC;
  assign eff_down   = s5_sum_q[29:0] - NS_PER_SEC;

  always_ff @(posedge clk) begin
    s6_eff_ns_q  <= eff_borrow ? eff_up : (eff_carry ? eff_down : s5_sum_q[29:0]);
    s6_eff_sec_q <= eff_borrow ? s5_sec_dec_q : (eff_carry ? s5_sec_inc_q : s5_nom_sec_q);
    s6_nom_ns_q  <= s5_nom_ns_q;
    s6_nom_sec_q <= s5_nom_sec_q;
    s6_prof_q    <= s5_prof_q;
  end

  logic writeback;

  assign writeback = stage_valid[5] & ~stage_cancel[5];

  // ==========================================================================
  // Per-flow registers
  // ==========================================================================

  // Configuration writes reach a flow only while it is disabled, but the
  // scheduler's updates of other flows go on beside them, so each flow takes
  // its data from the write that selects it. A frame that was taken is sent,
  // so its nominal time is written back and its SEQ_ID advances whatever the
  // enables; the effective time, the next profile entry and computed_q are
  // written only while the flow stays enabled. A configuration write to a
  // flow's nominal time after its take wins over that take's write-back,
  // which is still in flight (keep_*). A write needs the flow disabled one
  // cycle earlier, which withdraws its pick, so no write meets the take
  // itself.

  logic [15:0]             seq_next;

  assign seq_next = s1_seq_q + 16'd1;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      wb_hit[f]   = writeback & (stage_flow[5] == FLOW_W'(f)) & flow_en[f];
      adv_hit[f]  = stage_valid[5] & stage_adv[5] & (stage_flow[5] == FLOW_W'(f));
      nom_hit[f]  = wb_hit[f] | adv_hit[f];
      cfg_hit[f]  = sched_wr & (sched_wflow == FLOW_W'(f));
      cfg_sec[f]  = cfg_hit[f] & (sched_wsel == 2'd0);
      cfg_ns[f]   = cfg_hit[f] & (sched_wsel == 2'd1);
      cfg_seq[f]  = cfg_hit[f] & (sched_wsel == 2'd2);
      take_hit[f] = take & (pick_flow_q == FLOW_W'(f));
      seq_hit[f]  = s1_valid_q & s1_advance_q & (s1_flow_q == FLOW_W'(f));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight_q <= '0;
      keep_sec_q <= '0;
      keep_ns_q  <= '0;
      for (int f = 0; f < FLOWS; f++) begin
        nom_sec_q[f] <= '0;
        nom_ns_q[f]  <= '0;
        seq_q[f]     <= '0;
      end
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (take_hit[f]) begin
          inflight_q[f] <= 1'b1;
        end else if (adv_hit[f]) begin
          inflight_q[f] <= 1'b0;
        end
        if (adv_hit[f]) begin
          keep_sec_q[f] <= 1'b0;
          keep_ns_q[f]  <= 1'b0;
        end else begin
          if (cfg_sec[f] && inflight_q[f]) begin
            keep_sec_q[f] <= 1'b1;
          end
          if (cfg_ns[f] && inflight_q[f]) begin
            keep_ns_q[f] <= 1'b1;
          end
        end
        if (cfg_sec[f]) begin
          nom_sec_q[f] <= sched_wdata;
        end else if (nom_hit[f] && !keep_sec_q[f]) begin
          nom_sec_q[f] <= s6_nom_sec_q;
        end
        if (cfg_ns[f]) begin
          nom_ns_q[f] <= sched_wdata[29:0];
        end else if (nom_hit[f] && !keep_ns_q[f]) begin
          nom_ns_q[f] <= s6_nom_ns_q;
        end
        if (cfg_seq[f]) begin
          seq_q[f] <= sched_wdata[15:0];
        end else if (seq_hit[f]) begin
          seq_q[f] <= seq_next;
        end
      end
    end
  end

  // The effective time is read only while computed_q is set.
  always_ff @(posedge clk) begin
    for (int f = 0; f < FLOWS; f++) begin
      if (wb_hit[f]) begin
        eff_sec_q[f] <= s6_eff_sec_q;
        eff_ns_q[f]  <= s6_eff_ns_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      computed_q <= '0;
      pending_q  <= '1;
      for (int f = 0; f < FLOWS; f++) begin
        prof_next_q[f] <= '0;
      end
    end else begin
      for (int f = 0; f < FLOWS; f++) begin
        if (!flow_en[f]) begin
          computed_q[f]  <= 1'b0;
          pending_q[f]   <= 1'b1;
        end else begin
          if (wb_hit[f]) begin
            prof_next_q[f] <= s6_prof_q;
          end
          if (take_hit[f]) begin
            computed_q[f] <= 1'b0;
          end else if (wb_hit[f]) begin
            computed_q[f] <= 1'b1;
          end
          if (sel_load && wait_grant[f]) begin
            pending_q[f] <= 1'b0;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Configuration read
  // ==========================================================================

  logic [IDX_W-1:0] read_index;

  assign read_index = sched_rflow[IDX_W-1:0];

  always_comb begin
    case (sched_rsel)
      2'd0:    sched_rdata = nom_sec_q[read_index];
      2'd1:    sched_rdata = {2'b00, nom_ns_q[read_index]};
      2'd2:    sched_rdata = {16'd0, seq_q[read_index]};
      default: sched_rdata = '0;
    endcase
  end

endmodule
