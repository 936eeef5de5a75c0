// =============================================================================
// mgt_entry_buffer.sv
// Lookup entries of one bank awaiting expansion
// =============================================================================

module mgt_entry_buffer
  import mgt_pkg::*;
#(
  parameter int WIDTH = 164
)
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,

  // Reservation and fill
  input  logic             reserve,
  output logic             space,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,

  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head,

  output logic             empty
);

  // Three slots let one bank start a lookup every cycle.
  localparam int DEPTH        = 3;
  localparam int POINTER_BITS = 2;
  localparam int COUNT_BITS   = 2;

  logic [COUNT_BITS-1:0]   reserved;
  logic [COUNT_BITS-1:0]   filled;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [WIDTH-1:0]        slots [DEPTH];

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved      <= '0;
      filled        <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      reserved <= reserved + COUNT_BITS'(reserve) - COUNT_BITS'(pop);
      filled   <= filled + COUNT_BITS'(write) - COUNT_BITS'(pop);
      if (write)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    end
  end

  assign space      = reserved != COUNT_BITS'(DEPTH);
  assign head_valid = filled != '0;
  assign head       = slots[read_pointer];
  assign empty      = reserved == '0;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic slot_clk;

    mgt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_pointer == POINTER_BITS'(i)),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge slot_clk) begin
      data <= write_data;
    end

    assign slots[i] = data;
  end

endmodule
