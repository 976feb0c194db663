// ============================================================================
// vrs_tb_pkg.sv
// Testbench types, word layouts and error log
// ============================================================================

package vrs_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Rates and registers
  // ---------------------------------------------------------------------------
  localparam logic [1:0] RATE_FINE     = 2'd0;
  localparam logic [1:0] RATE_COARSE2  = 2'd1;
  localparam logic [1:0] RATE_COARSE4  = 2'd2;
  localparam logic [1:0] RATE_RESERVED = 2'd3;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h04;
  localparam logic [7:0] REG_STATUS      = 8'h08;
  localparam logic [7:0] REG_QUAD_COUNT  = 8'h0C;
  localparam logic [7:0] REG_REL_COUNT   = 8'h10;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h14;
  localparam logic [7:0] REG_HOLD_COUNT  = 8'h18;

  localparam int          HOLD_DEPTH      = 16;
  localparam logic [31:0] ID_VALUE        = 32'h5652_5301;
  localparam logic [31:0] CONTROL_RESET   = 32'(HOLD_DEPTH);
  localparam int          OUTSTANDING_MAX = 511;
  localparam int          RETIRE_LOW_MAX  = 8;

  // ---------------------------------------------------------------------------
  // Quad as offered by the arbiter
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]   rate;
    logic [7:0]   x;
    logic [7:0]   y;
    logic [15:0]  tag;
    logic [11:0]  export_index;
    logic [255:0] mask;
  } quad_t;

  // ---------------------------------------------------------------------------
  // Write word
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        last;
    logic [1:0]  rate;
    logic [1:0]  slot;
    logic [9:0]  tile;
    logic [8:0]  order;
    logic [11:0] export_index;
    logic [7:0]  y;
    logic [7:0]  x;
    logic [15:0] mask;
  } write_word_t;

  // ---------------------------------------------------------------------------
  // Retire word
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       kind;
    logic [1:0] slot;
    logic [9:0] tile;
    logic [8:0] order;
  } retire_word_t;

  // ---------------------------------------------------------------------------
  // Tile mapping
  // ---------------------------------------------------------------------------
  function automatic logic [1:0] tile_partition(logic [5:0] tile_x, logic [5:0] tile_y);
    return {tile_y[0] ^ tile_x[1], tile_x[0] ^ tile_y[1]};
  endfunction

  function automatic logic [9:0] tile_local(logic [5:0] tile_x, logic [5:0] tile_y);
    return {tile_y[5:1], tile_x[5:1]};
  endfunction

  // Pixels with at least one covered sample
  function automatic int slot_pixels(logic [15:0] mask);
    int count;
    count = 0;
    for (int p = 0; p < 4; p++) begin
      if (mask[4*p +: 4] != 4'd0) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic int tile_pixels(logic [63:0] mask);
    int count;
    count = 0;
    for (int k = 0; k < 4; k++) begin
      count += slot_pixels(mask[16*k +: 16]);
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Quad construction
  // ---------------------------------------------------------------------------
  function automatic quad_t make_quad(logic [1:0] rate, int x, int y, logic [255:0] mask,
                                      logic [15:0] tag, logic [11:0] export_index);
    quad_t quad;
    quad.rate         = rate;
    quad.x            = 8'(x);
    quad.y            = 8'(y);
    quad.tag          = tag;
    quad.export_index = export_index;
    quad.mask         = mask;
    return quad;
  endfunction

  // Fine quad on one slot of tile (tile_x, tile_y)
  function automatic quad_t make_fine(int tile_x, int tile_y, int slot, logic [15:0] mask,
                                      logic [15:0] tag, logic [11:0] export_index);
    return make_quad(RATE_FINE, tile_x * 4 + 2 * (slot % 2), tile_y * 4 + 2 * (slot / 2),
                     {240'd0, mask}, tag, export_index);
  endfunction

  function automatic quad_t make_coarse2(int tile_x, int tile_y, logic [63:0] mask,
                                         logic [15:0] tag, logic [11:0] export_index);
    return make_quad(RATE_COARSE2, tile_x * 4, tile_y * 4, {192'd0, mask}, tag, export_index);
  endfunction

  // 4x4-rate quad whose first tile is (tile_x, tile_y), both even
  function automatic quad_t make_coarse4(int tile_x, int tile_y, logic [255:0] mask,
                                         logic [15:0] tag, logic [11:0] export_index);
    return make_quad(RATE_COARSE4, tile_x * 4, tile_y * 4, mask, tag, export_index);
  endfunction

  // First tile of the n-th 4x4-rate quad in raster order
  function automatic void coarse4_origin(int index, output int tile_x, output int tile_y);
    tile_x = 2 * (index % 32);
    tile_y = 2 * ((index / 32) % 32);
  endfunction

  // ---------------------------------------------------------------------------
  // Expected fragment and quad
  // ---------------------------------------------------------------------------
  class quad_record;
    int          serial;
    quad_t       quad;
    longint      accept_cycle;
    longint      first_write_cycle;
    int          fragments_open;
  endclass

  class fragment_record;
    quad_record  parent;
    int          port;
    logic [9:0]  tile;
    logic [8:0]  order;
    logic [67:0] words[$];
  endclass

  // ---------------------------------------------------------------------------
  // Error log
  // ---------------------------------------------------------------------------
  int error_count = 0;
  int error_print_limit = 40;

  function automatic void report_error(string source, string message);
    error_count++;
    if (error_count <= error_print_limit) begin
      $display("ERROR %t %s: %s", $realtime, source, message);
    end
  endfunction

endpackage
