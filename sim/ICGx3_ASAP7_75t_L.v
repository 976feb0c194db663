// ============================================================================
// ICGx3_ASAP7_75t_L.v
// Clock gate cell model for netlist simulation
// ============================================================================

// The flow puts this size in front of the SRAMs. Its Liberty view gives it
// no function, so read_liberty leaves it out of the generated cell models.
// An unknown enable makes the gated clock unknown while the clock is high.
module ICGx3_ASAP7_75t_L (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  reg enable_latch;

  // Transparent while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
