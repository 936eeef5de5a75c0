// =============================================================================
// mgt_copy_pack.sv
// Descriptor encoding and packing into beats
// =============================================================================

module mgt_copy_pack
  import mgt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Lane selections
  input  logic [ENTRY_BITS-1:0] lane_select [LANES],
  input  logic [LANES-1:0]      lane_valid,
  input  logic [LANES-1:0]      lane_last,
  input  logic                  lane_none,
  input  logic [TAG_BITS-1:0]   lane_tag,
  input  logic                  more,

  // Copy FIFO
  input  logic                  stall,
  output logic                  write,
  output logic [BEAT_BITS-1:0]  beat,

  output logic                  busy
);

  localparam int HELD = DESCRIPTORS - 1;

  logic [DESCRIPTOR_BITS-1:0] descriptor [LANES];
  logic [DESCRIPTOR_BITS-1:0] held [HELD];
  logic [1:0]                 held_count;

  // ---------------------------------------------------------------------------
  // Encoding
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      logic [6:0]            position;
      logic [1:0]            kind;
      logic [INDEX_BITS-1:0] index;
      position = '0;
      for (int i = 0; i < ENTRY_BITS; i++)
        if (lane_select[k][i])
          position = position | 7'(i);
      if (lane_none) begin
        kind  = KIND_NONE;
        index = '0;
      end else begin
        kind  = position[6] ? KIND_LOCAL : KIND_FABRIC;
        index = position[5:0];
      end
      if (lane_valid[k])
        descriptor[k] = {1'b1, lane_last[k], kind, index, lane_tag};
      else
        descriptor[k] = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Packing
  // ---------------------------------------------------------------------------
  // Held descriptors take the low slots and the new ones follow. A partial
  // beat waits only while the expansion is sending more the next cycle.
  logic [2:0]                 new_count;
  logic [2:0]                 combined;
  logic [DESCRIPTOR_BITS-1:0] joined [DESCRIPTORS + HELD];

  always_comb begin
    new_count = '0;
    for (int k = 0; k < LANES; k++)
      new_count = new_count + 3'(lane_valid[k]);
    combined = new_count + 3'(held_count);

    for (int s = 0; s < DESCRIPTORS + HELD; s++) begin
      joined[s] = '0;
      for (int m = 0; m <= HELD; m++) begin
        if (held_count == 2'(m)) begin
          if (s < m)
            joined[s] = held[s % HELD];
          else if (s - m < LANES)
            joined[s] = descriptor[(s - m) % LANES];
        end
      end
    end
  end

  assign write = !stall && (combined >= 3'(DESCRIPTORS) || (combined != '0 && !more));

  always_comb begin
    for (int s = 0; s < DESCRIPTORS; s++)
      beat[s*DESCRIPTOR_BITS +: DESCRIPTOR_BITS] = joined[s];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
    end else if (!stall) begin
      if (!write)
        held_count <= combined[1:0];
      else if (combined > 3'(DESCRIPTORS))
        held_count <= 2'(combined - 3'(DESCRIPTORS));
      else
        held_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      for (int j = 0; j < HELD; j++)
        held[j] <= write ? joined[DESCRIPTORS + j] : joined[j];
    end
  end

  assign busy = held_count != '0;

endmodule
