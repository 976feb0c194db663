// ============================================================================
// vrs_pkg.sv
// Shared widths, field positions and link depths
// ============================================================================

package vrs_pkg;

  // ---------------------------------------------------------------------------
  // Order, rates and sizes
  // ---------------------------------------------------------------------------
  localparam int ORDER_W       = 9;
  localparam int ENTRIES       = 512;
  localparam int MAX_OUTSTAND  = 511;
  localparam int EXPORT_W      = 12;
  localparam int TAG_W         = 16;
  localparam int TILE_W        = 10;
  localparam int MASK_W        = 64;
  localparam int QUAD_MASK_W   = 256;
  localparam int PARTITIONS    = 4;

  localparam logic [1:0] RATE_FINE     = 2'd0;
  localparam logic [1:0] RATE_2X2      = 2'd1;
  localparam logic [1:0] RATE_4X4      = 2'd2;
  localparam logic [1:0] RATE_RESERVED = 2'd3;

  // ---------------------------------------------------------------------------
  // Broadcast word to one partition
  // ---------------------------------------------------------------------------
  localparam int BC_W          = 101;
  localparam int BC_ORDER_LSB  = 0;
  localparam int BC_EXPORT_LSB = 9;
  localparam int BC_RATE_LSB   = 21;
  localparam int BC_SLOT_LSB   = 23;
  localparam int BC_TILE_LSB   = 25;
  localparam int BC_LSB_LSB    = 35;
  localparam int BC_MASK_LSB   = 37;

  // ---------------------------------------------------------------------------
  // ROP write and retire words
  // ---------------------------------------------------------------------------
  localparam int WR_W          = 68;
  localparam int WR_MASK_LSB   = 0;
  localparam int WR_X_LSB      = 16;
  localparam int WR_Y_LSB      = 24;
  localparam int WR_EXPORT_LSB = 32;
  localparam int WR_ORDER_LSB  = 44;
  localparam int WR_TILE_LSB   = 53;
  localparam int WR_SLOT_LSB   = 63;
  localparam int WR_RATE_LSB   = 65;
  localparam int WR_LAST_BIT   = 67;

  localparam int RT_W          = 22;
  localparam int RT_ORDER_LSB  = 0;
  localparam int RT_TILE_LSB   = 9;
  localparam int RT_SLOT_LSB   = 19;
  localparam int RT_KIND_BIT   = 21;

  // ---------------------------------------------------------------------------
  // Links and hold queue
  // ---------------------------------------------------------------------------
  localparam int FIFO_DEPTH           = 4;
  localparam int RELAY_DEPTH          = 4;
  localparam int HOLD_MAX             = 16;
  localparam int PARTITION_HOLD_DEPTH = 16;
  localparam int HOLD_LIMIT_W         = 5;

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  localparam int PART_CHAINS   = 8;
  localparam int TOP_CHAINS    = 10;
  localparam int SCAN_W        = PARTITIONS * PART_CHAINS + TOP_CHAINS + 1;

endpackage
