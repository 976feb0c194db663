// ============================================================================
// vrs_reference_model.sv
// Predicted writes and releases from accepted quads
// ============================================================================

module vrs_reference_model
  import vrs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic         quad_valid,
  input  logic         quad_ready,
  input  quad_t        quad,

  input  logic         rel_valid,
  input  logic [11:0]  rel_export,
  input  logic [15:0]  rel_tag,

  input  logic [3:0]   wr_valid,
  input  logic [3:0]   wr_ready,
  input  logic [67:0]  wr_data [4],

  input  logic [3:0]   rt_valid,
  input  logic [3:0]   rt_ready,
  input  logic [21:0]  rt_data [4]
);

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // State since the last core reset
  // ---------------------------------------------------------------------------
  int              accepted;
  int              released;
  int              reserved_quads;
  int              outstanding_max;
  int              unmatched_fine_retires;
  int              unmatched_coarse_retires;
  int              writes_seen;
  longint          last_activity_cycle;

  // Largest acceptance-to-first-write distance, cleared by the test
  int              latency_max;

  quad_record      release_queue[$];
  fragment_record  fragments[int];
  longint          first_write_cycle[int];
  longint          accept_cycle[int];

  initial begin
    clear_state();
    latency_max = 0;
  end

  function automatic void clear_state();
    accepted                 = 0;
    released                 = 0;
    reserved_quads           = 0;
    outstanding_max          = 0;
    unmatched_fine_retires   = 0;
    unmatched_coarse_retires = 0;
    writes_seen              = 0;
    last_activity_cycle      = cycle;
    release_queue.delete();
    fragments.delete();
    first_write_cycle.delete();
    accept_cycle.delete();
  endfunction

  function automatic int fragment_key(int port, logic [8:0] order, logic [9:0] tile);
    return (port << 19) | (int'(order) << 10) | int'(tile);
  endfunction

  function automatic int outstanding();
    return release_queue.size();
  endfunction

  // ---------------------------------------------------------------------------
  // Prediction of one fragment
  // ---------------------------------------------------------------------------
  // A coarse fragment writes its nonzero slots in increasing order and marks
  // the final one, so an empty fragment adds nothing.
  function automatic void add_fragment(quad_record record, logic [8:0] order, int tile_x,
                                       int tile_y, logic [63:0] tile_mask, int fine_slot);
    fragment_record fragment;
    write_word_t    word;
    int             key;
    int             last_slot;

    fragment        = new();
    fragment.parent = record;
    fragment.port   = int'(tile_partition(6'(tile_x), 6'(tile_y)));
    fragment.tile   = tile_local(6'(tile_x), 6'(tile_y));
    fragment.order  = order;

    if (record.quad.rate == RATE_FINE) begin
      if (tile_mask[15:0] == 16'd0) begin
        return;
      end
      word.mask         = tile_mask[15:0];
      word.x            = 8'(tile_x * 4 + 2 * (fine_slot % 2));
      word.y            = 8'(tile_y * 4 + 2 * (fine_slot / 2));
      word.export_index = record.quad.export_index;
      word.order        = order;
      word.tile         = fragment.tile;
      word.slot         = 2'(fine_slot);
      word.rate         = RATE_FINE;
      word.last         = 1'b1;
      fragment.words.push_back(68'(word));
    end else begin
      last_slot = -1;
      for (int k = 0; k < 4; k++) begin
        if (tile_mask[16*k +: 16] != 16'd0) begin
          last_slot = k;
        end
      end
      if (last_slot < 0) begin
        return;
      end
      for (int k = 0; k < 4; k++) begin
        if (tile_mask[16*k +: 16] != 16'd0) begin
          word.mask         = tile_mask[16*k +: 16];
          word.x            = 8'(tile_x * 4 + 2 * (k % 2));
          word.y            = 8'(tile_y * 4 + 2 * (k / 2));
          word.export_index = record.quad.export_index;
          word.order        = order;
          word.tile         = fragment.tile;
          word.slot         = 2'(k);
          word.rate         = record.quad.rate;
          word.last         = (k == last_slot);
          fragment.words.push_back(68'(word));
        end
      end
    end

    key = fragment_key(fragment.port, order, fragment.tile);
    if (fragments.exists(key)) begin
      report_error("reference", $sformatf("quad %0d reuses order %0d on port %0d tile %0d before the older fragment retired",
                                          record.serial, order, fragment.port, fragment.tile));
    end
    fragments[key] = fragment;
    record.fragments_open++;
  endfunction

  // ---------------------------------------------------------------------------
  // Acceptance
  // ---------------------------------------------------------------------------
  function automatic void accept_quad(quad_t offered);
    quad_record  record;
    logic [8:0]  order;
    int          tile_x;
    int          tile_y;

    record                   = new();
    record.serial            = accepted;
    record.quad              = offered;
    record.accept_cycle      = cycle;
    record.first_write_cycle = -1;
    record.fragments_open    = 0;
    order                    = 9'(accepted);
    accept_cycle[accepted]   = cycle;

    case (offered.rate)
      RATE_FINE: begin
        tile_x = int'(offered.x[7:2]);
        tile_y = int'(offered.y[7:2]);
        add_fragment(record, order, tile_x, tile_y, {48'd0, offered.mask[15:0]},
                     int'({offered.y[1], offered.x[1]}));
      end
      RATE_COARSE2: begin
        tile_x = int'(offered.x[7:2]);
        tile_y = int'(offered.y[7:2]);
        add_fragment(record, order, tile_x, tile_y, offered.mask[63:0], 0);
      end
      RATE_COARSE4: begin
        tile_x = int'({offered.x[7:3], 1'b0});
        tile_y = int'({offered.y[7:3], 1'b0});
        for (int t = 0; t < 4; t++) begin
          add_fragment(record, order, tile_x + t % 2, tile_y + t / 2, offered.mask[64*t +: 64], 0);
        end
      end
      default: begin
        reserved_quads++;
      end
    endcase

    release_queue.push_back(record);
    accepted++;
    if (release_queue.size() > outstanding_max) begin
      outstanding_max = release_queue.size();
    end
    if (release_queue.size() > OUTSTANDING_MAX) begin
      report_error("reference", $sformatf("%0d quads outstanding, above %0d", release_queue.size(),
                                          OUTSTANDING_MAX));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Write transfer
  // ---------------------------------------------------------------------------
  function automatic void take_write(int port, logic [67:0] data);
    write_word_t    word;
    fragment_record fragment;
    logic [67:0]    expected;
    int             key;
    int             latency;

    word = write_word_t'(data);
    key  = fragment_key(port, word.order, word.tile);
    writes_seen++;
    if (!fragments.exists(key)) begin
      report_error("reference", $sformatf("port %0d unexpected write %h (order %0d tile %0d slot %0d)",
                                          port, data, word.order, word.tile, word.slot));
      return;
    end
    fragment = fragments[key];
    if (fragment.words.size() == 0) begin
      report_error("reference", $sformatf("port %0d extra write %h for quad %0d", port, data,
                                          fragment.parent.serial));
      return;
    end
    expected = fragment.words.pop_front();
    if (data != expected) begin
      report_error("reference", $sformatf("port %0d quad %0d write %h, expected %h", port,
                                          fragment.parent.serial, data, expected));
    end

    if (fragment.parent.first_write_cycle < 0) begin
      fragment.parent.first_write_cycle         = cycle;
      first_write_cycle[fragment.parent.serial] = cycle;
      latency                                   = int'(cycle - fragment.parent.accept_cycle);
      if (latency > latency_max) begin
        latency_max = latency;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Retire transfer
  // ---------------------------------------------------------------------------
  function automatic void take_retire(int port, logic [21:0] data);
    retire_word_t   word;
    fragment_record fragment;
    int             key;

    word = retire_word_t'(data);
    key  = fragment_key(port, word.order, word.tile);
    if (!fragments.exists(key)) begin
      if (word.kind) begin
        unmatched_coarse_retires++;
      end else begin
        unmatched_fine_retires++;
      end
      return;
    end
    fragment = fragments[key];
    if (fragment.words.size() != 0) begin
      report_error("reference", $sformatf("port %0d retire %h for quad %0d before its last write",
                                          port, data, fragment.parent.serial));
    end
    fragment.parent.fragments_open--;
    fragments.delete(key);
  endfunction

  // ---------------------------------------------------------------------------
  // Release
  // ---------------------------------------------------------------------------
  // Retires of the current edge are taken after the release, so a quad that
  // is released in the cycle of its own final retire is an error.
  function automatic void take_release(logic [11:0] export_index, logic [15:0] tag);
    quad_record record;

    if (release_queue.size() == 0) begin
      report_error("reference", $sformatf("release export %h tag %h with no quad outstanding",
                                          export_index, tag));
      return;
    end
    record = release_queue.pop_front();
    released++;
    if (export_index != record.quad.export_index || tag != record.quad.tag) begin
      report_error("reference", $sformatf("release export %h tag %h, expected quad %0d export %h tag %h",
                                          export_index, tag, record.serial,
                                          record.quad.export_index, record.quad.tag));
    end
    if (record.fragments_open != 0) begin
      report_error("reference", $sformatf("quad %0d released with %0d fragments not retired",
                                          record.serial, record.fragments_open));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      clear_state();
    end else begin
      if (rel_valid) begin
        take_release(rel_export, rel_tag);
        last_activity_cycle = cycle;
      end
      for (int port = 0; port < 4; port++) begin
        if (wr_valid[port] && wr_ready[port]) begin
          take_write(port, wr_data[port]);
          last_activity_cycle = cycle;
        end
      end
      for (int port = 0; port < 4; port++) begin
        if (rt_valid[port] && rt_ready[port]) begin
          take_retire(port, rt_data[port]);
          last_activity_cycle = cycle;
        end
      end
      if (quad_valid && quad_ready) begin
        accept_quad(quad);
        last_activity_cycle = cycle;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // End-of-run check
  // ---------------------------------------------------------------------------
  function automatic void final_check(int expected_fine_strays, int expected_coarse_strays);
    int missing_writes;
    int missing_retires;

    missing_writes  = 0;
    missing_retires = 0;
    foreach (fragments[key]) begin
      missing_writes += fragments[key].words.size();
      missing_retires++;
    end
    if (missing_writes != 0 || missing_retires != 0) begin
      report_error("reference", $sformatf("%0d predicted writes and %0d retires never seen",
                                          missing_writes, missing_retires));
    end
    if (release_queue.size() != 0) begin
      report_error("reference", $sformatf("%0d quads never released, oldest is quad %0d",
                                          release_queue.size(), release_queue[0].serial));
    end
    if (unmatched_fine_retires != expected_fine_strays ||
        unmatched_coarse_retires != expected_coarse_strays) begin
      report_error("reference", $sformatf("%0d fine and %0d coarse retires matched no fragment, expected %0d and %0d",
                                          unmatched_fine_retires, unmatched_coarse_retires,
                                          expected_fine_strays, expected_coarse_strays));
    end
  endfunction

endmodule
