// ============================================================================
// vrs_sram_256x32.sv
// Completion table bank wrapper with clock gate
// ============================================================================

module vrs_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic bank_clk;

  // Bank clock
  vrs_clock_gate u_cg (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  fakeram7_256x32 u_ram (
    .clk     (bank_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
