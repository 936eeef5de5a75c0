// =============================================================================
// mgt_clock_mux.sv
// Static clock select for scan shift
// =============================================================================

module mgt_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk_out
);

  // select is static in every mode, so no glitch-free switch is needed
  assign clk_out = select ? test_clk : func_clk;

endmodule
