// ============================================================================
// fht_reset.sv
// Reset pin register and distribution pipeline
// ============================================================================

module fht_reset (
  input  logic clk,
  input  logic rst_n,
  output logic rst_out_n
);

  logic rst_pin_q;
  logic rst_stage1_q;
  logic rst_stage2_q;

  // Pin register and two distribution stages. The stages copy the pin
  // register on both edges, so assertion and release reach every unit
  // with the same delay.
  always_ff @(posedge clk) begin
    rst_pin_q    <= rst_n;
    rst_stage1_q <= rst_pin_q;
    rst_stage2_q <= rst_stage1_q;
  end

  assign rst_out_n = rst_stage2_q;

endmodule
