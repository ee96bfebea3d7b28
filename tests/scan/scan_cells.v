// ============================================================================
// scan_cells.v
// Sequential ASAP7 cell models for scan simulation
// ============================================================================

// The kit models are UDP tables whose outputs change in the same time step
// as the clock edge. Here every flop output changes 10 ps after the edge, so
// that a zero-delay clock tree of uneven depth cannot let a flop capture the
// new value of the flop before it. These models also simulate about three
// times faster.

`timescale 1ns/10ps

module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input      D;
  input      SE;
  input      SI;
  input      CLK;

  always @(posedge CLK) begin
    QN <= #0.01 ~(SE ? SI : D);
  end
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output reg QN;
  input      D;
  input      CLK;

  always @(posedge CLK) begin
    QN <= #0.01 ~D;
  end
endmodule

// Enable latch, transparent while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;
endmodule
