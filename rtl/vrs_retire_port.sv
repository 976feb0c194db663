// ============================================================================
// vrs_retire_port.sv
// ROP retire input registers
// ============================================================================

module vrs_retire_port
  import vrs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,

  // ROP port
  input  logic             rop_rt_valid,
  output logic             rop_rt_ready,
  input  logic [RT_W-1:0]  rop_rt_data,

  // To the scoreboard
  output logic             rt_valid,
  output logic [RT_W-1:0]  rt_data,
  input  logic             rt_pop
);

  // Two entries let ready come from a flop at one retire per cycle. The third
  // absorbs a retire that waits a cycle for a write-back to its bank, so ready
  // falls only when such waits come faster than the gaps between retires.
  localparam int DEPTH = 3;
  localparam int CNT_W = 2;

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer);
    rotate = {pointer[DEPTH-2:0], pointer[DEPTH-1]};
  endfunction

  logic             ready;
  logic             push;
  logic [DEPTH-1:0] write_ptr;
  logic [DEPTH-1:0] read_ptr;
  logic [CNT_W-1:0] count;
  logic [CNT_W-1:0] next_count;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  assign push       = rop_rt_valid & ready;
  assign next_count = count + CNT_W'(push) - CNT_W'(rt_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready     <= 1'b0;
      write_ptr <= DEPTH'(1);
      read_ptr  <= DEPTH'(1);
      count     <= '0;
    end else begin
      ready <= enable & (next_count != CNT_W'(DEPTH));
      if (push) begin
        write_ptr <= rotate(write_ptr);
      end
      if (rt_pop) begin
        read_ptr <= rotate(read_ptr);
      end
      count <= next_count;
    end
  end

  assign rop_rt_ready = ready & rst_n;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  // While ready is high the entry at the write pointer is free, so it takes
  // the port data every cycle and the clock gate never waits for valid.
  logic [RT_W-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic            entry_clk;
    logic [RT_W-1:0] entry_q;

    vrs_clock_gate u_cg (
      .clk         (clk),
      .enable      ((ready & write_ptr[i]) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else begin
        entry_q <= rop_rt_data;
      end
    end

    assign entry[i] = entry_q;
  end

  assign rt_valid = (count != '0);

  always_comb begin
    rt_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      rt_data = rt_data | ({RT_W{read_ptr[i]}} & entry[i]);
    end
  end

endmodule
