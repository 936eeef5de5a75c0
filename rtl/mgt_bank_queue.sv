// =============================================================================
// mgt_bank_queue.sv
// In-order request queue of one bank
// =============================================================================

module mgt_bank_queue
  import mgt_pkg::*;
#(
  parameter int ENTRY_WIDTH = 76
)
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   lookup_push,
  input  logic [ENTRY_WIDTH-1:0] lookup_entry,
  input  logic                   update_push,
  input  logic [ENTRY_WIDTH-1:0] update_entry,

  input  logic                   pop,
  output logic                   head_valid,
  output logic [ENTRY_WIDTH-1:0] head,

  output logic                   credit,
  output logic                   empty
);

  // Slot 0 is the head, so the SRAM address comes straight from a register.
  // Both outcomes of the pop are prepared, because pop arrives late.
  logic [QUEUE_DEPTH-1:0] valid;
  logic [ENTRY_WIDTH-1:0] slots [QUEUE_DEPTH];

  logic [QUEUE_DEPTH-1:0] kept;
  logic [QUEUE_DEPTH-1:0] shifted;
  logic [QUEUE_DEPTH-1:0] kept_valid;
  logic [QUEUE_DEPTH-1:0] shifted_valid;
  logic [ENTRY_WIDTH-1:0] kept_slots [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0] shifted_slots [QUEUE_DEPTH];

  assign kept    = valid;
  assign shifted = valid >> 1;

  // ---------------------------------------------------------------------------
  // Next state with and without a pop
  // ---------------------------------------------------------------------------
  // The lookup is the older of a same-cycle pair, so it goes in first.
  function automatic logic [2*QUEUE_DEPTH-1:0] place(input logic [QUEUE_DEPTH-1:0] occupied,
                                                     input logic                   lookup,
                                                     input logic                   update);
    logic [QUEUE_DEPTH-1:0] first_free;
    logic [QUEUE_DEPTH-1:0] lookup_slot;
    logic [QUEUE_DEPTH-1:0] update_slot;
    first_free  = ~occupied & {occupied[QUEUE_DEPTH-2:0], 1'b1};
    lookup_slot = lookup ? first_free : '0;
    if (!update)
      update_slot = '0;
    else if (lookup)
      update_slot = first_free << 1;
    else
      update_slot = first_free;
    return {update_slot, lookup_slot};
  endfunction

  logic [QUEUE_DEPTH-1:0] kept_lookup;
  logic [QUEUE_DEPTH-1:0] kept_update;
  logic [QUEUE_DEPTH-1:0] shifted_lookup;
  logic [QUEUE_DEPTH-1:0] shifted_update;

  assign {kept_update, kept_lookup}       = place(kept, lookup_push, update_push);
  assign {shifted_update, shifted_lookup} = place(shifted, lookup_push, update_push);
  assign kept_valid                       = kept | kept_lookup | kept_update;
  assign shifted_valid                    = shifted | shifted_lookup | shifted_update;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (kept_lookup[i])
        kept_slots[i] = lookup_entry;
      else if (kept_update[i])
        kept_slots[i] = update_entry;
      else
        kept_slots[i] = slots[i];

      if (shifted_lookup[i])
        shifted_slots[i] = lookup_entry;
      else if (shifted_update[i])
        shifted_slots[i] = update_entry;
      else
        shifted_slots[i] = slots[(i + 1) % QUEUE_DEPTH];
    end
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= pop ? shifted_valid : kept_valid;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++)
      slots[i] <= pop ? shifted_slots[i] : kept_slots[i];
  end

  assign head_valid = valid[0];
  assign head       = slots[0];
  assign empty      = !valid[0];

  // ---------------------------------------------------------------------------
  // Credit return
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= 1'b0;
    else
      credit <= pop;
  end

endmodule
