// =============================================================================
// mgt_slice_unknown_idle.sv
// Stand-in slice whose idle output is never reset
// =============================================================================

module mgt_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         lookup_valid,
  input  logic [44:0]  lookup_data,
  input  logic         update_valid,
  input  logic [75:0]  update_data,
  output logic [1:0]   queue_credit,
  output logic         copy_valid,
  output logic [127:0] copy_data,
  input  logic         copy_credit,
  output logic         idle,
  input  logic         bist_active,
  input  logic         bist_start,
  output logic         bist_done,
  output logic [3:0]   bist_fail,
  output logic [1:0]   bist_first_macro,
  output logic [7:0]   bist_first_address,
  input  logic         test_mode,
  input  logic         scan_enable,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic busy;

  // Deliberate fault: busy has no reset, so idle stays unknown after reset.
  always_ff @(posedge clk) begin
    busy <= busy | lookup_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_credit <= '0;
      copy_valid   <= 1'b0;
      bist_done    <= 1'b0;
      bist_fail    <= '0;
    end else begin
      queue_credit <= {2{lookup_valid | update_valid}};
      copy_valid   <= copy_credit;
      bist_done    <= bist_start;
      bist_fail    <= {4{bist_active}};
    end
  end

  assign idle               = !busy;
  assign copy_data          = {lookup_data, update_data, 7'd0};
  assign bist_first_macro   = '0;
  assign bist_first_address = '0;
  assign scan_out           = scan_in & {4{test_mode & scan_enable}};

endmodule
