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

  // A copy equal to the access in flight or held is a repeat only within this
  // many ring cycles of the copy before it. A later one is a new request.
  localparam logic [6:0] REPEAT_WINDOW = 7'd96;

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
  logic [6:0]  copy_age;
  logic        lapsed;
  logic        repeat_copy;
  logic        answer_done;
  logic        start_access;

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
  assign lapsed       = copy_age == REPEAT_WINDOW;
  assign repeat_copy  = matches_held && !lapsed;
  assign answer_done  = for_this_node && state == HELD && repeat_copy;
  assign start_access = for_this_node && state != BUSY && !answer_done;

  // Held request
  // No reset, because the register file can still sample it for two core
  // cycles after a ring reset asserts.
  always_ff @(posedge clk) begin
    if (rst_n && start_access) begin
      request_write   <= message_write;
      request_address <= message_address;
      request_data    <= message_data;
    end
  end

  // Repeat window
  // Restarted by every copy that starts an access or repeats one, so it needs
  // no reset. A lapsed access is never answered done.
  always_ff @(posedge clk) begin
    if (start_access || (for_this_node && repeat_copy)) begin
      copy_age <= 7'd0;
    end else if (!lapsed) begin
      copy_age <= copy_age + 7'd1;
    end
  end

  // Access state and answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      request   <= 1'b0;
      result    <= 32'd0;
      out_valid <= 1'b0;
      out_data  <= '0;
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

      if (answer_done) begin
        out_data <= {RING_DONE, message_node, message_address, result};
        state    <= IDLE;
      end else if (for_this_node) begin
        out_data <= {RING_RETRY, in_data[45:0]};
      end
      if (start_access) begin
        state <= BUSY;
      end
    end
  end

endmodule
