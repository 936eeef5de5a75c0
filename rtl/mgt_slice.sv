// =============================================================================
// mgt_slice.sv
// Group table slice: two banks, expansion and copy FIFO
// =============================================================================

module mgt_slice
  import mgt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Requests from the dispatcher
  input  logic                         lookup_valid,
  input  logic [SLICE_LOOKUP_BITS-1:0] lookup_data,
  input  logic                         update_valid,
  input  logic [SLICE_UPDATE_BITS-1:0] update_data,
  output logic [BANKS-1:0]             queue_credit,

  // Copy beats to the top
  output logic                         copy_valid,
  output logic [BEAT_BITS-1:0]         copy_data,
  input  logic                         copy_credit,

  // Status
  output logic                         idle,

  // BIST
  input  logic                         bist_active,
  input  logic                         bist_start,
  output logic                         bist_done,
  output logic [MACROS-1:0]            bist_fail,
  output logic [1:0]                   bist_first_macro,
  output logic [WORD_BITS-1:0]         bist_first_address,

  // Scan
  input  logic                         test_mode,
  input  logic                         scan_enable,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int QUEUE_BITS = 1 + WORD_BITS + 67;
  localparam int INFO_BITS  = 36;

  // ---------------------------------------------------------------------------
  // Slice input register
  // ---------------------------------------------------------------------------
  logic                         lookup_valid_q;
  logic [SLICE_LOOKUP_BITS-1:0] lookup_data_q;
  logic                         update_valid_q;
  logic [SLICE_UPDATE_BITS-1:0] update_data_q;
  logic                         copy_credit_q;
  logic                         bist_active_q;
  logic                         bist_start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      update_valid_q <= 1'b0;
      copy_credit_q  <= 1'b0;
      bist_active_q  <= 1'b0;
      bist_start_q   <= 1'b0;
    end else begin
      lookup_valid_q <= lookup_valid;
      update_valid_q <= update_valid;
      copy_credit_q  <= copy_credit;
      bist_active_q  <= bist_active;
      bist_start_q   <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid)
      lookup_data_q <= lookup_data;
    if (update_valid)
      update_data_q <= update_data;
  end

  // ---------------------------------------------------------------------------
  // Queue entries
  // ---------------------------------------------------------------------------
  // A queue entry is {update, word, payload}. A lookup payload holds its
  // exclusions and tag, and an update payload holds {op, bitmap, mask}.
  logic                  lookup_bank;
  logic                  update_bank;
  logic [QUEUE_BITS-1:0] lookup_entry;
  logic [QUEUE_BITS-1:0] update_entry;

  assign lookup_bank  = lookup_data_q[0];
  assign update_bank  = update_data_q[64];
  assign lookup_entry = {1'b0, lookup_data_q[8:1], 31'b0, lookup_data_q[44:9]};
  assign update_entry = {1'b1, update_data_q[72:65], update_data_q[75:73], update_data_q[63:0]};

  // ---------------------------------------------------------------------------
  // Table clear
  // ---------------------------------------------------------------------------
  // Clearing is held at word 0 through BIST, where the SRAM wrappers ignore
  // it, and runs once bist_active falls.
  logic                 clearing;
  logic [WORD_BITS-1:0] clear_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (bist_active_q) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 1'b1;
      if (clear_address == '1)
        clearing <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  logic [BANKS-1:0]       bank_busy;
  logic [BANKS-1:0]       queue_empty;
  logic [BANKS-1:0]       buffer_empty;
  logic [BANKS-1:0]       buffer_valid;
  logic [ENTRY_BITS-1:0]  buffer_bits [BANKS];
  logic [INFO_BITS-1:0]   buffer_info [BANKS];
  logic [BANKS-1:0]       buffer_pop;

  logic [MACROS-1:0]      sram_ce;
  logic [MACROS-1:0]      sram_we;
  logic [WORD_BITS-1:0]   sram_address [MACROS];
  logic [BITMAP_BITS-1:0] sram_wdata [MACROS];
  logic [BITMAP_BITS-1:0] sram_rdata [MACROS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic                   head_valid;
    logic [QUEUE_BITS-1:0]  head;
    logic                   issue;
    logic                   entry_space;
    logic                   entry_reserve;
    logic                   entry_write;
    logic [ENTRY_BITS-1:0]  entry_bits;
    logic [INFO_BITS-1:0]   entry_info;
    logic                   sram_we_bank;
    logic [WORD_BITS-1:0]   sram_address_bank;
    logic [BITMAP_BITS-1:0] sram_wdata_bank;

    mgt_bank_queue #(
      .ENTRY_WIDTH (QUEUE_BITS)
    ) u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .lookup_push  (lookup_valid_q && lookup_bank == b[0]),
      .lookup_entry (lookup_entry),
      .update_push  (update_valid_q && update_bank == b[0]),
      .update_entry (update_entry),
      .pop          (issue),
      .head_valid   (head_valid),
      .head         (head),
      .credit       (queue_credit[b]),
      .empty        (queue_empty[b])
    );

    mgt_bank_pipe u_pipe (
      .clk           (clk),
      .rst_n         (rst_n),
      .head_valid    (head_valid),
      .head_update   (head[QUEUE_BITS-1]),
      .head_word     (head[QUEUE_BITS-2 -: WORD_BITS]),
      .head_payload  (head[66:0]),
      .issue         (issue),
      .entry_space   (entry_space),
      .entry_reserve (entry_reserve),
      .entry_write   (entry_write),
      .entry_bits    (entry_bits),
      .entry_info    (entry_info),
      .clear_write   (clearing),
      .clear_address (clear_address),
      .fabric_ce     (sram_ce[2*b]),
      .local_ce      (sram_ce[2*b+1]),
      .sram_we       (sram_we_bank),
      .sram_address  (sram_address_bank),
      .sram_wdata    (sram_wdata_bank),
      .fabric_rdata  (sram_rdata[2*b]),
      .local_rdata   (sram_rdata[2*b+1]),
      .busy          (bank_busy[b])
    );

    assign sram_we[2*b]        = sram_we_bank;
    assign sram_we[2*b+1]      = sram_we_bank;
    assign sram_address[2*b]   = sram_address_bank;
    assign sram_address[2*b+1] = sram_address_bank;
    assign sram_wdata[2*b]     = sram_wdata_bank;
    assign sram_wdata[2*b+1]   = sram_wdata_bank;

    mgt_entry_buffer #(
      .WIDTH (INFO_BITS + ENTRY_BITS)
    ) u_entry_buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .reserve    (entry_reserve),
      .space      (entry_space),
      .write      (entry_write),
      .write_data ({entry_info, entry_bits}),
      .pop        (buffer_pop[b]),
      .head_valid (buffer_valid[b]),
      .head       ({buffer_info[b], buffer_bits[b]}),
      .empty      (buffer_empty[b])
    );
  end

  // ---------------------------------------------------------------------------
  // SRAMs
  // ---------------------------------------------------------------------------
  logic                   bist_ce;
  logic                   bist_we;
  logic [WORD_BITS-1:0]   bist_address;
  logic [BITMAP_BITS-1:0] bist_wdata;

  mgt_sram u_sram_b0_fabric (
    .clk         (clk),
    .bist_active (bist_active_q),
    .ce          (sram_ce[0]),
    .we          (sram_we[0]),
    .addr        (sram_address[0]),
    .wdata       (sram_wdata[0]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_wdata),
    .rdata       (sram_rdata[0])
  );

  mgt_sram u_sram_b0_local (
    .clk         (clk),
    .bist_active (bist_active_q),
    .ce          (sram_ce[1]),
    .we          (sram_we[1]),
    .addr        (sram_address[1]),
    .wdata       (sram_wdata[1]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_wdata),
    .rdata       (sram_rdata[1])
  );

  mgt_sram u_sram_b1_fabric (
    .clk         (clk),
    .bist_active (bist_active_q),
    .ce          (sram_ce[2]),
    .we          (sram_we[2]),
    .addr        (sram_address[2]),
    .wdata       (sram_wdata[2]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_wdata),
    .rdata       (sram_rdata[2])
  );

  mgt_sram u_sram_b1_local (
    .clk         (clk),
    .bist_active (bist_active_q),
    .ce          (sram_ce[3]),
    .we          (sram_we[3]),
    .addr        (sram_address[3]),
    .wdata       (sram_wdata[3]),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_address),
    .bist_wdata  (bist_wdata),
    .rdata       (sram_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Expansion
  // ---------------------------------------------------------------------------
  logic                  fifo_full;
  logic                  producing;
  logic [ENTRY_BITS-1:0] lane_select [LANES];
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0]      lane_last;
  logic                  lane_none;
  logic [TAG_BITS-1:0]   lane_tag;
  logic                  expand_busy;

  mgt_expand u_expand (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .entry_valid (buffer_valid),
    .entry_bits  (buffer_bits),
    .entry_info  (buffer_info),
    .entry_pop   (buffer_pop),
    .stall       (fifo_full),
    .producing   (producing),
    .lane_select (lane_select),
    .lane_valid  (lane_valid),
    .lane_last   (lane_last),
    .lane_none   (lane_none),
    .lane_tag    (lane_tag),
    .busy        (expand_busy)
  );

  // ---------------------------------------------------------------------------
  // Copy output
  // ---------------------------------------------------------------------------
  logic                 beat_write;
  logic [BEAT_BITS-1:0] beat;
  logic                 pack_busy;
  logic                 fifo_busy;

  mgt_copy_pack u_copy_pack (
    .clk         (clk),
    .rst_n       (rst_n),
    .lane_select (lane_select),
    .lane_valid  (lane_valid),
    .lane_last   (lane_last),
    .lane_none   (lane_none),
    .lane_tag    (lane_tag),
    .more        (producing),
    .stall       (fifo_full),
    .write       (beat_write),
    .beat        (beat),
    .busy        (pack_busy)
  );

  mgt_copy_fifo u_copy_fifo (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .write       (beat_write),
    .beat        (beat),
    .full        (fifo_full),
    .copy_valid  (copy_valid),
    .copy_data   (copy_data),
    .copy_credit (copy_credit_q),
    .busy        (fifo_busy)
  );

  // ---------------------------------------------------------------------------
  // BIST
  // ---------------------------------------------------------------------------
  // The engine clock also runs in reset, and for the cycle that drops done.
  logic bist_clk;
  logic bist_busy;

  mgt_clock_gate u_bist_clock_gate (
    .clk         (clk),
    .enable      (bist_active_q || bist_busy || !rst_n),
    .test_enable (test_mode),
    .gated_clk   (bist_clk)
  );

  mgt_bist_engine u_bist_engine (
    .clk           (bist_clk),
    .rst_n         (rst_n),
    .active        (bist_active_q),
    .start         (bist_start_q),
    .sram_ce       (bist_ce),
    .sram_we       (bist_we),
    .sram_address  (bist_address),
    .sram_wdata    (bist_wdata),
    .rdata         (sram_rdata),
    .busy          (bist_busy),
    .done          (bist_done),
    .fail          (bist_fail),
    .first_macro   (bist_first_macro),
    .first_address (bist_first_address)
  );

  // ---------------------------------------------------------------------------
  // Idle
  // ---------------------------------------------------------------------------
  logic work_pending;

  assign work_pending = lookup_valid_q
                     || update_valid_q
                     || queue_empty != '1
                     || bank_busy != '0
                     || buffer_empty != '1
                     || expand_busy
                     || pack_busy
                     || fifo_busy;

  always_ff @(posedge clk) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= !clearing && !bist_active_q && !bist_busy && !work_pending;
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched after synthesis.
  logic unused_scan;

  assign unused_scan = scan_enable ^ (^scan_in);
  assign scan_out    = '0;

endmodule
