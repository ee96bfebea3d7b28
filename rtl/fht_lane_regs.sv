// ============================================================================
// fht_lane_regs.sv
// Lane configuration registers and counters
// ============================================================================

module fht_lane_regs
  import fht_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // Configuration bus
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [15:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [1:0]           cfg_status,
  output logic [31:0]          cfg_rdata,

  input  logic                 lane_lock,
  output logic                 lane_idle,

  // Static configuration
  output logic                 lane_en,
  output logic [31:0]          lat_offset,
  output logic [4:0]           lat_shift,
  output logic [FLOWS-1:0]     flow_en,
  output logic [FLOWS-1:0]     flow_format,
  output logic [FLOWS-1:0]     flow_tagged,
  output logic [FLOWS*9-1:0]   flow_start,
  output logic [FLOWS*9-1:0]   flow_len,
  output logic [FLOWS*4-1:0]   flow_lastb,
  output logic [FLOWS*30-1:0]  flow_period,
  output logic [FLOWS*6-1:0]   flow_prof_base,
  output logic [FLOWS*7-1:0]   flow_prof_len,
  output logic [FLOWS*16-1:0]  flow_id,
  output logic [FLOWS*8-1:0]   flow_tbl_base,
  output logic [FLOWS*4-1:0]   flow_tbl_log2,

  // Scheduler state
  output logic                 sched_wr,
  output logic [1:0]           sched_wsel,
  output logic [FLOW_W-1:0]    sched_wflow,
  output logic [31:0]          sched_wdata,
  output logic [FLOW_W-1:0]    sched_rflow,
  output logic [1:0]           sched_rsel,
  input  logic [31:0]          sched_rdata,

  // Receive state
  output logic [FLOW_W-1:0]    seq_rflow,
  input  logic [16:0]          seq_exp,
  input  logic [15:0]          seq_loss,
  input  logic [15:0]          seq_dup,
  input  logic [15:0]          seq_reorder,
  output logic [FLOW_W-1:0]    lat_rflow,
  input  logic [15:0]          lat_miss,

  // Pattern and profile writes
  output logic                 pat_wr,
  output logic [PAT_AW-1:0]    pat_waddr,
  output logic [DATA_W-1:0]    pat_wdata,
  output logic                 prof_wr,
  output logic [PROF_AW-1:0]   prof_waddr,
  output logic [PROF_W-1:0]    prof_wdata,

  // Counter increments
  input  logic                 rx_frame_inc,
  input  logic                 rx_badfcs_inc,
  input  logic                 rx_unknown_inc,
  input  logic                 rx_align_inc,
  input  logic                 tx_frame_inc,
  input  logic                 tx_rsp_inc,

  // Drain state
  input  logic                 tx_busy,
  input  logic                 rx_busy,
  input  logic                 tbl_busy
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [7:0]  A_LANE_CTRL    = 8'h00;
  localparam logic [7:0]  A_LANE_STATUS  = 8'h01;
  localparam logic [7:0]  A_LAT_OFFSET   = 8'h02;
  localparam logic [7:0]  A_LAT_SHIFT    = 8'h03;
  localparam logic [7:0]  A_PAT_ADDR     = 8'h04;
  localparam logic [7:0]  A_PROF_ADDR    = 8'h05;
  localparam logic [7:0]  A_PROF_DATA    = 8'h06;
  localparam logic [7:0]  A_PAT_DATA0    = 8'h08;
  localparam logic [7:0]  A_PAT_DATA3    = 8'h0B;
  localparam logic [7:0]  A_RX_FRAMES    = 8'h10;
  localparam logic [7:0]  A_TX_RSP       = 8'h15;

  localparam logic [3:0]  R_CTRL         = 4'd0;
  localparam logic [3:0]  R_PAT          = 4'd1;
  localparam logic [3:0]  R_PERIOD       = 4'd2;
  localparam logic [3:0]  R_NOM_SEC      = 4'd3;
  localparam logic [3:0]  R_NOM_NS       = 4'd4;
  localparam logic [3:0]  R_SEQ          = 4'd5;
  localparam logic [3:0]  R_PROFILE      = 4'd6;
  localparam logic [3:0]  R_ID           = 4'd7;
  localparam logic [3:0]  R_TABLE        = 4'd8;
  localparam logic [3:0]  R_EXP_SEQ      = 4'd9;
  localparam logic [3:0]  R_LOSS         = 4'd10;
  localparam logic [3:0]  R_DUP          = 4'd11;
  localparam logic [3:0]  R_REORDER      = 4'd12;
  localparam logic [3:0]  R_LAT_MISS     = 4'd13;

  localparam logic [11:0] FLOW_FIRST     = 12'h010;
  localparam logic [29:0] NS_PER_SEC     = 30'd1_000_000_000;
  localparam int          COUNTERS       = 6;

  // ==========================================================================
  // Boundary registers
  // ==========================================================================

  logic        req_a;
  logic        write_a;
  logic [15:0] addr_a;
  logic [31:0] wdata_a;
  logic        lock_a;

  // These copies of the ports carry no reset, so that a request in the first
  // cycle after reset is kept. The decode stage behind them is reset.
  always_ff @(posedge clk) begin
    req_a   <= cfg_req;
    write_a <= cfg_write;
    addr_a  <= cfg_addr;
    wdata_a <= cfg_wdata;
    lock_a  <= lane_lock;
  end

  // ==========================================================================
  // Decode and status
  // ==========================================================================

  logic              is_local;
  logic              is_flow;
  logic [11:0]       flow_offset;
  logic [FLOW_W-1:0] flow_a;
  logic [3:0]        reg_a;
  logic              flow_on;
  logic [1:0]        status_a;
  logic              sched_reg_a;
  logic [1:0]        sched_sel_a;
  logic [7:0]        profile_end;

  assign is_local    = (addr_a[15:8] == 8'h00);
  assign flow_offset = addr_a[15:4] - FLOW_FIRST;
  assign is_flow     = (addr_a[15:4] >= FLOW_FIRST) && (flow_offset < 12'(FLOWS));
  assign flow_a      = flow_offset[FLOW_W-1:0];
  assign reg_a       = addr_a[3:0];
  assign profile_end = {2'b00, wdata_a[5:0]} + {1'b0, wdata_a[14:8]};

  always_comb begin
    flow_on = 1'b0;
    for (int f = 0; f < FLOWS; f++) begin
      flow_on = flow_on | (flow_en[f] & (flow_a == FLOW_W'(f)));
    end
  end

  assign sched_reg_a  = (reg_a == R_NOM_SEC) || (reg_a == R_NOM_NS) || (reg_a == R_SEQ);
  assign sched_sel_a  = 2'(reg_a - R_NOM_SEC);

  always_comb begin
    status_a = ST_OK;
    if (is_local) begin
      case (addr_a[7:0])
        A_LANE_CTRL: begin
          if (write_a && wdata_a[0] && lock_a) begin
            status_a = ST_BUSY;
          end
        end
        A_LANE_STATUS: begin
          if (write_a) begin
            status_a = ST_ERROR;
          end
        end
        A_LAT_OFFSET, A_LAT_SHIFT, A_PROF_DATA: begin
          status_a = ST_OK;
        end
        A_PAT_ADDR, A_PROF_ADDR: begin
          if (write_a && lock_a) begin
            status_a = ST_BUSY;
          end else if (write_a && !lane_idle) begin
            status_a = ST_ERROR;
          end
        end
        default: begin
          if (addr_a[7:0] >= A_PAT_DATA0 && addr_a[7:0] <= A_PAT_DATA3) begin
            status_a = ST_OK;
          end else if (addr_a[7:0] >= A_RX_FRAMES && addr_a[7:0] <= A_TX_RSP) begin
            status_a = write_a ? ST_ERROR : ST_OK;
          end else begin
            status_a = ST_ERROR;
          end
        end
      endcase
    end else if (is_flow) begin
      if (reg_a > R_LAT_MISS) begin
        status_a = ST_ERROR;
      end else if (write_a) begin
        if (reg_a >= R_EXP_SEQ) begin
          status_a = ST_ERROR;
        end else if (reg_a != R_CTRL && flow_on) begin
          status_a = ST_ERROR;
        end else if (reg_a == R_CTRL && wdata_a[0] && lock_a) begin
          // An enable starts a profile read, which must not meet BIST.
          status_a = ST_BUSY;
        end else begin
          case (reg_a)
            R_PAT:     status_a = (wdata_a[24:16] < 9'd4) ? ST_ERROR : ST_OK;
            R_PERIOD:  status_a = (wdata_a[29:0] == 30'd0 || wdata_a[29:0] >= NS_PER_SEC) ? ST_ERROR : ST_OK;
            R_NOM_NS:  status_a = (wdata_a[29:0] >= NS_PER_SEC) ? ST_ERROR : ST_OK;
            R_PROFILE: status_a = (profile_end > 8'd64) ? ST_ERROR : ST_OK;
            R_TABLE:   status_a = (wdata_a[11:8] > 4'd8) ? ST_ERROR : ST_OK;
            default:   status_a = ST_OK;
          endcase
        end
      end
    end else begin
      status_a = ST_ERROR;
    end
  end

  // ==========================================================================
  // Decode register
  // ==========================================================================

  logic              dec_valid;
  logic              dec_write;
  logic [1:0]        dec_status;
  logic              dec_local;
  logic              dec_local_write;
  logic [4:0]        dec_addr;
  logic [FLOW_W-1:0] dec_flow;
  logic [3:0]        dec_reg;
  logic [31:0]       dec_wdata;
  logic [FLOWS-1:0]  flow_write;
  logic              write_ok;

  assign write_ok = req_a && write_a && (status_a == ST_OK);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid       <= 1'b0;
      dec_write       <= 1'b0;
      dec_status      <= ST_OK;
      dec_local       <= 1'b0;
      dec_local_write <= 1'b0;
      flow_write      <= '0;
      sched_wr        <= 1'b0;
      pat_wr          <= 1'b0;
      prof_wr         <= 1'b0;
    end else begin
      dec_valid       <= req_a;
      dec_write       <= write_a;
      dec_status      <= status_a;
      dec_local       <= is_local;
      dec_local_write <= write_ok && is_local;
      for (int f = 0; f < FLOWS; f++) begin
        flow_write[f] <= write_ok && is_flow && (flow_a == FLOW_W'(f));
      end
      sched_wr        <= write_ok && is_flow && sched_reg_a;
      pat_wr          <= write_ok && is_local && (addr_a[7:0] == A_PAT_ADDR);
      prof_wr         <= write_ok && is_local && (addr_a[7:0] == A_PROF_ADDR);
    end
  end

  logic dec_clk;

  fht_clock_gate u_dec_gate (
    .clk         (clk),
    .enable      (req_a),
    .test_enable (test_mode),
    .gated_clk   (dec_clk)
  );

  always_ff @(posedge dec_clk) begin
    dec_addr   <= addr_a[4:0];
    dec_flow   <= flow_a;
    dec_reg    <= reg_a;
    dec_wdata  <= wdata_a;
    sched_rsel <= sched_sel_a;
    pat_waddr  <= wdata_a[PAT_AW-1:0];
    prof_waddr <= wdata_a[PROF_AW-1:0];
  end

  assign sched_wsel  = sched_rsel;
  assign sched_wflow = dec_flow;
  assign sched_wdata = dec_wdata;
  assign sched_rflow = dec_flow;
  assign seq_rflow   = dec_flow;
  assign lat_rflow   = dec_flow;

  // ==========================================================================
  // Lane registers
  // ==========================================================================

  logic [31:0]       pat_data_q [4];
  logic [PROF_W-1:0] prof_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_en   <= 1'b0;
      lat_shift <= '0;
    end else if (dec_local_write) begin
      if (dec_addr == A_LANE_CTRL[4:0]) begin
        lane_en <= dec_wdata[0];
      end
      if (dec_addr == A_LAT_SHIFT[4:0]) begin
        lat_shift <= dec_wdata[4:0];
      end
    end
  end

  // The wide lane registers have a gate each, open during reset
  logic offset_clk;
  logic prof_clk;

  fht_clock_gate u_offset_gate (
    .clk         (clk),
    .enable      (!rst_n | (dec_local_write & (dec_addr == A_LAT_OFFSET[4:0]))),
    .test_enable (test_mode),
    .gated_clk   (offset_clk)
  );

  fht_clock_gate u_prof_gate (
    .clk         (clk),
    .enable      (!rst_n | (dec_local_write & (dec_addr == A_PROF_DATA[4:0]))),
    .test_enable (test_mode),
    .gated_clk   (prof_clk)
  );

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      lat_offset <= '0;
    end else begin
      lat_offset <= dec_wdata;
    end
  end

  always_ff @(posedge prof_clk) begin
    if (!rst_n) begin
      prof_data_q <= '0;
    end else begin
      prof_data_q <= dec_wdata[PROF_W-1:0];
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_pat_data
    logic        word_clk;
    logic [31:0] word_q;

    fht_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (dec_local_write & (dec_addr == A_PAT_DATA0[4:0] + 5'(word)))),
      .test_enable (test_mode),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= dec_wdata;
      end
    end

    assign pat_data_q[word] = word_q;
  end

  assign pat_wdata  = {pat_data_q[3], pat_data_q[2], pat_data_q[1], pat_data_q[0]};
  assign prof_wdata = prof_data_q;

  // ==========================================================================
  // Per-flow registers
  // ==========================================================================

  localparam int G_CTRL    = 0;
  localparam int G_PAT     = 1;
  localparam int G_PERIOD  = 2;
  localparam int G_PROFILE = 3;
  localparam int G_ID      = 4;
  localparam int G_TABLE   = 5;
  localparam int GROUPS    = 6;

  logic [GROUPS-1:0] group_hit;

  assign group_hit[G_CTRL]    = (dec_reg == R_CTRL);
  assign group_hit[G_PAT]     = (dec_reg == R_PAT);
  assign group_hit[G_PERIOD]  = (dec_reg == R_PERIOD);
  assign group_hit[G_PROFILE] = (dec_reg == R_PROFILE);
  assign group_hit[G_ID]      = (dec_reg == R_ID);
  assign group_hit[G_TABLE]   = (dec_reg == R_TABLE);

  // One clock gate per flow and register. Every gate opens during reset as
  // well, since the flops behind it reset synchronously.
  for (genvar f = 0; f < FLOWS; f++) begin : g_flow
    logic [GROUPS-1:0] group_load;
    logic [GROUPS-1:0] group_clk;
    logic              en_q;
    logic              format_q;
    logic              tagged_q;
    logic [8:0]        start_q;
    logic [8:0]        len_q;
    logic [3:0]        lastb_q;
    logic [29:0]       period_q;
    logic [5:0]        prof_base_q;
    logic [6:0]        prof_len_q;
    logic [15:0]       id_q;
    logic [7:0]        tbl_base_q;
    logic [3:0]        tbl_log2_q;

    assign group_load = {GROUPS{!rst_n}} | ({GROUPS{flow_write[f]}} & group_hit);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      fht_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_load[group]),
        .test_enable (test_mode),
        .gated_clk   (group_clk[group])
      );
    end

    always_ff @(posedge group_clk[G_CTRL]) begin
      if (!rst_n) begin
        en_q     <= 1'b0;
        format_q <= 1'b0;
        tagged_q <= 1'b0;
      end else begin
        en_q     <= dec_wdata[0];
        format_q <= dec_wdata[1];
        tagged_q <= dec_wdata[2];
      end
    end

    always_ff @(posedge group_clk[G_PAT]) begin
      if (!rst_n) begin
        start_q <= '0;
        len_q   <= '0;
        lastb_q <= '0;
      end else begin
        start_q <= dec_wdata[8:0];
        len_q   <= dec_wdata[24:16];
        lastb_q <= dec_wdata[31:28];
      end
    end

    always_ff @(posedge group_clk[G_PERIOD]) begin
      if (!rst_n) begin
        period_q <= '0;
      end else begin
        period_q <= dec_wdata[29:0];
      end
    end

    always_ff @(posedge group_clk[G_PROFILE]) begin
      if (!rst_n) begin
        prof_base_q <= '0;
        prof_len_q  <= '0;
      end else begin
        prof_base_q <= dec_wdata[5:0];
        prof_len_q  <= dec_wdata[14:8];
      end
    end

    always_ff @(posedge group_clk[G_ID]) begin
      if (!rst_n) begin
        id_q <= '0;
      end else begin
        id_q <= dec_wdata[15:0];
      end
    end

    always_ff @(posedge group_clk[G_TABLE]) begin
      if (!rst_n) begin
        tbl_base_q <= '0;
        tbl_log2_q <= '0;
      end else begin
        tbl_base_q <= dec_wdata[7:0];
        tbl_log2_q <= dec_wdata[11:8];
      end
    end

    assign flow_en[f]               = en_q;
    assign flow_format[f]           = format_q;
    assign flow_tagged[f]           = tagged_q;
    assign flow_start[f*9 +: 9]     = start_q;
    assign flow_len[f*9 +: 9]       = len_q;
    assign flow_lastb[f*4 +: 4]     = lastb_q;
    assign flow_period[f*30 +: 30]  = period_q;
    assign flow_prof_base[f*6 +: 6] = prof_base_q;
    assign flow_prof_len[f*7 +: 7]  = prof_len_q;
    assign flow_id[f*16 +: 16]      = id_q;
    assign flow_tbl_base[f*8 +: 8]  = tbl_base_q;
    assign flow_tbl_log2[f*4 +: 4]  = tbl_log2_q;
  end

  // ==========================================================================
  // Lane counters
  // ==========================================================================

  logic [31:0]         counter_q [COUNTERS];
  logic [COUNTERS-1:0] counter_inc;

  assign counter_inc = {tx_rsp_inc, tx_frame_inc, rx_align_inc, rx_unknown_inc,
                        rx_badfcs_inc, rx_frame_inc};

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count_q;
    logic        full_q;

    // The clock gate is clocked ahead of the registers it gates, so its
    // enable reads a registered saturation flag rather than a 32-bit compare.
    fht_clock_gate u_gate (
      .clk         (clk),
      .enable      (!rst_n | (counter_inc[index] & !full_q)),
      .test_enable (test_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        count_q <= '0;
        full_q  <= 1'b0;
      end else begin
        count_q <= count_q + 32'd1;
        full_q  <= count_q == 32'hFFFF_FFFE;
      end
    end

    assign counter_q[index] = count_q;
  end

  // ==========================================================================
  // Drain state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle <= 1'b0;
    end else begin
      lane_idle <= !lane_en && !tx_busy && !rx_busy && !tbl_busy;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] local_rdata;
  logic [31:0] flow_rdata;
  logic        sel_en;
  logic        sel_format;
  logic        sel_tagged;
  logic [8:0]  sel_start;
  logic [8:0]  sel_len;
  logic [3:0]  sel_lastb;
  logic [29:0] sel_period;
  logic [5:0]  sel_prof_base;
  logic [6:0]  sel_prof_len;
  logic [15:0] sel_id;
  logic [7:0]  sel_tbl_base;
  logic [3:0]  sel_tbl_log2;

  always_comb begin
    local_rdata = '0;
    case ({3'b000, dec_addr})
      A_LANE_CTRL:   local_rdata = {31'd0, lane_en};
      A_LANE_STATUS: local_rdata = {29'd0, lock_a, lane_idle, lane_en};
      A_LAT_OFFSET:  local_rdata = lat_offset;
      A_LAT_SHIFT:   local_rdata = {27'd0, lat_shift};
      A_PROF_DATA:   local_rdata = {{(32-PROF_W){1'b0}}, prof_data_q};
      default: begin
        if (dec_addr[4:2] == 3'b010) begin
          local_rdata = pat_data_q[dec_addr[1:0]];
        end else if (dec_addr[4] && dec_addr[3:0] < 4'(COUNTERS)) begin
          local_rdata = counter_q[dec_addr[2:0]];
        end
      end
    endcase
  end

  // Flow fields are picked by an AND-OR over all flows, which keeps the
  // select a balanced tree rather than a priority chain.
  always_comb begin
    sel_en        = 1'b0;
    sel_format    = 1'b0;
    sel_tagged    = 1'b0;
    sel_start     = '0;
    sel_len       = '0;
    sel_lastb     = '0;
    sel_period    = '0;
    sel_prof_base = '0;
    sel_prof_len  = '0;
    sel_id        = '0;
    sel_tbl_base  = '0;
    sel_tbl_log2  = '0;
    for (int f = 0; f < FLOWS; f++) begin
      if (dec_flow == FLOW_W'(f)) begin
        sel_en        = sel_en        | flow_en[f];
        sel_format    = sel_format    | flow_format[f];
        sel_tagged    = sel_tagged    | flow_tagged[f];
        sel_start     = sel_start     | flow_start[f*9 +: 9];
        sel_len       = sel_len       | flow_len[f*9 +: 9];
        sel_lastb     = sel_lastb     | flow_lastb[f*4 +: 4];
        sel_period    = sel_period    | flow_period[f*30 +: 30];
        sel_prof_base = sel_prof_base | flow_prof_base[f*6 +: 6];
        sel_prof_len  = sel_prof_len  | flow_prof_len[f*7 +: 7];
        sel_id        = sel_id        | flow_id[f*16 +: 16];
        sel_tbl_base  = sel_tbl_base  | flow_tbl_base[f*8 +: 8];
        sel_tbl_log2  = sel_tbl_log2  | flow_tbl_log2[f*4 +: 4];
      end
    end
  end

  // Unit read data
  // The per-flow muxes inside the scheduler, sequence checker and latency
  // unit take most of a cycle, so their outputs are registered before the
  // register select. The response then comes 4 cycles after the request.
  logic [31:0] sched_rdata_q;
  logic [16:0] seq_exp_q;
  logic [15:0] seq_loss_q;
  logic [15:0] seq_dup_q;
  logic [15:0] seq_reorder_q;
  logic [15:0] lat_miss_q;
  logic        read_valid;
  logic        read_write;
  logic [1:0]  read_status;
  logic        read_local;

  always_ff @(posedge clk) begin
    sched_rdata_q <= sched_rdata;
    seq_exp_q     <= seq_exp;
    seq_loss_q    <= seq_loss;
    seq_dup_q     <= seq_dup;
    seq_reorder_q <= seq_reorder;
    lat_miss_q    <= lat_miss;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      read_write  <= 1'b0;
      read_status <= ST_OK;
      read_local  <= 1'b0;
    end else begin
      read_valid  <= dec_valid;
      read_write  <= dec_write;
      read_status <= dec_status;
      read_local  <= dec_local;
    end
  end

  always_comb begin
    case (dec_reg)
      R_CTRL:     flow_rdata = {29'd0, sel_tagged, sel_format, sel_en};
      R_PAT:      flow_rdata = {sel_lastb, 3'd0, sel_len, 7'd0, sel_start};
      R_PERIOD:   flow_rdata = {2'd0, sel_period};
      R_NOM_SEC:  flow_rdata = sched_rdata_q;
      R_NOM_NS:   flow_rdata = sched_rdata_q;
      R_SEQ:      flow_rdata = sched_rdata_q;
      R_PROFILE:  flow_rdata = {17'd0, sel_prof_len, 2'd0, sel_prof_base};
      R_ID:       flow_rdata = {16'd0, sel_id};
      R_TABLE:    flow_rdata = {20'd0, sel_tbl_log2, sel_tbl_base};
      R_EXP_SEQ:  flow_rdata = {15'd0, seq_exp_q};
      R_LOSS:     flow_rdata = {16'd0, seq_loss_q};
      R_DUP:      flow_rdata = {16'd0, seq_dup_q};
      R_REORDER:  flow_rdata = {16'd0, seq_reorder_q};
      R_LAT_MISS: flow_rdata = {16'd0, lat_miss_q};
      default:    flow_rdata = '0;
    endcase
  end

  // ==========================================================================
  // Response register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack    <= 1'b0;
      cfg_status <= ST_OK;
      cfg_rdata  <= '0;
    end else begin
      cfg_ack    <= read_valid;
      cfg_status <= read_valid ? read_status : ST_OK;
      if (read_valid && !read_write && read_status == ST_OK) begin
        cfg_rdata <= read_local ? local_rdata : flow_rdata;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
