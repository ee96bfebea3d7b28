// ============================================================================
// fht_rx_parser.sv
// Lane receive port, classification and flow match
// ============================================================================

module fht_rx_parser
  import fht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // MAC receive port
  input  logic [DATA_W-1:0]     rx_tdata,
  input  logic [KEEP_W-1:0]     rx_tkeep,
  input  logic                  rx_tlast,
  input  logic                  rx_tvalid,
  input  logic                  rx_tuser,

  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOD_W-1:0]      tod_q,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  lane_en,
  input  logic                  divert_en,

  // Flow configuration
  input  logic [FLOWS-1:0]      flow_en,
  input  logic [FLOWS-1:0]      flow_format,
  input  logic [FLOWS-1:0]      flow_tagged,
  input  logic [FLOWS*9-1:0]    flow_start,
  input  logic [FLOWS*9-1:0]    flow_len,
  input  logic [FLOWS*4-1:0]    flow_lastb,
  input  logic [FLOWS*16-1:0]   flow_id,

  // Diverted configuration frames
  output logic                  cfgrx_valid,
  output logic [DATA_W-1:0]     cfgrx_data,
  output logic [KEEP_W-1:0]     cfgrx_keep,
  output logic                  cfgrx_last,
  output logic                  cfgrx_user,

  // Counter increments and drain status
  output logic                  rx_frame_inc,
  output logic                  rx_badfcs_inc,
  output logic                  rx_unknown_inc,
  output logic                  rx_align_inc,
  output logic                  rx_busy,

  // Selected flow of the current frame
  output logic                  sel_valid,
  output logic [8:0]            sel_start,
  output logic [8:0]            sel_len,
  output logic [3:0]            sel_lastb,
  output logic                  sel_tagged,
  output logic                  sel_shift,

  // Gathered words, first rotator stage
  output logic                  aw_valid,
  output logic [DATA_W-1:0]     aw_data,
  output logic [31:0]           aw_next,
  output logic [KEEP_W-1:0]     aw_keep,
  output logic [3:0]            aw_next_keep,
  output logic [8:0]            aw_index,
  output logic                  aw_final,
  output logic                  aw_solo,
  output logic                  aw_commit,
  output logic [FLOW_W-1:0]     aw_flow,

  // Frame end record
  output logic                  fr_commit,
  output logic [FLOW_W-1:0]     fr_flow,
  output logic [15:0]           fr_seq,

  // Transmit-time lookup request
  output logic                  look_req,
  output logic [FLOW_W-1:0]     look_flow,
  output logic [15:0]           look_seq,
  output logic [15:0]           look_sec,
  output logic [31:0]           look_ns
);

  localparam logic [8:0] INDEX_MAX = '1;

  // ==========================================================================
  // Port register (R0)
  // ==========================================================================

  logic              r0_valid;
  logic              r0_last;
  logic              r0_user;
  logic [DATA_W-1:0] r0_data;
  logic [KEEP_W-1:0] r0_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r0_valid <= 1'b0;
      r0_last  <= 1'b0;
      r0_user  <= 1'b0;
    end else begin
      r0_valid <= rx_tvalid;
      r0_last  <= rx_tlast;
      r0_user  <= rx_tuser;
    end
  end

  always_ff @(posedge clk) begin
    r0_data <= rx_tdata;
    r0_keep <= rx_tkeep;
  end

  logic [7:0] r0_byte [KEEP_W];

  always_comb begin
    for (int b = 0; b < KEEP_W; b++) begin
      r0_byte[b] = r0_data[8*b +: 8];
    end
  end

  // ==========================================================================
  // Beat counting
  // ==========================================================================

  logic       in_frame_q;
  logic [8:0] beat_index;
  logic       sof;
  logic       eof;

  // The beat index returns to zero at every last beat, so it is already zero
  // for the first valid beat after reset.
  assign sof = r0_valid & ~in_frame_q;
  assign eof = r0_valid & r0_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= 1'b0;
      beat_index <= '0;
    end else if (r0_valid) begin
      in_frame_q <= ~r0_last;
      if (r0_last) begin
        beat_index <= '0;
      end else if (beat_index != INDEX_MAX) begin
        beat_index <= beat_index + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Beat 0 fields
  // ==========================================================================

  logic [15:0] etype0;
  logic        divert_now;
  logic        lane_en_now;

  logic        vlan_q;
  logic        ecpri0_q;
  logic        roe0_q;
  logic [7:0]  roe_id0_q;
  logic        divert_q;
  logic        lane_en_q;
  logic [15:0] rx_sec_q;
  logic [31:0] rx_ns_q;

  assign etype0      = {r0_byte[12], r0_byte[13]};
  assign divert_now  = sof ? (divert_en & (etype0 == ETH_CONFIG)) : divert_q;
  assign lane_en_now = sof ? lane_en : lane_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vlan_q    <= 1'b0;
      ecpri0_q  <= 1'b0;
      roe0_q    <= 1'b0;
      divert_q  <= 1'b0;
      lane_en_q <= 1'b0;
    end else if (sof) begin
      vlan_q    <= (etype0 == ETH_VLAN);
      ecpri0_q  <= (etype0 == ETH_ECPRI);
      roe0_q    <= (etype0 == ETH_ROE);
      divert_q  <= divert_now;
      lane_en_q <= lane_en;
    end
  end

  always_ff @(posedge clk) begin
    if (sof) begin
      roe_id0_q <= r0_byte[15];
      rx_sec_q  <= tod_q[47:32];
      rx_ns_q   <= tod_q[31:0];
    end
  end

  // ==========================================================================
  // Beat 1 fields and flow match
  // ==========================================================================

  logic             beat1;
  logic             is_ecpri;
  logic             is_roe;
  logic [15:0]      pc_id;
  logic [7:0]       roe_id;
  logic [15:0]      seq_id;
  logic [FLOWS-1:0] flow_hit;

  assign beat1    = r0_valid & (beat_index == 9'd1);
  assign is_ecpri = vlan_q ? ({r0_byte[0], r0_byte[1]} == ETH_ECPRI) : ecpri0_q;
  assign is_roe   = vlan_q ? ({r0_byte[0], r0_byte[1]} == ETH_ROE)   : roe0_q;
  assign pc_id    = vlan_q ? {r0_byte[6], r0_byte[7]} : {r0_byte[2], r0_byte[3]};
  assign roe_id   = vlan_q ? r0_byte[3] : roe_id0_q;
  assign seq_id   = vlan_q ? {r0_byte[8], r0_byte[9]} : {r0_byte[4], r0_byte[5]};

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      flow_hit[f] = flow_en[f] & lane_en_q &
                    ((is_ecpri & ~flow_format[f] & (flow_id[16*f +: 16] == pc_id)) |
                     (is_roe   &  flow_format[f] & (flow_id[16*f +: 8]  == roe_id)));
    end
  end

  logic [FLOWS-1:0] match_q;
  logic             match_load_q;
  logic [15:0]      seq_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      match_load_q <= 1'b0;
      match_q      <= '0;
    end else begin
      match_load_q <= beat1;
      if (beat1) begin
        match_q <= flow_hit;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat1) begin
      seq_q <= seq_id;
    end
  end

  // ==========================================================================
  // Flow select, lowest matching flow
  // ==========================================================================

  logic [FLOWS-1:0]  first_hit;
  logic              any_hit;
  logic [FLOW_W-1:0] hit_flow;
  logic [8:0]        hit_start;
  logic [8:0]        hit_len;
  logic [3:0]        hit_lastb;
  logic              hit_tagged;

  always_comb begin
    for (int f = 0; f < FLOWS; f++) begin
      first_hit[f] = match_q[f] & ~(|(match_q & ((FLOWS'(1) << f) - FLOWS'(1))));
    end
  end

  always_comb begin
    any_hit    = |match_q;
    hit_flow   = '0;
    hit_start  = '0;
    hit_len    = '0;
    hit_lastb  = '0;
    hit_tagged = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      hit_flow   = hit_flow   | ({FLOW_W{first_hit[f]}} & FLOW_W'(f));
      hit_start  = hit_start  | ({9{first_hit[f]}} & flow_start[9*f +: 9]);
      hit_len    = hit_len    | ({9{first_hit[f]}} & flow_len[9*f +: 9]);
      hit_lastb  = hit_lastb  | ({4{first_hit[f]}} & flow_lastb[4*f +: 4]);
      hit_tagged = hit_tagged | (first_hit[f] & flow_tagged[f]);
    end
  end

  logic              sel_match_q;
  logic              sel_align_q;
  logic [FLOW_W-1:0] sel_flow_q;

  // vlan_q still belongs to this frame here. A following beat 0 reaches R0
  // in this cycle at the earliest and loads vlan_q only at its end.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_valid   <= 1'b0;
      sel_match_q <= 1'b0;
      sel_align_q <= 1'b0;
      sel_shift   <= 1'b0;
      sel_tagged  <= 1'b0;
    end else if (match_load_q) begin
      sel_valid   <= any_hit & ~(hit_tagged & ~vlan_q);
      sel_match_q <= any_hit;
      sel_align_q <= any_hit & hit_tagged & ~vlan_q;
      sel_shift   <= vlan_q & ~hit_tagged;
      sel_tagged  <= hit_tagged;
    end
  end

  always_ff @(posedge clk) begin
    if (match_load_q) begin
      sel_flow_q <= hit_flow;
      sel_start  <= hit_start;
      sel_len    <= hit_len;
      sel_lastb  <= hit_lastb;
    end
  end

  // ==========================================================================
  // Frame end and counters
  // ==========================================================================

  logic runt;
  logic analyzed;
  logic aligned_bad;
  logic unknown;

  // The select registers belong to this frame whenever it has four beats or
  // more, because they load two cycles after beat 1.
  assign runt        = (beat_index < 9'd3);
  assign analyzed    = ~runt & sel_valid;
  assign aligned_bad = ~runt & sel_align_q;
  assign unknown     = ~divert_now & ~(~runt & sel_match_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_frame_inc   <= 1'b0;
      rx_badfcs_inc  <= 1'b0;
      rx_unknown_inc <= 1'b0;
      rx_align_inc   <= 1'b0;
      fr_commit      <= 1'b0;
    end else begin
      rx_frame_inc   <= eof;
      rx_badfcs_inc  <= eof & r0_user;
      rx_unknown_inc <= eof & unknown;
      rx_align_inc   <= eof & aligned_bad;
      fr_commit      <= eof & analyzed & ~r0_user;
    end
  end

  always_ff @(posedge clk) begin
    if (eof) begin
      fr_flow <= sel_flow_q;
      fr_seq  <= seq_q;
    end
  end

  // ==========================================================================
  // Configuration divert
  // ==========================================================================

  logic divert_beat;

  assign divert_beat = r0_valid & divert_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfgrx_valid <= 1'b0;
      cfgrx_last  <= 1'b0;
      cfgrx_user  <= 1'b0;
      cfgrx_keep  <= '0;
      cfgrx_data  <= '0;
    end else begin
      cfgrx_valid <= divert_beat;
      cfgrx_last  <= divert_beat & r0_last;
      cfgrx_user  <= divert_beat & r0_last & r0_user;
      cfgrx_keep  <= divert_beat ? r0_keep : '0;
      cfgrx_data  <= divert_beat ? r0_data : '0;
    end
  end

  // ==========================================================================
  // Word gather, first rotator stage
  // ==========================================================================

  logic [DATA_W-1:0] hold_data;
  logic [KEEP_W-1:0] hold_keep;
  logic [8:0]        hold_index;
  logic              last_q;
  logic              follow;

  // Word k leaves in the cycle that beat k+1 of the same frame is in R0, or
  // in the cycle after the last beat. The next frame's beat 0 emits nothing,
  // so that slot carries the final word of the frame before.
  assign follow = r0_valid & ~sof;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= 1'b0;
    end else begin
      last_q <= eof;
    end
  end

  always_ff @(posedge clk) begin
    if (r0_valid) begin
      hold_data  <= r0_data;
      hold_keep  <= r0_keep;
      hold_index <= beat_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid     <= 1'b0;
      aw_final     <= 1'b0;
      aw_solo      <= 1'b0;
      aw_commit    <= 1'b0;
      aw_next_keep <= '0;
    end else begin
      aw_valid     <= follow | last_q;
      aw_final     <= last_q;
      aw_solo      <= last_q & (hold_index == 9'd0);
      aw_commit    <= last_q & fr_commit;
      aw_next_keep <= follow ? r0_keep[3:0] : '0;
    end
  end

  always_ff @(posedge clk) begin
    aw_data      <= hold_data;
    aw_keep      <= hold_keep;
    aw_index     <= hold_index;
    aw_next      <= r0_data[31:0];
    aw_flow      <= fr_flow;
  end

  // ==========================================================================
  // Lookup request at beat 3
  // ==========================================================================

  assign look_req  = r0_valid & (beat_index == 9'd3) & sel_valid;
  assign look_flow = sel_flow_q;
  assign look_seq  = seq_q;
  assign look_sec  = rx_sec_q;
  assign look_ns   = rx_ns_q;

  // ==========================================================================
  // Drain status
  // ==========================================================================

  localparam int TAIL = 8;

  logic [TAIL-1:0] tail_q;

  // A frame that started with the lane enabled keeps the receive path busy
  // until its events have left the event registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else begin
      tail_q <= {tail_q[TAIL-2:0], eof & lane_en_now};
    end
  end

  assign rx_busy = (r0_valid & lane_en_now) | (in_frame_q & lane_en_q) | (|tail_q);

endmodule
