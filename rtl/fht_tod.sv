// ============================================================================
// fht_tod.sv
// Time-of-day pin register and lane distribution
// ============================================================================

module fht_tod
  import fht_pkg::*;
(
  input  logic                 clk,
  input  logic [TOD_W-1:0]     tod_time,
  output logic [4*TOD_W-1:0]   tod_lane
);

  localparam int TRUNK_STAGES = TOD_STAGES - 1;

  logic [TOD_W-1:0] tod_pin_q;
  logic [TOD_W-1:0] tod_trunk_q [TRUNK_STAGES];
  logic [TOD_W-1:0] tod_branch_q [4];

  // Pin register
  always_ff @(posedge clk) begin
    tod_pin_q <= tod_time;
  end

  // Trunk up the centre channel
  always_ff @(posedge clk) begin
    tod_trunk_q[0] <= tod_pin_q;
    for (int stage = 1; stage < TRUNK_STAGES; stage++) begin
      tod_trunk_q[stage] <= tod_trunk_q[stage-1];
    end
  end

  // Branch to each lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      tod_branch_q[lane] <= tod_trunk_q[TRUNK_STAGES-1];
    end
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      tod_lane[lane*TOD_W +: TOD_W] = tod_branch_q[lane];
    end
  end

endmodule
