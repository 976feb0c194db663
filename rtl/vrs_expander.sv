// ============================================================================
// vrs_expander.sv
// Fragment queue and fine-quad write generation
// ============================================================================

module vrs_expander
  import vrs_pkg::*;
#(
  parameter int DEPTH = 4,
  parameter int CNT_W = 3
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Tail: staged early, committed late by the decision stage
  input  logic              stage,
  input  logic              push,
  input  logic              from_hold,
  input  logic [BC_W-1:0]   look_data,
  input  logic [BC_W-1:0]   hold_data,
  output logic [CNT_W-1:0]  count,

  // Writes
  output logic              wr_valid,
  input  logic              wr_ready,
  output logic [WR_W-1:0]   wr_data
);

  localparam int SLOTS    = 4;
  localparam int SLOT_W   = 16;

  // Entry layout
  localparam int E_ORDER  = 0;
  localparam int E_EXPORT = E_ORDER + ORDER_W;
  localparam int E_RATE   = E_EXPORT + EXPORT_W;
  localparam int E_TILE   = E_RATE + 2;
  localparam int E_LSB    = E_TILE + TILE_W;
  localparam int E_MASK   = E_LSB + 2;
  localparam int E_USED   = E_MASK + MASK_W;
  localparam int ENTRY_W  = E_USED + SLOTS;

  localparam logic [CNT_W-1:0] FULL = CNT_W'(DEPTH);

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    rotate = {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------------------
  // A fine mask moves to its own slot, so every write takes its mask from
  // the slice of the slot it names and the slot field is not stored.
  logic [BC_W-1:0]         fragment;
  logic                    fine;
  logic [1:0]              fine_slot;
  logic [MASK_W-1:0]       mask;
  logic [SLOTS-1:0]        slot_used;
  logic [ENTRY_W-1:0]      stage_entry;

  assign fragment  = from_hold ? hold_data : look_data;
  assign fine      = (fragment[BC_RATE_LSB +: 2] == RATE_FINE);
  assign fine_slot = fragment[BC_SLOT_LSB +: 2];

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      if (fine) begin
        slot_used[k]             = (fine_slot == 2'(k));
        mask[k*SLOT_W +: SLOT_W] = {SLOT_W{fine_slot == 2'(k)}} & fragment[BC_MASK_LSB +: SLOT_W];
      end else begin
        slot_used[k]             = |fragment[BC_MASK_LSB + k*SLOT_W +: SLOT_W];
        mask[k*SLOT_W +: SLOT_W] = fragment[BC_MASK_LSB + k*SLOT_W +: SLOT_W];
      end
    end
  end

  assign stage_entry = {slot_used,
                        mask,
                        fragment[BC_LSB_LSB +: 2],
                        fragment[BC_TILE_LSB +: TILE_W],
                        fragment[BC_RATE_LSB +: 2],
                        fragment[BC_EXPORT_LSB +: EXPORT_W],
                        fragment[BC_ORDER_LSB +: ORDER_W]};

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [SLOTS-1:0] done;
  logic             emit;
  logic             last;
  logic [SLOTS-1:0] first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= DEPTH'(1);
      read_ptr  <= DEPTH'(1);
      count     <= '0;
      done      <= '0;
    end else begin
      if (push) begin
        write_ptr <= rotate(write_ptr);
      end
      if (emit & last) begin
        read_ptr <= rotate(read_ptr);
        done     <= '0;
      end else if (emit) begin
        done     <= done | first;
      end
      count <= count + CNT_W'(push) - CNT_W'(emit & last);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic               stage_ok;
  logic [ENTRY_W-1:0] entry [DEPTH];

  assign stage_ok = stage & (count != FULL);

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    vrs_clock_gate u_cg (
      .clk         (clk),
      .enable      ((stage_ok & write_ptr[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= stage_entry;
      end
    end

    assign entry[i] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Write generation
  // ---------------------------------------------------------------------------
  logic [ENTRY_W-1:0] head;
  logic [SLOTS-1:0]   remaining;
  logic [1:0]         slot;
  logic [SLOT_W-1:0]  slot_mask;
  logic [TILE_W-1:0]  tile;
  logic [1:0]         lsb;

  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | ({ENTRY_W{read_ptr[i]}} & entry[i]);
    end
  end

  assign remaining = head[E_USED +: SLOTS] & ~done;

  // Lowest remaining slot
  assign first[0] = remaining[0];
  assign first[1] = remaining[1] & ~remaining[0];
  assign first[2] = remaining[2] & ~|remaining[1:0];
  assign first[3] = remaining[3] & ~|remaining[2:0];
  assign last     = ~|(remaining & ~first);
  assign slot     = {first[3] | first[2], first[3] | first[1]};

  always_comb begin
    slot_mask = '0;
    for (int k = 0; k < SLOTS; k++) begin
      slot_mask = slot_mask | ({SLOT_W{first[k]}} & head[E_MASK + k*SLOT_W +: SLOT_W]);
    end
  end

  assign tile     = head[E_TILE +: TILE_W];
  assign lsb      = head[E_LSB +: 2];

  assign wr_valid = (count != '0);
  assign emit     = wr_valid & wr_ready;

  assign wr_data[WR_MASK_LSB +: SLOT_W]     = slot_mask;
  assign wr_data[WR_X_LSB +: 8]             = {tile[4:0], lsb[0], slot[0], 1'b0};
  assign wr_data[WR_Y_LSB +: 8]             = {tile[9:5], lsb[1], slot[1], 1'b0};
  assign wr_data[WR_EXPORT_LSB +: EXPORT_W] = head[E_EXPORT +: EXPORT_W];
  assign wr_data[WR_ORDER_LSB +: ORDER_W]   = head[E_ORDER +: ORDER_W];
  assign wr_data[WR_TILE_LSB +: TILE_W]     = tile;
  assign wr_data[WR_SLOT_LSB +: 2]          = slot;
  assign wr_data[WR_RATE_LSB +: 2]          = head[E_RATE +: 2];
  assign wr_data[WR_LAST_BIT]               = last;

endmodule
