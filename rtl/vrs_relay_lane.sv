// ============================================================================
// vrs_relay_lane.sv
// Credit-aware relay buffer for one far partition
// ============================================================================

module vrs_relay_lane
  import vrs_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // From the broadcast register
  input  logic            in_valid,
  input  logic [BC_W-1:0] in_data,
  output logic            credit_return,

  // To the partition
  output logic            out_valid,
  output logic [BC_W-1:0] out_data,
  input  logic            part_credit
);

  localparam int PTR_W    = $clog2(RELAY_DEPTH);
  localparam int COUNT_W  = $clog2(RELAY_DEPTH + 1);
  localparam int CREDIT_W = $clog2(FIFO_DEPTH + 1);

  // --------------------------------------------------------------------------
  // Send decision
  // --------------------------------------------------------------------------
  logic [PTR_W-1:0]    write_ptr;
  logic [PTR_W-1:0]    read_ptr;
  logic [COUNT_W-1:0]  count;
  logic [CREDIT_W-1:0] credits;
  logic                empty;
  logic                send;
  logic                store;
  logic                pop;

  assign empty = (count == '0);

  // A credit from the partition is usable in the cycle it arrives
  assign send = (!empty | in_valid) & ((credits != '0) | part_credit);

  // An arriving word goes straight to the output register when the buffer
  // is empty, so the relay adds one cycle only.
  assign store = in_valid & !(empty & send);
  assign pop   = send & !empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      credits   <= CREDIT_W'(FIFO_DEPTH);
    end else begin
      if (store) begin
        write_ptr <= write_ptr + PTR_W'(1);
      end
      if (pop) begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
      if (store && !pop) begin
        count <= count + COUNT_W'(1);
      end else if (!store && pop) begin
        count <= count - COUNT_W'(1);
      end
      if (send && !part_credit) begin
        credits <= credits - CREDIT_W'(1);
      end else if (!send && part_credit) begin
        credits <= credits + CREDIT_W'(1);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Buffer entries
  // --------------------------------------------------------------------------
  logic [RELAY_DEPTH-1:0][BC_W-1:0] entry_word;
  logic [BC_W-1:0]                  send_word;

  for (genvar i = 0; i < RELAY_DEPTH; i++) begin : g_entry
    logic            entry_enable;
    logic            entry_clk;
    logic [BC_W-1:0] stored;

    assign entry_enable = (store & (write_ptr == PTR_W'(i))) | !rst_n;

    vrs_clock_gate u_cg (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= in_data;
      end
    end

    assign entry_word[i] = stored;
  end

  assign send_word = empty ? in_data : entry_word[read_ptr];

  // --------------------------------------------------------------------------
  // Output register and credit return
  // --------------------------------------------------------------------------
  logic            sent_q;
  logic            out_enable;
  logic            out_clk;
  logic [BC_W-1:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= 1'b0;
    end else begin
      sent_q <= send;
    end
  end

  assign out_enable = send | !rst_n;

  vrs_clock_gate u_out_cg (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= send_word;
    end
  end

  // Every word sent returns one credit, also a word that bypassed the buffer
  assign out_valid     = sent_q;
  assign out_data      = data_q;
  assign credit_return = sent_q;

endmodule
