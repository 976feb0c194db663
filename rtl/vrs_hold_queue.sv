// ============================================================================
// vrs_hold_queue.sv
// In-order queue of held fragments
// ============================================================================

module vrs_hold_queue
  import vrs_pkg::*;
#(
  parameter int DEPTH = 12
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic [HOLD_LIMIT_W-1:0] cfg_hold_limit,

  // Tail: staged early, committed late by the decision stage
  input  logic                    stage,
  input  logic [BC_W-1:0]         stage_data,
  input  logic                    push,
  input  logic                    pop,

  // Head: fields from flops, whole fragment through the read mux
  output logic                    head_valid,
  output logic [ORDER_W-1:0]      head_order,
  output logic [1:0]              head_rate,
  output logic [1:0]              head_slot,
  output logic [TILE_W-1:0]       head_tile,
  output logic [BC_W-1:0]         head_data,
  output logic                    at_limit,
  output logic                    ev_held
);

  localparam int CNT_W = $clog2(HOLD_MAX + 1);

  localparam logic [CNT_W-1:0]        FULL      = CNT_W'(DEPTH);
  localparam logic [HOLD_LIMIT_W-1:0] LIMIT_MAX = HOLD_LIMIT_W'(DEPTH);

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    rotate = {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Usable depth
  // ---------------------------------------------------------------------------
  logic [HOLD_LIMIT_W-1:0] limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= LIMIT_MAX;
    end else if (cfg_hold_limit == '0) begin
      limit <= HOLD_LIMIT_W'(1);
    end else if (cfg_hold_limit > LIMIT_MAX) begin
      limit <= LIMIT_MAX;
    end else begin
      limit <= cfg_hold_limit;
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [CNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= DEPTH'(1);
      read_ptr  <= DEPTH'(1);
      count     <= '0;
      ev_held   <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= rotate(write_ptr);
      end
      if (pop) begin
        read_ptr <= rotate(read_ptr);
      end
      count   <= count + CNT_W'(push) - CNT_W'(pop);
      ev_held <= push;
    end
  end

  assign at_limit = (count >= CNT_W'(limit));

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // The tail entry is written whenever a lookup is in the decision stage, so
  // the clock gate enable comes from registered state. Only push moves the
  // write pointer.
  logic            stage_ok;
  logic [BC_W-1:0] entry [DEPTH];

  assign stage_ok = stage & (count != FULL);

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic            entry_clk;
    logic [BC_W-1:0] entry_q;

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
        entry_q <= stage_data;
      end
    end

    assign entry[i] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Head
  // ---------------------------------------------------------------------------
  localparam int FIELDS_W = ORDER_W + 2 + 2 + TILE_W;

  logic [FIELDS_W-1:0] stage_fields;
  logic [FIELDS_W-1:0] entry_fields [DEPTH];
  logic [DEPTH-1:0]    second_ptr;
  logic [FIELDS_W-1:0] second_fields;

  assign stage_fields = {stage_data[BC_TILE_LSB +: TILE_W],
                         stage_data[BC_SLOT_LSB +: 2],
                         stage_data[BC_RATE_LSB +: 2],
                         stage_data[BC_ORDER_LSB +: ORDER_W]};

  for (genvar i = 0; i < DEPTH; i++) begin : gen_fields
    assign entry_fields[i] = {entry[i][BC_TILE_LSB +: TILE_W],
                              entry[i][BC_SLOT_LSB +: 2],
                              entry[i][BC_RATE_LSB +: 2],
                              entry[i][BC_ORDER_LSB +: ORDER_W]};
  end

  assign second_ptr = rotate(read_ptr);

  always_comb begin
    head_data     = '0;
    second_fields = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data     = head_data     | ({BC_W{read_ptr[i]}} & entry[i]);
      second_fields = second_fields | ({FIELDS_W{second_ptr[i]}} & entry_fields[i]);
    end
  end

  // The head fields that the scoreboard compares in its forward loop come
  // straight from flops. They are loaded from the second entry on a pop, or
  // from the staged fragment when a push lands in an empty queue.
  logic                push_to_head;
  logic [FIELDS_W-1:0] next_fields;

  assign push_to_head = push & ((count == '0) | ((count == CNT_W'(1)) & pop));
  assign next_fields  = push_to_head ? stage_fields : second_fields;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_order <= '0;
      head_rate  <= '0;
      head_slot  <= '0;
      head_tile  <= '0;
    end else begin
      head_valid <= (count + CNT_W'(push) - CNT_W'(pop)) != '0;
      if (push_to_head | pop) begin
        {head_tile, head_slot, head_rate, head_order} <= next_fields;
      end
    end
  end

endmodule
