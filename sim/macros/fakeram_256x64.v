// ============================================================================
// fakeram_256x64.v
// Behavioural model of the fakeram_256x64 macro
// ============================================================================

module fakeram_256x64 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [63:0]  wd_in,
  output reg  [63:0]  rd_out
);

  reg    [63:0]  mem [0:255];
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

  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in] ^ {{63{1'b0}}, fault};
    end
  end

endmodule
