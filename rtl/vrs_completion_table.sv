// ============================================================================
// vrs_completion_table.sv
// In-order completion table and release port
// ============================================================================

module vrs_completion_table
  import vrs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // Allocation from the broadcast register
  input  logic                               alloc_valid,
  input  logic [ORDER_W-1:0]                 alloc_order,
  input  logic [PARTITIONS-1:0]              alloc_owed,
  input  logic [EXPORT_W-1:0]                alloc_export,
  input  logic [TAG_W-1:0]                   alloc_tag,

  // Completions, one port per partition
  input  logic [PARTITIONS-1:0]              cpl_valid,
  input  logic [PARTITIONS-1:0][ORDER_W-1:0] cpl_order,

  // Release port
  output logic                               rel_valid,
  output logic [EXPORT_W-1:0]                rel_export,
  output logic [TAG_W-1:0]                   rel_tag,

  // Events
  output logic                               released,
  output logic [PARTITIONS-1:0]              orphan
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS     = ENTRIES / GROUP_SIZE;
  localparam int GROUP_W    = $clog2(GROUP_SIZE);
  localparam int WINDOW     = 8;
  localparam int WINDOWS    = ENTRIES / WINDOW;
  localparam int WINDOW_W   = $clog2(WINDOW);

  // --------------------------------------------------------------------------
  // Completion input registers
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0]              cpl_valid_q;
  logic [PARTITIONS-1:0][ORDER_W-1:0] cpl_order_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= '0;
      cpl_order_q <= '0;
    end else begin
      cpl_valid_q <= cpl_valid;
      cpl_order_q <= cpl_order;
    end
  end

  // --------------------------------------------------------------------------
  // Entry predecode, group of 16 and entry within the group
  // --------------------------------------------------------------------------
  // The reset is folded into the lines that keep and set owed bits, so each
  // bit needs only its own value and four lines.
  logic [GROUPS-1:0]                       alloc_group;
  logic [GROUP_SIZE-1:0][PARTITIONS-1:0]   alloc_entry;
  logic [PARTITIONS-1:0][GROUPS-1:0]       clear_group;
  logic [PARTITIONS-1:0][GROUP_SIZE-1:0]   clear_entry;
  logic [PARTITIONS-1:0][GROUPS-1:0]       keep_group;
  logic [PARTITIONS-1:0][GROUP_SIZE-1:0]   keep_entry;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group_decode
    localparam logic [ORDER_W-GROUP_W-1:0] GROUP_INDEX = (ORDER_W - GROUP_W)'(g);

    assign alloc_group[g] = alloc_valid & rst_n & (alloc_order[ORDER_W-1:GROUP_W] == GROUP_INDEX);

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
      assign clear_group[p][g] = cpl_valid_q[p] & (cpl_order_q[p][ORDER_W-1:GROUP_W] == GROUP_INDEX);
    end
  end

  for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_entry_decode
    localparam logic [GROUP_W-1:0] ENTRY_INDEX = GROUP_W'(i);

    assign alloc_entry[i] = (alloc_order[GROUP_W-1:0] == ENTRY_INDEX) ? alloc_owed : '0;

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
      assign clear_entry[p][i] = (cpl_order_q[p][GROUP_W-1:0] == ENTRY_INDEX);
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_keep
    assign keep_group[p] = ~clear_group[p] & {GROUPS{rst_n}};
    assign keep_entry[p] = ~clear_entry[p] & {GROUP_SIZE{rst_n}};
  end

  // --------------------------------------------------------------------------
  // Owed bits, one clock-gated bank per 16 entries
  // --------------------------------------------------------------------------
  logic [ENTRIES-1:0][PARTITIONS-1:0] owed;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [PARTITIONS-1:0]                 clear_in_group;
    logic                                  group_enable;
    logic                                  group_clk;
    logic [GROUP_SIZE-1:0][PARTITIONS-1:0] bank;
    logic [GROUP_SIZE-1:0][PARTITIONS-1:0] bank_next;

    for (genvar p = 0; p < PARTITIONS; p++) begin : g_part
      assign clear_in_group[p] = clear_group[p][g];
    end

    assign group_enable = alloc_group[g] | (|clear_in_group) | !rst_n;

    vrs_clock_gate u_cg (
      .clk         (clk),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // A free entry owes nothing, so allocation only sets bits, and a
    // completion for a free entry clears nothing.
    for (genvar i = 0; i < GROUP_SIZE; i++) begin : g_entry
      for (genvar p = 0; p < PARTITIONS; p++) begin : g_bit
        assign bank_next[i][p] = (bank[i][p] & (keep_group[p][g] | keep_entry[p][i]))
                               | (alloc_group[g] & alloc_entry[i][p]);
      end
    end

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        bank <= '0;
      end else begin
        bank <= bank_next;
      end
    end

    assign owed[g * GROUP_SIZE +: GROUP_SIZE] = bank;
  end

  // --------------------------------------------------------------------------
  // Orphan completions
  // --------------------------------------------------------------------------
  logic [PARTITIONS-1:0][ENTRIES-1:0] owed_hit;
  logic [PARTITIONS-1:0]              owed_read;
  logic [PARTITIONS-1:0]              orphan_q;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_orphan
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign owed_hit[p][e] = clear_group[p][e / GROUP_SIZE]
                            & clear_entry[p][e % GROUP_SIZE]
                            & owed[e][p];
    end

    assign owed_read[p] = |owed_hit[p];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan_q <= '0;
    end else begin
      orphan_q <= cpl_valid_q & ~owed_read;
    end
  end

  assign orphan = orphan_q;

  // --------------------------------------------------------------------------
  // Head window
  // --------------------------------------------------------------------------
  // The done bits of the head's group of eight and of the entry after the
  // group are registered each cycle, selected by a one-hot copy of the
  // head's group. Done bits of live entries only rise, so a window one
  // cycle old is safe for the head and for the entry after it.
  logic [ORDER_W-1:0]  head;
  logic [ORDER_W-1:0]  used;
  logic [WINDOWS-1:0]  head_window;
  logic [ENTRIES-1:0]  done;
  logic [WINDOW:0]     window;
  logic [WINDOW:0]     window_q;
  logic [WINDOW_W-1:0] base_q;
  logic [1:0]          live_q;
  logic                read_valid_q;
  logic                read_bank_q;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_done
    assign done[e] = (owed[e] == '0);
  end

  for (genvar k = 0; k <= WINDOW; k++) begin : g_window
    logic [WINDOWS-1:0] selected;

    for (genvar w = 0; w < WINDOWS; w++) begin : g_select
      if (k < WINDOW) begin : g_own
        assign selected[w] = head_window[w] & done[w * WINDOW + k];
      end else begin : g_next
        assign selected[w] = head_window[w] & done[((w + 1) % WINDOWS) * WINDOW];
      end
    end

    assign window[k] = |selected;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_q <= '0;
      base_q   <= '0;
      live_q   <= '0;
    end else begin
      window_q <= window;
      base_q   <= head[WINDOW_W-1:0];
      live_q   <= {(used > ORDER_W'(1)), (used != '0)};
    end
  end

  // --------------------------------------------------------------------------
  // Release decision
  // --------------------------------------------------------------------------
  // The head is the window's base entry, or the next one when the last
  // cycle released.
  logic [WINDOW-1:0] shifted;
  logic              head_done;
  logic              head_live;
  logic              conflict;
  logic              release_head;

  assign shifted   = read_valid_q ? window_q[WINDOW:1] : window_q[WINDOW-1:0];
  assign head_done = shifted[base_q];
  assign head_live = read_valid_q ? live_q[1] : live_q[0];

  // An allocation write on the head's bank wins, and the head is read the
  // next cycle, when the allocation moves to the other bank.
  assign conflict     = alloc_valid & (alloc_order[0] == head[0]);
  assign release_head = head_done & head_live & !conflict;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= '0;
      head_window  <= WINDOWS'(1);
      used         <= '0;
      read_valid_q <= 1'b0;
      read_bank_q  <= 1'b0;
    end else begin
      if (release_head) begin
        head <= head + ORDER_W'(1);
      end
      if (release_head && (head[WINDOW_W-1:0] == '1)) begin
        head_window <= {head_window[WINDOWS-2:0], head_window[WINDOWS-1]};
      end
      if (alloc_valid && !release_head) begin
        used <= used + ORDER_W'(1);
      end else if (!alloc_valid && release_head) begin
        used <= used - ORDER_W'(1);
      end
      read_valid_q <= release_head;
      read_bank_q  <= head[0];
    end
  end

  assign released = read_valid_q;

  // --------------------------------------------------------------------------
  // Export and tag banks, interleaved by order[0]
  // --------------------------------------------------------------------------
  logic [1:0]                bank_write;
  logic [1:0]                bank_enable;
  logic [1:0][ORDER_W-2:0]   bank_addr;
  logic [31:0]               bank_wdata;
  logic [1:0][31:0]          bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_bank_port
    assign bank_write[b]  = alloc_valid & (alloc_order[0] == 1'(b));
    assign bank_enable[b] = bank_write[b] | (release_head & (head[0] == 1'(b)));
    assign bank_addr[b]   = bank_write[b] ? alloc_order[ORDER_W-1:1] : head[ORDER_W-1:1];
  end

  // Word: spare [31:28], tag [27:12], export [11:0]
  assign bank_wdata = {4'd0, alloc_tag, alloc_export};

  vrs_sram_256x32 u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable[0]),
    .write   (bank_write[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[0])
  );

  vrs_sram_256x32 u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (bank_enable[1]),
    .write   (bank_write[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata),
    .rdata   (bank_rdata[1])
  );

  // --------------------------------------------------------------------------
  // Release registers at the west edge
  // --------------------------------------------------------------------------
  logic                rel_valid_q;
  logic [EXPORT_W-1:0] rel_export_q;
  logic [TAG_W-1:0]    rel_tag_q;
  logic [31:0]         read_word;
  logic                unused_spare;

  assign read_word    = read_bank_q ? bank_rdata[1] : bank_rdata[0];
  assign unused_spare = ^read_word[31:EXPORT_W + TAG_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid_q  <= 1'b0;
      rel_export_q <= '0;
      rel_tag_q    <= '0;
    end else begin
      rel_valid_q <= read_valid_q;
      if (read_valid_q) begin
        rel_export_q <= read_word[EXPORT_W-1:0];
        rel_tag_q    <= read_word[EXPORT_W +: TAG_W];
      end
    end
  end

  // Valid falls as soon as the core reset is asserted
  assign rel_valid  = rel_valid_q & rst_n;
  assign rel_export = rel_export_q;
  assign rel_tag    = rel_tag_q;

endmodule
