// ============================================================================
// fht_hist.sv
// Latency histogram of one lane
// ============================================================================

module fht_hist
  import fht_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sweep,
  input  logic [6:0]  sweep_addr,

  input  logic        ev_valid,
  input  logic [7:0]  ev_bin,

  input  logic        rd_req,
  input  logic [6:0]  rd_addr,
  input  logic        rd_upper,
  output logic        rd_valid,
  output logic [31:0] rd_data,

  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bg,
  input  logic        bist_cmp,
  input  logic        bist_clr,
  output logic        bist_fail,
  input  logic        test_mode
);

  localparam int AW = 7;
  localparam int DW = 64;

  // --------------------------------------------------------------------------
  // S0 event and read register
  // --------------------------------------------------------------------------

  logic          take_event;
  logic          s0_valid;
  logic          s0_read;
  logic [AW-1:0] s0_addr;
  logic          s0_upper;

  assign take_event = ev_valid & !sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_read  <= 1'b0;
    end else begin
      s0_valid <= take_event | rd_req;
      s0_read  <= !take_event & rd_req;
    end
  end

  always_ff @(posedge clk) begin
    if (take_event) begin
      s0_addr  <= ev_bin[7:1];
      s0_upper <= ev_bin[0];
    end else begin
      s0_addr  <= rd_addr;
      s0_upper <= rd_upper;
    end
  end

  // --------------------------------------------------------------------------
  // S1 and S2 register file access
  // --------------------------------------------------------------------------

  logic          s1_valid;
  logic          s1_read;
  logic [AW-1:0] s1_addr;
  logic          s1_upper;
  logic          s2_valid;
  logic          s2_read;
  logic [AW-1:0] s2_addr;
  logic          s2_upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_read  <= s0_read;
    s1_addr  <= s0_addr;
    s1_upper <= s0_upper;
    s2_read  <= s1_read;
    s2_addr  <= s1_addr;
    s2_upper <= s1_upper;
  end

  // --------------------------------------------------------------------------
  // Forwarding select
  // --------------------------------------------------------------------------

  // The three writes ahead of S2 are compared one cycle early, so that S3
  // needs only a registered one-hot select. The youngest write wins.

  logic          s3_valid;
  logic          s3_read;
  logic [AW-1:0] s3_addr;
  logic          s3_upper;
  logic          s3_from_ram;
  logic          s3_from_s4;
  logic          s3_from_s5;
  logic          s3_from_s6;

  logic          s4_we;
  logic [AW-1:0] s4_addr;
  logic [DW-1:0] s4_data;
  logic          s5_we;
  logic [AW-1:0] s5_addr;
  logic [DW-1:0] s5_data;
  logic [DW-1:0] s6_data;

  logic          hit_s3;
  logic          hit_s4;
  logic          hit_s5;

  assign hit_s3 = s3_valid & !s3_read & (s3_addr == s2_addr);
  assign hit_s4 = s4_we & (s4_addr == s2_addr);
  assign hit_s5 = s5_we & (s5_addr == s2_addr);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_read     <= s2_read;
    s3_addr     <= s2_addr;
    s3_upper    <= s2_upper;
    s3_from_s4  <= hit_s3;
    s3_from_s5  <= !hit_s3 & hit_s4;
    s3_from_s6  <= !hit_s3 & !hit_s4 & hit_s5;
    s3_from_ram <= !hit_s3 & !hit_s4 & !hit_s5;
  end

  // --------------------------------------------------------------------------
  // S3 increment
  // --------------------------------------------------------------------------

  logic [DW-1:0] func_rdata;
  logic [DW-1:0] old_word;
  logic [31:0]   count;
  logic [31:0]   count_next;
  logic [DW-1:0] new_word;
  logic          event_write;

  assign old_word = ({DW{s3_from_ram}} & func_rdata)
                  | ({DW{s3_from_s4}}  & s4_data)
                  | ({DW{s3_from_s5}}  & s5_data)
                  | ({DW{s3_from_s6}}  & s6_data);

  assign count      = s3_upper ? old_word[63:32] : old_word[31:0];
  assign count_next = (&count) ? count : count + 32'd1;
  assign new_word   = s3_upper ? {count_next, old_word[31:0]} : {old_word[63:32], count_next};

  assign event_write = s3_valid & !s3_read;

  // --------------------------------------------------------------------------
  // S4 to S6 written words
  // --------------------------------------------------------------------------

  // S4 mirrors the wrapper input register, and the array takes the word at
  // the end of S4. An event three cycles younger samples its read at that
  // same edge and gets the old word, so S4, S5 and S6 are all forwarded.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_we <= 1'b0;
      s5_we <= 1'b0;
    end else begin
      s4_we <= event_write;
      s5_we <= s4_we;
    end
  end

  always_ff @(posedge clk) begin
    s4_addr <= s3_addr;
    s4_data <= new_word;
    s5_addr <= s4_addr;
    s5_data <= s4_data;
    s6_data <= s5_data;
  end

  // --------------------------------------------------------------------------
  // Read response
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
    end else begin
      rd_valid <= s3_valid & s3_read;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid & s3_read) begin
      rd_data <= count;
    end else begin
      rd_data <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  // The sweep takes the write port over any event still in S3. Such an
  // event is lost, which is harmless because its word is cleared anyway.

  logic          func_we;
  logic [AW-1:0] func_waddr;
  logic [DW-1:0] func_wdata;

  assign func_we    = sweep | event_write;
  assign func_waddr = sweep ? sweep_addr : s3_addr;
  assign func_wdata = sweep ? '0 : new_word;

  fht_sram_rf #(
    .WIDTH (DW),
    .DEPTH (128)
  ) u_rf (
    .clk        (clk),
    .rst_n      (rst_n),
    .func_re    (s0_valid),
    .func_raddr (s0_addr),
    .func_rdata (func_rdata),
    .func_we    (func_we),
    .func_waddr (func_waddr),
    .func_wdata (func_wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bg    (bist_bg),
    .bist_cmp   (bist_cmp),
    .bist_clr   (bist_clr),
    .bist_fail  (bist_fail),
    .test_mode  (test_mode)
  );

endmodule
