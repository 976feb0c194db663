// ============================================================================
// vrs_input_fifo.sv
// Broadcast input register, fragment FIFO and credits
// ============================================================================

module vrs_input_fifo
  import vrs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Broadcast link
  input  logic                bc_valid,
  input  logic [BC_W-1:0]     bc_data,
  output logic                credit_out,

  // Lookup candidate, one past the head while the head is in the pipeline
  input  logic                look_pending,
  input  logic                look_pop,
  output logic                look_valid,
  output logic                look_empty,
  output logic [ORDER_W-1:0]  look_order,
  output logic [1:0]          look_rate,
  output logic [1:0]          look_slot,
  output logic [TILE_W-1:0]   look_tile,

  // Head fragment, the one in the decision stage
  output logic [BC_W-1:0]     head_data
);

  localparam int CNT_W   = $clog2(FIFO_DEPTH + 1);
  localparam int ENTRY_W = BC_W + 1;

  function automatic logic [FIFO_DEPTH-1:0] rotate(input logic [FIFO_DEPTH-1:0] pointer);
    rotate = {pointer[FIFO_DEPTH-2:0], pointer[FIFO_DEPTH-1]};
  endfunction

  // ---------------------------------------------------------------------------
  // Boundary register
  // ---------------------------------------------------------------------------
  logic             in_valid;
  logic [BC_W-1:0]  in_data;
  logic             in_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= bc_valid;
      in_data  <= bc_data;
    end
  end

  assign in_empty = ~|in_data[BC_MASK_LSB +: MASK_W];

  // ---------------------------------------------------------------------------
  // Pointers and occupancy
  // ---------------------------------------------------------------------------
  logic [FIFO_DEPTH-1:0] write_ptr;
  logic [FIFO_DEPTH-1:0] read_ptr;
  logic [CNT_W-1:0]      count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr  <= FIFO_DEPTH'(1);
      read_ptr   <= FIFO_DEPTH'(1);
      count      <= '0;
      credit_out <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= rotate(write_ptr);
      end
      if (look_pop) begin
        read_ptr <= rotate(read_ptr);
      end
      count      <= count + CNT_W'(in_valid) - CNT_W'(look_pop);
      credit_out <= look_pop;
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [ENTRY_W-1:0] entry [FIFO_DEPTH];

  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : gen_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] entry_q;

    vrs_clock_gate u_cg (
      .clk         (clk),
      .enable      ((in_valid & write_ptr[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= {in_empty, in_data};
      end
    end

    assign entry[i] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  logic [FIFO_DEPTH-1:0] look_ptr;
  logic [ENTRY_W-1:0]    look_entry;
  logic                  look_stored;

  assign look_ptr    = look_pending ? rotate(read_ptr) : read_ptr;
  assign look_stored = (count > CNT_W'(look_pending));

  always_comb begin
    look_entry = '0;
    head_data  = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      look_entry = look_entry | ({ENTRY_W{look_ptr[i]}} & entry[i]);
      head_data  = head_data  | ({BC_W{read_ptr[i]}} & entry[i][BC_W-1:0]);
    end
  end

  // An entry arriving at an empty FIFO is looked up from the boundary
  // register in the cycle it is written.
  logic [ENTRY_W-1:0] look_source;

  assign look_source = look_stored ? look_entry : {in_empty, in_data};
  assign look_valid  = look_stored | in_valid;
  assign look_empty  = look_source[BC_W];
  assign look_order  = look_source[BC_ORDER_LSB +: ORDER_W];
  assign look_rate   = look_source[BC_RATE_LSB +: 2];
  assign look_slot   = look_source[BC_SLOT_LSB +: 2];
  assign look_tile   = look_source[BC_TILE_LSB +: TILE_W];

endmodule
