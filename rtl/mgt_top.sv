// =============================================================================
// mgt_top.sv
// Boulia-MGT multicast group table
// =============================================================================

module mgt_top
  import mgt_pkg::*;
(
  // Core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Lookup port
  input  logic                   lookup_valid,
  output logic                   lookup_ready,
  input  logic [LOOKUP_BITS-1:0] lookup_data,

  // Update port
  input  logic                   update_valid,
  output logic                   update_ready,
  input  logic [UPDATE_BITS-1:0] update_data,

  // Copy buses
  output logic                   copy0_valid,
  input  logic                   copy0_ready,
  output logic [BEAT_BITS-1:0]   copy0_data,
  output logic                   copy1_valid,
  input  logic                   copy1_ready,
  output logic [BEAT_BITS-1:0]   copy1_data,

  // Register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,

  // TAP
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_enable,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // TODO body

endmodule
