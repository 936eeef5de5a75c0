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

  logic                 output_valid;
  logic [BEAT_BITS-1:0] output_data;
  logic [SLICES-1:0]    output_owner;
  logic                 skid_valid;
  logic [BEAT_BITS-1:0] skid_data;
  logic [SLICES-1:0]    skid_owner;
  logic                 accept;
  logic                 advance;
  logic [2:0]           descriptors;

  // The port reset gates valid at once, while this stage keeps the slower
  // reset of the copy return path.
  assign bus_valid = output_valid & port_rst_n;
  assign bus_data  = output_data;
  assign accept    = bus_valid & bus_ready;
  assign advance   = ~output_valid | accept;

  // The arbiter sees registered state only, so copy ready stays off its path
  assign available = ~skid_valid;
  assign bound     = output_owner | skid_owner;
  assign empty     = ~output_valid & ~skid_valid;

  // Output and skid entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_data  <= '0;
      output_owner <= '0;
      skid_valid   <= 1'b0;
      skid_data    <= '0;
      skid_owner   <= '0;
    end else begin
      if (advance) begin
        if (skid_valid) begin
          output_valid <= 1'b1;
          output_data  <= skid_data;
          output_owner <= skid_owner;
          skid_valid   <= 1'b0;
          skid_owner   <= '0;
        end else begin
          output_valid <= in_valid;
          output_data  <= in_valid ? in_data : output_data;
          output_owner <= in_valid ? in_owner : '0;
        end
      end else if (in_valid) begin
        skid_valid <= 1'b1;
        skid_data  <= in_data;
        skid_owner <= in_owner;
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
