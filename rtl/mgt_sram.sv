// =============================================================================
// mgt_sram.sv
// 256x64 SRAM wrapper with BIST access
// =============================================================================

module mgt_sram (
  input  logic        clk,
  input  logic        bist_active,

  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,

  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wdata,

  output logic [63:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

  // BIST muxes
  assign macro_ce    = bist_active ? bist_ce    : ce;
  assign macro_we    = bist_active ? bist_we    : we;
  assign macro_addr  = bist_active ? bist_addr  : addr;
  assign macro_wdata = bist_active ? bist_wdata : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
