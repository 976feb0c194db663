// ============================================================================
// vrs_rop_model.sv
// ROP port model with retire queue and order checks
// ============================================================================

module vrs_rop_model
  import vrs_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         quad_valid,
  input  logic         quad_ready,

  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic [67:0]  wr_data,

  output logic         rt_valid,
  input  logic         rt_ready,
  output logic [21:0]  rt_data,

  input  int           latency_min,
  input  int           latency_max,
  input  int           ready_percent,
  input  int           retire_percent
);

  timeunit 1ns;
  timeprecision 1ps;

  string name;

  // ---------------------------------------------------------------------------
  // Acceptance order
  // ---------------------------------------------------------------------------
  int accepted;
  int sequence_of_order [512];

  // ---------------------------------------------------------------------------
  // Port and retire state
  // ---------------------------------------------------------------------------
  logic          holding;
  logic [67:0]   held_data;
  logic          offering_injected;
  int            offered_sequence;

  retire_word_t  pending_word[$];
  longint        pending_due[$];
  int            pending_sequence[$];
  logic [21:0]   injected[$];

  // Retire gate, so that a run can hold back chosen retires
  logic          retire_gate;
  bit            retire_free[int];

  // Ready raised only in the cycle after a write was seen
  logic          ready_waits_valid;

  // Retire buffer limit, 0 for none. While this many retires are owed and
  // not yet taken, wr_ready stays low.
  int            retire_buffer;
  logic          ready_draw;
  logic          offering;

  // ---------------------------------------------------------------------------
  // Per-tile order state
  // ---------------------------------------------------------------------------
  int            pixel_fine_sequence[int];
  int            tile_write_sequence[int];
  int            tile_coarse_sequence[int];
  int            open_fine_tile[$];
  int            open_fine_sequence[$];

  initial begin
    name              = $sformatf("rop%0d", PORT);
    wr_ready          = 1'b0;
    rt_valid          = 1'b0;
    rt_data           = '0;
    ready_waits_valid = 1'b0;
    retire_buffer     = 0;
    clear_state();
  end

  function automatic void clear_state();
    accepted          = 0;
    holding           = 1'b0;
    held_data         = '0;
    offering_injected = 1'b0;
    offered_sequence  = -1;
    foreach (sequence_of_order[i]) begin
      sequence_of_order[i] = -1;
    end
    pending_word.delete();
    pending_due.delete();
    pending_sequence.delete();
    injected.delete();
    retire_gate       = 1'b0;
    retire_free.delete();
    pixel_fine_sequence.delete();
    tile_write_sequence.delete();
    tile_coarse_sequence.delete();
    open_fine_tile.delete();
    open_fine_sequence.delete();
  endfunction

  function automatic int pending_retires();
    return pending_word.size() + injected.size() + (rt_valid ? 1 : 0);
  endfunction

  // Retires owed after this edge, counting one offered at it
  function automatic logic buffer_full(logic offered);
    return retire_buffer > 0 && pending_word.size() + (offered ? 1 : 0) >= retire_buffer;
  endfunction

  // Retire that the ROP never owed, for the error runs
  function automatic void inject_retire(logic [21:0] word);
    injected.push_back(word);
  endfunction

  // Gated retires wait until freed by acceptance serial or until the gate opens
  function automatic void hold_retires();
    retire_gate = 1'b1;
    retire_free.delete();
  endfunction

  function automatic void free_retire(int serial);
    retire_free[serial] = 1'b1;
  endfunction

  function automatic void open_retires();
    retire_gate = 1'b0;
    retire_free.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Word fields
  // ---------------------------------------------------------------------------
  function automatic void check_fields(write_word_t word);
    if (word.rate == RATE_RESERVED) begin
      report_error(name, $sformatf("write %h with reserved rate", 68'(word)));
    end
    if (word.x[0] || word.y[0]) begin
      report_error(name, $sformatf("write %h with odd x or y", 68'(word)));
    end
    if (word.tile != tile_local(word.x[7:2], word.y[7:2]) || word.slot != {word.y[1], word.x[1]}) begin
      report_error(name, $sformatf("write %h with tile or slot not matching x and y", 68'(word)));
    end
    if (tile_partition(word.x[7:2], word.y[7:2]) != 2'(PORT)) begin
      report_error(name, $sformatf("write %h for a tile of partition %0d", 68'(word),
                                   tile_partition(word.x[7:2], word.y[7:2])));
    end
    if (word.mask == 16'd0) begin
      report_error(name, $sformatf("write %h with an empty mask", 68'(word)));
    end
    if (word.rate == RATE_FINE && !word.last) begin
      report_error(name, $sformatf("fine write %h without last", 68'(word)));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Order rules at the cycle a write is first offered
  // ---------------------------------------------------------------------------
  function automatic void check_order(write_word_t word);
    int serial;
    int tile;
    int pixel;

    serial = sequence_of_order[word.order];
    tile     = int'(word.tile);
    if (serial < 0) begin
      report_error(name, $sformatf("write %h for order %0d, which no accepted quad holds", 68'(word),
                                   word.order));
      return;
    end

    if (word.rate == RATE_FINE) begin
      for (int p = 0; p < 4; p++) begin
        if (word.mask[4*p +: 4] != 4'd0) begin
          pixel = tile * 16 + int'(word.slot) * 4 + p;
          if (pixel_fine_sequence.exists(pixel) && pixel_fine_sequence[pixel] > serial) begin
            report_error(name, $sformatf("fine write of quad %0d on tile %0d slot %0d after the fine write of younger quad %0d",
                                         serial, tile, word.slot, pixel_fine_sequence[pixel]));
          end
          pixel_fine_sequence[pixel] = serial;
        end
      end
      if (tile_coarse_sequence.exists(tile) && tile_coarse_sequence[tile] > serial) begin
        report_error(name, $sformatf("fine write of quad %0d on tile %0d after the coarse write of younger quad %0d",
                                     serial, tile, tile_coarse_sequence[tile]));
      end
    end else begin
      if (tile_write_sequence.exists(tile) && tile_write_sequence[tile] > serial) begin
        report_error(name, $sformatf("coarse write of quad %0d on tile %0d after a write of younger quad %0d",
                                     serial, tile, tile_write_sequence[tile]));
      end
      foreach (open_fine_tile[i]) begin
        if (open_fine_tile[i] == tile && open_fine_sequence[i] < serial) begin
          report_error(name, $sformatf("coarse write of quad %0d on tile %0d before the retire of older fine quad %0d",
                                       serial, tile, open_fine_sequence[i]));
        end
      end
      if (!tile_coarse_sequence.exists(tile) || tile_coarse_sequence[tile] < serial) begin
        tile_coarse_sequence[tile] = serial;
      end
    end

    if (!tile_write_sequence.exists(tile) || tile_write_sequence[tile] < serial) begin
      tile_write_sequence[tile] = serial;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Write transfer
  // ---------------------------------------------------------------------------
  function automatic void take_write(write_word_t word);
    int           latency;
    retire_word_t retire;

    if (!word.last) begin
      return;
    end
    latency = (latency_max > latency_min) ? int'($urandom_range(latency_max, latency_min)) : latency_min;
    if (latency < 1) begin
      latency = 1;
    end
    retire.kind  = (word.rate != RATE_FINE);
    retire.slot  = word.slot;
    retire.tile  = word.tile;
    retire.order = word.order;
    pending_word.push_back(retire);
    pending_due.push_back(cycle + longint'(latency));
    pending_sequence.push_back(sequence_of_order[word.order]);
    if (word.rate == RATE_FINE) begin
      open_fine_tile.push_back(int'(word.tile));
      open_fine_sequence.push_back(sequence_of_order[word.order]);
    end
  endfunction

  function automatic void close_fine(int tile, int serial);
    foreach (open_fine_tile[i]) begin
      if (open_fine_tile[i] == tile && open_fine_sequence[i] == serial) begin
        open_fine_tile.delete(i);
        open_fine_sequence.delete(i);
        return;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Retire choice, any due entry in random order
  // ---------------------------------------------------------------------------
  function automatic void offer_retire(inout logic offered);
    int due[$];
    int pick;

    if (injected.size() != 0) begin
      rt_valid          <= 1'b1;
      rt_data           <= injected.pop_front();
      offering_injected  = 1'b1;
      offered            = 1'b1;
      return;
    end
    if (int'($urandom_range(99, 0)) >= retire_percent) begin
      return;
    end
    foreach (pending_due[i]) begin
      if (pending_due[i] <= cycle && (!retire_gate || retire_free.exists(pending_sequence[i]))) begin
        due.push_back(i);
      end
    end
    if (due.size() == 0) begin
      return;
    end
    pick              = due[$urandom_range(due.size() - 1, 0)];
    rt_valid         <= 1'b1;
    rt_data          <= 22'(pending_word[pick]);
    offering_injected = 1'b0;
    offered           = 1'b1;
    offered_sequence  = pending_sequence[pick];
    pending_word.delete(pick);
    pending_due.delete(pick);
    pending_sequence.delete(pick);
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    ready_draw = (!ready_waits_valid || wr_valid) && (int'($urandom_range(99, 0)) < ready_percent);
    offering   = rt_valid;

    if (!rst_n) begin
      clear_state();
      rt_valid <= 1'b0;
      offering  = 1'b0;
    end else begin
      // Acceptance order
      if (quad_valid && quad_ready) begin
        sequence_of_order[accepted % 512] = accepted;
        accepted++;
      end

      // Write port
      if (holding && (!wr_valid || wr_data != held_data)) begin
        report_error(name, $sformatf("write %h withdrawn or changed before its transfer", held_data));
      end
      if (wr_valid && !holding) begin
        check_fields(write_word_t'(wr_data));
        check_order(write_word_t'(wr_data));
      end
      if (wr_valid && wr_ready) begin
        take_write(write_word_t'(wr_data));
        holding = 1'b0;
      end else begin
        holding   = wr_valid;
        held_data = wr_data;
      end

      // Retire port
      if (rt_valid && rt_ready) begin
        if (!offering_injected && !rt_data[21]) begin
          close_fine(int'(rt_data[18:9]), offered_sequence);
        end
        rt_valid <= 1'b0;
        offering  = 1'b0;
        offer_retire(offering);
      end else if (!rt_valid) begin
        offer_retire(offering);
      end
    end

    wr_ready <= ready_draw && !buffer_full(offering);
  end

endmodule
