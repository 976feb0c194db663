// ============================================================================
// ICGx1_ASAP7_75t_SL.v
// Clock gate cell model for netlist simulation
// ============================================================================

// The SLVT flavour of ICGx1, which the ECO stage can put on a clock path.
// The Liberty view gives this cell no function, so read_liberty leaves it
// out of the generated cell models. An unknown enable makes the gated clock
// unknown while the clock is high.
module ICGx1_ASAP7_75t_SL (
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
