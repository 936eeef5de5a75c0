// =============================================================================
// mgt_dispatcher.sv
// Request ordering, bank credits and slice broadcast
// =============================================================================

module mgt_dispatcher
  import mgt_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Skid buffer heads
  input  logic                         lookup_valid,
  input  logic [LOOKUP_BITS-1:0]       lookup_data,
  input  logic [1:0]                   lookup_older,
  input  logic [LOOKUP_BITS-1:0]       lookup_second_data,
  output logic                         lookup_pop,
  output logic                         lookup_early_pop,
  input  logic                         update_valid,
  input  logic [UPDATE_BITS-1:0]       update_data,
  input  logic [1:0]                   update_older,
  input  logic [UPDATE_BITS-1:0]       update_second_data,
  output logic                         update_pop,

  // Slice broadcast, west half slices 0 to 3, east half slices 4 to 7
  output logic [SLICES-1:0]            slice_lookup_valid,
  output logic [SLICE_LOOKUP_BITS-1:0] west_lookup_data,
  output logic [SLICE_LOOKUP_BITS-1:0] east_lookup_data,
  output logic [SLICES-1:0]            slice_update_valid,
  output logic [SLICE_UPDATE_BITS-1:0] west_update_data,
  output logic [SLICE_UPDATE_BITS-1:0] east_update_data,
  input  logic [SLICES*BANKS-1:0]      queue_credit,

  // Events and status
  output logic                         update_applied,
  output logic                         parity_drop,
  output logic                         op_drop,
  output logic                         empty
);

  localparam int HALF = SLICES / 2;

  logic                    reset_n;
  logic [2:0]              credit [SLICES*BANKS];
  logic [SLICES*BANKS-1:0] returned;
  logic [SLICES*BANKS-1:0] has_credit;
  logic [SLICES*BANKS-1:0] has_two;

  logic [2:0]                   lookup_slice;
  logic                         lookup_bank;
  logic [2:0]                   update_slice;
  logic                         update_bank;
  logic                         same_bank;
  logic                         lookup_meets_second;
  logic                         update_meets_second;
  logic                         lookup_credit;
  logic                         update_credit;
  logic                         update_credit_two;
  logic                         parity_ok;
  logic                         op_ok;
  logic                         update_good;
  logic                         lookup_first;
  logic                         lookup_go;
  logic                         update_go;
  logic [SLICE_LOOKUP_BITS-1:0] lookup_payload;
  logic [SLICE_UPDATE_BITS-1:0] update_payload;

  // Local reset copy
  // Credits and broadcasts share it, so the credit counters leave reset at the
  // same edge as the slices.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Head decode
  assign lookup_slice  = lookup_data[2:0];
  assign lookup_bank   = lookup_data[3];
  assign update_slice  = update_data[66:64];
  assign update_bank   = update_data[67];
  assign same_bank     = (lookup_slice == update_slice) && (lookup_bank == update_bank);

  // Second entries of the other port, older than the head when its age is 2
  assign lookup_meets_second = lookup_older == 2'd2 && update_second_data[67:64] == lookup_data[3:0];
  assign update_meets_second = update_older == 2'd2 && lookup_second_data[3:0] == update_data[67:64];

  assign lookup_credit     = has_credit[{lookup_slice, lookup_bank}];
  assign update_credit     = has_credit[{update_slice, update_bank}];
  assign update_credit_two = has_two[{update_slice, update_bank}];

  // Age order
  // A head with no older request on the other port is the oldest. A request
  // may pass the older ones of the other port, the other head and, at age 2,
  // the entry behind it, only when none is bound for its bank, or when the
  // other head bound for its bank leaves in the same cycle. Every update head
  // takes part as if it were good, so its checks stay off the pops and the
  // skid buffer enables.
  assign lookup_first = lookup_valid && lookup_older == 2'd0;

  always_comb begin
    lookup_go = 1'b0;
    update_go = 1'b0;
    if (lookup_first) begin
      lookup_go = lookup_credit;
      if (update_valid && !update_meets_second) begin
        if (same_bank) begin
          update_go = lookup_credit & update_credit_two;
        end else begin
          update_go = update_credit;
        end
      end
    end else if (update_valid) begin
      update_go = update_credit;
      if (lookup_valid && !lookup_meets_second) begin
        lookup_go = lookup_credit & ~same_bank;
      end
    end
  end

  // The early pop needs the lookup head alone, so the update head's age
  // stays off the lookup ready register.
  assign lookup_pop       = lookup_go;
  assign lookup_early_pop = lookup_first & lookup_credit;
  assign update_pop       = update_go;

  // Update checks
  // A dropped update leaves the head like a good one but is stopped at the
  // broadcast valid and takes no credit.
  assign parity_ok   = ~^update_data;
  assign op_ok       = update_data[78:77] != OP_INVALID;
  assign update_good = parity_ok & op_ok;

  // Credit return
  // Returned credits land in a register next to the slice pins. A returned
  // credit counts in the cycle it lands, which keeps the credit loop at five
  // cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      returned <= '0;
    end else begin
      returned <= queue_credit;
    end
  end

  for (genvar queue = 0; queue < SLICES*BANKS; queue++) begin : g_credit
    assign has_credit[queue] = credit[queue] != 3'd0 || returned[queue];
    assign has_two[queue]    = credit[queue] > 3'd1 || (credit[queue] != 3'd0 && returned[queue]);
  end

  // Bank credits
  always_ff @(posedge clk) begin
    for (int queue = 0; queue < SLICES*BANKS; queue++) begin
      if (!reset_n) begin
        credit[queue] <= 3'(QUEUE_DEPTH);
      end else begin
        credit[queue] <= credit[queue]
                       + {2'b00, returned[queue]}
                       - {2'b00, lookup_go && {lookup_slice, lookup_bank} == 4'(queue)}
                       - {2'b00, update_go && update_good && {update_slice, update_bank} == 4'(queue)};
      end
    end
  end

  // Slice payloads
  assign lookup_payload = {lookup_data[47:12], lookup_data[11:3]};
  assign update_payload = {update_data[78:77], update_data[76], update_data[75:67], update_data[63:0]};

  // Broadcast registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_lookup_valid <= '0;
      slice_update_valid <= '0;
      west_lookup_data   <= '0;
      east_lookup_data   <= '0;
      west_update_data   <= '0;
      east_update_data   <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        slice_lookup_valid[slice] <= lookup_go && lookup_slice == 3'(slice);
        slice_update_valid[slice] <= update_go && update_good && update_slice == 3'(slice);
      end
      if (lookup_go && lookup_slice < 3'(HALF)) begin
        west_lookup_data <= lookup_payload;
      end
      if (lookup_go && lookup_slice >= 3'(HALF)) begin
        east_lookup_data <= lookup_payload;
      end
      if (update_go && update_slice < 3'(HALF)) begin
        west_update_data <= update_payload;
      end
      if (update_go && update_slice >= 3'(HALF)) begin
        east_update_data <= update_payload;
      end
    end
  end

  // Events
  assign update_applied = update_go & update_good;
  assign parity_drop    = update_go & ~parity_ok;
  assign op_drop        = update_go & parity_ok & ~op_ok;
  assign empty          = ~lookup_valid & ~update_valid & ~(|slice_lookup_valid) & ~(|slice_update_valid);

endmodule
