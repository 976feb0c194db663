// ============================================================================
// vrs_resolver.sv
// VRS resolver top level
// ============================================================================

module vrs_resolver
  import vrs_pkg::*;
(
  // Clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   pclk,
  input  logic                   presetn,

  // Quad port
  input  logic                   quad_valid,
  output logic                   quad_ready,
  input  logic [7:0]             quad_x,
  input  logic [7:0]             quad_y,
  input  logic [1:0]             quad_rate,
  input  logic [TAG_W-1:0]       quad_tag,
  input  logic [EXPORT_W-1:0]    quad_export,
  input  logic [QUAD_MASK_W-1:0] quad_mask,

  // Release port
  output logic                   rel_valid,
  output logic [EXPORT_W-1:0]    rel_export,
  output logic [TAG_W-1:0]       rel_tag,

  // ROP port 0
  output logic                   rop0_wr_valid,
  input  logic                   rop0_wr_ready,
  output logic [WR_W-1:0]        rop0_wr_data,
  input  logic                   rop0_rt_valid,
  output logic                   rop0_rt_ready,
  input  logic [RT_W-1:0]        rop0_rt_data,

  // ROP port 1
  output logic                   rop1_wr_valid,
  input  logic                   rop1_wr_ready,
  output logic [WR_W-1:0]        rop1_wr_data,
  input  logic                   rop1_rt_valid,
  output logic                   rop1_rt_ready,
  input  logic [RT_W-1:0]        rop1_rt_data,

  // ROP port 2
  output logic                   rop2_wr_valid,
  input  logic                   rop2_wr_ready,
  output logic [WR_W-1:0]        rop2_wr_data,
  input  logic                   rop2_rt_valid,
  output logic                   rop2_rt_ready,
  input  logic [RT_W-1:0]        rop2_rt_data,

  // ROP port 3
  output logic                   rop3_wr_valid,
  input  logic                   rop3_wr_ready,
  output logic [WR_W-1:0]        rop3_wr_data,
  input  logic                   rop3_rt_valid,
  output logic                   rop3_rt_ready,
  input  logic [RT_W-1:0]        rop3_rt_data,

  // APB port
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [7:0]             apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,

  // Test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_W-1:0]      scan_in,
  output logic [SCAN_W-1:0]      scan_out
);

  localparam int TOP_SCAN_LSB = PARTITIONS * PART_CHAINS;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================
  // The APB registers take presetn through a two-flop synchronizer, so that
  // their reset is asserted at a pclk edge as well as released at one.
  // Asserted between edges, it could reach some bits of a CONTROL send and
  // not others while the core, still out of reset, takes the value.
  logic core_rst_n;
  logic apb_reset_level;
  logic apb_register_rst_n;

  vrs_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  vrs_sync u_apb_reset_sync (
    .clk      (pclk),
    .async_in (presetn),
    .sync_out (apb_reset_level)
  );

  // Test mode bypass, as in vrs_reset_sync
  assign apb_register_rst_n = test_mode ? presetn : apb_reset_level;

  // APB register reset changes only at a pclk edge
  always @(apb_register_rst_n) begin
    assert (test_mode || pclk || $time == 0)
      else $error("APB register reset changed between pclk edges");
  end

  // ==========================================================================
  // Partition-facing nets
  // ==========================================================================
  logic [PARTITIONS-1:0]              part_bc_valid;
  logic [PARTITIONS-1:0][BC_W-1:0]    part_bc_data;
  logic [PARTITIONS-1:0]              part_credit_out;
  logic [PARTITIONS-1:0]              part_cpl_valid;
  logic [PARTITIONS-1:0][ORDER_W-1:0] part_cpl_order;
  logic [PARTITIONS-1:0]              part_sweep_done;
  logic [PARTITIONS-1:0]              part_stray_retire;
  logic [PARTITIONS-1:0]              part_held;
  logic [HOLD_LIMIT_W-1:0]            near_hold_limit;
  logic [HOLD_LIMIT_W-1:0]            far_hold_limit;

  // ==========================================================================
  // Input stage
  // ==========================================================================
  logic                   head_valid;
  logic                   head_pop;
  logic [7:1]             head_x;
  logic [7:1]             head_y;
  logic [1:0]             head_rate;
  logic [TAG_W-1:0]       head_tag;
  logic [EXPORT_W-1:0]    head_export;
  logic [QUAD_MASK_W-1:0] head_mask;
  logic [PARTITIONS-1:0]  sweep_done;
  logic                   credits_full;
  logic                   released;
  logic                   core_ready;

  vrs_input_stage u_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .quad_valid   (quad_valid),
    .quad_ready   (quad_ready),
    .quad_x       (quad_x[7:1]),
    .quad_y       (quad_y[7:1]),
    .quad_rate    (quad_rate),
    .quad_tag     (quad_tag),
    .quad_export  (quad_export),
    .quad_mask    (quad_mask),
    .head_valid   (head_valid),
    .head_pop     (head_pop),
    .head_x       (head_x),
    .head_y       (head_y),
    .head_rate    (head_rate),
    .head_tag     (head_tag),
    .head_export  (head_export),
    .head_mask    (head_mask),
    .sweep_done   (sweep_done),
    .credits_full (credits_full),
    .released     (released),
    .core_ready   (core_ready)
  );

  // ==========================================================================
  // Order allocation and broadcast register
  // ==========================================================================
  logic [PARTITIONS-1:0]           credit_return;
  logic [PARTITIONS-1:0]           bc_valid;
  logic [PARTITIONS-1:0][BC_W-1:0] bc_data;
  logic                            alloc_valid;
  logic                            alloc_reserved;
  logic [ORDER_W-1:0]              alloc_order;
  logic [PARTITIONS-1:0]           alloc_owed;
  logic [EXPORT_W-1:0]             alloc_export;
  logic [TAG_W-1:0]                alloc_tag;

  vrs_order_broadcast u_order (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .head_valid     (head_valid),
    .head_pop       (head_pop),
    .head_x         (head_x),
    .head_y         (head_y),
    .head_rate      (head_rate),
    .head_tag       (head_tag),
    .head_export    (head_export),
    .head_mask      (head_mask),
    .credit_return  (credit_return),
    .credits_full   (credits_full),
    .bc_valid       (bc_valid),
    .bc_data        (bc_data),
    .alloc_valid    (alloc_valid),
    .alloc_reserved (alloc_reserved),
    .alloc_order    (alloc_order),
    .alloc_owed     (alloc_owed),
    .alloc_export   (alloc_export),
    .alloc_tag      (alloc_tag)
  );

  // Partitions 0 and 1 take the broadcast register directly
  assign part_bc_valid[1:0] = bc_valid[1:0];
  assign part_bc_data[0]    = bc_data[0];
  assign part_bc_data[1]    = bc_data[1];

  assign credit_return[1:0] = part_credit_out[1:0];

  // ==========================================================================
  // Relay station for partitions 2 and 3
  // ==========================================================================
  logic [1:0]                far_cpl_valid;
  logic [1:0][ORDER_W-1:0]   far_cpl_order;
  logic [1:0]                far_sweep_done;
  logic [1:0]                far_stray_retire;
  logic [1:0]                far_held;

  vrs_relay_station u_relay (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .in_valid          (bc_valid[3:2]),
    .in_data           ({bc_data[3], bc_data[2]}),
    .credit_return     (credit_return[3:2]),
    .bc_valid          (part_bc_valid[3:2]),
    .bc_data           ({part_bc_data[3], part_bc_data[2]}),
    .credit_out        (part_credit_out[3:2]),
    .part_cpl_valid    (part_cpl_valid[3:2]),
    .part_cpl_order    ({part_cpl_order[3], part_cpl_order[2]}),
    .part_sweep_done   (part_sweep_done[3:2]),
    .part_stray_retire (part_stray_retire[3:2]),
    .part_held         (part_held[3:2]),
    .cpl_valid         (far_cpl_valid),
    .cpl_order         (far_cpl_order),
    .sweep_done        (far_sweep_done),
    .stray_retire      (far_stray_retire),
    .held              (far_held),
    .hold_limit_in     (near_hold_limit),
    .hold_limit_out    (far_hold_limit)
  );

  assign sweep_done = {far_sweep_done, part_sweep_done[1:0]};

  // ==========================================================================
  // Completion table
  // ==========================================================================
  logic [PARTITIONS-1:0] orphan;

  vrs_completion_table u_table (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .alloc_valid  (alloc_valid),
    .alloc_order  (alloc_order),
    .alloc_owed   (alloc_owed),
    .alloc_export (alloc_export),
    .alloc_tag    (alloc_tag),
    .cpl_valid    ({far_cpl_valid, part_cpl_valid[1:0]}),
    .cpl_order    ({far_cpl_order, part_cpl_order[1], part_cpl_order[0]}),
    .rel_valid    (rel_valid),
    .rel_export   (rel_export),
    .rel_tag      (rel_tag),
    .released     (released),
    .orphan       (orphan)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================
  logic                    read_request;
  logic [1:0]              read_select;
  logic                    read_ack;
  logic [31:0]             read_data;
  logic                    control_request;
  logic [HOLD_LIMIT_W-1:0] control_value;
  logic                    control_ack;
  logic                    limit_wanted;

  vrs_core_regs u_core_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .quad_accepted   (alloc_valid),
    .reserved_quad   (alloc_reserved),
    .quad_released   (rel_valid),
    .orphan          (orphan),
    .stray_retire    ({far_stray_retire, part_stray_retire[1:0]}),
    .held            ({far_held, part_held[1:0]}),
    .read_request    (read_request),
    .read_select     (read_select),
    .read_ack        (read_ack),
    .read_data       (read_data),
    .control_request (control_request),
    .control_value   (control_value),
    .control_ack     (control_ack),
    .hold_limit      (near_hold_limit),
    .limit_wanted    (limit_wanted)
  );

  vrs_apb_regs u_apb_regs (
    .pclk            (pclk),
    .rst_n           (apb_register_rst_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .read_request    (read_request),
    .read_select     (read_select),
    .read_ack        (read_ack),
    .read_data       (read_data),
    .control_request (control_request),
    .control_value   (control_value),
    .control_ack     (control_ack),
    .core_ready      (core_ready),
    .limit_wanted    (limit_wanted)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  vrs_partition u_part0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bc_valid        (part_bc_valid[0]),
    .bc_data         (part_bc_data[0]),
    .credit_out      (part_credit_out[0]),
    .cpl_valid       (part_cpl_valid[0]),
    .cpl_order       (part_cpl_order[0]),
    .cfg_hold_limit  (near_hold_limit),
    .ev_sweep_done   (part_sweep_done[0]),
    .ev_stray_retire (part_stray_retire[0]),
    .ev_held         (part_held[0]),
    .rop_wr_valid    (rop0_wr_valid),
    .rop_wr_ready    (rop0_wr_ready),
    .rop_wr_data     (rop0_wr_data),
    .rop_rt_valid    (rop0_rt_valid),
    .rop_rt_ready    (rop0_rt_ready),
    .rop_rt_data     (rop0_rt_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[0*PART_CHAINS +: PART_CHAINS]),
    .scan_out        (scan_out[0*PART_CHAINS +: PART_CHAINS])
  );

  vrs_partition u_part1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bc_valid        (part_bc_valid[1]),
    .bc_data         (part_bc_data[1]),
    .credit_out      (part_credit_out[1]),
    .cpl_valid       (part_cpl_valid[1]),
    .cpl_order       (part_cpl_order[1]),
    .cfg_hold_limit  (near_hold_limit),
    .ev_sweep_done   (part_sweep_done[1]),
    .ev_stray_retire (part_stray_retire[1]),
    .ev_held         (part_held[1]),
    .rop_wr_valid    (rop1_wr_valid),
    .rop_wr_ready    (rop1_wr_ready),
    .rop_wr_data     (rop1_wr_data),
    .rop_rt_valid    (rop1_rt_valid),
    .rop_rt_ready    (rop1_rt_ready),
    .rop_rt_data     (rop1_rt_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[1*PART_CHAINS +: PART_CHAINS]),
    .scan_out        (scan_out[1*PART_CHAINS +: PART_CHAINS])
  );

  vrs_partition u_part2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bc_valid        (part_bc_valid[2]),
    .bc_data         (part_bc_data[2]),
    .credit_out      (part_credit_out[2]),
    .cpl_valid       (part_cpl_valid[2]),
    .cpl_order       (part_cpl_order[2]),
    .cfg_hold_limit  (far_hold_limit),
    .ev_sweep_done   (part_sweep_done[2]),
    .ev_stray_retire (part_stray_retire[2]),
    .ev_held         (part_held[2]),
    .rop_wr_valid    (rop2_wr_valid),
    .rop_wr_ready    (rop2_wr_ready),
    .rop_wr_data     (rop2_wr_data),
    .rop_rt_valid    (rop2_rt_valid),
    .rop_rt_ready    (rop2_rt_ready),
    .rop_rt_data     (rop2_rt_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[2*PART_CHAINS +: PART_CHAINS]),
    .scan_out        (scan_out[2*PART_CHAINS +: PART_CHAINS])
  );

  vrs_partition u_part3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .bc_valid        (part_bc_valid[3]),
    .bc_data         (part_bc_data[3]),
    .credit_out      (part_credit_out[3]),
    .cpl_valid       (part_cpl_valid[3]),
    .cpl_order       (part_cpl_order[3]),
    .cfg_hold_limit  (far_hold_limit),
    .ev_sweep_done   (part_sweep_done[3]),
    .ev_stray_retire (part_stray_retire[3]),
    .ev_held         (part_held[3]),
    .rop_wr_valid    (rop3_wr_valid),
    .rop_wr_ready    (rop3_wr_ready),
    .rop_wr_data     (rop3_wr_data),
    .rop_rt_valid    (rop3_rt_valid),
    .rop_rt_ready    (rop3_rt_ready),
    .rop_rt_data     (rop3_rt_data),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[3*PART_CHAINS +: PART_CHAINS]),
    .scan_out        (scan_out[3*PART_CHAINS +: PART_CHAINS])
  );

  // ==========================================================================
  // Top scan chains
  // ==========================================================================
  // The top's own chains are stitched after placement, so their outputs are
  // tied low here and their inputs have no load in RTL. Bit 0 of quad_x and
  // quad_y is never used because every footprint is at least two wide.
  logic unused_inputs;

  assign scan_out[SCAN_W-1:TOP_SCAN_LSB] = '0;
  assign unused_inputs = ^{scan_in[SCAN_W-1:TOP_SCAN_LSB], quad_x[0], quad_y[0]};

endmodule
