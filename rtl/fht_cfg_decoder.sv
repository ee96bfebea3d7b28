// ============================================================================
// fht_cfg_decoder.sv
// Configuration packet decoder and response builder
// ============================================================================

module fht_cfg_decoder
  import fht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Diverted frames from lane 0
  input  logic                  cfgrx_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [DATA_W-1:0]     cfgrx_data,
  input  logic [KEEP_W-1:0]     cfgrx_keep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                  cfgrx_last,
  input  logic                  cfgrx_user,

  // Response frame to lane 0
  output logic                  rsp_pending,
  output logic [3:0]            rsp_beats,
  input  logic                  rsp_req,
  input  logic [3:0]            rsp_index,
  input  logic                  rsp_done,
  output logic [DATA_W-1:0]     rsp_data,
  output logic [KEEP_W-1:0]     rsp_keep,
  output logic                  rsp_last,

  // Configuration bus, targets 0 to 5
  output logic [5:0]            cfg_req,
  output logic                  cfg_write,
  output logic [15:0]           cfg_addr,
  output logic [31:0]           cfg_wdata,
  input  logic [5:0]            cfg_ack,
  input  logic [2*6-1:0]        cfg_status,
  input  logic [32*6-1:0]       cfg_rdata
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int          RECORDS     = 8;
  localparam int          BUS_TARGETS = 6;
  localparam logic [9:0]  TIMEOUT     = 10'd1023;
  localparam logic [2:0]  RSP_GAP     = 3'd3;

  localparam logic [7:0]  OP_NOOP     = 8'h00;
  localparam logic [7:0]  OP_READ     = 8'h01;
  localparam logic [7:0]  OP_WRITE    = 8'h02;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_CAPTURE,
    STATE_ISSUE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  // ==========================================================================
  // Signals
  // ==========================================================================

  logic              rst_q;

  state_t            state_q;
  logic              rx_in_frame_q;
  logic              rx_discard_q;
  logic [3:0]        record_count_q;

  logic [95:0]       header_mac_q;
  logic [15:0]       header_tag_q;
  logic [63:0]       record_q [RECORDS];
  logic [1:0]        record_status_q [RECORDS];

  logic [3:0]        exec_index_q;
  logic [2:0]        wait_target_q;
  logic              wait_write_q;
  logic [9:0]        timer_q;
  logic [5:0]        cfg_req_q;
  logic              cfg_write_q;
  logic [15:0]       cfg_addr_q;
  logic [31:0]       cfg_wdata_q;

  logic [63:0]       record;
  logic [7:0]        record_opcode;
  logic [7:0]        record_target;
  logic [15:0]       record_addr;
  logic [31:0]       record_wdata;
  logic              record_access;
  logic              exec_done;
  logic              issue_bus;

  logic              ack_seen;
  logic [1:0]        ack_status;
  logic [31:0]       ack_rdata;

  logic              result_valid;
  logic [1:0]        result_status;
  logic [31:0]       result_rdata;
  logic [31:0]       result_bytes;

  logic [31:0]       dec_packets_q;
  logic [31:0]       dec_dropped_q;
  logic [31:0]       dec_overflow_q;
  logic [31:0]       dec_bad_fcs_q;
  logic [31:0]       self_rdata;
  logic              self_valid_addr;

  logic              first_beat;
  logic              accept_first;
  logic              drop_first;
  logic              capture_beat;
  logic              packet_end;
  logic              record_beat;
  logic              record_store;
  logic              record_overflow;

  logic              rsp_pending_q;
  logic [3:0]        rsp_beats_q;
  logic [2:0]        rsp_gap_q;
  logic [DATA_W-1:0] rsp_word;
  logic [2:0]        rsp_record;

  // ==========================================================================
  // Reset register
  // ==========================================================================

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // ==========================================================================
  // Packet capture
  // ==========================================================================

  assign first_beat      = cfgrx_valid & !rx_in_frame_q;
  assign accept_first    = first_beat & (state_q == STATE_IDLE);
  assign drop_first      = first_beat & (state_q != STATE_IDLE);
  assign capture_beat    = cfgrx_valid & rx_in_frame_q & !rx_discard_q;
  assign packet_end      = (accept_first | capture_beat) & cfgrx_last;

  // A record counts only with its bytes 0 to 7 present, and tkeep is
  // contiguous from bit 0, so byte 7 decides.
  assign record_beat     = capture_beat & cfgrx_keep[7];
  assign record_store    = record_beat & !record_count_q[3];
  assign record_overflow = record_beat & record_count_q[3];

  // Frame tracking
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rx_in_frame_q <= 1'b0;
      rx_discard_q  <= 1'b0;
    end else if (cfgrx_valid) begin
      rx_in_frame_q <= !cfgrx_last;
      if (first_beat) begin
        rx_discard_q <= drop_first;
      end
    end
  end

  // Header and record buffer
  always_ff @(posedge clk) begin
    if (accept_first) begin
      header_mac_q <= cfgrx_data[95:0];
      header_tag_q <= cfgrx_data[127:112];
    end
    if (record_store) begin
      record_q[record_count_q[2:0]] <= cfgrx_data[63:0];
    end
    if (result_valid) begin
      record_q[exec_index_q[2:0]][63:32] <= result_bytes;
      record_status_q[exec_index_q[2:0]] <= result_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      record_count_q <= '0;
    end else if (accept_first) begin
      record_count_q <= '0;
    end else if (record_store) begin
      record_count_q <= record_count_q + 4'd1;
    end
  end

  // ==========================================================================
  // Record execution
  // ==========================================================================

  assign record        = record_q[exec_index_q[2:0]];
  assign record_opcode = record[7:0];
  assign record_target = record[15:8];
  assign record_addr   = {record[23:16], record[31:24]};
  assign record_wdata  = {record[39:32], record[47:40], record[55:48], record[63:56]};
  assign record_access = (record_opcode == OP_READ) | (record_opcode == OP_WRITE);

  assign exec_done     = (exec_index_q == record_count_q);
  assign issue_bus     = (state_q == STATE_ISSUE) & !exec_done & record_access
                       & (record_target < 8'(BUS_TARGETS));

  // Acknowledge of the addressed target
  assign ack_seen      = (state_q == STATE_WAIT) & cfg_ack[wait_target_q];
  assign ack_status    = cfg_status[2*wait_target_q +: 2];
  assign ack_rdata     = cfg_rdata[32*wait_target_q +: 32];

  // Decoder registers
  assign self_valid_addr = (record_addr < 16'd4);

  always_comb begin
    case (record_addr[1:0])
      2'd0:    self_rdata = dec_packets_q;
      2'd1:    self_rdata = dec_dropped_q;
      2'd2:    self_rdata = dec_overflow_q;
      default: self_rdata = dec_bad_fcs_q;
    endcase
  end

  // Record result
  always_comb begin
    result_valid  = 1'b0;
    result_status = ST_OK;
    result_rdata  = '0;

    if (state_q == STATE_ISSUE && !exec_done && !issue_bus) begin
      result_valid = 1'b1;
      if (record_opcode == OP_NOOP) begin
        result_status = ST_OK;
      end else if (record_access && record_target == 8'(TGT_DECODER)
                   && record_opcode == OP_READ && self_valid_addr) begin
        result_rdata  = self_rdata;
      end else begin
        result_status = ST_ERROR;
      end
    end else if (ack_seen) begin
      result_valid  = 1'b1;
      result_status = ack_status;
      result_rdata  = wait_write_q ? 32'd0 : ack_rdata;
    end else if (state_q == STATE_WAIT && timer_q == TIMEOUT) begin
      result_valid  = 1'b1;
      result_status = ST_NORESP;
    end
  end

  assign result_bytes = {result_rdata[7:0], result_rdata[15:8], result_rdata[23:16], result_rdata[31:24]};

  // Main state
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      state_q <= STATE_IDLE;
    end else begin
      case (state_q)
        STATE_IDLE: begin
          if (packet_end && !cfgrx_user) begin
            state_q <= STATE_ISSUE;
          end else if (accept_first && !cfgrx_last) begin
            state_q <= STATE_CAPTURE;
          end
        end
        STATE_CAPTURE: begin
          if (packet_end && cfgrx_user) begin
            state_q <= STATE_IDLE;
          end else if (packet_end) begin
            state_q <= STATE_ISSUE;
          end
        end
        STATE_ISSUE: begin
          if (exec_done) begin
            state_q <= STATE_RESPOND;
          end else if (issue_bus) begin
            state_q <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (result_valid) begin
            state_q <= STATE_ISSUE;
          end
        end
        STATE_RESPOND: begin
          if (rsp_pending_q && rsp_done) begin
            state_q <= STATE_IDLE;
          end
        end
        default: begin
          state_q <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      exec_index_q <= '0;
    end else if (packet_end) begin
      exec_index_q <= '0;
    end else if (result_valid) begin
      exec_index_q <= exec_index_q + 4'd1;
    end
  end

  // Bus request
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cfg_req_q     <= '0;
      cfg_write_q   <= 1'b0;
      cfg_addr_q    <= '0;
      cfg_wdata_q   <= '0;
      wait_target_q <= '0;
      wait_write_q  <= 1'b0;
    end else begin
      cfg_req_q <= '0;
      if (issue_bus) begin
        cfg_req_q[record_target[2:0]] <= 1'b1;
        cfg_write_q   <= (record_opcode == OP_WRITE);
        cfg_addr_q    <= record_addr;
        cfg_wdata_q   <= record_wdata;
        wait_target_q <= record_target[2:0];
        wait_write_q  <= (record_opcode == OP_WRITE);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      timer_q <= '0;
    end else if (issue_bus) begin
      timer_q <= '0;
    end else if (state_q == STATE_WAIT) begin
      timer_q <= timer_q + 10'd1;
    end
  end

  assign cfg_req   = cfg_req_q;
  assign cfg_write = cfg_write_q;
  assign cfg_addr  = cfg_addr_q;
  assign cfg_wdata = cfg_wdata_q;

  // ==========================================================================
  // Counters
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dec_packets_q  <= '0;
      dec_dropped_q  <= '0;
      dec_overflow_q <= '0;
      dec_bad_fcs_q  <= '0;
    end else begin
      if (packet_end && !cfgrx_user && !(&dec_packets_q)) begin
        dec_packets_q <= dec_packets_q + 32'd1;
      end
      if (drop_first && !(&dec_dropped_q)) begin
        dec_dropped_q <= dec_dropped_q + 32'd1;
      end
      if (record_overflow && !(&dec_overflow_q)) begin
        dec_overflow_q <= dec_overflow_q + 32'd1;
      end
      if (packet_end && cfgrx_user && !(&dec_bad_fcs_q)) begin
        dec_bad_fcs_q <= dec_bad_fcs_q + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Response frame
  // ==========================================================================

  // Hold rsp_pending low for four cycles after rsp_done, because the
  // lane still sees the old value for the band and port register delays.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      rsp_pending_q <= 1'b0;
      rsp_beats_q   <= '0;
      rsp_gap_q     <= '0;
    end else begin
      if (state_q == STATE_ISSUE && exec_done) begin
        rsp_beats_q <= record_count_q + 4'd1;
      end

      if (rsp_pending_q && rsp_done) begin
        rsp_pending_q <= 1'b0;
        rsp_gap_q     <= RSP_GAP;
      end else if (state_q == STATE_RESPOND && rsp_gap_q == 3'd0) begin
        rsp_pending_q <= 1'b1;
      end

      if (rsp_gap_q != 3'd0 && !(rsp_pending_q && rsp_done)) begin
        rsp_gap_q <= rsp_gap_q - 3'd1;
      end
    end
  end

  assign rsp_record = 3'(rsp_index - 4'd1);

  always_comb begin
    if (rsp_index == 4'd0) begin
      rsp_word = {header_tag_q, ETH_CONFIG[7:0], ETH_CONFIG[15:8],
                  header_mac_q[47:0], header_mac_q[95:48]};
    end else if (rsp_index <= 4'(RECORDS)) begin
      rsp_word = {62'd0, record_status_q[rsp_record], record_q[rsp_record]};
    end else begin
      rsp_word = '0;
    end
  end

  // The answer is combinational from the band register, because the lane
  // expects the beat two cycles after its request leaves the partition.
  assign rsp_data    = rsp_req ? rsp_word : '0;
  assign rsp_keep    = rsp_req ? '1 : '0;
  assign rsp_last    = rsp_req & (rsp_index == rsp_beats_q - 4'd1);
  assign rsp_pending = rsp_pending_q;
  assign rsp_beats   = rsp_beats_q;

endmodule
