// ============================================================================
// vrs_apb_regs.sv
// APB3 slave, local registers and core handshake
// ============================================================================

module vrs_apb_regs
  import vrs_pkg::*;
(
  input  logic                    pclk,
  input  logic                    rst_n,

  // APB port
  input  logic                    psel,
  input  logic                    penable,
  input  logic                    pwrite,
  input  logic [7:0]              paddr,
  input  logic [31:0]             pwdata,
  output logic [31:0]             prdata,
  output logic                    pready,
  output logic                    pslverr,

  // Read handshake with the core
  output logic                    read_request,
  output logic [1:0]              read_select,
  input  logic                    read_ack,
  input  logic [31:0]             read_data,

  // Control handshake with the core
  output logic                    control_request,
  output logic [HOLD_LIMIT_W-1:0] control_value,
  input  logic                    control_ack,

  // Core state
  input  logic                    core_ready,
  input  logic                    limit_wanted
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------
  localparam logic [5:0]  WORD_ID          = 6'h00;
  localparam logic [5:0]  WORD_CONTROL     = 6'h01;
  localparam logic [5:0]  WORD_STATUS      = 6'h02;
  localparam logic [5:0]  WORD_QUAD_COUNT  = 6'h03;
  localparam logic [5:0]  WORD_REL_COUNT   = 6'h04;
  localparam logic [5:0]  WORD_ERROR_COUNT = 6'h05;
  localparam logic [5:0]  WORD_HOLD_COUNT  = 6'h06;

  localparam logic [31:0] ID_VALUE         = 32'h5652_5301;

  localparam logic [HOLD_LIMIT_W-1:0] HOLD_LIMIT_RESET = HOLD_LIMIT_W'(PARTITION_HOLD_DEPTH);

  typedef enum logic [2:0] {
    IDLE,
    COMPLETE,
    CORE_OPEN,
    CORE_WAIT,
    CORE_DRAIN
  } state_t;

  // --------------------------------------------------------------------------
  // Synchronizers from the core
  // --------------------------------------------------------------------------
  logic read_ack_sync;
  logic control_ack_sync;
  logic ready_sync;
  logic wanted_sync;

  vrs_sync #(
    .WIDTH (4)
  ) u_core_sync (
    .clk      (pclk),
    .async_in ({limit_wanted, core_ready, control_ack, read_ack}),
    .sync_out ({wanted_sync, ready_sync, control_ack_sync, read_ack_sync})
  );

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  logic                    start;
  logic                    mapped;
  logic                    writable;
  logic                    core_register;
  logic [1:0]              core_select;
  logic [31:0]             local_data;
  logic [HOLD_LIMIT_W-1:0] control_q;

  // A transfer whose setup phase fell in the APB reset is taken from its
  // access phase, one cycle late. In IDLE psel is only high for a new
  // transfer, because penable falls after every completed one.
  assign start = psel;

  always_comb begin
    mapped        = 1'b1;
    writable      = 1'b0;
    core_register = 1'b0;
    core_select   = 2'd0;
    local_data    = '0;
    case (paddr[7:2])
      WORD_ID: begin
        local_data = ID_VALUE;
      end
      WORD_CONTROL: begin
        writable   = 1'b1;
        local_data = 32'(control_q);
      end
      WORD_STATUS: begin
        local_data = 32'(ready_sync);
      end
      WORD_QUAD_COUNT: begin
        core_register = 1'b1;
        core_select   = 2'd0;
      end
      WORD_REL_COUNT: begin
        core_register = 1'b1;
        core_select   = 2'd1;
      end
      WORD_ERROR_COUNT: begin
        core_register = 1'b1;
        core_select   = 2'd2;
      end
      WORD_HOLD_COUNT: begin
        core_register = 1'b1;
        core_select   = 2'd3;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Transfer state machine
  // --------------------------------------------------------------------------
  state_t      state_q;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic        write_control_q;
  logic        read_request_q;
  logic [1:0]  read_select_q;
  logic        fault_q;
  logic [2:0]  wait_q;
  logic        core_done;
  logic        control_written;

  assign control_written = (state_q == COMPLETE) & write_control_q & psel & penable & pwrite;

  // A core-register access ends no sooner than its sixth wait state, and
  // ready_sync is checked at every edge up to its end. A core reset asserted
  // before the third pclk edge of the access has then reached ready_sync,
  // whenever the acknowledge falls.
  assign core_done = !read_ack_sync & (wait_q == 3'd5);

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      state_q         <= IDLE;
      pready_q        <= 1'b0;
      pslverr_q       <= 1'b0;
      prdata_q        <= '0;
      write_control_q <= 1'b0;
      read_request_q  <= 1'b0;
      fault_q         <= 1'b0;
      wait_q          <= '0;
    end else begin
      if (state_q == IDLE) begin
        wait_q <= '0;
      end else if (wait_q != 3'd5) begin
        wait_q <= wait_q + 3'd1;
      end

      case (state_q)
        IDLE: begin
          if (start) begin
            if (!mapped || (pwrite && !writable)) begin
              state_q   <= COMPLETE;
              pready_q  <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q  <= '0;
            end else if (core_register && !ready_sync) begin
              state_q   <= COMPLETE;
              pready_q  <= 1'b1;
              pslverr_q <= 1'b1;
              prdata_q  <= '0;
            end else if (core_register && !read_ack_sync) begin
              state_q        <= CORE_WAIT;
              read_request_q <= 1'b1;
              fault_q        <= 1'b0;
            end else if (core_register) begin
              state_q       <= CORE_OPEN;
              fault_q       <= 1'b0;
            end else begin
              state_q         <= COMPLETE;
              pready_q        <= 1'b1;
              pslverr_q       <= 1'b0;
              prdata_q        <= pwrite ? '0 : local_data;
              write_control_q <= pwrite;
            end
          end
        end

        COMPLETE: begin
          state_q         <= IDLE;
          pready_q        <= 1'b0;
          pslverr_q       <= 1'b0;
          write_control_q <= 1'b0;
        end

        // An acknowledge left from an access cut short by an APB reset
        // must fall before a new request
        CORE_OPEN: begin
          if (!ready_sync) begin
            state_q <= CORE_DRAIN;
            fault_q <= 1'b1;
          end else if (!read_ack_sync) begin
            state_q        <= CORE_WAIT;
            read_request_q <= 1'b1;
          end
        end

        // A core reset during the wait ends the request with an error
        CORE_WAIT: begin
          if (!ready_sync) begin
            fault_q <= 1'b1;
          end
          if (read_ack_sync) begin
            state_q        <= CORE_DRAIN;
            read_request_q <= 1'b0;
            prdata_q       <= read_data;
          end else if (!ready_sync) begin
            state_q        <= CORE_DRAIN;
            read_request_q <= 1'b0;
          end
        end

        CORE_DRAIN: begin
          if (!ready_sync) begin
            fault_q <= 1'b1;
          end
          if (core_done) begin
            state_q   <= COMPLETE;
            pready_q  <= 1'b1;
            pslverr_q <= fault_q | !ready_sync;
            if (fault_q || !ready_sync) begin
              prdata_q <= '0;
            end
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // The select lines have no reset, so an APB reset that drops the request
  // leaves the select that a core still answering it sees
  always_ff @(posedge pclk) begin
    if (rst_n && state_q == IDLE && start && core_register) begin
      read_select_q <= core_select;
    end
  end

  assign pready  = pready_q;
  assign pslverr = pslverr_q;
  assign prdata  = prdata_q;

  assign read_request = read_request_q;
  assign read_select  = read_select_q;

  // --------------------------------------------------------------------------
  // CONTROL register and its copy to the core
  // --------------------------------------------------------------------------
  // A copy is sent after every write and while the core asks for one. The
  // value register has no reset, so an APB reset that drops the request
  // leaves the value that a core still taking it sees.
  logic                    control_request_q;
  logic [HOLD_LIMIT_W-1:0] control_hold_q;
  logic                    send_pending_q;
  logic                    start_send;

  assign start_send = (send_pending_q | wanted_sync) & !control_request_q & !control_ack_sync;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      control_q         <= HOLD_LIMIT_RESET;
      control_request_q <= 1'b0;
      send_pending_q    <= 1'b0;
    end else begin
      if (control_written) begin
        control_q <= pwdata[HOLD_LIMIT_W-1:0];
      end

      if (start_send) begin
        control_request_q <= 1'b1;
      end else if (control_request_q && control_ack_sync) begin
        control_request_q <= 1'b0;
      end

      if (control_written) begin
        send_pending_q <= 1'b1;
      end else if (start_send) begin
        send_pending_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (rst_n && start_send) begin
      control_hold_q <= control_q;
    end
  end

  assign control_request = control_request_q;
  assign control_value   = control_hold_q;

  // CONTROL has five bits, and registers are decoded by word
  logic unused_bits;

  assign unused_bits = ^{pwdata[31:HOLD_LIMIT_W], paddr[1:0]};

endmodule
