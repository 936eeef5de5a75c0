// =============================================================================
// mgt_copy_output.sv
// Copy bus output register with skid entry
// =============================================================================

module mgt_copy_output
  import mgt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 port_rst_n,

  // From the arbiter
  input  logic                 in_valid,
  input  logic [BEAT_BITS-1:0] in_data,
  input  logic [SLICES-1:0]    in_owner,
  output logic                 available,
  output logic [SLICES-1:0]    bound,

  // Copy bus
  output logic                 bus_valid,
  input  logic                 bus_ready,
  output logic [BEAT_BITS-1:0] bus_data,

  // Status
  output logic [2:0]           taken,
  output logic                 empty
);

  logic                   reset_n;
  logic                   output_valid;
  logic [BEAT_BITS-1:0]   output_data;
  logic [SLICES-1:0]      output_owner;
  logic                   skid_valid;
  logic [BEAT_BITS-1:0]   skid_data;
  logic [SLICES-1:0]      skid_owner;
  logic                   advance;
  logic                   output_valid_next;
  logic                   skid_valid_next;
  logic [DESCRIPTORS-1:0] slot_output_valid;
  logic [DESCRIPTORS-1:0] slot_skid_valid;
  logic                   accept;
  logic [2:0]             descriptors;

  // Local reset copy
  (* keep *)
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // The port reset gates valid at once, while this stage keeps the slower
  // reset of the copy return path.
  assign bus_valid = output_valid & port_rst_n;
  assign bus_data  = output_data;
  assign accept    = bus_valid & bus_ready;

  // The arbiter sees registered state only, so copy ready stays off its path
  assign available = ~skid_valid;
  assign bound     = output_owner | skid_owner;
  assign empty     = ~output_valid & ~skid_valid;

  // Stage control
  // The stage moves on ready without the port reset term. A beat moved at an
  // edge inside a core reset is lost with the rest of the return path, which
  // takes its reset two edges later.
  assign advance           = ~output_valid | bus_ready;
  assign output_valid_next = advance ? (skid_valid | in_valid) : output_valid;
  assign skid_valid_next   = ~advance & (skid_valid | in_valid);

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      output_owner <= '0;
      skid_valid   <= 1'b0;
      skid_owner   <= '0;
    end else begin
      output_valid <= output_valid_next;
      skid_valid   <= skid_valid_next;
      if (advance) begin
        output_owner <= skid_valid ? skid_owner : (in_valid ? in_owner : '0);
        skid_owner   <= '0;
      end else if (in_valid) begin
        skid_owner <= in_owner;
      end
    end
  end

  // Descriptor slots
  // Each slot has its own copy of the two valid flags, so ready and the
  // selects reach 32 data bits per net. An idle output loads the arbiter's
  // all-zero beat, and an empty skid entry follows the arbiter's beat.
  for (genvar slot = 0; slot < DESCRIPTORS; slot++) begin : g_slot
    localparam int LOW = slot * DESCRIPTOR_BITS;

    logic slot_advance;

    assign slot_advance = ~slot_output_valid[slot] | bus_ready;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        slot_output_valid[slot] <= 1'b0;
        slot_skid_valid[slot]   <= 1'b0;
      end else begin
        slot_output_valid[slot] <= output_valid_next;
        slot_skid_valid[slot]   <= skid_valid_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        output_data[LOW +: DESCRIPTOR_BITS] <= '0;
        skid_data[LOW +: DESCRIPTOR_BITS]   <= '0;
      end else begin
        if (slot_advance) begin
          output_data[LOW +: DESCRIPTOR_BITS] <= slot_skid_valid[slot] ? skid_data[LOW +: DESCRIPTOR_BITS]
                                                                       : in_data[LOW +: DESCRIPTOR_BITS];
        end
        if (!slot_skid_valid[slot]) begin
          skid_data[LOW +: DESCRIPTOR_BITS] <= in_data[LOW +: DESCRIPTOR_BITS];
        end
      end
    end
  end

  // Descriptors taken
  assign descriptors = {2'b00, output_data[31]}
                     + {2'b00, output_data[63]}
                     + {2'b00, output_data[95]}
                     + {2'b00, output_data[127]};
  assign taken = accept ? descriptors : 3'd0;

endmodule
