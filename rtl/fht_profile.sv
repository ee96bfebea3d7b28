// ============================================================================
// fht_profile.sv
// Timing-error profile read port
// ============================================================================

module fht_profile
  import fht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  prof_req,
  input  logic [FLOW_W-1:0]     prof_req_flow,
  input  logic [PROF_AW-1:0]    prof_req_index,
  output logic                  prof_rsp_valid,
  output logic [FLOW_W-1:0]     prof_rsp_flow,
  output logic [PROF_W-1:0]     prof_rsp_offset,

  output logic                  prof_rd_ce,
  output logic [PROF_AW-1:0]    prof_rd_addr,
  input  logic [PROF_W-1:0]     prof_rd_data
);

  // Request straight into the wrapper input registers
  assign prof_rd_ce   = prof_req;
  assign prof_rd_addr = prof_req_index;

  // Response tag in step with the wrapper latency
  logic [SRAM_LATENCY-1:0]  valid_q;
  logic [FLOW_W-1:0]        flow_q [SRAM_LATENCY];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      for (int s = 0; s < SRAM_LATENCY; s++) begin
        flow_q[s] <= '0;
      end
    end else begin
      valid_q[0] <= prof_req;
      flow_q[0]  <= prof_req_flow;
      for (int s = 1; s < SRAM_LATENCY; s++) begin
        valid_q[s] <= valid_q[s-1];
        flow_q[s]  <= flow_q[s-1];
      end
    end
  end

  assign prof_rsp_valid  = valid_q[SRAM_LATENCY-1];
  assign prof_rsp_flow   = flow_q[SRAM_LATENCY-1];
  assign prof_rsp_offset = prof_rd_data;

endmodule
