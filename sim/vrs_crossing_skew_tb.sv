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
  // top-level net apart from its driving register, so the first stage of
  // the synchronizer is replaced by flops that sample the delayed copy.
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

  always @(posedge bench.pclk) begin
    first_stage <= {bench.dut.core_alive,
                    (skewed == "core_ready") ? ready_late : bench.dut.core_ready,
                    bench.dut.control_ack,
                    (skewed == "read_ack") ? ack_late : bench.dut.read_ack};
  end

  initial begin
    force bench.dut.u_apb_regs.u_core_sync.stage1 = first_stage;
  end

endmodule
