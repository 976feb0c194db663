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
  // another. Only u_apb_regs reads these two nets.
  int    skew_ps;
  real   skew_ns;
  string skewed;
  logic  ready_late;
  logic  ack_late;

  initial begin
    skew_ps = 0;
    skewed  = "core_ready";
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

  initial begin
    #0;
    if (skewed == "core_ready") begin
      force bench.dut.core_ready = ready_late;
    end else begin
      force bench.dut.read_ack = ack_late;
    end
  end

endmodule
