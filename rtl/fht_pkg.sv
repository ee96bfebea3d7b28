// ============================================================================
// fht_pkg.sv
// Cheviot-FHT shared sizes and constants
// ============================================================================

package fht_pkg;

  // Sizing
  localparam int FLOWS        = 16;
  localparam int FLOW_W       = 6;

  // Scan chains per level
  localparam int LANE_CHAINS  = 17;
  localparam int STATS_CHAINS = 6;
  localparam int TOP_CHAINS   = 3;
  localparam int CHAINS       = 4 * LANE_CHAINS + STATS_CHAINS + TOP_CHAINS;

  // Stream widths
  localparam int DATA_W       = 128;
  localparam int KEEP_W       = 16;
  localparam int TOD_W        = 80;

  // Pattern and table memories
  localparam int PAT_AW       = 9;
  localparam int PROF_AW      = 6;
  localparam int PROF_W       = 28;
  localparam int TBL_AW       = 8;

  // EtherTypes
  localparam logic [15:0] ETH_ECPRI  = 16'hAEFE;
  localparam logic [15:0] ETH_ROE    = 16'hFC3D;
  localparam logic [15:0] ETH_CONFIG = 16'h88B5;
  localparam logic [15:0] ETH_VLAN   = 16'h8100;

  // Header lengths
  localparam int HDR_UNTAGGED = 22;
  localparam int HDR_TAGGED   = 26;

  // Configuration bus status
  localparam logic [1:0] ST_OK      = 2'd0;
  localparam logic [1:0] ST_ERROR   = 2'd1;
  localparam logic [1:0] ST_BUSY    = 2'd2;
  localparam logic [1:0] ST_NORESP  = 2'd3;

  // Configuration targets
  localparam int TGT_STATS    = 4;
  localparam int TGT_MBIST    = 5;
  localparam int TGT_DECODER  = 6;

  // Top pipeline depths
  localparam int BAND_STAGES  = 1;
  localparam int TOD_STAGES   = 2;

  // Fixed latencies
  localparam int TX_LATENCY   = 6;
  localparam int RX_LATENCY   = 7;
  localparam int SRAM_LATENCY = 3;

endpackage
