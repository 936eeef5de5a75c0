// =============================================================================
// mgt_bist_engine_last_failure.sv
// March C- engine that records the last failure
// =============================================================================

module mgt_bist_engine
  import mgt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   active,
  input  logic                   start,

  // SRAM pins, shared by all four macros
  output logic                   sram_ce,
  output logic                   sram_we,
  output logic [WORD_BITS-1:0]   sram_address,
  output logic [BITMAP_BITS-1:0] sram_wdata,
  input  logic [BITMAP_BITS-1:0] rdata [MACROS],

  output logic                   busy,
  output logic                   done,
  output logic [MACROS-1:0]      fail,
  output logic [1:0]             first_macro,
  output logic [WORD_BITS-1:0]   first_address
);

  // Elements: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic                 running;
  logic [2:0]           element;
  logic                 writing;
  logic [WORD_BITS-1:0] address;

  logic                 descending;
  logic                 single_op;
  logic                 read_value;
  logic                 write_value;
  logic                 final_word;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  assign descending  = element == 3'd3 || element == 3'd4;
  assign single_op   = element == 3'd0 || element == LAST_ELEMENT;
  assign read_value  = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign final_word  = descending ? address == '0 : address == '1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      writing <= 1'b0;
      address <= '0;
    end else if (!active) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      element <= '0;
      writing <= 1'b1;
      address <= '0;
    end else if (running) begin
      if (!single_op && !writing) begin
        writing <= 1'b1;
      end else if (!final_word) begin
        writing <= element == 3'd0;
        address <= descending ? address - 1'b1 : address + 1'b1;
      end else if (element == LAST_ELEMENT) begin
        running <= 1'b0;
      end else begin
        element <= element + 1'b1;
        writing <= 1'b0;
        address <= (element == 3'd2 || element == 3'd3) ? '1 : '0;
      end
    end
  end

  assign sram_ce      = running;
  assign sram_we      = writing;
  assign sram_address = address;
  assign sram_wdata   = {BITMAP_BITS{write_value}};

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------
  // Read data appears the cycle after the read, so the expected value and
  // address follow the read through two registers.
  logic                 read_pending;
  logic                 read_expected;
  logic [WORD_BITS-1:0] read_address;
  logic                 read_final;
  logic                 compare_valid;
  logic [MACROS-1:0]    mismatch;
  logic [WORD_BITS-1:0] compare_address;
  logic                 compare_final;
  logic                 first_found;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending  <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_pending  <= active && running && !start && !writing;
      compare_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_expected   <= read_value;
    read_address    <= address;
    read_final      <= element == LAST_ELEMENT && final_word;
    compare_address <= read_address;
    compare_final   <= read_final;
    for (int m = 0; m < MACROS; m++)
      mismatch[m] <= rdata[m] != {BITMAP_BITS{read_expected}};
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done          <= 1'b0;
      fail          <= '0;
      first_found   <= 1'b0;
      first_macro   <= '0;
      first_address <= '0;
    end else if (!active) begin
      done <= 1'b0;
    end else if (start) begin
      done          <= 1'b0;
      fail          <= '0;
      first_found   <= 1'b0;
      first_macro   <= '0;
      first_address <= '0;
    end else if (compare_valid) begin
      fail <= fail | mismatch;
      // Deliberate fault: every failing read overwrites the record.
      if (mismatch != '0) begin
        first_found   <= 1'b1;
        first_address <= compare_address;
        first_macro   <= mismatch[0] ? 2'd0 : mismatch[1] ? 2'd1 : mismatch[2] ? 2'd2 : 2'd3;
      end
      if (compare_final)
        done <= 1'b1;
    end
  end

  assign busy = running || read_pending || compare_valid || done;

endmodule
