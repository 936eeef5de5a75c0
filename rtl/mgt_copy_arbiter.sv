// =============================================================================
// mgt_copy_arbiter.sv
// Round-robin merge of slice copy beats onto two buses
// =============================================================================

module mgt_copy_arbiter
  import mgt_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  // Copy buffer heads
  input  logic [SLICES-1:0]                 request,
  input  logic [SLICES*BEAT_BITS-1:0]      head_data,
  output logic [SLICES-1:0]                 pop,

  // Bus 0 output stage
  input  logic                              available0,
  input  logic [SLICES-1:0]                 bound0,
  output logic                              grant0_valid,
  output logic [SLICES-1:0]                 grant0,
  output logic [BEAT_BITS-1:0]              grant0_data,

  // Bus 1 output stage
  input  logic                              available1,
  input  logic [SLICES-1:0]                 bound1,
  output logic                              grant1_valid,
  output logic [SLICES-1:0]                 grant1,
  output logic [BEAT_BITS-1:0]              grant1_data
);

  logic              reset_n;
  logic [SLICES-1:0] unbound;
  logic [SLICES-1:0] eligible0;
  logic [SLICES-1:0] eligible1;
  logic [SLICES-1:0] priority0;
  logic [SLICES-1:0] priority1;
  logic [SLICES-1:0] share0;

  // Local reset copy
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Lowest set bit
  function automatic logic [SLICES-1:0] lowest(input logic [SLICES-1:0] candidates);
    logic [SLICES-1:0] below;
    below[0] = 1'b0;
    for (int slice = 1; slice < SLICES; slice++) begin
      below[slice] = (candidates & ~({SLICES{1'b1}} << slice)) != '0;
    end
    return candidates & ~below;
  endfunction

  // Lowest candidate at or above the priority mask, else lowest overall
  function automatic logic [SLICES-1:0] pick(input logic [SLICES-1:0] candidates,
                                            input logic [SLICES-1:0] mask);
    logic [SLICES-1:0] upper;
    upper = candidates & mask;
    return (upper != '0) ? lowest(upper) : lowest(candidates);
  endfunction

  // Next mask, every slice above the granted one
  function automatic logic [SLICES-1:0] above(input logic [SLICES-1:0] granted);
    logic [SLICES-1:0] mask;
    mask[0] = 1'b0;
    for (int slice = 1; slice < SLICES; slice++) begin
      mask[slice] = (granted & ~({SLICES{1'b1}} << slice)) != '0;
    end
    return mask;
  endfunction

  // Grants
  // A slice with a beat waiting in one output stage may only use that bus.
  // The other slices are split between the buses by a mask that alternates
  // every cycle, so the two grants never meet on one slice and neither bus
  // waits for the other's decision.
  assign unbound   = ~bound0 & ~bound1;
  assign eligible0 = available0 ? (request & (bound0 | (unbound & share0))) : '0;
  assign eligible1 = available1 ? (request & (bound1 | (unbound & ~share0))) : '0;
  assign grant0    = pick(eligible0, priority0);
  assign grant1    = pick(eligible1, priority1);

  assign grant0_valid = grant0 != '0;
  assign grant1_valid = grant1 != '0;
  assign pop          = grant0 | grant1;

  // Data select
  always_comb begin
    grant0_data = '0;
    grant1_data = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      grant0_data = grant0_data | (head_data[slice*BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{grant0[slice]}});
      grant1_data = grant1_data | (head_data[slice*BEAT_BITS +: BEAT_BITS] & {BEAT_BITS{grant1[slice]}});
    end
  end

  // Round-robin masks and bus split
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority0 <= '1;
      priority1 <= '1;
      share0    <= {(SLICES/2){2'b01}};
    end else begin
      share0 <= ~share0;
      if (grant0_valid) begin
        priority0 <= above(grant0);
      end
      if (grant1_valid) begin
        priority1 <= above(grant1);
      end
    end
  end

endmodule
