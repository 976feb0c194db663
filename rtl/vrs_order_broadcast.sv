// ============================================================================
// vrs_order_broadcast.sv
// Order allocation, target decode and first-hop credits
// ============================================================================

module vrs_order_broadcast
  import vrs_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Input stage head
  input  logic                                 head_valid,
  output logic                                 head_pop,
  input  logic [7:1]                           head_x,
  input  logic [7:1]                           head_y,
  input  logic [1:0]                           head_rate,
  input  logic [TAG_W-1:0]                     head_tag,
  input  logic [EXPORT_W-1:0]                  head_export,
  input  logic [QUAD_MASK_W-1:0]               head_mask,

  // First-hop credits (partitions 0 and 1, relay buffers 2 and 3)
  input  logic [PARTITIONS-1:0]                credit_return,
  output logic                                 credits_full,

  // Broadcast register
  output logic [PARTITIONS-1:0]                bc_valid,
  output logic [PARTITIONS-1:0][BC_W-1:0]      bc_data,

  // Table allocation, registered with the broadcast
  output logic                                 alloc_valid,
  output logic                                 alloc_reserved,
  output logic [ORDER_W-1:0]                   alloc_order,
  output logic [PARTITIONS-1:0]                alloc_owed,
  output logic [EXPORT_W-1:0]                  alloc_export,
  output logic [TAG_W-1:0]                     alloc_tag
);

  localparam int MAX_DEPTH = (FIFO_DEPTH > RELAY_DEPTH) ? FIFO_DEPTH : RELAY_DEPTH;
  localparam int CREDIT_W  = $clog2(MAX_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Target decode
  // --------------------------------------------------------------------------
  logic                  rate_fine;
  logic                  rate_tile;
  logic                  rate_quad_tile;
  logic [1:0]            single_target;
  logic [PARTITIONS-1:0] need;

  assign rate_fine      = (head_rate == RATE_FINE);
  assign rate_tile      = (head_rate == RATE_2X2);
  assign rate_quad_tile = (head_rate == RATE_4X4);

  // Partition {ty[0]^tx[1], tx[0]^ty[1]} of the tile at (x[7:2], y[7:2])
  assign single_target = {head_y[2] ^ head_x[3], head_x[2] ^ head_y[3]};

  always_comb begin
    need = '0;
    if (rate_quad_tile) begin
      need = '1;
    end else if (rate_fine || rate_tile) begin
      need[single_target] = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Credits and acceptance
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0] credit_ok;
  logic [PARTITIONS-1:0] credit_at_max;
  logic                  accept;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_credit
    localparam logic [CREDIT_W-1:0] DEPTH = (p < 2) ? CREDIT_W'(FIFO_DEPTH)
                                                    : CREDIT_W'(RELAY_DEPTH);

    logic [CREDIT_W-1:0] count;
    logic                spend;

    // A credit is usable in the cycle it arrives, which keeps the round trip
    // to a partition at four cycles.
    assign spend            = accept & need[p];
    assign credit_ok[p]     = (count != '0) | credit_return[p];
    assign credit_at_max[p] = (count == DEPTH);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= DEPTH;
      end else if (spend && !credit_return[p]) begin
        count <= count - CREDIT_W'(1);
      end else if (!spend && credit_return[p]) begin
        count <= count + CREDIT_W'(1);
      end
    end
  end

  // The input stage limits quads to 511 from the port, so the table always
  // has a free entry and only credits are checked here.
  assign credits_full = &credit_at_max;
  assign accept       = head_valid & ((need & ~credit_ok) == '0);
  assign head_pop     = accept;

  // --------------------------------------------------------------------------
  // Order index
  // --------------------------------------------------------------------------
  logic [ORDER_W-1:0] next_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_order <= '0;
    end else if (accept) begin
      next_order <= next_order + ORDER_W'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Fragment fields
  // --------------------------------------------------------------------------
  logic [1:0]                          slot;
  logic [TILE_W-1:0]                   tile;
  logic [PARTITIONS-1:0][1:0]          lsb;
  logic [PARTITIONS-1:0][MASK_W-1:0]   mask;
  logic [MASK_W-1:0]                   single_mask;

  assign slot = rate_fine ? {head_y[1], head_x[1]} : 2'b00;
  assign tile = {head_y[7:3], head_x[7:3]};

  // A fine quad carries only its slot mask
  assign single_mask = rate_fine ? {48'd0, head_mask[15:0]} : head_mask[MASK_W-1:0];

  // A 4x4-rate quad sends tile {b, a} to partition {b^x[3], a^y[3]}, so the
  // partition picks its tile by inverting that mapping.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_slice
    localparam logic PART_HIGH = 1'((p >> 1) & 1);
    localparam logic PART_LOW  = 1'(p & 1);

    logic [1:0]        quad_tile;
    logic [MASK_W-1:0] quad_tile_mask;

    assign quad_tile = {PART_HIGH ^ head_x[3], PART_LOW ^ head_y[3]};

    assign quad_tile_mask = head_mask[quad_tile * MASK_W +: MASK_W];

    assign lsb[p]  = rate_quad_tile ? quad_tile : {head_y[2], head_x[2]};
    assign mask[p] = rate_quad_tile ? quad_tile_mask : single_mask;
  end

  // --------------------------------------------------------------------------
  // Broadcast register
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0]               valid_q;
  logic                                accepted_q;
  logic [ORDER_W-1:0]                  order_q;
  logic [EXPORT_W-1:0]                 export_q;
  logic [1:0]                          rate_q;
  logic [1:0]                          slot_q;
  logic [TILE_W-1:0]                   tile_q;
  logic [PARTITIONS-1:0][1:0]          lsb_q;
  logic [PARTITIONS-1:0][MASK_W-1:0]   mask_q;
  logic [TAG_W-1:0]                    tag_q;
  logic                                data_enable;
  logic                                data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q    <= '0;
      accepted_q <= 1'b0;
    end else begin
      valid_q    <= need & {PARTITIONS{accept}};
      accepted_q <= accept;
    end
  end

  // The data bank loads whenever a head is present. A refused head is
  // loaded again next cycle, and the valid bits say which word was sent.
  assign data_enable = head_valid | !rst_n;

  vrs_clock_gate u_data_cg (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      order_q  <= '0;
      export_q <= '0;
      rate_q   <= '0;
      slot_q   <= '0;
      tile_q   <= '0;
      lsb_q    <= '0;
      mask_q   <= '0;
      tag_q    <= '0;
    end else begin
      order_q  <= next_order;
      export_q <= head_export;
      rate_q   <= head_rate;
      slot_q   <= slot;
      tile_q   <= tile;
      lsb_q    <= lsb;
      mask_q   <= mask;
      tag_q    <= head_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign bc_valid = valid_q;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_word
    assign bc_data[p][BC_ORDER_LSB  +: ORDER_W]  = order_q;
    assign bc_data[p][BC_EXPORT_LSB +: EXPORT_W] = export_q;
    assign bc_data[p][BC_RATE_LSB   +: 2]        = rate_q;
    assign bc_data[p][BC_SLOT_LSB   +: 2]        = slot_q;
    assign bc_data[p][BC_TILE_LSB   +: TILE_W]   = tile_q;
    assign bc_data[p][BC_LSB_LSB    +: 2]        = lsb_q[p];
    assign bc_data[p][BC_MASK_LSB   +: MASK_W]   = mask_q[p];
  end

  assign alloc_valid    = accepted_q;
  assign alloc_reserved = accepted_q & (rate_q == RATE_RESERVED);
  assign alloc_order    = order_q;
  assign alloc_owed     = valid_q;
  assign alloc_export   = export_q;
  assign alloc_tag      = tag_q;

endmodule
