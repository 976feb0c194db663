// ============================================================================
// vrs_core_regs.sv
// Core-clock counters and register handshake
// ============================================================================

module vrs_core_regs
  import vrs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Events
  input  logic                    quad_accepted,
  input  logic                    reserved_quad,
  input  logic                    quad_released,
  input  logic [PARTITIONS-1:0]   orphan,
  input  logic [PARTITIONS-1:0]   stray_retire,
  input  logic [PARTITIONS-1:0]   held,

  // Read handshake with the APB side
  input  logic                    read_request,
  input  logic [1:0]              read_select,
  output logic                    read_ack,
  output logic [31:0]             read_data,

  // Control handshake with the APB side
  input  logic                    control_request,
  input  logic [HOLD_LIMIT_W-1:0] control_value,
  output logic                    control_ack,

  // Core state
  output logic [HOLD_LIMIT_W-1:0] hold_limit,
  output logic                    limit_wanted
);

  localparam logic [HOLD_LIMIT_W-1:0] HOLD_LIMIT_RESET = HOLD_LIMIT_W'(PARTITION_HOLD_DEPTH);

  localparam logic [1:0] SELECT_QUAD  = 2'd0;
  localparam logic [1:0] SELECT_REL   = 2'd1;
  localparam logic [1:0] SELECT_ERROR = 2'd2;

  // --------------------------------------------------------------------------
  // Event registers
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0] stray_q;
  logic [PARTITIONS-1:0] held_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stray_q <= '0;
      held_q  <= '0;
    end else begin
      stray_q <= stray_retire;
      held_q  <= held;
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] quad_count;
  logic [31:0] rel_count;
  logic [31:0] hold_count;
  logic [7:0]  reserved_errors;
  logic [7:0]  stray_errors;
  logic [7:0]  orphan_errors;
  logic [2:0]  stray_sum;
  logic [2:0]  orphan_sum;
  logic [2:0]  held_sum;
  logic [8:0]  reserved_total;
  logic [8:0]  stray_total;
  logic [8:0]  orphan_total;

  always_comb begin
    stray_sum  = '0;
    orphan_sum = '0;
    held_sum   = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      stray_sum  = stray_sum  + 3'(stray_q[p]);
      orphan_sum = orphan_sum + 3'(orphan[p]);
      held_sum   = held_sum   + 3'(held_q[p]);
    end
  end

  assign reserved_total = {1'b0, reserved_errors} + 9'(reserved_quad);
  assign stray_total    = {1'b0, stray_errors}    + 9'(stray_sum);
  assign orphan_total   = {1'b0, orphan_errors}   + 9'(orphan_sum);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_count      <= '0;
      rel_count       <= '0;
      hold_count      <= '0;
      reserved_errors <= '0;
      stray_errors    <= '0;
      orphan_errors   <= '0;
    end else begin
      quad_count      <= quad_count + 32'(quad_accepted);
      rel_count       <= rel_count  + 32'(quad_released);
      hold_count      <= hold_count + 32'(held_sum);
      reserved_errors <= reserved_total[8] ? 8'hFF : reserved_total[7:0];
      stray_errors    <= stray_total[8]    ? 8'hFF : stray_total[7:0];
      orphan_errors   <= orphan_total[8]   ? 8'hFF : orphan_total[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Handshake synchronizers
  // --------------------------------------------------------------------------
  logic read_request_sync;
  logic control_request_sync;

  vrs_sync #(
    .WIDTH (2)
  ) u_request_sync (
    .clk      (clk),
    .async_in ({control_request, read_request}),
    .sync_out ({control_request_sync, read_request_sync})
  );

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  // The select lines are held by the APB side while the request is high,
  // and the data is held here while the acknowledge is high. The data
  // register has no reset, so that a core reset cannot change a word that
  // the APB side is taking on an acknowledge it has not yet seen fall.
  logic        read_ack_q;
  logic [31:0] read_data_q;
  logic [31:0] selected;

  always_comb begin
    case (read_select)
      SELECT_QUAD:  selected = quad_count;
      SELECT_REL:   selected = rel_count;
      SELECT_ERROR: selected = {8'd0, orphan_errors, stray_errors, reserved_errors};
      default:      selected = hold_count;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ack_q <= 1'b0;
    end else if (read_request_sync && !read_ack_q) begin
      read_ack_q <= 1'b1;
    end else if (!read_request_sync) begin
      read_ack_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && read_request_sync && !read_ack_q) begin
      read_data_q <= selected;
    end
  end

  assign read_ack  = read_ack_q;
  assign read_data = read_data_q;

  // --------------------------------------------------------------------------
  // Hold limit copy
  // --------------------------------------------------------------------------
  logic                    control_ack_q;
  logic [HOLD_LIMIT_W-1:0] hold_limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_ack_q <= 1'b0;
      hold_limit_q  <= HOLD_LIMIT_RESET;
    end else if (control_request_sync && !control_ack_q) begin
      control_ack_q <= 1'b1;
      hold_limit_q  <= control_value;
    end else if (!control_request_sync) begin
      control_ack_q <= 1'b0;
    end
  end

  assign control_ack = control_ack_q;
  assign hold_limit  = hold_limit_q;

  // --------------------------------------------------------------------------
  // Hold limit request
  // --------------------------------------------------------------------------
  // Raised by every core reset and held until the core takes a copy, so the
  // APB side sees it however short the reset is.
  logic limit_wanted_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_wanted_q <= 1'b1;
    end else if (control_request_sync && !control_ack_q) begin
      limit_wanted_q <= 1'b0;
    end
  end

  assign limit_wanted = limit_wanted_q;

endmodule
