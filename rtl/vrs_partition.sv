// ============================================================================
// vrs_partition.sv
// Resolver partition top
// ============================================================================

module vrs_partition
  import vrs_pkg::*;
#(
  parameter int HOLD_DEPTH = vrs_pkg::PARTITION_HOLD_DEPTH
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Broadcast link and completions
  input  logic                    bc_valid,
  input  logic [BC_W-1:0]         bc_data,
  output logic                    credit_out,
  output logic                    cpl_valid,
  output logic [ORDER_W-1:0]      cpl_order,

  // Control and events
  input  logic [HOLD_LIMIT_W-1:0] cfg_hold_limit,
  output logic                    ev_sweep_done,
  output logic                    ev_stray_retire,
  output logic                    ev_held,

  // ROP write and retire ports
  output logic                    rop_wr_valid,
  input  logic                    rop_wr_ready,
  output logic [WR_W-1:0]         rop_wr_data,
  input  logic                    rop_rt_valid,
  output logic                    rop_rt_ready,
  input  logic [RT_W-1:0]         rop_rt_data,

  // Test
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [PART_CHAINS-1:0]  scan_in,
  output logic [PART_CHAINS-1:0]  scan_out
);

  localparam int EXPAND_DEPTH = 4;
  localparam int EXPAND_CNT_W = $clog2(EXPAND_DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------
  logic                         look_valid;
  logic                         look_empty;
  logic [ORDER_W-1:0]           look_order;
  logic [1:0]                   look_rate;
  logic [1:0]                   look_slot;
  logic [TILE_W-1:0]            look_tile;
  logic                         look_pending;
  logic                         look_pop;
  logic [BC_W-1:0]              fifo_head;

  logic                         rt_valid;
  logic [RT_W-1:0]              rt_data;
  logic                         rt_pop;

  logic                         hold_valid;
  logic [ORDER_W-1:0]           hold_order;
  logic [1:0]                   hold_rate;
  logic [1:0]                   hold_slot;
  logic [TILE_W-1:0]            hold_tile;
  logic [BC_W-1:0]              hold_head;
  logic                         hold_at_limit;
  logic                         hold_stage;
  logic                         hold_push;
  logic                         hold_pop;

  logic [EXPAND_CNT_W-1:0]      expand_count;
  logic                         expand_stage;
  logic                         expand_push;
  logic                         expand_from_hold;

  logic                         wr_valid;
  logic                         wr_ready;
  logic [WR_W-1:0]              wr_data;

  logic                         swept;

  // ---------------------------------------------------------------------------
  // Reset register
  // ---------------------------------------------------------------------------
  // The synchronized core reset arrives from across the strip. It is taken
  // through one register here, so that the partition's reset tree and the
  // gating of its ROP outputs start from a local flop. The ports and the
  // logic behind them enter and leave reset together, one cycle after the
  // top's logic.
  logic part_rst_n;

  always_ff @(posedge clk) begin
    part_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  vrs_input_fifo u_fifo (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .bc_valid     (bc_valid),
    .bc_data      (bc_data),
    .credit_out   (credit_out),
    .look_pending (look_pending),
    .look_pop     (look_pop),
    .look_valid   (look_valid),
    .look_empty   (look_empty),
    .look_order   (look_order),
    .look_rate    (look_rate),
    .look_slot    (look_slot),
    .look_tile    (look_tile),
    .head_data    (fifo_head)
  );

  vrs_retire_port u_retire (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .enable       (swept),
    .rop_rt_valid (rop_rt_valid),
    .rop_rt_ready (rop_rt_ready),
    .rop_rt_data  (rop_rt_data),
    .rt_valid     (rt_valid),
    .rt_data      (rt_data),
    .rt_pop       (rt_pop)
  );

  vrs_hold_queue #(
    .DEPTH (HOLD_DEPTH)
  ) u_hold (
    .clk            (clk),
    .rst_n          (part_rst_n),
    .scan_en        (scan_en),
    .cfg_hold_limit (cfg_hold_limit),
    .stage          (hold_stage),
    .stage_data     (fifo_head),
    .push           (hold_push),
    .pop            (hold_pop),
    .head_valid     (hold_valid),
    .head_order     (hold_order),
    .head_rate      (hold_rate),
    .head_slot      (hold_slot),
    .head_tile      (hold_tile),
    .head_data      (hold_head),
    .at_limit       (hold_at_limit),
    .ev_held        (ev_held)
  );

  vrs_scoreboard #(
    .EXPAND_DEPTH (EXPAND_DEPTH),
    .EXPAND_CNT_W (EXPAND_CNT_W)
  ) u_score (
    .clk              (clk),
    .rst_n            (part_rst_n),
    .scan_en          (scan_en),
    .look_valid       (look_valid),
    .look_empty       (look_empty),
    .look_order       (look_order),
    .look_rate        (look_rate),
    .look_slot        (look_slot),
    .look_tile        (look_tile),
    .look_pending     (look_pending),
    .look_pop         (look_pop),
    .rt_valid         (rt_valid),
    .rt_data          (rt_data),
    .rt_pop           (rt_pop),
    .hold_valid       (hold_valid),
    .hold_order       (hold_order),
    .hold_rate        (hold_rate),
    .hold_slot        (hold_slot),
    .hold_tile        (hold_tile),
    .hold_at_limit    (hold_at_limit),
    .hold_stage       (hold_stage),
    .hold_push        (hold_push),
    .hold_pop         (hold_pop),
    .expand_count     (expand_count),
    .expand_stage     (expand_stage),
    .expand_push      (expand_push),
    .expand_from_hold (expand_from_hold),
    .swept            (swept),
    .cpl_valid        (cpl_valid),
    .cpl_order        (cpl_order),
    .ev_sweep_done    (ev_sweep_done),
    .ev_stray_retire  (ev_stray_retire)
  );

  vrs_expander #(
    .DEPTH (EXPAND_DEPTH),
    .CNT_W (EXPAND_CNT_W)
  ) u_expand (
    .clk       (clk),
    .rst_n     (part_rst_n),
    .scan_en   (scan_en),
    .stage     (expand_stage),
    .push      (expand_push),
    .from_hold (expand_from_hold),
    .look_data (fifo_head),
    .hold_data (hold_head),
    .count     (expand_count),
    .wr_valid  (wr_valid),
    .wr_ready  (wr_ready),
    .wr_data   (wr_data)
  );

  vrs_write_port u_write (
    .clk          (clk),
    .rst_n        (part_rst_n),
    .scan_en      (scan_en),
    .in_valid     (wr_valid),
    .in_ready     (wr_ready),
    .in_data      (wr_data),
    .rop_wr_valid (rop_wr_valid),
    .rop_wr_ready (rop_wr_ready),
    .rop_wr_data  (rop_wr_data)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after placement and replace this tie-off.
  logic unused_test;

  assign unused_test = ^{test_mode, scan_in};
  assign scan_out    = '0;

endmodule
