// =============================================================================
// mgt_ring_agent.sv
// Register ring master, traffic source and node checker
// =============================================================================

module mgt_ring_agent
  import mgt_pkg::*;
  import mgt_model_pkg::*;
(
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  output logic                 ring_in_valid,
  output logic [RING_BITS-1:0] ring_in_data,
  input  logic                 ring_out_valid,
  input  logic [RING_BITS-1:0] ring_out_data
);

  localparam real DRIVE_DELAY   = 0.9;
  localparam int  TRY_LIMIT     = 200;
  localparam int  REPEAT_WINDOW = 96;

  // ---------------------------------------------------------------------------
  // Message source
  // ---------------------------------------------------------------------------
  logic [RING_BITS-1:0] send_queue [$];
  int                   send_ids   [$];
  int                   driven_id       = 0;
  int                   next_id         = 1;
  int                   foreign_percent = 0;
  bit                   master_busy     = 1'b0;
  int                   repeat_gap      = -1;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  function automatic logic [RING_BITS-1:0] foreign_message();
    logic [1:0] kind = 2'($urandom_range(3));
    logic [5:0] node = 6'($urandom_range(63));
    if (kind == RING_READ || kind == RING_WRITE) begin
      while (node == RING_NODE)
        node = 6'($urandom_range(63));
    end
    return {kind, node, 8'($urandom_range(255)), 32'($urandom())};
  endfunction

  always @(posedge ring_clk) begin
    #(DRIVE_DELAY);
    if (send_queue.size() > 0) begin
      ring_in_valid = 1'b1;
      ring_in_data  = send_queue.pop_front();
      driven_id     = send_ids.pop_front();
    end else if (foreign_percent > 0 && $urandom_range(99) < foreign_percent) begin
      ring_in_valid = 1'b1;
      ring_in_data  = foreign_message();
      driven_id     = 0;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data  = 48'($urandom()) << 16;
      driven_id     = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Node checker
  // ---------------------------------------------------------------------------

  // The node state is tracked as the set of states that the block may be in,
  // because the bench cannot see when an access completes in the core domain.
  bit                   live           = 1'b0;
  bit                   sampled_valid  = 1'b0;
  logic [RING_BITS-1:0] sampled_data   = '0;
  int                   sampled_id     = 0;
  bit                   idle_possible  = 1'b1;
  logic [RING_BITS-1:0] held_possible [$];
  logic [RING_BITS-1:0] responses [int];
  bit                   lost      [int];
  int                   answered       = 0;
  int                   passed         = 0;
  int                   release_edges  = 0;

  // Sampling edges, counted on every ring_clk edge
  int                   ring_edge      = 0;
  int                   sampled_edge   = 0;
  int                   sample_edges [int];
  int                   copy_edges   [logic [RING_BITS-1:0]];

  function automatic logic [RING_BITS-1:0] request_key(logic [RING_BITS-1:0] message);
    if (message[47:46] == RING_READ)
      return {message[47:32], 32'd0};
    return message;
  endfunction

  function automatic void add_held(logic [RING_BITS-1:0] key, ref logic [RING_BITS-1:0] list [$]);
    foreach (list[i]) begin
      if (list[i] == key)
        return;
    end
    list.push_back(key);
  endfunction

  // A copy that reaches the node more than REPEAT_WINDOW edges after the
  // previous equal one is a new request and may not be answered done.
  function automatic void check_answer(logic [RING_BITS-1:0] request, logic [RING_BITS-1:0] answer,
                                       int request_edge);
    logic [RING_BITS-1:0] key = request_key(request);
    logic [RING_BITS-1:0] next_held [$];
    bit                   was_held  = 1'b0;
    int                   gap       = copy_edges.exists(key) ? request_edge - copy_edges[key] : 0;

    answered++;
    if (answer[45:40] != request[45:40] || answer[39:32] != request[39:32])
      fail($sformatf("ring answer %h does not keep node and address of request %h", answer, request));
    foreach (held_possible[i]) begin
      if (held_possible[i] == key)
        was_held = 1'b1;
    end

    case (answer[47:46])
      RING_RETRY: begin
        if (answer[31:0] != request[31:0])
          fail($sformatf("ring retry %h does not echo the data of request %h", answer, request));
        if (idle_possible)
          add_held(key, next_held);
        foreach (held_possible[i]) begin
          add_held(held_possible[i], next_held);
          if (held_possible[i] != key)
            add_held(key, next_held);
        end
        idle_possible = 1'b0;
        held_possible = next_held;
      end
      RING_DONE: begin
        if (!was_held)
          fail($sformatf("ring done %h for request %h that no access was started for", answer, request));
        else if (gap > REPEAT_WINDOW)
          fail($sformatf("ring done %h for request %h whose previous equal copy reached the node %0d ring cycles earlier; past %0d cycles an equal request is new and is answered retry",
                         answer, request, gap, REPEAT_WINDOW));
        if (request[47:46] == RING_WRITE && answer[31:0] != request[31:0])
          fail($sformatf("ring done %h does not return the written data of %h", answer, request));
        idle_possible = 1'b1;
        held_possible.delete();
        copy_edges.delete();
      end
      default:
        fail($sformatf("ring request %h answered with type %b", request, answer[47:46]));
    endcase
    if (answer[47:46] != RING_DONE)
      copy_edges[key] = request_edge;
  endfunction

  always @(posedge ring_clk) begin
    ring_edge++;
    if (!ring_rst_n) begin
      if (live && ring_out_valid)
        fail("ring_out_valid high at a ring_clk edge in ring reset");
      live = 1'b1;
      if (sampled_valid && sampled_id != 0)
        lost[sampled_id] = 1'b1;
      if (ring_in_valid && driven_id != 0)
        lost[driven_id] = 1'b1;
      sampled_valid = 1'b0;
      release_edges = 0;
      idle_possible = 1'b1;
      held_possible.delete();
      copy_edges.delete();
    end else if (live) begin
      if (release_edges < 4)
        release_edges++;

      // ring_rst_n is released through a two-stage synchronizer. Messages
      // sampled at the first two edges after it rises are lost, so nothing
      // leaves the node before the fourth edge.
      if (release_edges <= 3) begin
        if (ring_out_valid)
          fail($sformatf("ring_out_valid high at the ring_clk edge %0d after ring_rst_n rose",
                         release_edges));
        if (sampled_valid && sampled_id != 0)
          lost[sampled_id] = 1'b1;
      end else if (!sampled_valid) begin
        if (ring_out_valid)
          fail("ring_out_valid high one cycle after an empty slot");
      end else if (!ring_out_valid) begin
        fail($sformatf("ring message %h was not passed on", sampled_data));
        if (sampled_id != 0)
          lost[sampled_id] = 1'b1;
      end else if (sampled_data[45:40] == RING_NODE &&
                   (sampled_data[47:46] == RING_READ || sampled_data[47:46] == RING_WRITE)) begin
        check_answer(sampled_data, ring_out_data, sampled_edge);
        if (sampled_id != 0)
          responses[sampled_id] = ring_out_data;
      end else begin
        passed++;
        if (ring_out_data != sampled_data)
          fail($sformatf("ring message %h passed on as %h", sampled_data, ring_out_data));
        if (sampled_id != 0)
          responses[sampled_id] = ring_out_data;
      end
      sampled_valid = ring_in_valid;
      sampled_data  = ring_in_data;
      sampled_id    = driven_id;
      sampled_edge  = ring_edge;
      if (ring_in_valid && driven_id != 0)
        sample_edges[driven_id] = ring_edge;
    end
  end

  // ---------------------------------------------------------------------------
  // Master
  // ---------------------------------------------------------------------------

  // Methods of a class are not inlined at every call, which keeps the
  // generated model small.
  class ring_master;

    // Node sampling edge of the last message sent, -1 when it was lost
    int last_edge = -1;

    // Send one message and return its answer, or lost when a ring reset took it.
    task send(input logic [RING_BITS-1:0] message, output logic [RING_BITS-1:0] answer,
                        output bit was_lost);
      int id = next_id++;
      send_queue.push_back(message);
      send_ids.push_back(id);
      while (!responses.exists(id) && !lost.exists(id))
        @(posedge ring_clk);
      was_lost  = lost.exists(id);
      answer    = was_lost ? '0 : responses[id];
      last_edge = !was_lost && sample_edges.exists(id) ? sample_edges[id] : -1;
      responses.delete(id);
      lost.delete(id);
      sample_edges.delete(id);
    endtask

    // Returns just after ring_clk edge 'target', before the driver acts on
    // it, so that a message sent at once is sampled at the next edge.
    task wait_edge(input int target);
      do begin
        @(posedge ring_clk);
        #(0.1);
      end while (ring_edge < target);
    endtask

    // Repeat a request until it is answered done.
    task access(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                          output logic [31:0] result);
      logic [RING_BITS-1:0] answer;
      bit                   was_lost;
      int                   tries         = 0;
      int                   previous_edge = -1;

      if (master_busy)
        fail("two ring accesses started at once by the testbench");
      master_busy = 1'b1;
      result      = '0;
      forever begin
        send({kind, RING_NODE, address, data}, answer, was_lost);
        if (previous_edge >= 0 && last_edge - previous_edge > REPEAT_WINDOW)
          fail($sformatf("ring master repeat of type %b to address %h reached the node %0d ring cycles after the copy before, past the %0d-cycle repeat window",
                         kind, address, last_edge - previous_edge, REPEAT_WINDOW));
        previous_edge = last_edge;
        if (!was_lost && answer[47:46] == RING_DONE) begin
          result = answer[31:0];
          break;
        end
        tries++;
        if (tries == TRY_LIMIT) begin
          fail($sformatf("ring access of type %b to address %h not done after %0d tries",
                         kind, address, tries));
          break;
        end
        repeat (repeat_gap >= 0 ? repeat_gap : $urandom_range(2))
          @(posedge ring_clk);
      end
      master_busy = 1'b0;
    endtask

    task read(input logic [7:0] address, output logic [31:0] value);
      access(RING_READ, address, $urandom(), value);
    endtask

    task write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] echo;
      access(RING_WRITE, address, data, echo);
    endtask

    task expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
      logic [31:0] value;
      read(address, value);
      if (value !== expected)
        fail($sformatf("ring read of %s (%h): expected %h, got %h", what, address, expected, value));
    endtask

    // A request sent once and then abandoned by the master.
    task abandon(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data);
      logic [RING_BITS-1:0] answer;
      bit                   was_lost;
      send({kind, RING_NODE, address, data}, answer, was_lost);
    endtask

    task wait_quiet();
      while (send_queue.size() > 0 || master_busy)
        @(posedge ring_clk);
      repeat (2)
        @(posedge ring_clk);
    endtask

  endclass

  ring_master master = new();

endmodule
