// ============================================================================
// vrs_scoreboard.sv
// Tile scoreboard and its read-modify-write pipeline
// ============================================================================

module vrs_scoreboard
  import vrs_pkg::*;
#(
  parameter int EXPAND_DEPTH = 4,
  parameter int EXPAND_CNT_W = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Lookup candidate from the input FIFO
  input  logic                      look_valid,
  input  logic                      look_empty,
  input  logic [ORDER_W-1:0]        look_order,
  input  logic [1:0]                look_rate,
  input  logic [1:0]                look_slot,
  input  logic [TILE_W-1:0]         look_tile,
  output logic                      look_pending,
  output logic                      look_pop,

  // Retire candidate
  input  logic                      rt_valid,
  input  logic [RT_W-1:0]           rt_data,
  output logic                      rt_pop,

  // Hold queue head
  input  logic                      hold_valid,
  input  logic [ORDER_W-1:0]        hold_order,
  input  logic [1:0]                hold_rate,
  input  logic [1:0]                hold_slot,
  input  logic [TILE_W-1:0]         hold_tile,
  input  logic                      hold_at_limit,
  output logic                      hold_stage,
  output logic                      hold_push,
  output logic                      hold_pop,

  // Expander queue
  input  logic [EXPAND_CNT_W-1:0]   expand_count,
  output logic                      expand_stage,
  output logic                      expand_push,
  output logic                      expand_from_hold,

  // Status, completions and events
  output logic                      swept,
  output logic                      cpl_valid,
  output logic [ORDER_W-1:0]        cpl_order,
  output logic                      ev_sweep_done,
  output logic                      ev_stray_retire
);

  // ---------------------------------------------------------------------------
  // Word layout and banking
  // ---------------------------------------------------------------------------
  localparam int BANKS      = 8;
  localparam int BANK_W     = 3;
  localparam int ROW_W      = 7;
  localparam int WORD_W     = 64;
  localparam int SLOTS      = 4;
  localparam int SLOT_W     = 16;
  localparam int COUNT_W    = 6;
  localparam int TAG_LSB    = 6;
  localparam int HELD_BIT   = 15;

  // Issuing an operation leaves one entry free for a release by a retire
  localparam logic [EXPAND_CNT_W-1:0] ROOM_IDLE   = EXPAND_CNT_W'(EXPAND_DEPTH - 2);
  localparam logic [EXPAND_CNT_W-1:0] ROOM_BUSY   = EXPAND_CNT_W'(EXPAND_DEPTH - 3);
  localparam logic [EXPAND_CNT_W-1:0] EXPAND_FULL = EXPAND_CNT_W'(EXPAND_DEPTH);

  function automatic logic [BANKS-1:0] bank_hot(input logic [BANK_W-1:0] bank);
    bank_hot = BANKS'(1) << bank;
  endfunction

  function automatic logic [SLOTS-1:0] slot_hot(input logic [1:0] slot);
    slot_hot = SLOTS'(1) << slot;
  endfunction

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  // Sweep
  logic                 sweep_active;
  logic [ROW_W-1:0]     sweep_row;
  logic                 sweep_last;
  logic                 d_sweep;

  // Hold queue head operation
  logic                 head_pending;

  // Decision stage operation, one flag per kind
  logic                 op_look_fine;
  logic                 op_look_coarse;
  logic                 op_look_empty;
  logic                 op_check;
  logic                 op_release;
  logic                 op_rt_fine;
  logic                 op_rt_coarse;
  logic                 d_touch;
  logic [BANK_W-1:0]    d_bank;
  logic [BANKS-1:0]     d_read_bank;
  logic [BANKS-1:0]     d_write_bank;
  logic [ROW_W-1:0]     d_row;
  logic                 d_forward;
  logic [TILE_W-1:0]    d_tile;
  logic [SLOTS-1:0]     d_slot;
  logic [ORDER_W-1:0]   d_order;
  logic [ORDER_W-1:0]   d_rt_order;
  logic [WORD_W-1:0]    forward_word;

  // Banks
  logic [BANKS-1:0]     bank_enable;
  logic [ROW_W-1:0]     bank_addr  [BANKS];
  logic [WORD_W-1:0]    bank_rdata [BANKS];
  logic [WORD_W-1:0]    new_word;

  // Decision stage results used by the issue stage
  logic                 kill_look;
  logic                 kill_head;
  logic                 head_retry;

  // ---------------------------------------------------------------------------
  // Issue stage
  // ---------------------------------------------------------------------------
  logic                 rt_fine;
  logic [ORDER_W-1:0]   rt_order;
  logic [TILE_W-1:0]    rt_tile;
  logic [1:0]           rt_slot;

  assign rt_fine  = ~rt_data[RT_KIND_BIT];
  assign rt_order = rt_data[RT_ORDER_LSB +: ORDER_W];
  assign rt_tile  = rt_data[RT_TILE_LSB +: TILE_W];
  assign rt_slot  = rt_data[RT_SLOT_LSB +: 2];

  // Bank of tile {ty'[4:0], tx'[4:0]} is tx'[2:0] ^ ty'[2:0], and its row
  // {ty'[4:0], tx'[4:3]}
  logic [BANK_W-1:0] rt_bank;
  logic [BANK_W-1:0] head_bank;
  logic [BANK_W-1:0] look_bank;

  assign rt_bank   = rt_tile[2:0] ^ rt_tile[7:5];
  assign head_bank = hold_tile[2:0] ^ hold_tile[7:5];
  assign look_bank = look_tile[2:0] ^ look_tile[7:5];

  logic [ROW_W-1:0] rt_row;
  logic [ROW_W-1:0] head_row;
  logic [ROW_W-1:0] look_row;

  assign rt_row    = {rt_tile[9:5], rt_tile[4:3]};
  assign head_row  = {hold_tile[9:5], hold_tile[4:3]};
  assign look_row  = {look_tile[9:5], look_tile[4:3]};

  // Same word as the write-back, or another word of its bank
  logic rt_same;
  logic head_same;
  logic look_same;
  logic rt_block;
  logic head_block;
  logic look_block;

  assign rt_same    = d_touch & (rt_tile == d_tile);
  assign head_same  = d_touch & (hold_tile == d_tile);
  assign look_same  = d_touch & (look_tile == d_tile);

  assign rt_block   = rt_fine & d_touch & (rt_bank == d_bank) & ~rt_same;
  assign head_block = d_touch & (head_bank == d_bank) & ~head_same;
  assign look_block = ~look_empty & d_touch & (look_bank == d_bank) & ~look_same;

  // Expander room, counting a push by the decision stage
  logic expand_room;

  assign expand_room = d_touch ? (expand_count <= ROOM_BUSY) : (expand_count <= ROOM_IDLE);

  // Priority: fine retire, head operation, lookup. A coarse retire needs no
  // word, so it passes beside a head operation or a non-empty lookup and
  // only an empty lookup, which completes too, has to wait for it.
  //
  // A fine retire held off by the write-back also holds off every operation
  // on the word being written, so that bank is free in the next cycle and
  // the retire waits one cycle at most.
  logic rt_stall;
  logic take_rt;
  logic take_rt_coarse;
  logic take_head;
  logic take_look;

  assign rt_stall       = rt_valid & rt_fine & rt_block;
  assign take_rt        = swept & rt_valid & rt_fine & ~rt_block;
  assign take_rt_coarse = swept & rt_valid & ~rt_fine;
  assign take_head      = swept & ~take_rt & hold_valid & head_pending & expand_room & ~head_block
                        & ~(rt_stall & head_same);
  assign take_look      = swept & ~take_rt & ~take_head & look_valid & ~look_block
                        & ~(rt_stall & look_same & ~look_empty)
                        & (look_empty ? ~take_rt_coarse : expand_room);

  assign rt_pop = take_rt | take_rt_coarse;

  // Selected operation
  logic                 issue_forward;
  logic [BANKS-1:0]     issue_bank_hot;
  logic [BANK_W-1:0]    issue_bank;
  logic [TILE_W-1:0]    issue_tile;
  logic [1:0]           issue_slot;
  logic [ORDER_W-1:0]   issue_order;
  logic [ROW_W-1:0]     issue_row;

  assign issue_forward  = (take_rt & rt_same)
                        | (take_head & head_same)
                        | (take_look & ~look_empty & look_same);

  assign issue_bank_hot = ({BANKS{take_rt}} & bank_hot(rt_bank))
                        | ({BANKS{take_head}} & bank_hot(head_bank))
                        | ({BANKS{take_look & ~look_empty}} & bank_hot(look_bank));

  assign issue_tile     = ({TILE_W{take_rt}} & rt_tile)
                        | ({TILE_W{take_head}} & hold_tile)
                        | ({TILE_W{take_look}} & look_tile);

  assign issue_slot     = ({2{take_rt}} & rt_slot)
                        | ({2{take_head}} & hold_slot)
                        | ({2{take_look}} & look_slot);

  assign issue_order    = ({ORDER_W{take_rt}} & rt_order)
                        | ({ORDER_W{take_head}} & hold_order)
                        | ({ORDER_W{take_look}} & look_order);

  assign issue_bank     = ({BANK_W{take_rt}} & rt_bank)
                        | ({BANK_W{take_head}} & head_bank)
                        | ({BANK_W{take_look}} & look_bank);

  assign issue_row      = ({ROW_W{take_rt}} & rt_row)
                        | ({ROW_W{take_head}} & head_row)
                        | ({ROW_W{take_look}} & look_row);

  // A lookup that fails in the decision stage kills the lookup behind it,
  // which must not overtake it. A head that is released or deferred there
  // kills the head operation issued for it.
  logic look_go;
  logic head_go;
  logic touch_next;

  assign look_go    = take_look & ~kill_look;
  assign head_go    = take_head & ~kill_head;
  assign touch_next = take_rt | head_go | (look_go & ~look_empty);

  // ---------------------------------------------------------------------------
  // Bank access
  // ---------------------------------------------------------------------------
  // The write-back owns its bank. A read of the same word shares the access
  // and takes the forward, and a read of another word was blocked above.
  //
  // Each bank takes its address from the first candidate that wants it,
  // without waiting for the issue decision. A candidate passed over on its
  // bank lost either to the write-back, which owns the address, or to a
  // higher candidate, in which case nothing else was issued to that bank.
  logic rt_want;
  logic head_want;

  assign rt_want   = swept & rt_valid & rt_fine;
  assign head_want = swept & hold_valid & head_pending & expand_room;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign bank_enable[b] = d_write_bank[b] | issue_bank_hot[b];
    assign bank_addr[b]   = d_write_bank[b]                    ? d_row
                          : (rt_want & (rt_bank == b))         ? rt_row
                          : (head_want & (head_bank == b))     ? head_row
                          :                                      look_row;

    vrs_sram_128x64 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (bank_enable[b]),
      .write   (d_write_bank[b]),
      .addr    (bank_addr[b]),
      .wdata   (new_word),
      .rdata   (bank_rdata[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Sweep
  // ---------------------------------------------------------------------------
  assign sweep_last = sweep_active & (&sweep_row);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active  <= 1'b1;
      sweep_row     <= '0;
      d_sweep       <= 1'b0;
      swept         <= 1'b0;
      ev_sweep_done <= 1'b0;
    end else begin
      if (sweep_active) begin
        sweep_row <= sweep_row + 1'b1;
      end
      if (sweep_last) begin
        sweep_active <= 1'b0;
      end
      d_sweep       <= sweep_active;
      ev_sweep_done <= d_sweep & ~sweep_active;
      if (d_sweep & ~sweep_active) begin
        swept <= 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_look_fine   <= 1'b0;
      op_look_coarse <= 1'b0;
      op_look_empty  <= 1'b0;
      op_check       <= 1'b0;
      op_release     <= 1'b0;
      op_rt_fine     <= 1'b0;
      op_rt_coarse   <= 1'b0;
      d_touch        <= 1'b0;
      d_bank         <= '0;
      d_read_bank    <= '0;
      d_write_bank   <= '0;
      d_row          <= '0;
      d_forward      <= 1'b0;
      d_tile         <= '0;
      d_slot         <= '0;
      d_order        <= '0;
      d_rt_order     <= '0;
    end else begin
      op_look_fine   <= look_go & ~look_empty & (look_rate == RATE_FINE);
      op_look_coarse <= look_go & ~look_empty & (look_rate != RATE_FINE);
      op_look_empty  <= look_go & look_empty;
      op_check       <= head_go & (hold_rate != RATE_FINE);
      op_release     <= head_go & (hold_rate == RATE_FINE);
      op_rt_fine     <= take_rt;
      op_rt_coarse   <= take_rt_coarse;
      d_touch        <= touch_next;
      d_bank         <= issue_bank;
      d_read_bank    <= issue_bank_hot & {BANKS{~issue_forward}};
      d_write_bank   <= sweep_active ? {BANKS{1'b1}} : (issue_bank_hot & {BANKS{touch_next}});
      d_row          <= sweep_active ? sweep_row : issue_row;
      d_forward      <= issue_forward;
      d_tile         <= issue_tile;
      d_slot         <= slot_hot(issue_slot);
      d_order        <= issue_order;
      d_rt_order     <= rt_order;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage: forward loop
  // ---------------------------------------------------------------------------
  // Everything from the bank select to new_word is the one-cycle loop. Only
  // registered selects and hold-queue head fields enter it from the side.

  // Word select, one-hot across the forward and the eight banks
  logic [WORD_W-1:0] word;

  always_comb begin
    word = {WORD_W{d_forward}} & forward_word;
    for (int b = 0; b < BANKS; b++) begin
      word = word | ({WORD_W{d_read_bank[b]}} & bank_rdata[b]);
    end
  end

  // Slot fields and parallel detects
  logic [COUNT_W-1:0] count [SLOTS];
  logic [ORDER_W-1:0] tag   [SLOTS];
  logic [SLOTS-1:0]   held;
  logic [SLOTS-1:0]   count_zero;
  logic [SLOTS-1:0]   count_one;
  logic [SLOTS-1:0]   count_full;
  logic [SLOTS-1:0]   tag_head;

  for (genvar k = 0; k < SLOTS; k++) begin : gen_field
    assign count[k]      = word[k*SLOT_W +: COUNT_W];
    assign tag[k]        = word[k*SLOT_W + TAG_LSB +: ORDER_W];
    assign held[k]       = word[k*SLOT_W + HELD_BIT];
    assign count_zero[k] = (count[k] == '0);
    assign count_one[k]  = (count[k] == COUNT_W'(1));
    assign count_full[k] = (&count[k]);
    assign tag_head[k]   = (tag[k] == hold_order);
  end

  logic slot_full;
  logic slot_zero;
  logic slot_held;
  logic tile_busy;
  logic tile_zero;
  logic tile_zero_after;

  assign slot_full       = |(d_slot & count_full);
  assign slot_zero       = |(d_slot & count_zero);
  assign slot_held       = |(d_slot & held);
  assign tile_busy       = |(held | ~count_zero);
  assign tile_zero       = &count_zero;
  assign tile_zero_after = &((d_slot & count_one) | (~d_slot & count_zero));

  // Lookup
  logic look_hold;
  logic look_issue;
  logic look_done;

  assign look_hold  = ((op_look_fine & slot_held) | (op_look_coarse & tile_busy)) & ~hold_at_limit;
  assign look_issue = (op_look_fine & ~slot_held & ~slot_full) | (op_look_coarse & ~tile_busy);
  assign look_done  = look_hold | look_issue;

  // Head operation
  logic check_release;
  logic release_issue;

  assign check_release = op_check & tile_zero;
  assign release_issue = op_release & ~slot_full;

  // Retire, and the coarse head it may free. A tile that is zero after the
  // decrement had a count of one at the retired slot, so the stray check is
  // left out of the release path.
  logic head_match;
  logic expand_space;
  logic rt_stray;
  logic rt_done;
  logic rt_release;
  logic rt_defer;

  assign head_match   = hold_valid & (hold_rate != RATE_FINE) & (hold_tile == d_tile);
  assign expand_space = (expand_count != EXPAND_FULL);
  assign rt_stray     = op_rt_fine & slot_zero;
  assign rt_done      = op_rt_fine & ~slot_zero;
  assign rt_release   = op_rt_fine & head_match & expand_space & tile_zero_after;
  assign rt_defer     = op_rt_fine & head_match & ~expand_space & tile_zero_after;

  logic release_any;

  assign release_any = check_release | release_issue | rt_release;

  // Word update
  logic [SLOTS-1:0] look_cover;
  logic             coarse_load;

  assign look_cover  = op_look_coarse ? {SLOTS{1'b1}} : (d_slot & {SLOTS{op_look_fine}});
  assign coarse_load = op_look_coarse & look_done;

  for (genvar k = 0; k < SLOTS; k++) begin : gen_update
    logic               count_up;
    logic               count_down;
    logic [COUNT_W-1:0] next_count;
    logic [ORDER_W-1:0] next_tag;
    logic               next_held;

    assign count_up   = d_slot[k] & ((op_look_fine & look_issue) | release_issue);
    assign count_down = d_slot[k] & rt_done;

    assign next_count = count_up   ? count[k] + 1'b1
                      : count_down ? count[k] - 1'b1
                      :              count[k];
    assign next_tag   = (look_cover[k] & look_done) ? d_order : tag[k];
    assign next_held  = coarse_load ? tile_busy : (held[k] & ~(release_any & tag_head[k]));

    assign new_word[k*SLOT_W +: SLOT_W] = {next_held, next_tag, next_count};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_word <= '0;
    end else begin
      forward_word <= new_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Decision stage: queue control
  // ---------------------------------------------------------------------------
  assign kill_look        = (op_look_fine | op_look_coarse) & ~look_done;
  assign kill_head        = release_any | rt_defer;
  assign head_retry       = kill_head | (op_release & slot_full);

  assign look_pending     = op_look_fine | op_look_coarse | op_look_empty;
  assign look_pop         = op_look_empty | look_done;

  assign hold_stage       = op_look_fine | op_look_coarse;
  assign hold_push        = look_hold;
  assign hold_pop         = release_any;

  assign expand_stage     = op_look_fine | op_look_coarse | op_check | op_release
                          | (op_rt_fine & head_match);
  assign expand_push      = look_issue | release_any;
  assign expand_from_hold = ~(op_look_fine | op_look_coarse);

  // Head state: pending until a head operation leaves the issue stage, back
  // to pending when the head changes or its operation could not finish
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_pending <= 1'b1;
    end else if (head_retry) begin
      head_pending <= 1'b1;
    end else if (take_head) begin
      head_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Completions and events
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid       <= 1'b0;
      cpl_order       <= '0;
      ev_stray_retire <= 1'b0;
    end else begin
      cpl_valid       <= rt_done | op_rt_coarse | op_look_empty;
      cpl_order       <= op_rt_coarse ? d_rt_order : d_order;
      ev_stray_retire <= rt_stray;
    end
  end

endmodule
