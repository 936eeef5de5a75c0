// =============================================================================
// mgt_bank_pipe.sv
// Bank access scheduler, bypass, merge and write-back
// =============================================================================

module mgt_bank_pipe
  import mgt_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Queue head
  input  logic                   head_valid,
  input  logic                   head_update,
  input  logic [WORD_BITS-1:0]   head_word,
  input  logic [66:0]            head_payload,
  output logic                   issue,

  // Entry buffer
  input  logic                   entry_space,
  output logic                   entry_reserve,
  output logic                   entry_write,
  output logic [ENTRY_BITS-1:0]  entry_bits,
  output logic [35:0]            entry_info,

  // Table clear
  input  logic                   clear_write,
  input  logic [WORD_BITS-1:0]   clear_address,

  // SRAM pins
  output logic                   fabric_ce,
  output logic                   local_ce,
  output logic                   sram_we,
  output logic [WORD_BITS-1:0]   sram_address,
  output logic [BITMAP_BITS-1:0] sram_wdata,
  input  logic [BITMAP_BITS-1:0] fabric_rdata,
  input  logic [BITMAP_BITS-1:0] local_rdata,

  output logic                   busy
);

  logic                   head_bitmap;
  logic                   head_reads_fabric;
  logic                   head_reads_local;

  logic                   read_valid;
  logic                   read_update;
  logic [WORD_BITS-1:0]   read_word;
  logic [66:0]            read_payload;
  logic                   bypass_fabric;
  logic                   bypass_local;
  logic [2:0]             merge_source;

  logic [1:0]             read_op;
  logic                   read_bitmap;
  logic [BITMAP_BITS-1:0] read_mask;
  logic [BITMAP_BITS-1:0] keep;
  logic [BITMAP_BITS-1:0] set;
  logic [BITMAP_BITS-1:0] old_word;
  logic [BITMAP_BITS-1:0] merged;

  logic                   write_valid;
  logic                   write_bitmap;
  logic [WORD_BITS-1:0]   write_word;
  logic [BITMAP_BITS-1:0] write_data;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  // The cycle after an update's merge belongs to its write, so the head waits.
  assign head_bitmap       = head_payload[64];
  assign head_reads_fabric = !head_update || head_bitmap == BITMAP_FABRIC;
  assign head_reads_local  = !head_update || head_bitmap == BITMAP_LOCAL;

  assign issue         = head_valid && !write_valid && !clear_write && (head_update || entry_space);
  assign entry_reserve = issue && !head_update;

  // ---------------------------------------------------------------------------
  // SRAM pins
  // ---------------------------------------------------------------------------
  assign fabric_ce = clear_write
                  || (write_valid && write_bitmap == BITMAP_FABRIC)
                  || (issue && head_reads_fabric);
  assign local_ce  = clear_write
                  || (write_valid && write_bitmap == BITMAP_LOCAL)
                  || (issue && head_reads_local);
  assign sram_we   = clear_write || write_valid;

  always_comb begin
    if (clear_write)
      sram_address = clear_address;
    else if (write_valid)
      sram_address = write_word;
    else
      sram_address = head_word;
  end

  assign sram_wdata = clear_write ? '0 : write_data;

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------
  // The only update still unwritten when a read returns is the one issued the
  // cycle before, whose word is in the write-data register by then. The match
  // is made here from registers so that nothing but a mux follows the SRAM.
  logic match_word;
  logic next_bypass_fabric;
  logic next_bypass_local;

  assign match_word         = issue && read_valid && read_update && read_word == head_word;
  assign next_bypass_fabric = match_word && read_bitmap == BITMAP_FABRIC && head_reads_fabric;
  assign next_bypass_local  = match_word && read_bitmap == BITMAP_LOCAL && head_reads_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid    <= 1'b0;
      bypass_fabric <= 1'b0;
      bypass_local  <= 1'b0;
      merge_source  <= '0;
    end else begin
      read_valid    <= issue;
      bypass_fabric <= next_bypass_fabric;
      bypass_local  <= next_bypass_local;
      merge_source  <= '0;
      if (issue && head_update) begin
        if (next_bypass_fabric || next_bypass_local)
          merge_source <= 3'b100;
        else if (head_bitmap == BITMAP_LOCAL)
          merge_source <= 3'b010;
        else
          merge_source <= 3'b001;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_update  <= head_update;
      read_word    <= head_word;
      read_payload <= head_payload;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------
  assign read_op     = read_payload[66:65];
  assign read_bitmap = read_payload[64];
  assign read_mask   = read_payload[63:0];

  always_comb begin
    case (read_op)
      OP_JOIN:    keep = '1;
      OP_LEAVE:   keep = ~read_mask;
      default:    keep = '0;
    endcase
    case (read_op)
      OP_JOIN,
      OP_REPLACE: set = read_mask;
      default:    set = '0;
    endcase
  end

  // SRAM output to write-data register
  assign old_word = ({BITMAP_BITS{merge_source[0]}} & fabric_rdata)
                  | ({BITMAP_BITS{merge_source[1]}} & local_rdata)
                  | ({BITMAP_BITS{merge_source[2]}} & write_data);
  assign merged   = (old_word & keep) | set;

  // ---------------------------------------------------------------------------
  // Write stage
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_valid <= 1'b0;
    else
      write_valid <= read_valid && read_update;
  end

  always_ff @(posedge clk) begin
    if (read_valid && read_update) begin
      write_bitmap <= read_bitmap;
      write_word   <= read_word;
      write_data   <= merged;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup entry
  // ---------------------------------------------------------------------------
  assign entry_write        = read_valid && !read_update;
  assign entry_bits[63:0]   = bypass_fabric ? write_data : fabric_rdata;
  assign entry_bits[127:64] = bypass_local ? write_data : local_rdata;
  assign entry_info         = read_payload[35:0];

  assign busy = read_valid || write_valid;

endmodule
