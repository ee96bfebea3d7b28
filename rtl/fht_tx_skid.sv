// ============================================================================
// fht_tx_skid.sv
// Four-beat transmit skid buffer
// ============================================================================

module fht_tx_skid
  import fht_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  push,
  input  logic [DATA_W-1:0]     push_data,
  input  logic [KEEP_W-1:0]     push_keep,
  input  logic                  push_last,
  input  logic                  push_second,
  input  logic                  push_rsp,
  input  logic                  push_tagged,
  input  logic [FLOW_W-1:0]     push_flow,

  input  logic                  take,

  output logic                  out_valid,
  output logic [DATA_W-1:0]     out_data,
  output logic [KEEP_W-1:0]     out_keep,
  output logic                  out_last,
  output logic                  out_second,
  output logic                  out_rsp,
  output logic                  out_tagged,
  output logic [FLOW_W-1:0]     out_flow,

  output logic [2:0]            count
);

  localparam int DEPTH = 4;

  // Every beat is written at the write pointer, so the entry enables never
  // depend on take (the late tready). A beat that goes straight to the port
  // register moves both pointers and leaves the count unchanged.

  logic [DATA_W-1:0]  data_q   [DEPTH];
  logic [KEEP_W-1:0]  keep_q   [DEPTH];
  logic [DEPTH-1:0]   last_q;
  logic [DEPTH-1:0]   second_q;
  logic [DEPTH-1:0]   rsp_q;
  logic [DEPTH-1:0]   tagged_q;
  logic [FLOW_W-1:0]  flow_q   [DEPTH];

  logic [1:0]         wr_ptr_q;
  logic [1:0]         rd_ptr_q;
  logic [2:0]         count_q;
  logic [1:0]         rd_ptr_next;
  logic [2:0]         count_next;
  logic               held;
  logic               pop;

  // Storage
  always_ff @(posedge clk) begin
    if (push) begin
      data_q[wr_ptr_q]   <= push_data;
      keep_q[wr_ptr_q]   <= push_keep;
      last_q[wr_ptr_q]   <= push_last;
      second_q[wr_ptr_q] <= push_second;
      rsp_q[wr_ptr_q]    <= push_rsp;
      tagged_q[wr_ptr_q] <= push_tagged;
      flow_q[wr_ptr_q]   <= push_flow;
    end
  end

  // Pointers
  assign held = count_q != 3'd0;
  assign pop  = take & (held | push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr_q <= '0;
      rd_ptr_q <= '0;
      count_q  <= '0;
    end else begin
      wr_ptr_q <= wr_ptr_q + {1'b0, push};
      rd_ptr_q <= rd_ptr_next;
      count_q  <= count_next;
    end
  end

  // Read select copies
  // The head select fans out to every data and keep bit. One registered copy
  // of the read pointer and the held flag per 16-bit slice keeps that tree
  // off the path into the port register; keep stops synthesis merging them.
  localparam int COPIES = DATA_W / 16;

  logic [1:0]         rd_ptr_copy [COPIES];
  logic [COPIES-1:0]  held_copy;

  assign rd_ptr_next = rd_ptr_q + {1'b0, pop};
  assign count_next  = count_q + {2'b00, push} - {2'b00, pop};

  for (genvar slice = 0; slice < COPIES; slice++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd_ptr_copy[slice] <= '0;
        held_copy[slice]   <= 1'b0;
      end else begin
        rd_ptr_copy[slice] <= rd_ptr_next;
        held_copy[slice]   <= count_next != 3'd0;
      end
    end

    assign out_data[16*slice +: 16] = held_copy[slice] ? data_q[rd_ptr_copy[slice]][16*slice +: 16]
                                                       : push_data[16*slice +: 16];
    assign out_keep[2*slice +: 2]   = held_copy[slice] ? keep_q[rd_ptr_copy[slice]][2*slice +: 2]
                                                       : push_keep[2*slice +: 2];
  end

  // Head or bypass
  assign out_valid  = held | push;
  assign out_last   = held ? last_q[rd_ptr_q]   : push_last;
  assign out_second = held ? second_q[rd_ptr_q] : push_second;
  assign out_rsp    = held ? rsp_q[rd_ptr_q]    : push_rsp;
  assign out_tagged = held ? tagged_q[rd_ptr_q] : push_tagged;
  assign out_flow   = held ? flow_q[rd_ptr_q]   : push_flow;
  assign count      = count_q;

endmodule
