// ============================================================================
// vrs_resolver_tb.sv
// Self-checking top-level testbench of the resolver
// ============================================================================

module vrs_resolver_tb;

  import vrs_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================
  real     period_ns;
  real     pclk_half_ns;
  logic    clk;
  logic    pclk;
  logic    rst_n;
  logic    presetn;
  logic    test_mode;
  longint  cycle;

  initial begin
    period_ns    = 1.111;
    pclk_half_ns = 5.0;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clk period %0.3f ns", period_ns);
    end
    clk       = 1'b0;
    pclk      = 1'b0;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    test_mode = 1'b0;
  end

  // High phase rounded to 1 ps, so the period stays exact
  initial begin
    real high_ns;
    #0.2;
    high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(period_ns - high_ns);
    end
  end

  // Odd offset, so pclk edges drift against clk edges
  initial begin
    #3.737;
    forever begin
      pclk = 1'b1;
      #(pclk_half_ns);
      pclk = 1'b0;
      #(pclk_half_ns);
    end
  end

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  realtime clk_rise_time;
  realtime pclk_rise_time;

  initial begin
    clk_rise_time  = 0.0;
    pclk_rise_time = 0.0;
  end

  always @(posedge clk) begin
    clk_rise_time = $realtime;
  end

  always @(posedge pclk) begin
    pclk_rise_time = $realtime;
  end

  // ===========================================================================
  // Device under test
  // ===========================================================================
  logic          quad_valid;
  logic          quad_ready;
  quad_t         quad;
  logic          rel_valid;
  logic [11:0]   rel_export;
  logic [15:0]   rel_tag;

  logic [3:0]    rop_wr_valid;
  logic [3:0]    rop_wr_ready;
  logic [67:0]   rop_wr_data [4];
  logic [3:0]    rop_rt_valid;
  logic [3:0]    rop_rt_ready;
  logic [21:0]   rop_rt_data [4];

  logic          apb_psel;
  logic          apb_penable;
  logic          apb_pwrite;
  logic [7:0]    apb_paddr;
  logic [31:0]   apb_pwdata;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  logic [42:0]   scan_out;

  vrs_resolver dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_x        (quad.x),
    .quad_y        (quad.y),
    .quad_rate     (quad.rate),
    .quad_tag      (quad.tag),
    .quad_export   (quad.export_index),
    .quad_mask     (quad.mask),
    .rel_valid     (rel_valid),
    .rel_export    (rel_export),
    .rel_tag       (rel_tag),
    .rop0_wr_valid (rop_wr_valid[0]),
    .rop0_wr_ready (rop_wr_ready[0]),
    .rop0_wr_data  (rop_wr_data[0]),
    .rop0_rt_valid (rop_rt_valid[0]),
    .rop0_rt_ready (rop_rt_ready[0]),
    .rop0_rt_data  (rop_rt_data[0]),
    .rop1_wr_valid (rop_wr_valid[1]),
    .rop1_wr_ready (rop_wr_ready[1]),
    .rop1_wr_data  (rop_wr_data[1]),
    .rop1_rt_valid (rop_rt_valid[1]),
    .rop1_rt_ready (rop_rt_ready[1]),
    .rop1_rt_data  (rop_rt_data[1]),
    .rop2_wr_valid (rop_wr_valid[2]),
    .rop2_wr_ready (rop_wr_ready[2]),
    .rop2_wr_data  (rop_wr_data[2]),
    .rop2_rt_valid (rop_rt_valid[2]),
    .rop2_rt_ready (rop_rt_ready[2]),
    .rop2_rt_data  (rop_rt_data[2]),
    .rop3_wr_valid (rop_wr_valid[3]),
    .rop3_wr_ready (rop_wr_ready[3]),
    .rop3_wr_data  (rop_wr_data[3]),
    .rop3_rt_valid (rop_rt_valid[3]),
    .rop3_rt_ready (rop_rt_ready[3]),
    .rop3_rt_data  (rop_rt_data[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_in       (43'd0),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Models
  // ===========================================================================
  int    latency_min    [4];
  int    latency_max    [4];
  int    ready_percent  [4];
  int    retire_percent [4];
  int    gap_percent;
  logic  idle_noise;

  initial begin
    for (int port = 0; port < 4; port++) begin
      latency_min[port]    = 4;
      latency_max[port]    = 12;
      ready_percent[port]  = 100;
      retire_percent[port] = 100;
    end
    gap_percent = 0;
    idle_noise  = 1'b0;
  end

  vrs_arbiter_model u_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .quad_valid  (quad_valid),
    .quad_ready  (quad_ready),
    .quad        (quad),
    .gap_percent (gap_percent),
    .idle_noise  (idle_noise)
  );

  vrs_rop_model #(.PORT(0)) u_rop0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .wr_valid       (rop_wr_valid[0]),
    .wr_ready       (rop_wr_ready[0]),
    .wr_data        (rop_wr_data[0]),
    .rt_valid       (rop_rt_valid[0]),
    .rt_ready       (rop_rt_ready[0]),
    .rt_data        (rop_rt_data[0]),
    .latency_min    (latency_min[0]),
    .latency_max    (latency_max[0]),
    .ready_percent  (ready_percent[0]),
    .retire_percent (retire_percent[0])
  );

  vrs_rop_model #(.PORT(1)) u_rop1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .wr_valid       (rop_wr_valid[1]),
    .wr_ready       (rop_wr_ready[1]),
    .wr_data        (rop_wr_data[1]),
    .rt_valid       (rop_rt_valid[1]),
    .rt_ready       (rop_rt_ready[1]),
    .rt_data        (rop_rt_data[1]),
    .latency_min    (latency_min[1]),
    .latency_max    (latency_max[1]),
    .ready_percent  (ready_percent[1]),
    .retire_percent (retire_percent[1])
  );

  vrs_rop_model #(.PORT(2)) u_rop2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .wr_valid       (rop_wr_valid[2]),
    .wr_ready       (rop_wr_ready[2]),
    .wr_data        (rop_wr_data[2]),
    .rt_valid       (rop_rt_valid[2]),
    .rt_ready       (rop_rt_ready[2]),
    .rt_data        (rop_rt_data[2]),
    .latency_min    (latency_min[2]),
    .latency_max    (latency_max[2]),
    .ready_percent  (ready_percent[2]),
    .retire_percent (retire_percent[2])
  );

  vrs_rop_model #(.PORT(3)) u_rop3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .cycle          (cycle),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .wr_valid       (rop_wr_valid[3]),
    .wr_ready       (rop_wr_ready[3]),
    .wr_data        (rop_wr_data[3]),
    .rt_valid       (rop_rt_valid[3]),
    .rt_ready       (rop_rt_ready[3]),
    .rt_data        (rop_rt_data[3]),
    .latency_min    (latency_min[3]),
    .latency_max    (latency_max[3]),
    .ready_percent  (ready_percent[3]),
    .retire_percent (retire_percent[3])
  );

  vrs_apb_master u_apb (
    .pclk    (pclk),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  vrs_reference_model u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .quad_valid (quad_valid),
    .quad_ready (quad_ready),
    .quad       (quad),
    .rel_valid  (rel_valid),
    .rel_export (rel_export),
    .rel_tag    (rel_tag),
    .wr_valid   (rop_wr_valid),
    .wr_ready   (rop_wr_ready),
    .wr_data    (rop_wr_data),
    .rt_valid   (rop_rt_valid),
    .rt_ready   (rop_rt_ready),
    .rt_data    (rop_rt_data)
  );

  // ===========================================================================
  // Reset-time port checks
  // ===========================================================================
  logic reset_check_enable;
  int   apb_reset_cycles;

  initial begin
    reset_check_enable = 1'b0;
    apb_reset_cycles   = 0;
  end

  // The ROP ports may still be active in the cycle in which rst_n falls,
  // because each partition takes the reset through a register.
  int reset_edges;

  initial begin
    reset_edges = 0;
  end

  always @(posedge clk) begin
    if (reset_check_enable && !rst_n) begin
      if (quad_ready || rel_valid ||
          (reset_edges > 0 && (rop_wr_valid != 4'd0 || rop_rt_ready != 4'd0))) begin
        report_error("reset", $sformatf("core reset asserted with quad_ready %b rel_valid %b wr_valid %b rt_ready %b",
                                        quad_ready, rel_valid, rop_wr_valid, rop_rt_ready));
      end
    end
    reset_edges = rst_n ? 0 : reset_edges + 1;
  end

  // Retire ready stays low through the 128-cycle sweep after each release
  int sweep_edges;

  initial begin
    sweep_edges = -1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      sweep_edges = 0;
    end else if (sweep_edges >= 0) begin
      sweep_edges++;
      if (sweep_edges <= 128 && rop_rt_ready != 4'd0) begin
        report_error("reset", $sformatf("rt_ready %b high %0d cycles after the core reset release, within the sweep",
                                        rop_rt_ready, sweep_edges));
      end
    end
  end

  // presetn is synchronized before it reaches the APB registers, so ready
  // is low from the third pclk edge of the reset on.
  int apb_reset_edges;

  always @(posedge pclk) begin
    if (presetn) begin
      apb_reset_edges = 0;
    end else begin
      apb_reset_edges++;
    end
    if (reset_check_enable && !presetn && apb_reset_edges >= 3) begin
      apb_reset_cycles++;
      if (apb_pready) begin
        report_error("reset", "apb_pready high from the third pclk edge of an APB reset");
      end
    end
  end

  // First cycle with quad_ready high after each core reset
  logic    ready_armed;
  longint  ready_rise_cycle;

  initial begin
    ready_armed      = 1'b0;
    ready_rise_cycle = -1;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_armed      = 1'b1;
      ready_rise_cycle = -1;
    end else if (ready_armed && quad_ready) begin
      ready_armed      = 1'b0;
      ready_rise_cycle = cycle;
    end
  end

  // Retire ready may fall only briefly once the core is ready
  int unsigned retire_low_cycles [4];
  int unsigned retire_low_longest;

  initial begin
    retire_low_longest = 0;
  end

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (!rst_n || ready_armed || ready_rise_cycle < 0 || rop_rt_ready[port]) begin
        retire_low_cycles[port] = 0;
      end else begin
        retire_low_cycles[port] = retire_low_cycles[port] + 1;
        if (retire_low_cycles[port] > retire_low_longest) begin
          retire_low_longest = retire_low_cycles[port];
        end
        if (retire_low_cycles[port] > RETIRE_LOW_MAX) begin
          report_error("retire", $sformatf("rop%0d_rt_ready low for %0d cycles with the core ready",
                                           port, retire_low_cycles[port]));
        end
      end
    end
  end

  // ===========================================================================
  // Throughput window
  // ===========================================================================
  // Pixels are counted in every cycle from the acceptance of quad number
  // window_first to the acceptance of quad number window_last, both counted
  // from 1 in acceptance order once the window is set. The cycle of the last
  // acceptance is excluded.
  int      window_first;
  int      window_last;
  int      window_accepted;
  longint  window_start_cycle;
  longint  window_end_cycle;
  longint  window_pixels;
  logic    window_open;

  initial begin
    window_first       = 0;
    window_last        = 0;
    window_accepted    = 0;
    window_start_cycle = -1;
    window_end_cycle   = -1;
    window_pixels      = 0;
    window_open        = 1'b0;
  end

  always @(posedge clk) begin
    if (quad_valid && quad_ready && window_last != 0) begin
      window_accepted++;
      if (window_accepted == window_first) begin
        window_open        = 1'b1;
        window_start_cycle = cycle;
      end
      if (window_accepted == window_last) begin
        window_open      = 1'b0;
        window_end_cycle = cycle;
      end
    end
    if (window_open) begin
      for (int port = 0; port < 4; port++) begin
        if (rop_wr_valid[port] && rop_wr_ready[port]) begin
          window_pixels += longint'(slot_pixels(rop_wr_data[port][15:0]));
        end
      end
    end
  end

  // ===========================================================================
  // Watchdog
  // ===========================================================================
  longint watchdog_limit;
  int     stall_limit;
  string  test_name;

  initial begin
    watchdog_limit = 400000;
    stall_limit    = 20000;
  end

  always @(posedge clk) begin
    if (cycle > watchdog_limit) begin
      report_error("watchdog", $sformatf("run %s passed %0d cycles", test_name, watchdog_limit));
      end_run();
    end
    if ((u_reference.outstanding() != 0 || u_arbiter.waiting() != 0) &&
        cycle - u_reference.last_activity_cycle > longint'(stall_limit)) begin
      report_error("watchdog", $sformatf("no transfer for %0d cycles with %0d quads outstanding and %0d waiting",
                                         stall_limit, u_reference.outstanding(), u_arbiter.waiting()));
      end_run();
    end
  end

  // ===========================================================================
  // Common steps
  // ===========================================================================
  int           expected_fine_strays;
  int           expected_coarse_strays;
  int           expected_orphans;
  logic [15:0]  tag_next;

  initial begin
    expected_fine_strays   = 0;
    expected_coarse_strays = 0;
    expected_orphans       = 0;
    tag_next               = 16'h1000;
  end

  function automatic void end_run();
    u_reference.final_check(expected_fine_strays, expected_coarse_strays);
    $display("run %s: %0d quads accepted, %0d released, %0d writes, most outstanding %0d, %0d errors",
             test_name, u_reference.accepted, u_reference.released, u_reference.writes_seen,
             u_reference.outstanding_max, error_count);
    $display("run %s: longest retire ready low %0d cycles", test_name, retire_low_longest);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s found %0d errors", test_name, error_count);
    end
    $finish;
  endfunction

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic logic [15:0] new_tag();
    tag_next = tag_next + 16'd1;
    return tag_next;
  endfunction

  function automatic logic [11:0] new_export();
    return 12'($urandom());
  endfunction

  // Acceptance serial that the next pushed quad will get
  function automatic int next_serial();
    return u_reference.accepted + u_arbiter.waiting();
  endfunction

  function automatic int send(quad_t entry);
    int serial;
    serial = next_serial();
    u_arbiter.push(entry);
    return serial;
  endfunction

  function automatic void set_rop(int port, int minimum, int maximum, int ready, int retire);
    latency_min[port]    = minimum;
    latency_max[port]    = maximum;
    ready_percent[port]  = ready;
    retire_percent[port] = retire;
  endfunction

  function automatic void set_all_rops(int minimum, int maximum, int ready, int retire);
    for (int port = 0; port < 4; port++) begin
      set_rop(port, minimum, maximum, ready, retire);
    end
  endfunction

  function automatic int rop_pending();
    return u_rop0.pending_retires() + u_rop1.pending_retires() + u_rop2.pending_retires() +
           u_rop3.pending_retires();
  endfunction

  function automatic int port_pending(int port);
    case (port)
      0:       return u_rop0.pending_retires();
      1:       return u_rop1.pending_retires();
      2:       return u_rop2.pending_retires();
      default: return u_rop3.pending_retires();
    endcase
  endfunction

  function automatic void gate_retires(int port, logic hold);
    case (port)
      0:       if (hold) u_rop0.hold_retires(); else u_rop0.open_retires();
      1:       if (hold) u_rop1.hold_retires(); else u_rop1.open_retires();
      2:       if (hold) u_rop2.hold_retires(); else u_rop2.open_retires();
      default: if (hold) u_rop3.hold_retires(); else u_rop3.open_retires();
    endcase
  endfunction

  function automatic void free_retire(int port, int serial);
    case (port)
      0:       u_rop0.free_retire(serial);
      1:       u_rop1.free_retire(serial);
      2:       u_rop2.free_retire(serial);
      default: u_rop3.free_retire(serial);
    endcase
  endfunction

  function automatic void set_retire_buffer(int port, int size);
    case (port)
      0:       u_rop0.retire_buffer = size;
      1:       u_rop1.retire_buffer = size;
      2:       u_rop2.retire_buffer = size;
      default: u_rop3.retire_buffer = size;
    endcase
  endfunction

  function automatic void ready_after_valid(logic enable);
    u_rop0.ready_waits_valid = enable;
    u_rop1.ready_waits_valid = enable;
    u_rop2.ready_waits_valid = enable;
    u_rop3.ready_waits_valid = enable;
  endfunction

  task automatic wait_port_pending(int port, int count, int limit, string what);
    int waited;
    waited = 0;
    while (port_pending(port) < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error("bench", $sformatf("%s: %0d retires pending on rop%0d after %0d cycles, expected %0d",
                                        what, port_pending(port), port, limit, count));
        end_run();
      end
    end
  endtask

  task automatic wait_port_drained(int port, int count, int limit, string what);
    int waited;
    waited = 0;
    while (port_pending(port) > count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error("bench", $sformatf("%s: %0d retires pending on rop%0d after %0d cycles, expected %0d",
                                        what, port_pending(port), port, limit, count));
        end_run();
      end
    end
  endtask

  // Returns in the middle of the first cycle in which the port offers a
  // retire, so that a retire freed now is offered right behind it
  task automatic wait_retire_offered(int port, int limit, string what);
    int waited;
    waited = 0;
    do begin
      @(posedge clk);
      #(period_ns * 0.25);
      waited++;
      if (waited > limit) begin
        report_error("bench", $sformatf("%s: no retire offered on rop%0d in %0d cycles", what, port, limit));
        end_run();
      end
    end while (!rop_rt_valid[port]);
  endtask

  // First tile (tile_x, tile_y) at or after tile_x that belongs to partition part
  function automatic int partition_tile_x(int tile_x, int tile_y, int part);
    while (tile_partition(6'(tile_x), 6'(tile_y)) != 2'(part)) begin
      tile_x++;
    end
    return tile_x;
  endfunction

  // Wait until every quad is released and every retire has been sent
  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while (u_arbiter.waiting() != 0 || u_reference.outstanding() != 0 || rop_pending() != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error("bench", $sformatf("not idle after %0d cycles: %0d waiting, %0d outstanding, %0d retires",
                                        limit, u_arbiter.waiting(), u_reference.outstanding(), rop_pending()));
        end_run();
      end
    end
    clocks(4);
  endtask

  task automatic wait_quad_ready(int limit);
    int waited;
    waited = 0;
    while (!quad_ready) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        report_error("bench", $sformatf("quad_ready low %0d cycles after reset", limit));
        end_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // APB access
  // ---------------------------------------------------------------------------
  task automatic apb_read(logic [7:0] address, output logic [31:0] data, output logic error);
    u_apb.read(address, data, error);
    if (u_apb.timed_out) begin
      report_error("apb", $sformatf("read %02h got no pready in 200 pclk cycles", address));
    end
  endtask

  task automatic apb_write(logic [7:0] address, logic [31:0] data, output logic error);
    u_apb.write(address, data, error);
    if (u_apb.timed_out) begin
      report_error("apb", $sformatf("write %02h got no pready in 200 pclk cycles", address));
    end
  endtask

  task automatic expect_read(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error !== 1'b0 || data !== expected) begin
      report_error("apb", $sformatf("%s: read %02h gave %h (pslverr %b), expected %h", what, address,
                                    data, error, expected));
    end
  endtask

  task automatic expect_write(logic [7:0] address, logic [31:0] data, logic expected_error, string what);
    logic error;
    apb_write(address, data, error);
    if (error !== expected_error) begin
      report_error("apb", $sformatf("%s: write %02h pslverr %b, expected %b", what, address, error,
                                    expected_error));
    end
  endtask

  task automatic expect_read_error(logic [7:0] address, string what);
    logic [31:0] data;
    logic        error;
    apb_read(address, data, error);
    if (error !== 1'b1) begin
      report_error("apb", $sformatf("%s: read %02h ended without pslverr", what, address));
    end
  endtask

  function automatic logic [31:0] expected_errors();
    int reserved;
    int strays;
    int orphans;
    reserved = (u_reference.reserved_quads > 255) ? 255 : u_reference.reserved_quads;
    strays   = (expected_fine_strays > 255) ? 255 : expected_fine_strays;
    orphans  = (expected_orphans > 255) ? 255 : expected_orphans;
    return {8'd0, 8'(orphans), 8'(strays), 8'(reserved)};
  endfunction

  // Core counters against the model, on an idle block
  task automatic check_counters(int expected_holds);
    expect_read(REG_QUAD_COUNT, 32'(u_reference.accepted), "QUAD_COUNT");
    expect_read(REG_REL_COUNT, 32'(u_reference.released), "REL_COUNT");
    expect_read(REG_ERROR_COUNT, expected_errors(), "ERROR_COUNT");
    if (expected_holds >= 0) begin
      expect_read(REG_HOLD_COUNT, 32'(expected_holds), "HOLD_COUNT");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Start-up
  // ---------------------------------------------------------------------------
  longint release_cycle;

  task automatic start_up();
    #0.05;
    rst_n   = 1'b0;
    presetn = 1'b0;
    clocks(8);
    reset_check_enable = 1'b1;
    clocks(8);
    #0.31;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);

    // APB side alone out of reset
    expect_read(REG_ID, ID_VALUE, "ID reset value");
    expect_read(REG_CONTROL, CONTROL_RESET, "CONTROL reset value");
    expect_read(REG_STATUS, 32'd0, "STATUS in core reset");
    expect_read_error(REG_QUAD_COUNT, "QUAD_COUNT in core reset");
    @(posedge clk);
    #0.43;
    rst_n = 1'b1;
    release_cycle = cycle;
    wait_quad_ready(2000);
    check_ready_rise("start-up");
    wait_status_ready();
  endtask

  // STATUS follows quad_ready through a two-flop synchronizer on pclk
  task automatic wait_status_ready();
    repeat (4) @(posedge pclk);
    expect_read(REG_STATUS, 32'd1, "STATUS with the core ready");
  endtask

  // The sweep alone takes 128 cycles after the synchronized release
  task automatic check_ready_rise(string what);
    @(posedge clk);
    if (ready_rise_cycle < 0 || ready_rise_cycle - release_cycle < 128) begin
      report_error("reset", $sformatf("%s: quad_ready rose %0d cycles after the reset release, before the sweep",
                                      what, ready_rise_cycle - release_cycle));
    end
  endtask

  // Core reset alone, asserted and released between clock edges
  task automatic pulse_core_reset(int length);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 1'b0;
    clocks(length);
    #(period_ns * 0.61);
    rst_n         = 1'b1;
    release_cycle = cycle;
    expected_fine_strays   = 0;
    expected_coarse_strays = 0;
    expected_orphans       = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Effective hold limit
  // ---------------------------------------------------------------------------
  // One fine quad on tile (0, 0) of partition 0 retires after 500 cycles.
  // Twenty 2x2 quads behind it on that tile are all to be held, so exactly
  // the effective limit of them is held while the fine quad is open.
  task automatic probe_hold_limit(int expected, string what);
    int held;
    measure_hold_limit(held);
    if (held != expected) begin
      report_error("hold", $sformatf("%s: %0d fragments held with the fine quad open, expected %0d",
                                     what, held, expected));
    end
  endtask

  // Held count of the probe, or -1 when HOLD_COUNT could not be read
  task automatic measure_hold_limit(output int held);
    logic [31:0] held_before;
    logic [31:0] held_after;
    logic        error;
    int          saved_min;
    int          saved_max;

    wait_idle(20000);
    saved_min = latency_min[0];
    saved_max = latency_max[0];
    set_rop(0, 500, 500, 100, 100);
    apb_read(REG_HOLD_COUNT, held_before, error);
    void'(send(make_fine(0, 0, 0, 16'hFFFF, new_tag(), new_export())));
    for (int i = 0; i < HOLD_DEPTH + 4; i++) begin
      void'(send(make_coarse2(0, 0, {64{1'b1}}, new_tag(), new_export())));
    end
    clocks(60);
    latency_min[0] = saved_min;
    latency_max[0] = saved_max;
    clocks(90);
    apb_read(REG_HOLD_COUNT, held_after, error);
    held = error ? -1 : int'(held_after - held_before);
    wait_idle(20000);
  endtask

  // ===========================================================================
  // Traffic
  // ===========================================================================
  function automatic logic [15:0] random_slot_mask(int full_percent, int empty_percent);
    int pick;
    pick = int'($urandom_range(99, 0));
    if (pick < full_percent) begin
      return 16'hFFFF;
    end
    if (pick < full_percent + empty_percent) begin
      return 16'h0000;
    end
    return 16'($urandom());
  endfunction

  function automatic logic [63:0] random_tile_mask(int full_percent, int empty_percent);
    logic [63:0] mask;
    int          pick;
    pick = int'($urandom_range(99, 0));
    if (pick < full_percent) begin
      return {64{1'b1}};
    end
    if (pick < full_percent + empty_percent) begin
      return 64'd0;
    end
    for (int k = 0; k < 4; k++) begin
      mask[16*k +: 16] = random_slot_mask(30, 30);
    end
    return mask;
  endfunction

  // Quad within a square window of tiles, with ignored bits filled at random
  function automatic quad_t random_quad(int window_tiles, int fine_percent, int coarse2_percent,
                                        int reserved_percent, int full_percent, int empty_percent,
                                        logic junk);
    quad_t       entry;
    int          pick;
    int          tile_x;
    int          tile_y;
    logic [255:0] noise;

    for (int i = 0; i < 8; i++) begin
      noise[32*i +: 32] = $urandom();
    end
    tile_x = int'($urandom_range(window_tiles - 1, 0));
    tile_y = int'($urandom_range(window_tiles - 1, 0));
    pick   = int'($urandom_range(99, 0));
    if (pick < reserved_percent) begin
      entry = make_quad(RATE_RESERVED, tile_x * 4, tile_y * 4, noise, new_tag(), new_export());
    end else if (pick < reserved_percent + fine_percent) begin
      entry = make_fine(tile_x, tile_y, int'($urandom_range(3, 0)),
                        random_slot_mask(full_percent, empty_percent), new_tag(), new_export());
      if (junk) begin
        entry.mask[255:16] = noise[255:16];
      end
    end else if (pick < reserved_percent + fine_percent + coarse2_percent) begin
      entry = make_coarse2(tile_x, tile_y, random_tile_mask(full_percent, empty_percent), new_tag(),
                           new_export());
      if (junk) begin
        entry.mask[255:64] = noise[255:64];
      end
    end else begin
      for (int t = 0; t < 4; t++) begin
        entry.mask[64*t +: 64] = random_tile_mask(full_percent, empty_percent);
      end
      entry = make_coarse4(tile_x & ~1, tile_y & ~1, entry.mask, new_tag(), new_export());
    end
    if (junk && $urandom_range(3, 0) == 0) begin
      case (entry.rate)
        RATE_FINE:    entry.x[0]   = 1'b1;
        RATE_COARSE2: entry.y[1:0] = 2'($urandom());
        RATE_COARSE4: entry.x[2:0] = 3'($urandom());
        default:      entry.y[0]   = 1'b1;
      endcase
    end
    return entry;
  endfunction

  task automatic random_traffic(int count, int window_tiles, int fine_percent, int coarse2_percent,
                                int reserved_percent, int full_percent, int empty_percent,
                                logic junk);
    for (int i = 0; i < count; i++) begin
      void'(send(random_quad(window_tiles, fine_percent, coarse2_percent, reserved_percent,
                             full_percent, empty_percent, junk)));
      if (u_arbiter.waiting() > 64) begin
        while (u_arbiter.waiting() > 16) begin
          @(posedge clk);
        end
      end
    end
  endtask

  function automatic void randomize_rops(int latency_top, int ready_floor, int retire_floor);
    int low;
    for (int port = 0; port < 4; port++) begin
      low = int'($urandom_range(latency_top / 2, 1));
      set_rop(port, low, low + int'($urandom_range(latency_top / 2, 0)),
              int'($urandom_range(100, ready_floor)), int'($urandom_range(100, retire_floor)));
    end
  endfunction

  // ===========================================================================
  // Runs
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // smoke: each rate on each partition
  // ---------------------------------------------------------------------------
  task automatic run_smoke();
    set_all_rops(4, 12, 100, 100);
    for (int tile_y = 0; tile_y < 2; tile_y++) begin
      for (int tile_x = 0; tile_x < 4; tile_x++) begin
        for (int slot = 0; slot < 4; slot++) begin
          void'(send(make_fine(tile_x + 8, tile_y + 8, slot, 16'hFFFF, new_tag(), new_export())));
        end
        void'(send(make_coarse2(tile_x + 16, tile_y + 16, {64{1'b1}}, new_tag(), new_export())));
      end
    end
    for (int i = 0; i < 8; i++) begin
      void'(send(make_coarse4(2 * i, 4, {256{1'b1}}, new_tag(), new_export())));
    end
    void'(send(make_coarse2(20, 20, 64'h0000_00F0_0000_0001, new_tag(), new_export())));
    void'(send(make_fine(21, 20, 3, 16'h8421, new_tag(), new_export())));
    void'(send(make_quad(RATE_RESERVED, 0, 0, '0, new_tag(), new_export())));
    wait_idle(5000);
    random_traffic(200, 16, 40, 30, 0, 60, 5, 1'b0);
    wait_idle(5000);
    check_counters(-1);
  endtask

  // ---------------------------------------------------------------------------
  // forward: same-tile sequences at distances 1 and 2
  // ---------------------------------------------------------------------------
  int forward_holds;
  int forward_cycles;

  // One sequence on tile (tile_x, tile_y), with kinds F (fine), C (2x2) and
  // Q (4x4 quad whose first tile this is), and one slot digit per quad. A
  // fine spacer on a tile of another partition goes between neighbours at
  // distance 2.
  task automatic forward_sequence(string kinds, string slots, int tile_x, int tile_y, int distance,
                                  int holds, output int serials[$]);
    int serial;
    int slot;
    serials.delete();
    wait_idle(5000);
    for (int i = 0; i < kinds.len(); i++) begin
      if (i > 0 && distance == 2) begin
        void'(send(make_fine(tile_x + 1, tile_y + 40, 0, 16'hFFFF, new_tag(), new_export())));
      end
      slot = int'(slots[i]) - int'("0");
      case (kinds[i])
        "F":     serial = send(make_fine(tile_x, tile_y, slot, 16'hFFFF, new_tag(), new_export()));
        "C":     serial = send(make_coarse2(tile_x, tile_y, {64{1'b1}}, new_tag(), new_export()));
        default: serial = send(make_coarse4(tile_x, tile_y, {256{1'b1}}, new_tag(), new_export()));
      endcase
      serials.push_back(serial);
    end
    forward_holds += holds;
    wait_idle(5000);
    for (int i = 1; i < serials.size(); i++) begin
      if (u_reference.accept_cycle[serials[i]] - u_reference.accept_cycle[serials[i-1]] !=
          longint'(distance)) begin
        report_error("forward", $sformatf("%s: quads %0d and %0d accepted %0d cycles apart, not %0d",
                                          kinds, serials[i-1], serials[i],
                                          u_reference.accept_cycle[serials[i]] -
                                          u_reference.accept_cycle[serials[i-1]], distance));
      end
    end
  endtask

  // Back-to-back fine quads on one tile need no bubble (specification,
  // section 4.4), so the writes of a pair accepted in consecutive cycles with
  // every ROP ready are one cycle apart.
  task automatic forward_pair_figure(int serials[$]);
    longint gap;
    gap = u_reference.first_write_cycle[serials[1]] - u_reference.first_write_cycle[serials[0]];
    $display("forward pair quads %0d and %0d: writes %0d cycles apart", serials[0], serials[1], gap);
    if (int'(gap) > forward_cycles) begin
      forward_cycles = int'(gap);
    end
    if (gap > 1) begin
      report_error("forward", $sformatf("fine quads %0d and %0d on one tile: writes %0d cycles apart, not 1",
                                        serials[0], serials[1], gap));
    end
  endtask

  // A forward pair on tile B of partition part right after the fine quad on
  // tile A of the same bank has retired. The retire port then holds no retire
  // and the ROP leaves A's retire word on ropN_rt_data, which the interface
  // specification leaves undefined while ropN_rt_valid is low. No fine retire
  // is held off, so nothing may keep the second lookup on B out of the
  // write-back cycle of the first (specification, section 4.4).
  task automatic forward_after_retire(int part);
    int serials[$];
    int tile_a;
    int tile_b;
    int row;
    retire_word_t last_retire;

    row    = 30;
    tile_a = partition_tile_x(0, row, part);
    // Sixteen tiles east: local x bit 3 differs, which the bank hash leaves out
    tile_b = tile_a + 16;
    wait_idle(5000);
    void'(send(make_fine(tile_a, row, 0, 16'hFFFF, new_tag(), new_export())));
    wait_idle(5000);
    last_retire = retire_word_t'(rop_rt_data[part]);
    if (rop_rt_valid[part] || last_retire.kind || last_retire.tile != tile_local(6'(tile_a), 6'(row))) begin
      report_error("forward", $sformatf("rop%0d_rt_data does not hold the fine retire on tile %0d", part,
                                        tile_local(6'(tile_a), 6'(row))));
    end
    forward_sequence("FF", "00", tile_b, row, 1, 0, serials);
    forward_pair_figure(serials);
  endtask

  // Empty fine quads, which owe nothing, until the next quad gets order index
  // order
  task automatic pad_to_order(int order);
    while (next_serial() % 512 != order) begin
      void'(send(make_fine(40, 40, 0, 16'h0000, new_tag(), new_export())));
      if (u_arbiter.waiting() > 64) begin
        while (u_arbiter.waiting() > 16) begin
          @(posedge clk);
        end
      end
    end
  endtask

  // A fine quad and two 2x2 quads held behind it, the second with order
  // index order. Both 2x2 quads are released back to back, and the second
  // release must clear the held state of the tile, so a 2x2 quad sent once
  // the tile is idle is not held.
  task automatic held_pair(int tile_x, int tile_y, int order);
    wait_idle(5000);
    pad_to_order((order + 510) % 512);
    void'(send(make_fine(tile_x, tile_y, 0, 16'hFFFF, new_tag(), new_export())));
    void'(send(make_coarse2(tile_x, tile_y, {64{1'b1}}, new_tag(), new_export())));
    void'(send(make_coarse2(tile_x, tile_y, {64{1'b1}}, new_tag(), new_export())));
    wait_idle(5000);
    void'(send(make_coarse2(tile_x, tile_y, 64'h8000_0000_0000_0001, new_tag(), new_export())));
    wait_idle(5000);
    forward_holds += 2;
  endtask

  // Forty fine quads on one tile of each partition with their retires held
  // back, then all retires at once. Retires on one tile meet in the forward
  // loop and never wait, so rt_ready stays high through the burst.
  int   burst_stalls [4];
  logic burst_watch;

  initial begin
    burst_watch = 1'b0;
  end

  always @(posedge clk) begin
    if (burst_watch) begin
      for (int port = 0; port < 4; port++) begin
        if (rop_rt_valid[port] && !rop_rt_ready[port]) begin
          burst_stalls[port]++;
        end
      end
    end
  end

  task automatic retire_burst(int tile_y);
    int tile_x [4];

    wait_idle(5000);
    set_all_rops(1, 1, 100, 100);
    for (int port = 0; port < 4; port++) begin
      tile_x[port]       = partition_tile_x(20, tile_y, port);
      burst_stalls[port] = 0;
      gate_retires(port, 1'b1);
    end
    for (int i = 0; i < 40; i++) begin
      for (int port = 0; port < 4; port++) begin
        void'(send(make_fine(tile_x[port], tile_y, i % 4, 16'hFFFF, new_tag(), new_export())));
      end
    end
    for (int port = 0; port < 4; port++) begin
      wait_port_pending(port, 40, 2000, "retire burst");
    end
    clocks(4);
    burst_watch = 1'b1;
    for (int port = 0; port < 4; port++) begin
      gate_retires(port, 1'b0);
    end
    wait_idle(5000);
    burst_watch = 1'b0;
    for (int port = 0; port < 4; port++) begin
      if (burst_stalls[port] != 0) begin
        report_error("forward", $sformatf("rop%0d_rt_ready low in %0d cycles of a retire burst on one tile",
                                          port, burst_stalls[port]));
      end
    end
  endtask

  // Coarse quads held on tiles U, T and V of one partition, in that order,
  // behind open fine quads. The retires of the fine quads on U and T enter
  // back to back. The first releases the head on U, and the second releases
  // the head on T in the cycle in which it becomes the head, while a re-check
  // for that head is in the read stage. Exactly one release may follow, so
  // the head on V waits for the retire on V. With fine_head set, a fine quad
  // is held on T behind the coarse quad there, so a fine head follows the
  // head released by the retire on T.
  task automatic head_handover(int part, logic fine_head);
    int row;
    int tile_u;
    int tile_t;
    int tile_v;
    int first_u;
    int first_t;

    wait_idle(5000);
    row    = 46;
    tile_u = partition_tile_x(0, row, part);
    tile_t = tile_u + 4;
    tile_v = tile_u + 8;
    set_rop(part, 2, 4, 100, 100);
    gate_retires(part, 1'b1);
    first_u = send(make_fine(tile_u, row, 0, 16'hFFFF, new_tag(), new_export()));
    first_t = send(make_fine(tile_t, row, 0, 16'hFFFF, new_tag(), new_export()));
    void'(send(make_fine(tile_v, row, 0, 16'hFFFF, new_tag(), new_export())));
    if (fine_head) begin
      void'(send(make_coarse2(tile_t, row, {64{1'b1}}, new_tag(), new_export())));
      void'(send(make_fine(tile_t, row, 0, 16'hFFFF, new_tag(), new_export())));
    end else begin
      void'(send(make_coarse2(tile_u, row, {64{1'b1}}, new_tag(), new_export())));
      void'(send(make_coarse2(tile_t, row, {64{1'b1}}, new_tag(), new_export())));
    end
    void'(send(make_coarse2(tile_v, row, {64{1'b1}}, new_tag(), new_export())));
    forward_holds += 3;
    wait_port_pending(part, 3, 2000, "head handover");
    clocks(20);

    if (!fine_head) begin
      @(posedge clk);
      #(period_ns * 0.25);
      free_retire(part, first_u);
      wait_retire_offered(part, 200, "head handover");
    end
    free_retire(part, first_t);
    clocks(100);
    gate_retires(part, 1'b0);
    wait_idle(5000);
  endtask

  task automatic run_forward();
    int serials[$];
    int tile;

    forward_holds  = 0;
    forward_cycles = 0;
    set_all_rops(60, 80, 100, 100);
    tile = 0;

    for (int distance = 1; distance <= 2; distance++) begin
      forward_sequence("FF", "00", 2 * tile, 2, distance, 0, serials);
      if (distance == 1) begin
        forward_pair_figure(serials);
      end
      tile++;
      forward_sequence("FF", "12", 2 * tile, 2, distance, 0, serials);
      if (distance == 1) begin
        forward_pair_figure(serials);
      end
      tile++;
      forward_sequence("FC", "30", 2 * tile, 2, distance, 1, serials);
      tile++;
      forward_sequence("CF", "01", 2 * tile, 2, distance, 0, serials);
      tile++;
      forward_sequence("FQ", "20", 2 * tile, 2, distance, 1, serials);
      tile++;
      forward_sequence("QF", "03", 2 * tile, 2, distance, 0, serials);
      tile++;
      forward_sequence("FCFFC", "00100", 2 * tile, 2, distance, 4, serials);
      tile++;
      forward_sequence("FCFFC", "30320", 2 * tile + 1, 3, distance, 4, serials);
      tile++;
      forward_sequence("CC", "00", 2 * tile, 2, distance, 0, serials);
      tile++;
    end

    // Forward pairs after a retire on another tile of the bank
    for (int part = 0; part < 4; part++) begin
      forward_after_retire(part);
    end

    // Back-to-back fine quads on one slot with short retires
    set_all_rops(2, 4, 100, 100);
    for (int i = 0; i < 16; i++) begin
      void'(send(make_fine(5, 9, 1, 16'hFFFF, new_tag(), new_export())));
      void'(send(make_fine(6, 9, 1, 16'hFFFF, new_tag(), new_export())));
    end
    wait_idle(5000);

    // Held quads released back to back, on every partition, with the second
    // at order index 511 and then 0
    set_all_rops(60, 80, 100, 100);
    for (int part = 0; part < 4; part++) begin
      held_pair(partition_tile_x(24, 12, part), 12, 511);
      held_pair(partition_tile_x(24, 16, part), 16, 0);
    end

    // One release for each head when a retire and a head operation meet
    for (int part = 0; part < 4; part++) begin
      head_handover(part, 1'b0);
      head_handover(part, 1'b1);
    end

    retire_burst(20);

    check_counters(forward_holds);
    $display("FIGURE forward_cycles %0d", forward_cycles);
  endtask

  // ---------------------------------------------------------------------------
  // latency: coarse quads with no contention
  // ---------------------------------------------------------------------------
  task automatic run_latency();
    int     serial;
    longint ready_cycle;

    set_all_rops(4, 8, 100, 100);
    u_reference.latency_max = 0;

    for (int tile = 0; tile < 16; tile++) begin
      serial = send(make_coarse2(tile % 4, tile / 4, {64{1'b1}}, new_tag(), new_export()));
      wait_idle(2000);
      $display("2x2 quad on tile (%0d, %0d) partition %0d: first write after %0d cycles", tile % 4,
               tile / 4, tile_partition(6'(tile % 4), 6'(tile / 4)),
               u_reference.first_write_cycle[serial] - u_reference.accept_cycle[serial]);
    end
    void'(send(make_coarse2(7, 7, 64'hFFFF_0000_0000_0000, new_tag(), new_export())));
    wait_idle(2000);
    for (int i = 0; i < 8; i++) begin
      serial = send(make_coarse4(2 * i, 2 * i, {256{1'b1}}, new_tag(), new_export()));
      wait_idle(2000);
      $display("4x4 quad at tile (%0d, %0d): first write after %0d cycles", 2 * i, 2 * i,
               u_reference.first_write_cycle[serial] - u_reference.accept_cycle[serial]);
    end
    void'(send(make_coarse4(30, 8, {64'd0, 64'd0, 64'd0, {64{1'b1}}}, new_tag(), new_export())));
    wait_idle(2000);
    check_counters(0);

    // First quad after a core reset, offered before quad_ready rises
    pulse_core_reset(40);
    serial = send(make_coarse4(10, 12, {256{1'b1}}, new_tag(), new_export()));
    wait_quad_ready(2000);
    check_ready_rise("latency");
    wait_idle(2000);
    ready_cycle = ready_rise_cycle;
    if (u_reference.accept_cycle[serial] != ready_cycle) begin
      report_error("latency", $sformatf("quad after reset accepted in cycle %0d, quad_ready rose in cycle %0d",
                                        u_reference.accept_cycle[serial], ready_cycle));
    end
    $display("4x4 quad in the first ready cycle after reset: first write after %0d cycles",
             u_reference.first_write_cycle[serial] - u_reference.accept_cycle[serial]);
    check_counters(0);
    $display("FIGURE first_write_cycles %0d", u_reference.latency_max);
  endtask

  // ---------------------------------------------------------------------------
  // workload: sustained coarse-rate traffic at a hold limit of 8
  // ---------------------------------------------------------------------------
  localparam int WORKLOAD_COARSE = 1500;
  localparam int WORKLOAD_FIRST  = 200;
  localparam int WORKLOAD_LAST   = 1200;

  task automatic run_workload();
    int     tile_x;
    int     tile_y;
    int     part;
    real    pixels_per_cycle;
    longint window_cycles;
    int     fines;
    logic [31:0] holds;
    logic   error;

    expect_write(REG_CONTROL, 32'd8, 1'b0, "hold limit");
    expect_read(REG_CONTROL, 32'd8, "hold limit");
    clocks(100);

    set_all_rops(20, 40, 100, 100);
    window_first    = WORKLOAD_FIRST;
    window_last     = WORKLOAD_LAST;
    window_accepted = 0;
    fines           = 0;

    for (int n = 0; n < WORKLOAD_COARSE; n++) begin
      if (n % 4 == 0 && n + 3 < WORKLOAD_COARSE) begin
        fines++;
        coarse4_origin(n + 3, tile_x, tile_y);
        part = (n / 4) % 4;
        void'(send(make_fine(tile_x + part % 2, tile_y + part / 2, (n / 16) % 4, 16'hFFFF, new_tag(),
                             new_export())));
      end
      coarse4_origin(n, tile_x, tile_y);
      void'(send(make_coarse4(tile_x, tile_y, {256{1'b1}}, new_tag(), new_export())));
      if (u_arbiter.waiting() > 64) begin
        while (u_arbiter.waiting() > 16) begin
          @(posedge clk);
        end
      end
    end
    wait_idle(20000);

    window_cycles = window_end_cycle - window_start_cycle;
    if (window_start_cycle < 0 || window_end_cycle < 0 || window_cycles <= 0) begin
      report_error("workload", "throughput window not closed");
      window_cycles = 1;
    end
    pixels_per_cycle = real'(window_pixels) / real'(window_cycles);
    $display("workload window: quads %0d to %0d, cycles %0d to %0d, %0d pixels in %0d cycles",
             WORKLOAD_FIRST, WORKLOAD_LAST, window_start_cycle, window_end_cycle, window_pixels,
             window_cycles);
    check_counters(-1);

    // Every fine quad must have held the coarse fragment behind it
    apb_read(REG_HOLD_COUNT, holds, error);
    $display("workload: %0d fine quads, %0d fragments held", fines, holds);
    if (error || holds < 32'(fines)) begin
      report_error("workload", $sformatf("%0d fragments held, fewer than the %0d fine quads", holds, fines));
    end
    $display("FIGURE px_per_cycle %0.3f", pixels_per_cycle);
  endtask

  // ---------------------------------------------------------------------------
  // limits: count at 63, full hold queue, long holds past 512 quads
  // ---------------------------------------------------------------------------
  // A fine quad, a 2x2 quad held behind it and 72 fine quads on one slot,
  // all retires held back. Once the first fine quad retires, the fine quads
  // are released from the hold queue until the slot count reaches 63, and
  // the next release waits until retires resume.
  task automatic full_slot_release(int part);
    int tile_x;
    int first;

    wait_idle(20000);
    tile_x = partition_tile_x(4, 24, part);
    gate_retires(part, 1'b1);
    first = send(make_fine(tile_x, 24, 2, 16'hFFFF, new_tag(), new_export()));
    void'(send(make_coarse2(tile_x, 24, {64{1'b1}}, new_tag(), new_export())));
    for (int i = 0; i < 72; i++) begin
      void'(send(make_fine(tile_x, 24, 2, 16'hFFFF, new_tag(), new_export())));
    end
    wait_port_pending(part, 1, 2000, "slot count 63");
    free_retire(part, first);
    wait_port_pending(part, 64, 5000, "slot count 63");
    clocks(50);
    if (port_pending(part) != 64) begin
      report_error("limits", $sformatf("rop%0d: %0d fine writes with the slot count at 63, expected 63",
                                       part, port_pending(part) - 1));
    end
    gate_retires(part, 1'b0);
    wait_idle(5000);
  endtask

  // With the hold limit at 1 and the queue full, a 2x2 quad C on tile T,
  // where a fine quad is open on slot 0, must be held and fails. A fine quad
  // F on slot 1 of T, accepted in the next cycle, is looked up right behind
  // it and must not pass it. C then waits in the input FIFO until the queue
  // has room, and writes after the fine quad on slot 0 and before F.
  task automatic retry_order(int part);
    int row;
    int tile_u;
    int tile_t;
    int first_u;
    int first_t;
    int coarse;
    int fine;

    wait_idle(20000);
    row    = 44;
    tile_u = partition_tile_x(0, row, part);
    tile_t = tile_u + 4;
    set_rop(part, 2, 4, 100, 100);
    gate_retires(part, 1'b1);
    first_u = send(make_fine(tile_u, row, 0, 16'hFFFF, new_tag(), new_export()));
    void'(send(make_coarse2(tile_u, row, {64{1'b1}}, new_tag(), new_export())));
    first_t = send(make_fine(tile_t, row, 0, 16'hFFFF, new_tag(), new_export()));
    wait_port_pending(part, 2, 2000, "retry order");
    clocks(20);

    coarse = send(make_coarse2(tile_t, row, {64{1'b1}}, new_tag(), new_export()));
    fine   = send(make_fine(tile_t, row, 1, 16'hFFFF, new_tag(), new_export()));
    clocks(100);
    free_retire(part, first_u);
    clocks(100);
    free_retire(part, first_t);
    clocks(100);
    gate_retires(part, 1'b0);
    wait_idle(5000);
    if (u_reference.accept_cycle[fine] - u_reference.accept_cycle[coarse] != 1) begin
      report_error("limits", $sformatf("retry order: quads %0d and %0d accepted %0d cycles apart, not 1",
                                       coarse, fine,
                                       u_reference.accept_cycle[fine] - u_reference.accept_cycle[coarse]));
    end
  endtask

  task automatic run_limits();
    // Fine heads released into a full slot count, on every partition
    set_all_rops(5, 10, 100, 100);
    for (int part = 0; part < 4; part++) begin
      full_slot_release(part);
    end

    // Slot count at 63 on partition 1
    set_all_rops(5, 10, 100, 100);
    set_rop(1, 200, 220, 100, 100);
    for (int i = 0; i < 100; i++) begin
      void'(send(make_fine(1, 0, 2, 16'hFFFF, new_tag(), new_export())));
    end
    for (int i = 0; i < 40; i++) begin
      void'(send(make_coarse2(2 * (i % 8), 8, {64{1'b1}}, new_tag(), new_export())));
    end
    void'(send(make_coarse2(1, 0, {64{1'b1}}, new_tag(), new_export())));
    for (int i = 0; i < 8; i++) begin
      void'(send(make_fine(1, 0, i % 4, 16'hFFFF, new_tag(), new_export())));
    end
    wait_idle(20000);

    // Full hold queue at the largest limit, then the limit lowered while held
    expect_write(REG_CONTROL, 32'd31, 1'b0, "hold limit 31");
    probe_hold_limit(HOLD_DEPTH, "limit 31");
    set_rop(0, 300, 300, 100, 100);
    void'(send(make_fine(3, 3, 1, 16'hFFFF, new_tag(), new_export())));
    for (int i = 0; i < 20; i++) begin
      void'(send(make_coarse2(3, 3, {64{1'b1}}, new_tag(), new_export())));
      void'(send(make_fine(3, 3, i % 4, 16'hFFFF, new_tag(), new_export())));
    end
    for (int i = 0; i < 20; i++) begin
      void'(send(make_coarse4(2 * i, 20, {256{1'b1}}, new_tag(), new_export())));
    end
    clocks(60);
    set_rop(0, 5, 40, 100, 100);
    clocks(60);
    expect_write(REG_CONTROL, 32'd1, 1'b0, "hold limit 1 while held");
    wait_idle(20000);

    // Long holds past 512 quads
    expect_write(REG_CONTROL, 32'd12, 1'b0, "hold limit 12");
    for (int round = 0; round < 2; round++) begin
      set_rop(0, 550, 600, 100, 100);
      for (int port = 1; port < 4; port++) begin
        set_rop(port, 10, 30, 100, 100);
      end
      void'(send(make_fine(0, 0, 0, 16'hFFFF, new_tag(), new_export())));
      void'(send(make_coarse2(0, 0, {64{1'b1}}, new_tag(), new_export())));
      for (int i = 0; i < 300; i++) begin
        limits_other_partition(i);
      end
      void'(send(make_fine(2, 1, 3, 16'hFFFF, new_tag(), new_export())));
      void'(send(make_coarse2(2, 1, {64{1'b1}}, new_tag(), new_export())));
      void'(send(make_fine(2, 1, 0, 16'hFFFF, new_tag(), new_export())));
      void'(send(make_fine(2, 1, 3, 16'hFFFF, new_tag(), new_export())));
      for (int i = 0; i < 400; i++) begin
        limits_other_partition(i + 300);
        if (i % 50 == 0) begin
          void'(send(make_fine(4 * (1 + i / 50), 0, 1, 16'hFFFF, new_tag(), new_export())));
        end
      end
      clocks(200);
      set_rop(0, 10, 30, 100, 100);
      wait_idle(40000);
      $display("long holds round %0d: %0d quads accepted, at most %0d outstanding", round,
               u_reference.accepted, u_reference.outstanding_max);
    end
    if (u_reference.outstanding_max != OUTSTANDING_MAX) begin
      $display("note: at most %0d quads were outstanding", u_reference.outstanding_max);
    end

    // Retried lookup with a younger one right behind it
    expect_write(REG_CONTROL, 32'd1, 1'b0, "hold limit 1");
    clocks(100);
    for (int part = 0; part < 4; part++) begin
      retry_order(part);
    end
    check_counters(-1);
  endtask

  // Quad on a tile outside partition 0
  task automatic limits_other_partition(int index);
    int tile_x;
    int tile_y;
    tile_x = (index * 3) % 32;
    tile_y = 8 + (index / 32) % 8;
    if (tile_partition(6'(tile_x), 6'(tile_y)) == 2'd0) begin
      tile_x = tile_x + 1;
    end
    if (index % 3 == 0) begin
      void'(send(make_fine(tile_x, tile_y, index % 4, 16'hFFFF, new_tag(), new_export())));
    end else begin
      void'(send(make_coarse2(tile_x, tile_y, {64{1'b1}}, new_tag(), new_export())));
    end
    if (u_arbiter.waiting() > 64) begin
      while (u_arbiter.waiting() > 16) begin
        @(posedge clk);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // backpressure: every port stalls at random
  // ---------------------------------------------------------------------------
  // The ROP holds wr_ready low while eight retires are owed, three being
  // its retire buffer. Fine quads on tiles T1 and T2 are among them, and
  // 2x2 quads on T1 and T2 are held behind them. Fine quads on six more
  // tiles fill the write port and the expander queue, and the last of them
  // waits in the input FIFO. The retire on T1 releases its head into the
  // fourth expander entry, and the retire on T2 then finds the queue full.
  // Both retires must complete, and the head on T2 must be released once
  // the writes move again.
  task automatic full_expander(int part);
    int row;
    int tile_x;
    int first [8];

    wait_idle(20000);
    row    = 48;
    tile_x = partition_tile_x(0, row, part);
    set_rop(part, 1, 4, 100, 100);
    gate_retires(part, 1'b1);
    for (int i = 0; i < 8; i++) begin
      first[i] = send(make_fine(tile_x + 4 * i, row, 0, 16'hFFFF, new_tag(), new_export()));
    end
    wait_port_pending(part, 8, 2000, "full expander");
    set_retire_buffer(part, 3);
    clocks(4);

    void'(send(make_coarse2(tile_x, row, {64{1'b1}}, new_tag(), new_export())));
    void'(send(make_coarse2(tile_x + 4, row, {64{1'b1}}, new_tag(), new_export())));
    for (int i = 0; i < 6; i++) begin
      void'(send(make_fine(tile_x + 4 * i, row + 4, 1, 16'hFFFF, new_tag(), new_export())));
    end
    clocks(40);
    free_retire(part, first[0]);
    wait_port_drained(part, 7, 200, "full expander");
    clocks(10);
    free_retire(part, first[1]);
    wait_port_drained(part, 6, 200, "full expander");
    clocks(40);
    gate_retires(part, 1'b0);
    wait_idle(5000);
    set_retire_buffer(part, 0);
  endtask

  task automatic run_backpressure();
    gap_percent = 30;
    idle_noise  = 1'b1;
    for (int port = 0; port < 4; port++) begin
      set_rop(port, 5, 60, 40 + 10 * port, 70 - 10 * port);
    end
    random_traffic(800, 16, 40, 30, 2, 60, 5, 1'b1);
    for (int port = 0; port < 4; port++) begin
      set_rop(port, 1, 8, 20, 30);
    end
    random_traffic(600, 8, 50, 20, 0, 70, 0, 1'b0);
    gap_percent = 0;
    for (int port = 0; port < 4; port++) begin
      set_rop(port, 5, 30, (port == 2) ? 5 : 90, (port == 1) ? 5 : 90);
    end
    random_traffic(600, 16, 30, 30, 0, 80, 0, 1'b0);
    wait_idle(40000);
    check_counters(-1);

    // ROPs that raise wr_ready only after seeing wr_valid
    ready_after_valid(1'b1);
    for (int port = 0; port < 4; port++) begin
      set_rop(port, 2, 20, 30 + 20 * port, 90);
    end
    random_traffic(400, 16, 40, 30, 0, 70, 5, 1'b0);
    wait_idle(20000);
    ready_after_valid(1'b0);
    check_counters(-1);

    // Retire that must release a coarse head into a full expander queue
    for (int port = 0; port < 4; port++) begin
      set_rop(port, 5, 20, 100, 100);
    end
    for (int part = 0; part < 4; part++) begin
      full_expander(part);
    end
    check_counters(-1);
  endtask

  function automatic void stray_retire(logic [1:0] port, retire_word_t retire);
    case (port)
      2'd0:    u_rop0.inject_retire(22'(retire));
      2'd1:    u_rop1.inject_retire(22'(retire));
      2'd2:    u_rop2.inject_retire(22'(retire));
      default: u_rop3.inject_retire(22'(retire));
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // errors: reserved rate, empty masks, stray retires
  // ---------------------------------------------------------------------------
  task automatic run_errors();
    retire_word_t retire;
    logic [255:0] noise;

    set_all_rops(10, 30, 100, 100);

    // Reserved rate between normal quads on one tile
    for (int i = 0; i < 5; i++) begin
      void'(send(make_fine(3, 3, i % 4, 16'hFFFF, new_tag(), new_export())));
      void'(send(make_quad(RATE_RESERVED, 12, 12, {256{1'b1}}, new_tag(), new_export())));
      void'(send(make_coarse2(3, 3, {64{1'b1}}, new_tag(), new_export())));
    end
    wait_idle(5000);
    check_counters(-1);

    // Empty fragments, with the ignored mask bits set
    for (int i = 0; i < 8; i++) begin
      noise = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(),
               $urandom()};
      void'(send(make_fine(4 + i, 5, i % 4, 16'hFFFF, new_tag(), new_export())));
      void'(send(make_quad(RATE_FINE, 16 + 8 * i, 20, {noise[255:16], 16'd0}, new_tag(), new_export())));
      void'(send(make_quad(RATE_COARSE2, 16 + 4 * i, 20, {noise[255:64], 64'd0}, new_tag(), new_export())));
      void'(send(make_coarse4(2 * i, 10, {64'd0, {64{1'b1}}, 64'd0, 64'h0000_FFFF_0000_0000},
                              new_tag(), new_export())));
      void'(send(make_coarse4(2 * i, 10, 256'd0, new_tag(), new_export())));
      void'(send(make_coarse4(2 * i, 10, {64'h0001_0000_0000_0000, 64'd0, 64'h0000_0000_8000_0000, 64'd0},
                              new_tag(), new_export())));
      void'(send(make_fine(2 * i, 10, 1, 16'h0000, new_tag(), new_export())));
      void'(send(make_coarse2(2 * i + 1, 11, 64'h0000_0000_0000_0000, new_tag(), new_export())));
      void'(send(make_coarse2(2 * i + 1, 11, 64'h0000_0001_0000_0000, new_tag(), new_export())));
    end
    wait_idle(5000);

    // Reserved count saturates at 255
    for (int i = 0; i < 300; i++) begin
      void'(send(make_quad(RATE_RESERVED, 8 * (i % 32), 0, '0, new_tag(), new_export())));
      if (i % 7 == 0) begin
        void'(send(make_fine(i % 64, 30, i % 4, 16'h0F0F, new_tag(), new_export())));
      end
    end
    wait_idle(5000);
    check_counters(-1);

    // Fine retires on a slot with a zero count, then ordered traffic there
    for (int i = 0; i < 3; i++) begin
      retire.kind  = 1'b0;
      retire.slot  = 2'd1;
      retire.tile  = tile_local(6'd9, 6'd6);
      retire.order = 9'(5 + i);
      stray_retire(tile_partition(6'd9, 6'd6), retire);
      expected_fine_strays++;
      clocks(20);
    end

    // Coarse retire for an entry that owes nothing
    retire.kind  = 1'b1;
    retire.slot  = 2'd3;
    retire.tile  = tile_local(6'd40, 6'd40);
    retire.order = 9'd100;
    u_rop3.inject_retire(22'(retire));
    expected_coarse_strays++;
    expected_orphans++;
    wait_idle(5000);
    check_counters(-1);

    // Both error fields saturate at 255
    for (int i = 0; i < 260; i++) begin
      retire.kind  = 1'b0;
      retire.slot  = 2'd1;
      retire.tile  = tile_local(6'd9, 6'd6);
      retire.order = 9'(i);
      stray_retire(tile_partition(6'd9, 6'd6), retire);
      expected_fine_strays++;
      retire.kind  = 1'b1;
      retire.tile  = 10'(i);
      stray_retire(2'(i), retire);
      expected_coarse_strays++;
      expected_orphans++;
    end
    wait_idle(5000);

    set_all_rops(60, 70, 100, 100);
    for (int i = 0; i < 4; i++) begin
      void'(send(make_fine(9, 6, 1, 16'hFFFF, new_tag(), new_export())));
      void'(send(make_coarse2(9, 6, {64{1'b1}}, new_tag(), new_export())));
      void'(send(make_fine(9, 6, 1, 16'h00FF, new_tag(), new_export())));
    end
    wait_idle(5000);
    check_counters(-1);
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: core reset alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic run_core_reset();
    logic [31:0] data;
    logic        error;
    longint      ready_cycle;
    longint      read_done_cycle;
    int          serial;

    expect_write(REG_CONTROL, 32'd5, 1'b0, "hold limit 5");
    set_all_rops(40, 120, 80, 80);
    gap_percent = 10;
    random_traffic(400, 16, 40, 30, 1, 70, 5, 1'b0);
    clocks(50);
    if (u_reference.outstanding() == 0) begin
      report_error("core_reset", "no quads outstanding when the reset was applied");
    end
    $display("core reset with %0d quads outstanding and %0d retires pending", u_reference.outstanding(),
             rop_pending());

    // Core registers fail while the core is in reset
    @(posedge clk);
    #(period_ns * 0.29);
    rst_n = 1'b0;
    expected_fine_strays   = 0;
    expected_coarse_strays = 0;
    expected_orphans       = 0;
    expect_read_error(REG_QUAD_COUNT, "QUAD_COUNT in core reset");
    expect_read_error(REG_HOLD_COUNT, "HOLD_COUNT in core reset");
    expect_read(REG_STATUS, 32'd0, "STATUS in core reset");
    expect_read(REG_CONTROL, 32'd5, "CONTROL in core reset");
    expect_read(REG_ID, ID_VALUE, "ID in core reset");
    expect_write(REG_CONTROL, 32'd6, 1'b0, "hold limit 6 in core reset");
    @(posedge clk);
    #(period_ns * 0.53);
    rst_n         = 1'b1;
    release_cycle = cycle;
    gap_percent   = 0;

    // First quad waits for quad_ready, then a core read during the sweep
    serial = send(make_coarse4(20, 20, {256{1'b1}}, new_tag(), new_export()));
    apb_read(REG_QUAD_COUNT, data, error);
    read_done_cycle = cycle;
    if (read_done_cycle - release_cycle >= 128) begin
      report_error("core_reset", $sformatf("QUAD_COUNT read took until %0d cycles after release, past the sweep",
                                           read_done_cycle - release_cycle));
    end else if (error !== 1'b1) begin
      report_error("core_reset", $sformatf("QUAD_COUNT read %0d cycles after release ended without pslverr",
                                           read_done_cycle - release_cycle));
    end
    wait_quad_ready(2000);
    check_ready_rise("core_reset");
    wait_idle(5000);
    ready_cycle = ready_rise_cycle;
    $display("quad_ready rose %0d cycles after the reset release", ready_cycle - release_cycle);
    if (u_reference.accept_cycle[serial] != ready_cycle) begin
      report_error("core_reset", $sformatf("first quad accepted in cycle %0d, quad_ready rose in cycle %0d",
                                           u_reference.accept_cycle[serial], ready_cycle));
    end
    wait_status_ready();
    expect_read(REG_CONTROL, 32'd6, "CONTROL after core reset");
    check_counters(0);

    // Hold limit copied again when the core left reset
    probe_hold_limit(6, "limit after core reset");
    set_all_rops(5, 40, 90, 90);
    random_traffic(300, 16, 40, 30, 1, 70, 5, 1'b0);
    wait_idle(10000);
    check_counters(-1);

    short_reset_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Hold limit after a four-cycle core reset
  // ---------------------------------------------------------------------------
  localparam int SHORT_RESET_PHASES = 20;
  localparam int SHORT_RESET_LIMIT  = 8;

  int short_reset_misses [2];
  int apb_reset_misses;

  // Starts a reset of exactly four clk cycles at phase_ns after a pclk edge,
  // moved to at least 0.15 clk periods from a clk edge
  task automatic short_core_reset(real phase_ns, output real start_ns);
    realtime since_edge;
    realtime pclk_edge;

    @(posedge pclk);
    pclk_edge = $realtime;
    #(phase_ns);
    since_edge = $realtime - clk_rise_time;
    if (since_edge < 0.15 * period_ns) begin
      #(0.15 * period_ns - since_edge);
    end else if (since_edge > 0.85 * period_ns) begin
      #(1.15 * period_ns - since_edge);
    end
    since_edge = $realtime - clk_rise_time;
    start_ns   = $realtime - pclk_edge;
    rst_n      = 1'b0;
    clocks(4);
    #(since_edge);
    rst_n         = 1'b1;
    release_cycle = cycle;
    expected_fine_strays   = 0;
    expected_coarse_strays = 0;
    expected_orphans       = 0;
  endtask

  // The fine quad on tile (0, 0) is offered before quad_ready rises, so it is
  // taken in the first ready cycle and the twenty 2x2 quads in the next
  // twenty. HOLD_COUNT restarts from zero at the core reset. With apb_reset
  // set, presetn is asserted for four pclk cycles starting within twelve clk
  // cycles of the first ready cycle, and the core must then still hold the
  // limit afterwards.
  task automatic short_reset_probe(int phase, logic apb_reset);
    real         phase_ns;
    real         start_ns;
    int          first;
    int          held;
    logic [31:0] data;
    logic        error;
    string       what;

    wait_idle(20000);
    apb_read(REG_CONTROL, data, error);
    if (data != 32'(SHORT_RESET_LIMIT)) begin
      expect_write(REG_CONTROL, 32'(SHORT_RESET_LIMIT), 1'b0, "hold limit 8 before a short core reset");
      clocks(100);
    end

    set_all_rops(4, 12, 100, 100);
    set_rop(0, 500, 500, 100, 100);
    phase_ns = 2.0 * pclk_half_ns * real'(phase) / real'(SHORT_RESET_PHASES);
    short_core_reset(phase_ns, start_ns);
    what = $sformatf("reset %0.3f ns after a pclk edge", start_ns);
    if (apb_reset) begin
      what = {what, ", then an APB reset"};
    end

    first = send(make_fine(0, 0, 0, 16'hFFFF, new_tag(), new_export()));
    for (int i = 0; i < HOLD_DEPTH + 4; i++) begin
      void'(send(make_coarse2(0, 0, {64{1'b1}}, new_tag(), new_export())));
    end
    wait_quad_ready(2000);
    check_ready_rise("short core reset");

    if (apb_reset) begin
      @(posedge pclk);
      #3.3;
      presetn = 1'b0;
      repeat (4) @(posedge pclk);
      #3.5;
      presetn = 1'b1;
      repeat (2) @(posedge pclk);
    end

    clocks(int'(ready_rise_cycle + 60 - cycle));
    set_rop(0, 4, 12, 100, 100);
    clocks(int'(ready_rise_cycle + 200 - cycle));
    apb_read(REG_HOLD_COUNT, data, error);
    held = error ? -1 : int'(data);
    $display("short core reset: %s, quad_ready %0d cycles after release, %0d fragments held",
             what, ready_rise_cycle - release_cycle, held);
    if (u_reference.accept_cycle[first] != ready_rise_cycle) begin
      report_error("core_reset", $sformatf("%s: fine quad accepted in cycle %0d, quad_ready rose in cycle %0d",
                                           what, u_reference.accept_cycle[first], ready_rise_cycle));
    end
    if (held != SHORT_RESET_LIMIT) begin
      short_reset_misses[apb_reset]++;
      report_error("core_reset", $sformatf("%s: %0d fragments held from the first ready cycle, expected %0d",
                                           what, held, SHORT_RESET_LIMIT));
    end
    wait_idle(20000);

    if (apb_reset) begin
      measure_hold_limit(held);
      $display("short core reset: %s, hold limit %0d after the APB reset", what, held);
      if (held != SHORT_RESET_LIMIT) begin
        apb_reset_misses++;
        report_error("core_reset", $sformatf("%s: %0d fragments held after the APB reset, expected %0d",
                                             what, held, SHORT_RESET_LIMIT));
      end
    end
  endtask

  task automatic short_reset_sweep();
    short_reset_misses = '{0, 0};
    apb_reset_misses   = 0;
    expect_write(REG_CONTROL, 32'(SHORT_RESET_LIMIT), 1'b0, "hold limit 8");
    clocks(100);
    probe_hold_limit(SHORT_RESET_LIMIT, "limit 8 before the short core resets");

    for (int phase = 0; phase < SHORT_RESET_PHASES; phase++) begin
      short_reset_probe(phase, 1'b0);
    end
    for (int phase = 0; phase < SHORT_RESET_PHASES; phase++) begin
      short_reset_probe(phase, 1'b1);
    end
    $display("short core reset: first ready cycles missed the limit at %0d of %0d phases",
             short_reset_misses[0], SHORT_RESET_PHASES);
    $display("short core reset with an APB reset: first ready cycles missed it at %0d of %0d phases, the cycles after the APB reset at %0d",
             short_reset_misses[1], SHORT_RESET_PHASES, apb_reset_misses);
    check_counters(-1);
  endtask

  // ---------------------------------------------------------------------------
  // apb_reset: APB reset alone in mid-traffic
  // ---------------------------------------------------------------------------
  task automatic run_apb_reset();
    int held;

    expect_write(REG_CONTROL, 32'd8, 1'b0, "hold limit 8");
    expect_read(REG_CONTROL, 32'd8, "hold limit 8");
    clocks(50);
    set_all_rops(20, 80, 90, 90);
    random_traffic(300, 16, 40, 30, 1, 70, 5, 1'b0);

    @(posedge pclk);
    #3.3;
    presetn = 1'b0;
    random_traffic(100, 16, 40, 30, 1, 70, 5, 1'b0);
    repeat (6) @(posedge pclk);
    #2.9;
    presetn = 1'b1;
    if (apb_reset_cycles == 0) begin
      report_error("apb_reset", "pready was never sampled during the APB reset");
    end

    // Access in the first pclk cycle after the release
    expect_read(REG_ID, ID_VALUE, "ID right after APB reset");
    expect_read(REG_CONTROL, CONTROL_RESET, "CONTROL after APB reset");
    expect_read(REG_STATUS, 32'd1, "STATUS after APB reset");
    wait_idle(20000);
    check_counters(-1);

    // Core keeps the last limit that reached it
    probe_hold_limit(8, "limit after APB reset");
    expect_write(REG_CONTROL, 32'd3, 1'b0, "hold limit 3");
    clocks(100);
    probe_hold_limit(3, "limit 3 after APB reset");
    random_traffic(200, 16, 40, 30, 0, 70, 5, 1'b0);
    wait_idle(10000);
    check_counters(-1);

    // APB reset asserted 0.1 ns before the pclk edge at which a written limit
    // of 3 would be sent, with 12 in the core. The core must end with one of
    // the two, never a mix of their bits such as 15.
    expect_write(REG_CONTROL, 32'd12, 1'b0, "hold limit 12");
    clocks(100);
    probe_hold_limit(12, "limit 12 before the APB reset");
    fork
      expect_write(REG_CONTROL, 32'd3, 1'b0, "hold limit 3 at the APB reset");
      begin
        @(posedge apb_pready);
        @(posedge pclk);
        #(2.0 * pclk_half_ns - 0.1);
        presetn = 1'b0;
      end
    join
    repeat (6) @(posedge pclk);
    #2.9;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    expect_read(REG_CONTROL, CONTROL_RESET, "CONTROL after the APB reset at a send");
    clocks(100);
    measure_hold_limit(held);
    $display("APB reset at a CONTROL send: hold limit %0d in the core", held);
    if (held != 12 && held != 3) begin
      report_error("apb_reset", $sformatf("hold limit %0d after an APB reset at a CONTROL send, expected 12 or 3",
                                          held));
    end
    check_counters(-1);

    // Test mode takes presetn straight to the APB registers, so a read in
    // the first pclk cycle after the release needs no wait state
    test_mode = 1'b1;
    @(posedge pclk);
    #3.3;
    presetn = 1'b0;
    repeat (4) @(posedge pclk);
    #2.9;
    presetn = 1'b1;
    expect_read(REG_ID, ID_VALUE, "ID in test mode after APB reset");
    if (u_apb.wait_states != 0) begin
      report_error("apb_reset", $sformatf("read in test mode right after an APB reset took %0d wait states, expected 0",
                                          u_apb.wait_states));
    end
    repeat (2) @(posedge pclk);
    test_mode = 1'b0;
    repeat (2) @(posedge pclk);
    expect_read(REG_ID, ID_VALUE, "ID after test mode");
  endtask

  // ---------------------------------------------------------------------------
  // apb: reset values, access rules, hold limit clamping
  // ---------------------------------------------------------------------------
  task automatic run_apb_registers();
    // Registers of a fresh block
    expect_read(REG_ID, ID_VALUE, "ID");
    expect_read(REG_CONTROL, CONTROL_RESET, "CONTROL reset");
    expect_read(REG_STATUS, 32'd1, "STATUS");
    expect_read(REG_QUAD_COUNT, 32'd0, "QUAD_COUNT reset");
    expect_read(REG_REL_COUNT, 32'd0, "REL_COUNT reset");
    expect_read(REG_ERROR_COUNT, 32'd0, "ERROR_COUNT reset");
    expect_read(REG_HOLD_COUNT, 32'd0, "HOLD_COUNT reset");

    // Control register keeps bits 4:0
    expect_write(REG_CONTROL, 32'hFFFF_FFE7, 1'b0, "CONTROL all ones");
    expect_read(REG_CONTROL, 32'h0000_0007, "CONTROL bits 4:0");
    expect_write(REG_CONTROL, 32'h0000_0015, 1'b0, "CONTROL 21");
    expect_read(REG_CONTROL, 32'h0000_0015, "CONTROL 21");

    // Address bits 1:0 are ignored
    expect_read(8'h03, ID_VALUE, "ID at 0x03");
    expect_write(8'h06, 32'h0000_0009, 1'b0, "CONTROL at 0x06");
    expect_read(8'h05, 32'h0000_0009, "CONTROL at 0x05");
    expect_write(REG_CONTROL, 32'h0000_0015, 1'b0, "CONTROL 21");

    // Unmapped addresses and read-only registers
    for (int address = 'h1C; address < 'h100; address += 'h24) begin
      expect_read_error(8'(address), "unmapped read");
      expect_write(8'(address), 32'h0000_0003, 1'b1, "unmapped write");
    end
    expect_write(REG_ID, 32'h0, 1'b1, "ID write");
    expect_write(REG_STATUS, 32'h0, 1'b1, "STATUS write");
    expect_write(REG_QUAD_COUNT, 32'h55, 1'b1, "QUAD_COUNT write");
    expect_write(REG_REL_COUNT, 32'h55, 1'b1, "REL_COUNT write");
    expect_write(REG_ERROR_COUNT, 32'h55, 1'b1, "ERROR_COUNT write");
    expect_write(REG_HOLD_COUNT, 32'h55, 1'b1, "HOLD_COUNT write");
    expect_read(REG_ID, ID_VALUE, "ID after write");
    expect_read(REG_CONTROL, 32'h0000_0015, "CONTROL after failed writes");
    expect_read(REG_QUAD_COUNT, 32'd0, "QUAD_COUNT after write");
    expect_read(REG_STATUS, 32'd1, "STATUS after write");

    // Counters follow traffic
    set_all_rops(5, 20, 100, 100);
    random_traffic(100, 16, 40, 30, 3, 70, 5, 1'b0);
    wait_idle(5000);
    check_counters(-1);

    // Effective limit is min(max(value, 1), HOLD_DEPTH)
    clocks(50);
    probe_hold_limit(HOLD_DEPTH, "limit 21");
    expect_write(REG_CONTROL, 32'd0, 1'b0, "hold limit 0");
    clocks(50);
    probe_hold_limit(1, "limit 0");
    expect_write(REG_CONTROL, 32'd17, 1'b0, "hold limit 17");
    clocks(50);
    probe_hold_limit(HOLD_DEPTH, "limit 17");
    expect_write(REG_CONTROL, 32'd7, 1'b0, "hold limit 7");
    clocks(50);
    probe_hold_limit(7, "limit 7");
    expect_read(REG_CONTROL, 32'd7, "CONTROL 7");
    check_counters(-1);

    read_reset_sweep();
  endtask

  // ---------------------------------------------------------------------------
  // Core register read that meets a core reset
  // ---------------------------------------------------------------------------
  // The reset is asserted at points 100 ps apart from the pclk edge that
  // starts the setup phase to past the end of the access, and lasts at
  // least four clk cycles. Asserted before the third pclk edge after the
  // edge that ends the setup phase, 40 ns after the first, it must end the
  // read with pslverr and zero data. Asserted later, it may also let the read return
  // the count sampled before the reset. The read is never to end OKAY with
  // a cleared or mixed word.
  localparam int  READ_RESET_POINTS   = 800;
  localparam int  READ_RESET_QUADS    = 5;
  localparam real READ_RESET_STEP_NS  = 0.1;

  int read_reset_errors;
  int read_reset_counts;
  int read_reset_misses;

  task automatic read_reset_point(int point);
    real         offset_ns;
    realtime     setup_edge;
    realtime     start_ns;
    realtime     since_edge;
    logic [31:0] data;
    logic        error;
    logic        strict;

    wait_quad_ready(2000);
    wait_status_ready();
    for (int i = 0; i < READ_RESET_QUADS; i++) begin
      void'(send(make_quad(RATE_RESERVED, 8 * i, 4, '0, new_tag(), new_export())));
    end
    wait_idle(2000);

    offset_ns = READ_RESET_STEP_NS * real'(point);
    fork
      apb_read(REG_QUAD_COUNT, data, error);
      begin
        @(posedge pclk);
        setup_edge = $realtime;
        #(offset_ns);

        // Moved off a clk edge, where the port checks would race the reset
        since_edge = $realtime - clk_rise_time;
        if (since_edge < 0.03 || since_edge > period_ns - 0.03) begin
          #0.06;
        end
        start_ns   = $realtime - setup_edge;
        rst_n      = 1'b0;
        since_edge = $realtime - clk_rise_time;
        clocks(4);
        #(since_edge < 0.5 * period_ns ? 0.5 * period_ns : since_edge);
        rst_n         = 1'b1;
        release_cycle = cycle;
        expected_fine_strays   = 0;
        expected_coarse_strays = 0;
        expected_orphans       = 0;
      end
    join

    strict = start_ns < 8.0 * pclk_half_ns;
    if (error === 1'b1 && data === 32'd0) begin
      read_reset_errors++;
    end else if (error === 1'b0 && data === 32'(READ_RESET_QUADS) && !strict) begin
      read_reset_counts++;
    end else begin
      read_reset_misses++;
      report_error("apb", $sformatf("QUAD_COUNT read with the core reset %0.1f ns after its setup edge ended with %h (pslverr %b), expected %s",
                                    start_ns, data, error,
                                    strict ? "pslverr and zero" : "pslverr and zero, or 5"));
    end
  endtask

  task automatic read_reset_sweep();
    read_reset_errors = 0;
    read_reset_counts = 0;
    read_reset_misses = 0;
    set_all_rops(4, 12, 100, 100);
    for (int point = 0; point < READ_RESET_POINTS; point++) begin
      read_reset_point(point);
    end
    wait_quad_ready(2000);
    wait_status_ready();
    $display("read at a core reset: %0d points, %0d ended with pslverr, %0d with the count, %0d wrong",
             READ_RESET_POINTS, read_reset_errors, read_reset_counts, read_reset_misses);
    check_counters(0);
  endtask

  // ---------------------------------------------------------------------------
  // random: seeded mix
  // ---------------------------------------------------------------------------
  task automatic run_random(int seed);
    for (int phase = 0; phase < 6; phase++) begin
      randomize_rops((seed == 2) ? 120 : 60, 30 + 10 * phase, 40);
      gap_percent = int'($urandom_range(40, 0));
      idle_noise  = 1'($urandom());
      if (phase == 3) begin
        expect_write(REG_CONTROL, 32'($urandom_range(14, 0)), 1'b0, "random hold limit");
      end
      random_traffic(500, (seed == 2) ? 6 : 12 + 4 * phase, int'($urandom_range(60, 20)),
                     int'($urandom_range(40, 10)), 2, int'($urandom_range(90, 40)),
                     int'($urandom_range(10, 0)), 1'b1);
    end
    wait_idle(40000);
    check_counters(-1);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    int seed;

    test_name = "smoke";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s seed %0d", test_name, seed);

    start_up();

    case (test_name)
      "smoke":        run_smoke();
      "forward":      run_forward();
      "latency":      run_latency();
      "workload":     run_workload();
      "limits":       run_limits();
      "backpressure": run_backpressure();
      "errors":       run_errors();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "apb":          run_apb_registers();
      "read_reset":   read_reset_sweep();
      "random":       run_random(seed);
      default: begin
        report_error("bench", $sformatf("unknown run %s", test_name));
      end
    endcase

    wait_idle(40000);
    end_run();
  end

endmodule
