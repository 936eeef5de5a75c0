// =============================================================================
// bist_netlist_sim.sv
// Ring reads of the BIST result registers
// =============================================================================

module bist_netlist_sim (
  input logic        ring_clk,
  input logic        ring_in_valid,
  input logic [47:0] ring_in_data,
  input logic        ring_out_valid,
  input logic [47:0] ring_out_data
);

  localparam logic [5:0] NODE = 6'h21;

  // The node answers a message in the next ring_clk cycle, so an answer is
  // taken only when the message before it was a read for this node.
  logic read_before = 1'b0;

  always @(posedge ring_clk) begin
    if (read_before && ring_out_valid && ring_out_data[47:46] == 2'b10 && ring_out_data[45:40] == NODE) begin
      if (ring_out_data[39:32] == 8'h02 || ring_out_data[39:32] == 8'h04 || ring_out_data[39:32][7:3] == 5'b00001)
        $display("BIST_READ %02h %08h", ring_out_data[39:32], ring_out_data[31:0]);
    end
    read_before <= ring_in_valid && ring_in_data[47:46] == 2'b00 && ring_in_data[45:40] == NODE;
  end

endmodule

bind mgt_tb bist_netlist_sim u_bist_reads (.*);
