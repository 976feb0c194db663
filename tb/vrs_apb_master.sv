// ============================================================================
// vrs_apb_master.sv
// APB3 master on pclk
// ============================================================================

module vrs_apb_master (
  input  logic        pclk,

  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [7:0]  paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT_CYCLES = 200;

  logic timed_out;
  int   wait_states;

  initial begin
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    paddr       = '0;
    pwdata      = '0;
    timed_out   = 1'b0;
    wait_states = 0;
  end

  // ---------------------------------------------------------------------------
  // One transfer
  // ---------------------------------------------------------------------------
  // Outputs change 1 ns after a rising edge and the slave is sampled at the
  // falling edge. Both stay clear of the rising edge, so the result does not
  // depend on the order in which the simulator runs the two sides there. A
  // transfer that sees no pready in 200 cycles is abandoned with pslverr
  // unknown, so that one lost access fails the run without hanging it.
  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    int waited;

    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = write ? data : 32'($urandom());

    @(posedge pclk);
    #1;
    penable = 1'b1;

    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (!pready && waited < TIMEOUT_CYCLES);

    read_data   = prdata;
    error       = pslverr;
    timed_out   = !pready;
    wait_states = waited - 1;
    if (timed_out) begin
      error = 1'bx;
    end

    @(posedge pclk);
    #1;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data, output logic error);
    transfer(1'b0, address, 32'd0, data, error);
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, error);
  endtask

endmodule
