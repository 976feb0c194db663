// ============================================================================
// vrs_write_port.sv
// ROP write port skid buffer
// ============================================================================

module vrs_write_port
  import vrs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // From the expander
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WR_W-1:0]  in_data,

  // ROP port
  output logic             rop_wr_valid,
  input  logic             rop_wr_ready,
  output logic [WR_W-1:0]  rop_wr_data
);

  logic             out_valid;
  logic [WR_W-1:0]  out_data;
  logic             skid_valid;
  logic [WR_W-1:0]  skid_data;

  logic             in_fire;
  logic             out_free;
  logic             load_out;
  logic             load_skid;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  assign in_ready  = ~skid_valid;
  assign in_fire   = in_valid & ~skid_valid;
  assign out_free  = ~out_valid | rop_wr_ready;
  assign load_out  = out_free & (skid_valid | in_fire);
  assign load_skid = ~out_free & in_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | in_fire;
      end
      if (out_free) begin
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  logic out_clk;
  logic skid_clk;

  vrs_clock_gate u_out_cg (
    .clk         (clk),
    .enable      (load_out | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  vrs_clock_gate u_skid_cg (
    .clk         (clk),
    .enable      (load_skid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!rst_n) begin
      skid_data <= '0;
    end else begin
      skid_data <= in_data;
    end
  end

  // Valid falls with the reset, as the ROP drops its writes at once
  assign rop_wr_valid = out_valid & rst_n;
  assign rop_wr_data  = out_data;

endmodule
