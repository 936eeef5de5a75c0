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

  // TODO body

endmodule
