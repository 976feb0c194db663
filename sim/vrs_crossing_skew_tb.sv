// ============================================================================
// vrs_crossing_skew_tb.sv
// Resolver testbench with one core status crossing delayed
// ============================================================================

module vrs_crossing_skew_tb;

  timeunit 1ns;
  timeprecision 1ps;

  vrs_resolver_tb bench ();

  // ===========================================================================
  // Skew of one synchronizer input
  // ===========================================================================
  // The crossing paths are bounded to one core period, so one bit of the APB
  // side's synchronizer can see its source up to that much later than
  // another. The simulator neither forces an input port nor keeps the
  // top-level net apart from its driving register, so the synchronizer's
  // output is forced from flops that sample the delayed copy. Verilator
  // shows a forced value to its readers one pclk edge after the forcing
  // flop changes, so one flop forced onto the second stage gives the
  // synchronizer's own latency of two edges. Forced onto the first stage it
  // gave three, and a read captured one edge late.
  int         skew_ps;
  real        skew_ns;
  string      skewed;
  logic       ready_late;
  logic       ack_late;
  logic [3:0] first_stage;

  initial begin
    skew_ps    = 0;
    skewed     = "core_ready";
    ready_late = 1'b0;
    ack_late   = 1'b0;
    void'($value$plusargs("skew_ps=%d", skew_ps));
    void'($value$plusargs("skewed=%s", skewed));
    skew_ns = real'(skew_ps) / 1000.0;
    $display("crossing skew: %s %0d ps later than the other core status bits", skewed, skew_ps);
    if (skewed != "core_ready" && skewed != "read_ack") begin
      $display("BENCH FAIL");
      $error("unknown skewed net %s", skewed);
      $finish;
    end
  end

  always @(bench.dut.u_input.core_ready_q) begin
    ready_late <= #(skew_ns) bench.dut.u_input.core_ready_q;
  end

  always @(bench.dut.u_core_regs.read_ack_q) begin
    ack_late <= #(skew_ns) bench.dut.u_core_regs.read_ack_q;
  end

  // Bit 3 is read from the synchronizer's own input, so the wrapper does
  // not depend on the name of the core's hold limit request
  always @(posedge bench.pclk) begin
    first_stage <= {bench.dut.u_apb_regs.u_core_sync.async_in[3],
                    (skewed == "core_ready") ? ready_late : bench.dut.core_ready,
                    bench.dut.control_ack,
                    (skewed == "read_ack") ? ack_late : bench.dut.read_ack};
  end

  initial begin
    force bench.dut.u_apb_regs.u_core_sync.stage2 = first_stage;
  end

endmodule
