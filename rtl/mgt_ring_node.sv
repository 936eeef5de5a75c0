// =============================================================================
// mgt_ring_node.sv
// Register ring node with retry and done answers
// =============================================================================

module mgt_ring_node
  import mgt_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Ring
  input  logic                 in_valid,
  input  logic [RING_BITS-1:0] in_data,
  output logic                 out_valid,
  output logic [RING_BITS-1:0] out_data,

  // Register access, held while request is high
  output logic                 request,
  output logic                 request_write,
  output logic [7:0]           request_address,
  output logic [31:0]          request_data,
  input  logic                 acknowledge,
  input  logic [31:0]          acknowledge_data
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    HELD
  } state_t;

  state_t      state;
  logic        acknowledge_sync;
  logic [31:0] result;

  logic [1:0]  message_type;
  logic [5:0]  message_node;
  logic [7:0]  message_address;
  logic [31:0] message_data;
  logic        message_write;
  logic        for_this_node;
  logic        matches_held;

  mgt_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Message fields
  assign message_type    = in_data[47:46];
  assign message_node    = in_data[45:40];
  assign message_address = in_data[39:32];
  assign message_data    = in_data[31:0];
  assign message_write   = message_type == RING_WRITE;
  assign for_this_node   = in_valid && message_node == RING_NODE &&
                           (message_type == RING_READ || message_type == RING_WRITE);

  // The data of a read takes no part in the match
  assign matches_held = message_write == request_write &&
                        message_address == request_address &&
                        (!message_write || message_data == request_data);

  // Access state and answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state           <= IDLE;
      request         <= 1'b0;
      request_write   <= 1'b0;
      request_address <= 8'd0;
      request_data    <= 32'd0;
      result          <= 32'd0;
      out_valid       <= 1'b0;
      out_data        <= '0;
    end else begin
      out_valid <= in_valid;
      out_data  <= in_data;

      // Four-phase handshake, launched only once the last acknowledge is gone
      if (state == BUSY && !request && !acknowledge_sync) begin
        request <= 1'b1;
      end
      if (state == BUSY && request && acknowledge_sync) begin
        request <= 1'b0;
        result  <= request_write ? request_data : acknowledge_data;
        state   <= HELD;
      end

      if (for_this_node) begin
        if (state == HELD && matches_held) begin
          out_data <= {RING_DONE, message_node, message_address, result};
          state    <= IDLE;
        end else begin
          out_data <= {RING_RETRY, in_data[45:0]};
          if (state != BUSY) begin
            state           <= BUSY;
            request_write   <= message_write;
            request_address <= message_address;
            request_data    <= message_data;
          end
        end
      end
    end
  end

endmodule
