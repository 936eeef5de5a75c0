// =============================================================================
// mgt_copy_fifo.sv
// Beat FIFO, slice output register and copy credits
// =============================================================================

module mgt_copy_fifo
  import mgt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  input  logic                 write,
  input  logic [BEAT_BITS-1:0] beat,
  output logic                 full,

  // Slice output register
  output logic                 copy_valid,
  output logic [BEAT_BITS-1:0] copy_data,
  input  logic                 copy_credit,

  output logic                 busy
);

  localparam int DEPTH = 4;

  logic [1:0]           write_pointer;
  logic [1:0]           read_pointer;
  logic [2:0]           count;
  logic [2:0]           credits;
  logic                 send;
  logic [BEAT_BITS-1:0] entries [DEPTH];

  // ---------------------------------------------------------------------------
  // Pointers and credits
  // ---------------------------------------------------------------------------
  // A returning credit is used in the cycle it arrives, which keeps the loop
  // through the top's buffer at four cycles.
  assign send = count != '0 && (credits != '0 || copy_credit);
  assign full = count == 3'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      credits       <= 3'(COPY_BUFFER_DEPTH);
    end else begin
      if (write)
        write_pointer <= write_pointer + 1'b1;
      if (send)
        read_pointer <= read_pointer + 1'b1;
      count   <= count + 3'(write) - 3'(send);
      credits <= credits + 3'(copy_credit) - 3'(send);
    end
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic                 entry_clk;
    logic [BEAT_BITS-1:0] data;

    mgt_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 2'(i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= beat;
    end

    assign entries[i] = data;
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n)
      copy_valid <= 1'b0;
    else
      copy_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      copy_data <= entries[read_pointer];
  end

  assign busy = count != '0 || copy_valid;

endmodule
