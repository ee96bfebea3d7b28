// ============================================================================
// fakeregfile_128x64.v
// Behavioural model of the fakeregfile_128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  wire         rclk,
  input  wire         ren_in,
  input  wire [6:0]   raddr_in,
  output reg  [63:0]  rdata_out,
  input  wire         wclk,
  input  wire         wen_in,
  input  wire [6:0]   waddr_in,
  input  wire [63:0]  wdata_in,
  input  wire [63:0]  wmask_in
);

  reg    [63:0]  mem [0:127];
  reg            fault;
  string         fault_text;
  string         path;

  // Fault hook: the instance whose path contains the +fht_fault text returns
  // every read word with bit 0 inverted.
  initial begin
    fault = 1'b0;
    path  = $sformatf("%m");
    if ($value$plusargs("fht_fault=%s", fault_text)) begin
      for (int start = 0; start + fault_text.len() <= path.len(); start++) begin
        if (path.substr(start, start + fault_text.len() - 1) == fault_text) begin
          fault = 1'b1;
        end
      end
    end
  end

  // A read and a write of one word in the same edge return the old word,
  // because the write lands in the nonblocking update.
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] ^ {{63{1'b0}}, fault};
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
