// ============================================================================
// vrs_input_stage.sv
// Quad port skid buffer and core ready
// ============================================================================

module vrs_input_stage
  import vrs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Quad port
  input  logic                   quad_valid,
  output logic                   quad_ready,
  input  logic [7:1]             quad_x,
  input  logic [7:1]             quad_y,
  input  logic [1:0]             quad_rate,
  input  logic [TAG_W-1:0]       quad_tag,
  input  logic [EXPORT_W-1:0]    quad_export,
  input  logic [QUAD_MASK_W-1:0] quad_mask,

  // Buffer head
  output logic                   head_valid,
  input  logic                   head_pop,
  output logic [7:1]             head_x,
  output logic [7:1]             head_y,
  output logic [1:0]             head_rate,
  output logic [TAG_W-1:0]       head_tag,
  output logic [EXPORT_W-1:0]    head_export,
  output logic [QUAD_MASK_W-1:0] head_mask,

  // Core ready and table occupancy
  input  logic [PARTITIONS-1:0]  sweep_done,
  input  logic                   credits_full,
  input  logic                   released,
  output logic                   core_ready
);

  localparam int ENTRY_W = 7 + 7 + 2 + TAG_W + EXPORT_W + QUAD_MASK_W;

  // --------------------------------------------------------------------------
  // Buffer control
  // --------------------------------------------------------------------------
  // The head register always holds the oldest quad, so the decode in the
  // next stage starts from flops. The skid register takes a quad that
  // arrives while the head is held.
  logic               ready_q;
  logic               push;
  logic               head_full;
  logic               skid_full;
  logic               load_head;
  logic               load_skid;
  logic               head_full_next;
  logic               skid_full_next;
  logic [ENTRY_W-1:0] quad_word;
  logic [ENTRY_W-1:0] head_word;
  logic [ENTRY_W-1:0] skid_word;
  logic [ENTRY_W-1:0] head_source;

  // Ready is a flop, and the asynchronously asserted reset pulls it low at
  // once so that no quad is taken in the cycle the reset arrives.
  assign quad_ready = ready_q & rst_n;

  assign push       = quad_valid & quad_ready;
  assign head_valid = head_full;

  assign load_head = (skid_full & head_pop) | (push & (!head_full | (head_pop & !skid_full)));
  assign load_skid = push & head_full & (!head_pop | skid_full);

  assign head_full_next = load_head | (head_full & !head_pop);
  assign skid_full_next = load_skid | (skid_full & !head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      skid_full <= 1'b0;
    end else begin
      head_full <= head_full_next;
      skid_full <= skid_full_next;
    end
  end

  // --------------------------------------------------------------------------
  // Head and skid registers
  // --------------------------------------------------------------------------
  logic head_enable;
  logic skid_enable;
  logic head_clk;
  logic skid_clk;

  assign quad_word   = {quad_mask, quad_export, quad_tag, quad_rate, quad_y, quad_x};
  assign head_source = skid_full ? skid_word : quad_word;
  assign head_enable = load_head | !rst_n;
  assign skid_enable = load_skid | !rst_n;

  vrs_clock_gate u_head_cg (
    .clk         (clk),
    .enable      (head_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  vrs_clock_gate u_skid_cg (
    .clk         (clk),
    .enable      (skid_enable),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      head_word <= '0;
    end else begin
      head_word <= head_source;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_word <= '0;
    end else begin
      skid_word <= quad_word;
    end
  end

  assign {head_mask, head_export, head_tag, head_rate, head_y, head_x} = head_word;

  // --------------------------------------------------------------------------
  // Sweep tracking and core ready
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0] sweep_q;
  logic [PARTITIONS-1:0] swept;
  logic                  core_ready_q;
  logic                  core_ready_next;

  assign core_ready_next = core_ready_q | (&swept & credits_full);
  assign core_ready      = core_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q      <= '0;
      swept        <= '0;
      core_ready_q <= 1'b0;
    end else begin
      sweep_q      <= sweep_done;
      swept        <= swept | sweep_q;
      core_ready_q <= core_ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Outstanding quads
  // --------------------------------------------------------------------------
  // Quads are counted from the port, so the buffer's two entries are within
  // the limit of 511 and the table always has a free entry for the head.
  // The count takes a push one cycle late, so the late quad_valid only
  // selects between two compares of values that come from flops.
  logic               push_q;
  logic [ORDER_W-1:0] outstanding;
  logic [ORDER_W-1:0] outstanding_next;
  logic               limit_next;

  always_comb begin
    outstanding_next = outstanding;
    if (push_q && !released) begin
      outstanding_next = outstanding + ORDER_W'(1);
    end else if (!push_q && released) begin
      outstanding_next = outstanding - ORDER_W'(1);
    end
  end

  assign limit_next = push ? (outstanding_next == ORDER_W'(MAX_OUTSTAND - 1))
                           : (outstanding_next == ORDER_W'(MAX_OUTSTAND));

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_q      <= 1'b0;
      outstanding <= '0;
      ready_q     <= 1'b0;
    end else begin
      push_q      <= push;
      outstanding <= outstanding_next;
      ready_q     <= core_ready_next & !skid_full_next & !limit_next;
    end
  end

endmodule
