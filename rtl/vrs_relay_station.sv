// ============================================================================
// vrs_relay_station.sv
// Mid-strip link stage for partitions 2 and 3
// ============================================================================

module vrs_relay_station
  import vrs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Broadcast side, lane 0 for partition 2 and lane 1 for partition 3
  input  logic [1:0]                   in_valid,
  input  logic [1:0][BC_W-1:0]         in_data,
  output logic [1:0]                   credit_return,

  // Partition side
  output logic [1:0]                   bc_valid,
  output logic [1:0][BC_W-1:0]         bc_data,
  input  logic [1:0]                   credit_out,

  // Return path from the partitions
  input  logic [1:0]                   part_cpl_valid,
  input  logic [1:0][ORDER_W-1:0]      part_cpl_order,
  input  logic [1:0]                   part_sweep_done,
  input  logic [1:0]                   part_stray_retire,
  input  logic [1:0]                   part_held,

  // Return path to the top
  output logic [1:0]                   cpl_valid,
  output logic [1:0][ORDER_W-1:0]      cpl_order,
  output logic [1:0]                   sweep_done,
  output logic [1:0]                   stray_retire,
  output logic [1:0]                   held,

  // Hold limit
  input  logic [HOLD_LIMIT_W-1:0]      hold_limit_in,
  output logic [HOLD_LIMIT_W-1:0]      hold_limit_out
);

  localparam logic [HOLD_LIMIT_W-1:0] HOLD_LIMIT_RESET = HOLD_LIMIT_W'(PARTITION_HOLD_DEPTH);

  // --------------------------------------------------------------------------
  // Reset register
  // --------------------------------------------------------------------------
  // The relay stands mid-strip, far from the reset synchronizer, so its
  // reset tree starts from a local register, one cycle after the top's.
  logic relay_rst_n;

  always_ff @(posedge clk) begin
    relay_rst_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Broadcast lanes
  // --------------------------------------------------------------------------
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    vrs_relay_lane u_lane (
      .clk           (clk),
      .rst_n         (relay_rst_n),
      .scan_en       (scan_en),
      .in_valid      (in_valid[lane]),
      .in_data       (in_data[lane]),
      .credit_return (credit_return[lane]),
      .out_valid     (bc_valid[lane]),
      .out_data      (bc_data[lane]),
      .part_credit   (credit_out[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Return and control registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!relay_rst_n) begin
      cpl_valid      <= '0;
      cpl_order      <= '0;
      sweep_done     <= '0;
      stray_retire   <= '0;
      held           <= '0;
      hold_limit_out <= HOLD_LIMIT_RESET;
    end else begin
      cpl_valid      <= part_cpl_valid;
      cpl_order      <= part_cpl_order;
      sweep_done     <= part_sweep_done;
      stray_retire   <= part_stray_retire;
      held           <= part_held;
      hold_limit_out <= hold_limit_in;
    end
  end

endmodule
