// =============================================================================
// mgt_expand.sv
// Expansion of lookup entries into lane selections
// =============================================================================

module mgt_expand
  import mgt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // Entry buffer heads
  input  logic [BANKS-1:0]      entry_valid,
  input  logic [ENTRY_BITS-1:0] entry_bits [BANKS],
  input  logic [35:0]           entry_info [BANKS],
  output logic [BANKS-1:0]      entry_pop,

  // Lane selections
  input  logic                  stall,
  output logic                  producing,
  output logic [ENTRY_BITS-1:0] lane_select [LANES],
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0]      lane_last,
  output logic                  lane_none,
  output logic [TAG_BITS-1:0]   lane_tag,

  output logic                  busy
);

  // Counts are thermometer codes (bit j set when the count exceeds j), which
  // makes a saturating add a few AND-OR gates deep. Positions count up to
  // LANES and totals up to 2 * LANES + 1.
  localparam int GROUP  = 4;
  localparam int GROUPS = ENTRY_BITS / GROUP;
  localparam int LEVELS = 5;
  localparam int TOTAL  = 2 * LANES + 1;

  function automatic logic [LANES-1:0] add_position(input logic [LANES-1:0] a,
                                                    input logic [LANES-1:0] b);
    logic [LANES-1:0] sum;
    for (int j = 0; j < LANES; j++) begin
      sum[j] = a[j] | b[j];
      for (int p = 0; p < j; p++)
        sum[j] = sum[j] | (a[p] & b[j-1-p]);
    end
    return sum;
  endfunction

  function automatic logic [TOTAL-1:0] add_total(input logic [TOTAL-1:0] a,
                                                 input logic [TOTAL-1:0] b);
    logic [TOTAL-1:0] sum;
    for (int j = 0; j < TOTAL; j++) begin
      sum[j] = a[j] | b[j];
      for (int p = 0; p < j; p++)
        sum[j] = sum[j] | (a[p] & b[j-1-p]);
    end
    return sum;
  endfunction

  function automatic logic [GROUP-1:0] count_group(input logic [GROUP-1:0] bits);
    logic [GROUP-1:0] count;
    count = '0;
    for (int k = 0; k < GROUP; k++)
      if (bits[k])
        count = {count[GROUP-2:0], 1'b1};
    return count;
  endfunction

  logic                  vector_active;
  logic                  vector_final;
  logic [ENTRY_BITS-1:0] vector;
  logic [TAG_BITS-1:0]   vector_tag;
  logic                  round_robin;

  // ---------------------------------------------------------------------------
  // Counts within groups of four
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] local_count [ENTRY_BITS];
  logic [GROUP-1:0] group_total [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < GROUP; k++)
        local_count[g*GROUP+k] = LANES'(count_group(GROUP'(vector[g*GROUP +: GROUP] & ((1 << k) - 1))));
      group_total[g] = count_group(vector[g*GROUP +: GROUP]);
    end
  end

  // ---------------------------------------------------------------------------
  // Prefix count over groups
  // ---------------------------------------------------------------------------
  logic [LANES-1:0] group_prefix [LEVELS+1][GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_prefix[0][g] = (g == 0) ? '0 : LANES'(group_total[(g + GROUPS - 1) % GROUPS]);
    for (int l = 0; l < LEVELS; l++) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (g >= (1 << l))
          group_prefix[l+1][g] = add_position(group_prefix[l][g], group_prefix[l][g - (1 << l)]);
        else
          group_prefix[l+1][g] = group_prefix[l][g];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Vector total
  // ---------------------------------------------------------------------------
  logic [TOTAL-1:0] total_tree [2*GROUPS-1];
  logic [TOTAL-1:0] total;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      total_tree[GROUPS-1+g] = TOTAL'(group_total[g]);
    for (int n = GROUPS - 2; n >= 0; n--)
      total_tree[n] = add_total(total_tree[2*n+1], total_tree[2*n+2]);
    total = total_tree[0];
  end

  // ---------------------------------------------------------------------------
  // Lane selection
  // ---------------------------------------------------------------------------
  logic [ENTRY_BITS-1:0] select [LANES];
  logic [ENTRY_BITS-1:0] remaining;

  always_comb begin
    for (int i = 0; i < ENTRY_BITS; i++) begin
      logic [LANES-1:0] count;
      count = add_position(group_prefix[LEVELS][i/GROUP], local_count[i]);
      for (int k = 0; k < LANES; k++) begin
        if (k == 0)
          select[k][i] = vector[i] & !count[0];
        else
          select[k][i] = vector[i] & count[k-1] & !count[k];
      end
      remaining[i] = vector[i] & count[LANES-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Entry load
  // ---------------------------------------------------------------------------
  logic                  advance;
  logic                  finishing;
  logic                  take;
  logic                  bank;
  logic [ENTRY_BITS-1:0] chosen_bits;
  logic [35:0]           chosen_info;
  logic [ENTRY_BITS-1:0] excluded;
  logic [ENTRY_BITS-1:0] load_vector;

  // Whether this is the vector's final cycle is known from a register, which
  // keeps the total count off the loop through the vector.
  assign advance   = vector_active && !stall;
  assign finishing = advance && vector_final;
  assign take      = (!vector_active || finishing) && entry_valid != '0;
  assign bank      = (entry_valid == 2'b11) ? round_robin : entry_valid[1];
  assign entry_pop = take ? (bank ? 2'b10 : 2'b01) : 2'b00;

  assign chosen_bits = entry_bits[bank];
  assign chosen_info = entry_info[bank];

  // Exclusions
  always_comb begin
    for (int i = 0; i < BITMAP_BITS; i++) begin
      excluded[i]               = chosen_info[28] && chosen_info[27:22] == INDEX_BITS'(i);
      excluded[BITMAP_BITS + i] = chosen_info[35] && chosen_info[34:29] == INDEX_BITS'(i);
    end
  end

  assign load_vector = chosen_bits & ~excluded;

  // ---------------------------------------------------------------------------
  // Final cycle
  // ---------------------------------------------------------------------------
  logic [TOTAL-1:0] load_tree [2*GROUPS-1];
  logic             load_final;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      load_tree[GROUPS-1+g] = TOTAL'(count_group(load_vector[g*GROUP +: GROUP]));
    for (int n = GROUPS - 2; n >= 0; n--)
      load_tree[n] = add_total(load_tree[2*n+1], load_tree[2*n+2]);
    load_final = !load_tree[0][LANES];
  end

  // ---------------------------------------------------------------------------
  // Expansion vector
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_active <= 1'b0;
      round_robin   <= 1'b0;
    end else begin
      vector_active <= take || (vector_active && !finishing);
      if (take)
        round_robin <= !bank;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      vector       <= load_vector;
      vector_tag   <= chosen_info[TAG_BITS-1:0];
      vector_final <= load_final;
    end else if (advance) begin
      vector       <= remaining;
      vector_final <= !total[2*LANES];
    end
  end

  // ---------------------------------------------------------------------------
  // Lane registers
  // ---------------------------------------------------------------------------
  assign producing = advance;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      lane_last  <= '0;
      lane_none  <= 1'b0;
    end else if (!stall) begin
      for (int k = 0; k < LANES; k++) begin
        lane_valid[k] <= vector_active && (k == 0 || total[k]);
        lane_last[k]  <= vector_active && (k == 0 ? !total[1] : total[k] && !total[k+1]);
      end
      lane_none <= vector_active && !total[0];
    end
  end

  logic lane_clk;

  mgt_clock_gate u_lane_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (test_mode),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    lane_select <= select;
    lane_tag    <= vector_tag;
  end

  assign busy = vector_active || lane_valid != '0;

endmodule
