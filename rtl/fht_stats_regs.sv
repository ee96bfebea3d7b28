// ============================================================================
// fht_stats_regs.sv
// Statistics configuration target, read arbiter and sweep
// ============================================================================

module fht_stats_regs
  import fht_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic         cfg_clear,
  output logic         cfg_ack,
  output logic [1:0]   cfg_status,
  output logic [31:0]  cfg_rdata,

  input  logic         lanes_idle,
  input  logic         bist_sel,
  input  logic [3:0]   lat_valid,
  input  logic [3:0]   err_valid,

  output logic         sweep,
  output logic [6:0]   sweep_addr,
  output logic         stats_sweeping,

  output logic [3:0]   hist_rd_req,
  output logic [3:0]   flow_rd_req,
  output logic [6:0]   rd_addr,
  output logic         rd_upper,
  input  logic [7:0]   rd_valid,
  input  logic [255:0] rd_data
);

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic is_ctrl;
  logic is_status;
  logic is_hist;
  logic is_flow;
  logic is_array;
  logic is_known;
  logic clear_cmd;
  logic clear_busy;
  logic clear_start;
  logic read_busy;
  logic read_defer;

  assign is_ctrl   = cfg_addr == 16'h0000;
  assign is_status = cfg_addr == 16'h0001;
  assign is_hist   = cfg_addr[15:10] == 6'b000100;
  assign is_flow   = (cfg_addr[15:10] == 6'b001000) & !cfg_addr[7];
  assign is_array  = is_hist | is_flow;
  assign is_known  = is_ctrl | is_status | is_array;

  assign clear_cmd   = cfg_write & is_ctrl & cfg_clear;
  assign clear_busy  = sweep | bist_sel | !lanes_idle;
  assign clear_start = cfg_req & clear_cmd & !clear_busy;
  assign read_busy   = sweep | bist_sel;
  assign read_defer  = cfg_req & !cfg_write & is_array & !read_busy;

  // --------------------------------------------------------------------------
  // Immediate responses
  // --------------------------------------------------------------------------

  logic        now_ack;
  logic [1:0]  now_status;
  logic [31:0] now_rdata;

  assign now_ack = cfg_req & !read_defer & !clear_start;

  always_comb begin
    now_status = ST_OK;
    now_rdata  = '0;
    if (!is_known) begin
      now_status = ST_ERROR;
    end else if (cfg_write & !is_ctrl) begin
      now_status = ST_ERROR;
    end else if (!cfg_write & is_array) begin
      now_status = ST_BUSY;
    end else if (clear_cmd & clear_busy) begin
      now_status = ST_BUSY;
    end else if (!cfg_write & is_status) begin
      now_rdata[0] = sweep;
    end
  end

  // --------------------------------------------------------------------------
  // Pending read
  // --------------------------------------------------------------------------

  logic       pend_read;
  logic       pend_hist;
  logic [1:0] pend_lane;
  logic [7:0] wait_count;
  logic       lane_event;
  logic       read_go;
  logic       read_fail;
  logic       rd_return;

  assign lane_event = pend_hist ? lat_valid[pend_lane] : err_valid[pend_lane];
  assign read_go    = pend_read & !lane_event;
  assign read_fail  = pend_read & lane_event & (wait_count == 8'd255);
  assign rd_return  = |rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_read  <= 1'b0;
      wait_count <= '0;
    end else begin
      if (read_defer) begin
        pend_read <= 1'b1;
      end else if (read_go | read_fail) begin
        pend_read <= 1'b0;
      end

      if (read_defer) begin
        wait_count <= '0;
      end else if (pend_read) begin
        wait_count <= wait_count + 8'd1;
      end
    end
  end

  // Histogram bin b is half b[0] of word b[7:1]. A flow counter address
  // holds frames (upper half) at 2f and samples (lower half) at 2f + 1.

  always_ff @(posedge clk) begin
    if (read_defer) begin
      pend_hist <= is_hist;
      pend_lane <= cfg_addr[9:8];
      if (is_hist) begin
        rd_addr  <= cfg_addr[7:1];
        rd_upper <= cfg_addr[0];
      end else begin
        rd_addr  <= {1'b0, cfg_addr[6:1]};
        rd_upper <= !cfg_addr[0];
      end
    end
  end

  always_comb begin
    hist_rd_req = '0;
    flow_rd_req = '0;
    if (read_go & pend_hist) begin
      hist_rd_req[pend_lane] = 1'b1;
    end
    if (read_go & !pend_hist) begin
      flow_rd_req[pend_lane] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Sweep
  // --------------------------------------------------------------------------

  // An accepted clear starts the sweep one cycle late. A clear that arrives
  // just as bist_sel falls then reaches the macros two cycles after the
  // wrappers see the select change, as their select guard requires.

  logic clear_go;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_go <= 1'b0;
    end else begin
      clear_go <= clear_start;
    end
  end

  // sweep and stats_sweeping reset to one, so that the sweep after reset
  // begins in the first cycle and the output is high from reset onward.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep      <= 1'b1;
      sweep_addr <= '0;
    end else if (clear_go) begin
      sweep      <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep) begin
      sweep_addr <= sweep_addr + 7'd1;
      if (sweep_addr == 7'd127) begin
        sweep <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_sweeping <= 1'b1;
    end else begin
      stats_sweeping <= sweep;
    end
  end

  // --------------------------------------------------------------------------
  // Response register
  // --------------------------------------------------------------------------

  // Each unit drives zero on rd_data outside its read response, so the eight
  // words are merged by OR.

  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    for (int unit = 0; unit < 8; unit++) begin
      read_word = read_word | rd_data[32*unit +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      cfg_status <= ST_OK;
      cfg_rdata  <= '0;
    end else if (rd_return) begin
      cfg_ack    <= 1'b1;
      cfg_status <= ST_OK;
      cfg_rdata  <= read_word;
    end else if (read_fail) begin
      cfg_ack    <= 1'b1;
      cfg_status <= ST_BUSY;
      cfg_rdata  <= '0;
    end else if (clear_go) begin
      cfg_ack    <= 1'b1;
      cfg_status <= ST_OK;
      cfg_rdata  <= '0;
    end else if (now_ack) begin
      cfg_ack    <= 1'b1;
      cfg_status <= now_status;
      cfg_rdata  <= now_rdata;
    end else begin
      cfg_ack    <= 1'b0;
      cfg_status <= ST_OK;
      cfg_rdata  <= '0;
    end
  end

endmodule
