// ============================================================================
// fht_latency.sv
// Transmit-time lookup, latency binning and tag misses
// ============================================================================

module fht_latency
  import fht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  input  logic [FLOWS-1:0]      flow_en,
  input  logic [31:0]           lat_offset,
  input  logic [4:0]            lat_shift,

  // Lookup request from the parser
  input  logic                  look_req,
  input  logic [FLOW_W-1:0]     look_flow,
  input  logic [15:0]           look_seq,
  input  logic [15:0]           look_sec,
  input  logic [31:0]           look_ns,

  // Transmit-time table
  output logic                  lk_valid,
  output logic [FLOW_W-1:0]     lk_flow,
  output logic [15:0]           lk_seq,
  input  logic                  lk_rvalid,
  input  logic [63:0]           lk_entry,

  // Frame end record
  input  logic                  fr_commit,
  input  logic [FLOW_W-1:0]     fr_flow,

  // Latency event
  output logic                  lat_valid,
  output logic [7:0]            lat_bin,

  // Register read port
  input  logic [FLOW_W-1:0]     lat_rflow,
  output logic [15:0]           lat_miss
);

  localparam int          NS_PER_SEC = 1_000_000_000;
  localparam int          END_DELAY  = 6;
  localparam logic [15:0] COUNT_MAX  = '1;

  // ==========================================================================
  // Lookup request
  // ==========================================================================

  logic [15:0] rx_sec;
  logic [31:0] rx_ns;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_valid <= 1'b0;
      lk_flow  <= '0;
      lk_seq   <= '0;
    end else begin
      lk_valid <= look_req;
      if (look_req) begin
        lk_flow <= look_flow;
        lk_seq  <= look_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (look_req) begin
      rx_sec <= look_sec;
      rx_ns  <= look_ns;
    end
  end

  // ==========================================================================
  // Receive time less offset, while the lookup is in flight
  // ==========================================================================

  logic        base_load;
  logic [33:0] base_plain;
  logic [33:0] base_next;

  // Both candidate bases are ready before the entry returns, so the entry
  // meets only one subtract.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_load <= 1'b0;
    end else begin
      base_load <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_valid) begin
      base_plain <= {2'd0, rx_ns} - {2'd0, lat_offset};
    end
    if (base_load) begin
      base_next <= base_plain + 34'(NS_PER_SEC);
    end
  end

  // ==========================================================================
  // L1: tag check and latency less offset
  // ==========================================================================

  logic [15:0] tx_tag;
  logic [15:0] tx_sec;
  logic [31:0] tx_ns;
  logic [15:0] sec_diff;

  assign tx_tag   = lk_entry[63:48];
  assign tx_sec   = lk_entry[47:32];
  assign tx_ns    = lk_entry[31:0];
  assign sec_diff = rx_sec - tx_sec;

  logic        l1_valid;
  logic        l1_hit;
  logic        l1_same;
  logic        l1_next;
  logic [33:0] l1_plain;
  logic [33:0] l1_carry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= lk_rvalid;
    end
  end

  always_ff @(posedge clk) begin
    if (lk_rvalid) begin
      l1_hit   <= (tx_tag == lk_seq);
      l1_same  <= (sec_diff == 16'd0);
      l1_next  <= (sec_diff == 16'd1);
      l1_plain <= base_plain - {2'd0, tx_ns};
      l1_carry <= base_next  - {2'd0, tx_ns};
    end
  end

  // ==========================================================================
  // L2: shift and clamp
  // ==========================================================================

  logic [33:0] reduced;
  logic [32:0] shifted;
  logic [7:0]  bin;

  // Receive ns plus at most 10^9, less the offset and the transmit ns, lies
  // within +-2^33, so bit 33 is the sign.
  assign reduced = l1_next ? l1_carry : l1_plain;
  assign shifted = reduced[32:0] >> lat_shift;

  always_comb begin
    if (!l1_same && !l1_next) begin
      bin = 8'd255;
    end else if (reduced[33]) begin
      bin = 8'd0;
    end else if (|shifted[32:8]) begin
      bin = 8'd255;
    end else begin
      bin = shifted[7:0];
    end
  end

  logic       l2_hit;
  logic [7:0] l2_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_hit <= 1'b0;
      l2_bin <= '0;
    end else if (l1_valid) begin
      l2_hit <= l1_hit;
      l2_bin <= bin;
    end
  end

  // ==========================================================================
  // Frame end delay
  // ==========================================================================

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

  // Delay the frame end to the cycle in which the compare result of the
  // frame's final word is registered, so that both events leave together.
  // A frame whose flow is enabled again on the way counts no tag miss.
  logic              end_commit [END_DELAY];
  logic              end_count  [END_DELAY];
  logic [FLOW_W-1:0] end_flow   [END_DELAY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage < END_DELAY; stage++) begin
        end_commit[stage] <= 1'b0;
        end_count[stage]  <= 1'b0;
      end
    end else begin
      end_commit[0] <= fr_commit;
      end_count[0]  <= fr_commit & ~cleared(fr_flow, clear);
      for (int stage = 1; stage < END_DELAY; stage++) begin
        end_commit[stage] <= end_commit[stage-1];
        end_count[stage]  <= end_count[stage-1] & ~cleared(end_flow[stage-1], clear);
      end
    end
  end

  always_ff @(posedge clk) begin
    end_flow[0] <= fr_flow;
    for (int stage = 1; stage < END_DELAY; stage++) begin
      end_flow[stage] <= end_flow[stage-1];
    end
  end

  // ==========================================================================
  // Latency event
  // ==========================================================================

  logic              frame_end;
  logic              frame_count;
  logic [FLOW_W-1:0] frame_flow;
  logic              frame_hit;

  assign frame_end   = end_commit[END_DELAY-1];
  assign frame_count = end_count[END_DELAY-1];
  assign frame_flow  = end_flow[END_DELAY-1];
  assign frame_hit   = frame_end & l2_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lat_valid <= 1'b0;
      lat_bin   <= '0;
    end else begin
      lat_valid <= frame_hit;
      lat_bin   <= frame_hit ? l2_bin : '0;
    end
  end

  // ==========================================================================
  // Tag misses per flow
  // ==========================================================================

  logic [15:0]      miss [FLOWS];
  logic [FLOWS-1:0] miss_full;
  logic [15:0]      frame_miss;
  logic             frame_full;
  logic             miss_count;
  logic [15:0]      miss_next;

  // All flows share one incrementer on the flow of the ending frame.
  always_comb begin
    frame_miss = '0;
    frame_full = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      frame_miss = frame_miss | ({16{32'(frame_flow) == f}} & miss[f]);
      frame_full = frame_full | ((32'(frame_flow) == f) & miss_full[f]);
    end
  end

  // The clock gates are clocked ahead of the registers they gate, so their
  // enables read a registered saturation flag per flow, not a 16-bit compare.
  assign miss_count = frame_count & !l2_hit & !frame_full;
  assign miss_next  = frame_miss + 16'd1;

  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    logic        flow_clk;
    logic        flow_load;
    logic [15:0] miss_q;
    logic        full_q;

    assign flow_load = !rst_n | clear[f] | (miss_count & (32'(frame_flow) == f));

    fht_clock_gate u_gate (
      .clk         (clk),
      .enable      (flow_load),
      .test_enable (test_mode),
      .gated_clk   (flow_clk)
    );

    always_ff @(posedge flow_clk) begin
      if (!rst_n || clear[f]) begin
        miss_q <= '0;
        full_q <= 1'b0;
      end else begin
        miss_q <= miss_next;
        full_q <= miss_next == COUNT_MAX;
      end
    end

    assign miss[f]      = miss_q;
    assign miss_full[f] = full_q;
  end

  always_comb begin
    lat_miss = '0;
    for (int f = 0; f < FLOWS; f++) begin
      lat_miss = lat_miss | ({16{32'(lat_rflow) == f}} & miss[f]);
    end
  end

endmodule
