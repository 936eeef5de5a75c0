// =============================================================================
// mgt_copy_buffer.sv
// Per-slice copy beat buffer with credit return
// =============================================================================

module mgt_copy_buffer
  import mgt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // From the slice
  input  logic                 write_valid,
  input  logic [BEAT_BITS-1:0] write_data,
  output logic                 copy_credit,

  // To the arbiter
  output logic                 head_valid,
  output logic [BEAT_BITS-1:0] head_data,
  input  logic                 pop
);

  localparam int DEPTH = COPY_BUFFER_DEPTH;

  logic                 reset_n;
  logic                 arrived;
  logic                 stored_valid;
  logic [1:0]           write_pointer;
  logic [1:0]           write_slot;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic [2:0]           count_next;
  logic [BEAT_BITS-1:0] entry_input;
  logic [DEPTH-1:0]     entry_enable;
  logic [DEPTH-1:0]     entry_clk;
  logic [BEAT_BITS-1:0] entry [DEPTH];

  // Local reset copy
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Slice valid landing register
  // The entry enables below are the only logic that sees write_valid before
  // it lands. A beat written at an edge counts from that edge through the
  // landing register, so the buffer shows it as early as before.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrived <= 1'b0;
    end else begin
      arrived <= write_valid;
    end
  end

  // Pointers and count
  assign count_next = count + {2'b00, arrived} - {2'b00, pop};
  assign write_slot = write_pointer + {1'b0, arrived};
  assign head_valid = stored_valid | arrived;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      stored_valid  <= 1'b0;
      copy_credit   <= 1'b0;
    end else begin
      if (arrived) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count        <= count_next;
      stored_valid <= count_next != 3'd0;
      copy_credit  <= pop;
    end
  end

  // Gated entries
  // The clock of an entry is enabled during reset as well, so the zero load
  // acts as the synchronous reset of the entry.
  assign entry_input = reset_n ? write_data : '0;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    assign entry_enable[index] = ~reset_n | (write_valid && write_slot == 2'(index));

    mgt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable[index]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[index])
    );

    logic [BEAT_BITS-1:0] data;

    always_ff @(posedge entry_clk[index]) begin
      data <= entry_input;
    end

    assign entry[index] = data;
  end

  assign head_data = entry[read_pointer];

endmodule
