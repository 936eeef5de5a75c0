// =============================================================================
// mgt_pkg.sv
// Boulia-MGT sizes, field codes and register map
// =============================================================================

package mgt_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int LANES             = 4;
  localparam int SLICES            = 8;
  localparam int BANKS             = 2;
  localparam int MACROS            = 4;
  localparam int WORDS             = 256;
  localparam int WORD_BITS         = 8;
  localparam int BITMAP_BITS       = 64;
  localparam int ENTRY_BITS        = 128;
  localparam int GROUP_BITS        = 12;
  localparam int TAG_BITS          = 22;
  localparam int INDEX_BITS        = 6;
  localparam int QUEUE_DEPTH       = 4;
  localparam int COPY_BUFFER_DEPTH = 4;
  localparam int DESCRIPTORS       = 4;

  // ---------------------------------------------------------------------------
  // Port and bus widths
  // ---------------------------------------------------------------------------
  localparam int LOOKUP_BITS       = 48;
  localparam int UPDATE_BITS       = 80;
  localparam int SLICE_LOOKUP_BITS = 45;
  localparam int SLICE_UPDATE_BITS = 76;
  localparam int DESCRIPTOR_BITS   = 32;
  localparam int BEAT_BITS         = 128;
  localparam int RING_BITS         = 48;
  localparam int SCAN_CHAINS       = 36;
  localparam int SLICE_SCAN_CHAINS = 4;

  // ---------------------------------------------------------------------------
  // Update op codes
  // ---------------------------------------------------------------------------
  localparam logic [1:0] OP_JOIN    = 2'b00;
  localparam logic [1:0] OP_LEAVE   = 2'b01;
  localparam logic [1:0] OP_REPLACE = 2'b10;
  localparam logic [1:0] OP_INVALID = 2'b11;

  localparam logic BITMAP_FABRIC = 1'b0;
  localparam logic BITMAP_LOCAL  = 1'b1;

  // ---------------------------------------------------------------------------
  // Copy descriptor kinds
  // ---------------------------------------------------------------------------
  localparam logic [1:0] KIND_NONE   = 2'b00;
  localparam logic [1:0] KIND_FABRIC = 2'b01;
  localparam logic [1:0] KIND_LOCAL  = 2'b10;

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------
  localparam logic [1:0] RING_READ  = 2'b00;
  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_DONE  = 2'b10;
  localparam logic [1:0] RING_RETRY = 2'b11;

  localparam logic [5:0] RING_NODE  = 6'h21;

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------
  localparam int          IR_BITS        = 4;
  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_REG_ACCESS  = 4'b0010;
  localparam logic [3:0]  IR_BYPASS      = 4'b1111;
  localparam logic [3:0]  IR_CAPTURE     = 4'b0101;
  localparam int          ACCESS_BITS    = 41;
  localparam logic [31:0] IDCODE         = 32'h14D4_7001;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_BIST_START  = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL   = 8'h04;
  localparam logic [7:0] REG_BIST_FIRST  = 8'h08;
  localparam logic [7:0] REG_LOOKUPS     = 8'h10;
  localparam logic [7:0] REG_UPDATES     = 8'h11;
  localparam logic [7:0] REG_PARITY_DROPS = 8'h12;
  localparam logic [7:0] REG_OP_DROPS    = 8'h13;
  localparam logic [7:0] REG_COPIES      = 8'h14;

  localparam logic [31:0] BLOCK_ID       = 32'h4D47_0100;

endpackage
