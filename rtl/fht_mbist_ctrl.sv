// ============================================================================
// fht_mbist_ctrl.sv
// March C- memory BIST controller
// ============================================================================

module fht_mbist_ctrl
  import fht_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Configuration target 5
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [15:0] cfg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] cfg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic        cfg_ack,
  output logic [1:0]  cfg_status,
  output logic [31:0] cfg_rdata,

  // Lock-out
  input  logic [3:0]  lane_idle,
  input  logic        stats_sweeping,
  output logic        lane_lock,

  // BIST bus
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_bg,
  output logic        bist_cmp,
  output logic        bist_clr,
  input  logic [31:0] bist_fail
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [4:0] GUARD_STEPS  = 5'd2;
  localparam logic [4:0] DRAIN_STEPS  = 5'd16;
  // A start waits until every lane has been idle for this many cycles in a
  // row. A lane's last event takes up to 6 cycles from the lane's output to
  // its statistics register-file write (band register, statistics input
  // register, then stages s0 to s3 of the histogram or flow counter), and a
  // start accepted in the first all-idle cycle met such a write in flight at
  // the statistics collars (review finding DR-20).
  localparam logic [4:0] IDLE_STEPS   = 5'd8;

  localparam logic [15:0] ADDR_CTRL   = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_FAIL   = 16'h0002;
  localparam logic [15:0] ADDR_CYCLES = 16'h0003;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_CLEAR,
    PHASE_GUARD,
    PHASE_MARCH,
    PHASE_FINISH
  } phase_t;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic        rst_q;

  phase_t      phase_q;
  logic [4:0]  step_q;
  logic [2:0]  element_q;
  logic [7:0]  address_q;
  logic        second_op_q;
  logic        running_q;
  logic        done_q;
  logic [31:0] fail_q;
  logic [15:0] cycles_q;
  logic        lane_lock_q;
  logic [4:0]  idle_count_q;

  logic        start_request;
  logic        start_accept;
  logic        element_two_ops;
  logic        element_down;
  logic        op_write;
  logic        op_background;
  logic        march_last;

  logic        ack_q;
  logic [1:0]  status_q;
  logic [31:0] rdata_q;
  logic [1:0]  status_next;
  logic [31:0] rdata_next;

  logic        sel_q;
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic        bg_q;
  logic        cmp_q;
  logic        clr_q;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  assign start_request = cfg_req & cfg_write & (cfg_addr == ADDR_CTRL) & cfg_wdata[0];
  assign start_accept  = start_request & (&lane_idle) & (idle_count_q == IDLE_STEPS) &
                         !stats_sweeping & !running_q;

  // Cycles in a row with every lane idle, up to IDLE_STEPS
  always_ff @(posedge clk) begin
    if (!rst_q || !(&lane_idle)) begin
      idle_count_q <= '0;
    end else if (idle_count_q != IDLE_STEPS) begin
      idle_count_q <= idle_count_q + 5'd1;
    end
  end

  always_comb begin
    status_next = ST_ERROR;
    rdata_next  = '0;
    if (cfg_write) begin
      if (cfg_addr == ADDR_CTRL) begin
        status_next = (start_request && !start_accept) ? ST_BUSY : ST_OK;
      end
    end else begin
      case (cfg_addr)
        ADDR_STATUS: begin
          status_next = ST_OK;
          rdata_next  = {29'd0, |fail_q, done_q, running_q};
        end
        ADDR_FAIL: begin
          status_next = ST_OK;
          rdata_next  = fail_q;
        end
        ADDR_CYCLES: begin
          status_next = ST_OK;
          rdata_next  = {16'd0, cycles_q};
        end
        default: begin
          status_next = ST_ERROR;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ack_q    <= 1'b0;
      status_q <= '0;
      rdata_q  <= '0;
    end else begin
      ack_q    <= cfg_req;
      status_q <= cfg_req ? status_next : 2'd0;
      rdata_q  <= cfg_req ? rdata_next : 32'd0;
    end
  end

  assign cfg_ack    = ack_q;
  assign cfg_status = status_q;
  assign cfg_rdata  = rdata_q;

  // ==========================================================================
  // March sequence
  // ==========================================================================

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  assign element_two_ops = (element_q != 3'd0) & (element_q != LAST_ELEMENT);
  assign element_down    = (element_q == 3'd3) | (element_q == 3'd4);
  assign op_write        = (element_q == 3'd0) | (element_two_ops & second_op_q);
  assign march_last      = (element_q == LAST_ELEMENT) & (address_q == 8'hFF);

  always_comb begin
    case (element_q)
      3'd1, 3'd3: op_background = second_op_q;
      3'd2, 3'd4: op_background = !second_op_q;
      default:    op_background = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      phase_q     <= PHASE_IDLE;
      step_q      <= '0;
      element_q   <= '0;
      address_q   <= '0;
      second_op_q <= 1'b0;
    end else begin
      case (phase_q)
        PHASE_IDLE: begin
          if (start_accept) begin
            phase_q <= PHASE_CLEAR;
          end
        end
        PHASE_CLEAR: begin
          phase_q <= PHASE_GUARD;
          step_q  <= '0;
        end
        PHASE_GUARD: begin
          step_q <= step_q + 5'd1;
          if (step_q == GUARD_STEPS - 5'd1) begin
            phase_q     <= PHASE_MARCH;
            element_q   <= '0;
            address_q   <= '0;
            second_op_q <= 1'b0;
          end
        end
        PHASE_MARCH: begin
          if (element_two_ops && !second_op_q) begin
            second_op_q <= 1'b1;
          end else begin
            second_op_q <= 1'b0;
            address_q   <= address_q + 8'd1;
            if (address_q == 8'hFF) begin
              element_q <= element_q + 3'd1;
            end
            if (march_last) begin
              phase_q <= PHASE_FINISH;
              step_q  <= '0;
            end
          end
        end
        PHASE_FINISH: begin
          step_q <= step_q + 5'd1;
          if (step_q == DRAIN_STEPS) begin
            phase_q <= PHASE_IDLE;
          end
        end
        default: begin
          phase_q <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Run status
  // ==========================================================================

  // The lock is raised from the accepted start itself, one cycle ahead of
  // running, so that a lane enable issued right after the start acknowledge
  // already meets lane_lock at the lane. The fail flags are sampled 16 cycles
  // after the last operation leaves the bus register, which covers the band,
  // boundary and wrapper stages.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      running_q   <= 1'b0;
      done_q      <= 1'b0;
      fail_q      <= '0;
      cycles_q    <= '0;
      lane_lock_q <= 1'b0;
    end else begin
      lane_lock_q <= start_accept | running_q | stats_sweeping;

      if (start_accept) begin
        running_q <= 1'b1;
        cycles_q  <= '0;
      end else if (running_q) begin
        cycles_q <= cycles_q + 16'd1;
      end

      if (phase_q == PHASE_FINISH && step_q == DRAIN_STEPS) begin
        running_q <= 1'b0;
        done_q    <= 1'b1;
        fail_q    <= bist_fail;
      end
    end
  end

  assign lane_lock = lane_lock_q;

  // ==========================================================================
  // Bus register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      sel_q  <= 1'b0;
      ce_q   <= 1'b0;
      we_q   <= 1'b0;
      addr_q <= '0;
      bg_q   <= 1'b0;
      cmp_q  <= 1'b0;
      clr_q  <= 1'b0;
    end else begin
      sel_q  <= (phase_q == PHASE_GUARD) | (phase_q == PHASE_MARCH)
              | ((phase_q == PHASE_FINISH) & (step_q < GUARD_STEPS));
      ce_q   <= (phase_q == PHASE_MARCH);
      we_q   <= (phase_q == PHASE_MARCH) & op_write;
      addr_q <= (phase_q != PHASE_MARCH) ? 8'd0 : element_down ? ~address_q : address_q;
      bg_q   <= (phase_q == PHASE_MARCH) & op_background;
      cmp_q  <= (phase_q == PHASE_MARCH) & !op_write;
      clr_q  <= (phase_q == PHASE_CLEAR);
    end
  end

  assign bist_sel  = sel_q;
  assign bist_ce   = ce_q;
  assign bist_we   = we_q;
  assign bist_addr = addr_q;
  assign bist_bg   = bg_q;
  assign bist_cmp  = cmp_q;
  assign bist_clr  = clr_q;

endmodule
