// =============================================================================
// mgt_reset_control.sv
// Reset synchronizers and core reset distribution
// =============================================================================

module mgt_reset_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic tck,
  input  logic trst_n,

  output logic core_reset_n,
  output logic distribution_reset_n,
  output logic slice_reset_n,
  output logic ring_reset_n,
  output logic tap_reset_n,
  output logic ring_link_reset_n,
  output logic tap_link_reset_n
);

  // Domain synchronizers
  mgt_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  mgt_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  mgt_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .rst_n_out (tap_reset_n)
  );

  // Ring and TAP resets in the core domain, for the core side of their handshakes
  mgt_reset_sync u_ring_link_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_link_reset_n)
  );

  mgt_reset_sync u_tap_link_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (trst_n),
    .rst_n_out (tap_link_reset_n)
  );

  // Core reset distribution
  // Every core unit of the top registers its own copy of the distribution
  // stage next to its flops, and the slices share the copy below, so all of
  // them enter and leave reset at the same edge. The keep attribute stops
  // synthesis from merging these copies.
  always_ff @(posedge core_clk) begin
    distribution_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    slice_reset_n <= distribution_reset_n;
  end

endmodule
