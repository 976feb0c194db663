// ============================================================================
// vrs_arbiter_model.sv
// Quad source honouring quad_ready
// ============================================================================

module vrs_arbiter_model
  import vrs_tb_pkg::*;
(
  input  logic    clk,
  input  logic    rst_n,

  output logic    quad_valid,
  input  logic    quad_ready,
  output quad_t   quad,

  input  int      gap_percent,
  input  logic    idle_noise
);

  timeunit 1ns;
  timeprecision 1ps;

  quad_t queue[$];

  initial begin
    quad_valid = 1'b0;
    quad       = '0;
  end

  function automatic void push(quad_t entry);
    queue.push_back(entry);
  endfunction

  function automatic int waiting();
    return queue.size() + (quad_valid ? 1 : 0);
  endfunction

  function automatic quad_t noise();
    quad_t value;
    value.rate         = 2'($urandom());
    value.x            = 8'($urandom());
    value.y            = 8'($urandom());
    value.tag          = 16'($urandom());
    value.export_index = 12'($urandom());
    for (int i = 0; i < 8; i++) begin
      value.mask[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // Offers stay up with unchanged data until taken. A core reset drops the
  // offer and everything queued behind it.
  always @(posedge clk) begin
    if (!rst_n) begin
      queue.delete();
      quad_valid <= 1'b0;
    end else if (!quad_valid || quad_ready) begin
      if (queue.size() != 0 && int'($urandom_range(99, 0)) >= gap_percent) begin
        quad_valid <= 1'b1;
        quad       <= queue.pop_front();
      end else begin
        quad_valid <= 1'b0;
        if (idle_noise) begin
          quad <= noise();
        end
      end
    end
  end

endmodule
