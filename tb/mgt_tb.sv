// =============================================================================
// mgt_tb.sv
// Self-checking top-level testbench of Boulia-MGT
// =============================================================================

module mgt_tb;

  import mgt_pkg::*;
  import mgt_model_pkg::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  localparam real RING_PERIOD  = 4.0;
  localparam real TCK_PERIOD   = 20.0;
  localparam real RING_PHASE   = 0.37;
  localparam real TCK_PHASE    = 3.13;
  localparam int  FIRST_COPY_LIMIT = 13;

  real  core_period = 1.0;
  real  drive_delay = 0.2;
  logic core_clk    = 1'b0;
  logic ring_clk    = 1'b0;
  logic tck         = 1'b0;
  bit   tck_run     = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    drive_delay = 0.2 * core_period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // tck can be stopped at 0, and its edges stay on the same grid.
  initial begin
    #(TCK_PHASE);
    forever begin
      if (tck_run || tck)
        tck = ~tck;
      #(TCK_PERIOD / 2.0);
    end
  end

  // ===========================================================================
  // Design
  // ===========================================================================
  logic                   core_rst_n   = 1'b1;
  logic                   ring_rst_n   = 1'b1;
  logic                   trst_n       = 1'b1;
  logic                   core_reset_level = 1'b1;
  logic                   ring_reset_level = 1'b1;
  logic                   trst_level       = 1'b1;
  logic                   test_mode        = 1'b0;
  logic                   test_mode_level  = 1'b0;
  logic                   lookup_valid = 1'b0;
  logic                   lookup_ready;
  logic [LOOKUP_BITS-1:0] lookup_data  = '0;
  logic                   update_valid = 1'b0;
  logic                   update_ready;
  logic [UPDATE_BITS-1:0] update_data  = '0;
  logic                   copy0_valid;
  logic                   copy0_ready  = 1'b0;
  logic [BEAT_BITS-1:0]   copy0_data;
  logic                   copy1_valid;
  logic                   copy1_ready  = 1'b0;
  logic [BEAT_BITS-1:0]   copy1_data;
  logic                   ring_in_valid;
  logic [RING_BITS-1:0]   ring_in_data;
  logic                   ring_out_valid;
  logic [RING_BITS-1:0]   ring_out_data;
  logic                   tms;
  logic                   tdi;
  logic                   tdo;
  logic [SCAN_CHAINS-1:0] scan_out;

  mgt_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .lookup_valid   (lookup_valid),
    .lookup_ready   (lookup_ready),
    .lookup_data    (lookup_data),
    .update_valid   (update_valid),
    .update_ready   (update_ready),
    .update_data    (update_data),
    .copy0_valid    (copy0_valid),
    .copy0_ready    (copy0_ready),
    .copy0_data     (copy0_data),
    .copy1_valid    (copy1_valid),
    .copy1_ready    (copy1_ready),
    .copy1_data     (copy1_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .test_mode      (test_mode),
    .scan_enable    (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  mgt_ring_agent ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  mgt_tap_agent tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  mgt_model model;

  // ===========================================================================
  // Reset drivers
  // ===========================================================================

  // The runs set a level and these processes drive the pin. Verilator 5.046
  // does not re-evaluate logic fed by a variable that a class method writes.
  // core_rst_n and ring_rst_n change between edges of their own clocks, and
  // trst_n within half a core cycle, never at a tck edge.
  always @(posedge core_clk) begin
    #(0.35 * core_period);
    core_rst_n = core_reset_level;
  end

  always @(posedge ring_clk) begin
    #(1.3);
    ring_rst_n = ring_reset_level;
  end

  always @(core_clk) begin
    #(0.21);
    trst_n = trst_level;
  end

  // test_mode changes while core_clk, ring_clk and tck are all low, so the
  // clock muxes switch without a short pulse.
  always @(negedge tck) begin
    do
      @(negedge core_clk);
    while (ring_clk);
    #(0.1 * core_period);
    test_mode = test_mode_level;
  end

  // ===========================================================================
  // Core monitor
  // ===========================================================================
  longint      cycle             = 0;
  bit          core_live         = 1'b0;
  bit          reset_since_edge  = 1'b0;
  bit          lookup_taken      = 1'b0;
  bit          update_taken      = 1'b0;
  bit          copy_waiting [2]  = '{1'b0, 1'b0};
  logic [127:0] copy_held   [2]  = '{'0, '0};
  longint      beats_taken  [2]  = '{0, 0};
  longint      last_lookup_edge  = -100;
  longint      last_update_edge  = -100;
  longint      first_beat_edge   = -1;
  longint      last_beat_edge    = -1;
  bit          watch_open        = 1'b0;
  real         open_time         = -1.0;
  bit          bist_pending      = 1'b0;
  bit          count_same_group  = 1'b0;
  logic [11:0] order_group       = '0;
  int          order_same_edge   = 0;
  int          order_lookup_next = 0;
  int          order_update_next = 0;
  longint      order_lookup_edge = -100;
  longint      order_update_edge = -100;
  bit          lookup_closed     = 1'b0;
  bit          update_closed     = 1'b0;
  bit          lookup_met_open   = 1'b0;
  bit          update_met_open   = 1'b0;

  // Model counters a few cycles back, for reads made in traffic
  localparam int HISTORY = 32;
  logic [31:0] counter_history [HISTORY][5];

  always @(negedge core_rst_n) begin
    reset_since_edge = 1'b1;
    bist_pending     = 1'b0;
    lookup_closed    = 1'b1;
    update_closed    = 1'b1;
    if (model != null)
      model.core_reset();
  end

  always @(posedge core_clk) begin
    cycle++;
    lookup_taken = 1'b0;
    update_taken = 1'b0;
    if (!core_rst_n) begin
      if (core_live) begin
        if (lookup_ready)
          fail("lookup_ready high at a core_clk edge in core reset");
        if (update_ready)
          fail("update_ready high at a core_clk edge in core reset");
        if (copy0_valid)
          fail("copy0_valid high at a core_clk edge in core reset");
        if (copy1_valid)
          fail("copy1_valid high at a core_clk edge in core reset");
      end
      core_live       = 1'b1;
      copy_waiting[0] = 1'b0;
      copy_waiting[1] = 1'b0;
    end else if (core_live) begin
      if (!test_mode && scan_out != '0)
        fail($sformatf("scan_out is %h with test_mode at 0", scan_out));
      model.edge_begin(cycle, copy0_ready, copy1_ready);
      check_held(0, copy0_valid, copy0_data);
      check_held(1, copy1_valid, copy1_data);

      // Ports reopened after BIST
      if (lookup_ready || update_ready) begin
        if (watch_open && open_time < 0.0)
          open_time = $realtime;
        if (bist_pending) begin
          bist_pending = 1'b0;
          model.bist_finished();
        end
      end

      // First open edge after a core reset
      if (lookup_closed && lookup_ready) begin
        lookup_closed   = 1'b0;
        lookup_met_open = lookup_valid;
      end
      if (update_closed && update_ready) begin
        update_closed   = 1'b0;
        update_met_open = update_valid;
      end

      // Requests, lookup first
      lookup_taken = lookup_valid && lookup_ready;
      update_taken = update_valid && update_ready;
      if (lookup_taken) begin
        model.lookup(lookup_data);
        last_lookup_edge = cycle;
      end
      if (update_taken) begin
        model.update(update_data);
        last_update_edge = cycle;
      end
      if (count_same_group)
        count_order();

      // Copies
      if (copy0_valid && copy0_ready)
        take_beat(0, copy0_data);
      if (copy1_valid && copy1_ready)
        take_beat(1, copy1_data);
      copy_waiting[0] = copy0_valid && !copy0_ready;
      copy_waiting[1] = copy1_valid && !copy1_ready;
      copy_held[0]    = copy0_data;
      copy_held[1]    = copy1_data;
    end
    reset_since_edge = 1'b0;
    if (model != null)
      counter_history[cycle % HISTORY] = '{model.lookups_count, model.updates_count,
                                           model.parity_drops, model.op_drops, model.copies_count};
  end

  // Lookups taken by each edge, and the core edges that follow the ring
  // edges at which master messages are sampled, to find the edge at which a
  // register access was served
  localparam int TRACE = 512;
  longint taken_trace [TRACE];
  bit     ring_watch = 1'b0;
  longint ring_edges [$];

  always @(posedge core_clk) begin
    #(0.01);
    if (model != null)
      taken_trace[cycle % TRACE] = model.lookups_taken;
  end

  always @(posedge ring_clk) begin
    if (ring_watch && ring_in_valid)
      ring_edges.push_back(cycle + 1);
  end

  function automatic void check_held(int bus, logic valid, logic [127:0] data);
    if (copy_waiting[bus] && !reset_since_edge) begin
      if (!valid)
        fail($sformatf("copy%0d_valid dropped before its beat was taken", bus));
      else if (data != copy_held[bus])
        fail($sformatf("copy%0d_data changed from %h to %h while waiting", bus, copy_held[bus], data));
    end
  endfunction

  function automatic void take_beat(int bus, logic [127:0] data);
    beats_taken[bus]++;
    if (first_beat_edge < 0)
      first_beat_edge = cycle;
    last_beat_edge = cycle;
    model.beat(bus, data);
  endfunction

  // Relative acceptance of a lookup and an update to one group
  function automatic void count_order();
    bit lookup_hit = lookup_taken && lookup_data[11:0] == order_group;
    bit update_hit = update_taken && update_data[75:64] == order_group;
    if (lookup_hit && update_hit)
      order_same_edge++;
    if (lookup_hit && order_update_edge == cycle - 1)
      order_lookup_next++;
    if (update_hit && order_lookup_edge == cycle - 1)
      order_update_next++;
    if (lookup_hit)
      order_lookup_edge = cycle;
    if (update_hit)
      order_update_edge = cycle;
  endfunction

  function automatic logic [31:0] counter_then(logic [7:0] address, int cycles_back);
    int slot = int'((cycle - cycles_back) % HISTORY);
    case (address)
      REG_LOOKUPS:      return counter_history[slot][0];
      REG_UPDATES:      return counter_history[slot][1];
      REG_PARITY_DROPS: return counter_history[slot][2];
      REG_OP_DROPS:     return counter_history[slot][3];
      default:          return counter_history[slot][4];
    endcase
  endfunction

  // ===========================================================================
  // Request and copy drivers
  // ===========================================================================
  logic [LOOKUP_BITS-1:0] lookup_queue [$];
  logic [UPDATE_BITS-1:0] update_queue [$];
  bit                     requests_on      = 1'b1;
  int                     lookup_percent   = 100;
  int                     update_percent   = 100;
  int                     withdraw_percent = 0;
  int                     ready_percent [2] = '{100, 100};
  int                     stall_percent [2] = '{0, 0};
  int                     stall_left    [2] = '{0, 0};

  // A scripted step presents its lookup and its update together, and the
  // next step follows at once when both are taken.
  typedef struct {
    bit                     has_lookup;
    logic [LOOKUP_BITS-1:0] lookup;
    bit                     has_update;
    logic [UPDATE_BITS-1:0] update;
  } step_t;

  step_t step_queue [$];
  bit    step_shown       = 1'b0;
  bit    step_lookup_done = 1'b0;
  bit    step_update_done = 1'b0;

  always @(posedge core_clk) begin
    #(drive_delay);

    if (step_shown) begin
      step_lookup_done |= lookup_valid && lookup_taken;
      step_update_done |= update_valid && update_taken;
      if ((!step_queue[0].has_lookup || step_lookup_done) &&
          (!step_queue[0].has_update || step_update_done)) begin
        void'(step_queue.pop_front());
        step_lookup_done = 1'b0;
        step_update_done = 1'b0;
      end
    end else begin
      if (lookup_valid && lookup_taken)
        void'(lookup_queue.pop_front());
      if (update_valid && update_taken)
        void'(update_queue.pop_front());
    end
    step_shown = requests_on && step_queue.size() > 0;
    if (step_shown) begin
      lookup_valid = step_queue[0].has_lookup && !step_lookup_done;
      lookup_data  = step_queue[0].lookup;
      update_valid = step_queue[0].has_update && !step_update_done;
      update_data  = step_queue[0].update;
    end else begin
      drive_queues();
    end
    copy0_ready = bus_ready(0);
    copy1_ready = bus_ready(1);
  end

  function automatic void drive_queues();
    if (requests_on && lookup_queue.size() > 0 &&
        ((lookup_valid && !lookup_taken && $urandom_range(99) >= withdraw_percent) ||
         $urandom_range(99) < lookup_percent)) begin
      lookup_valid = 1'b1;
      lookup_data  = lookup_queue[0];
    end else begin
      lookup_valid = 1'b0;
      lookup_data  = {$urandom(), $urandom()};
    end
    if (requests_on && update_queue.size() > 0 &&
        ((update_valid && !update_taken && $urandom_range(99) >= withdraw_percent) ||
         $urandom_range(99) < update_percent)) begin
      update_valid = 1'b1;
      update_data  = update_queue[0];
    end else begin
      update_valid = 1'b0;
      update_data  = {$urandom(), $urandom(), $urandom()};
    end
  endfunction

  function automatic bit bus_ready(int bus);
    if (stall_left[bus] > 0) begin
      stall_left[bus]--;
      return 1'b0;
    end
    if (stall_percent[bus] > 0 && $urandom_range(99) < stall_percent[bus]) begin
      stall_left[bus] = $urandom_range(3);
      return 1'b0;
    end
    return $urandom_range(99) < ready_percent[bus];
  endfunction

  function automatic void set_ready(int percent0, int percent1);
    ready_percent[0] = percent0;
    ready_percent[1] = percent1;
    stall_percent[0] = 0;
    stall_percent[1] = 0;
  endfunction

  // ===========================================================================
  // Request builders
  // ===========================================================================
  int tag_count = 0;

  // An odd multiplier makes every tag unique while spreading its bits.
  function automatic logic [21:0] new_tag();
    tag_count++;
    return 22'(tag_count * 32'h0012_9A35);
  endfunction

  function automatic logic [11:0] group_of(int slice, int bank, int word);
    return {word[7:0], bank[0], slice[2:0]};
  endfunction

  function automatic logic [LOOKUP_BITS-1:0] make_lookup(logic [11:0] group, bit fabric_exclude = 0,
                                                         int fabric_index = 0, bit local_exclude = 0,
                                                         int local_index = 0);
    return {local_exclude, local_index[5:0], fabric_exclude, fabric_index[5:0], new_tag(), group};
  endfunction

  function automatic logic [UPDATE_BITS-1:0] make_update(logic [1:0] op, bit bitmap, logic [11:0] group,
                                                         logic [63:0] mask, bit bad_parity = 0);
    logic [UPDATE_BITS-1:0] data = {1'b0, op, bitmap, group, mask};
    data[79] = ^data[78:0] ^ bad_parity;
    return data;
  endfunction

  function automatic logic [63:0] random_mask(int percent);
    logic [63:0] mask = '0;
    for (int i = 0; i < 64; i++)
      mask[i] = $urandom_range(99) < percent;
    return mask;
  endfunction

  function automatic int pick_member(logic [63:0] members);
    int index = $urandom_range(63);
    if (members == '0)
      return index;
    while (!members[index])
      index = $urandom_range(63);
    return index;
  endfunction

  // Exclusions hit a member half of the time
  function automatic logic [LOOKUP_BITS-1:0] random_lookup(logic [11:0] group, int exclude_percent);
    bit fabric_exclude = $urandom_range(99) < exclude_percent;
    bit local_exclude  = $urandom_range(99) < exclude_percent;
    int fabric_index   = $urandom_range(1) ? pick_member(model.fabric_map[group]) : $urandom_range(63);
    int local_index    = $urandom_range(1) ? pick_member(model.local_map[group]) : $urandom_range(63);
    return make_lookup(group, fabric_exclude, fabric_index, local_exclude, local_index);
  endfunction

  function automatic logic [UPDATE_BITS-1:0] random_update(logic [11:0] group, int bad_percent);
    int          choice = $urandom_range(99);
    bit          bitmap = $urandom_range(1);
    logic [63:0] few    = (64'd1 << $urandom_range(63)) | (64'd1 << $urandom_range(63));
    if (choice < bad_percent / 2)
      return make_update(OP_INVALID, bitmap, group, random_mask(30));
    if (choice < bad_percent)
      return make_update(2'($urandom_range(3)), bitmap, group, random_mask(30), 1'b1);
    if (choice < 50)
      return make_update(OP_JOIN, bitmap, group, few);
    if (choice < 90)
      return make_update(OP_LEAVE, bitmap, group, few);
    return make_update(OP_REPLACE, bitmap, group, random_mask(25));
  endfunction

  // ===========================================================================
  // Background traffic
  // ===========================================================================
  bit          feed_on              = 1'b0;
  logic [11:0] feed_groups [$];
  int          feed_depth           = 4;
  int          feed_update_percent  = 0;
  int          feed_bad_percent     = 0;
  int          feed_exclude_percent = 0;

  always @(posedge core_clk) begin
    #(drive_delay / 2.0);
    if (feed_on && feed_groups.size() > 0) begin
      while (lookup_queue.size() < feed_depth)
        lookup_queue.push_back(random_lookup(feed_groups[$urandom_range(feed_groups.size() - 1)],
                                             feed_exclude_percent));
      if (update_queue.size() < 2 && $urandom_range(99) < feed_update_percent)
        update_queue.push_back(random_update(feed_groups[$urandom_range(feed_groups.size() - 1)],
                                             feed_bad_percent));
    end
  end

  // ===========================================================================
  // Runs
  // ===========================================================================

  // The runs and their helpers are class methods so that they are not
  // inlined at every call, which keeps the generated model small.
  class mgt_runs;

    // -------------------------------------------------------------------------
    // Sequencing helpers
    // -------------------------------------------------------------------------
    task cycles(input int count);
      repeat (count)
        @(posedge core_clk);
    endtask

    task purpose(input string name, input string text);
      $display("TEST %s: %s", name, text);
    endtask

    task wait_sent(input int limit = 5000);
      int waited = 0;
      feed_on = 1'b0;
      while (lookup_queue.size() > 0 || update_queue.size() > 0 || step_queue.size() > 0) begin
        @(posedge core_clk);
        waited++;
        if (waited == limit) begin
          fail($sformatf("%0d lookups and %0d updates not accepted after %0d cycles (lookup_ready %b, update_ready %b, last acceptances at cycles %0d and %0d, now %0d)",
                         lookup_queue.size(), update_queue.size(), limit, lookup_ready, update_ready,
                         last_lookup_edge, last_update_edge, cycle));
          lookup_queue.delete();
          update_queue.delete();
          step_queue.delete();
        end
      end
    endtask

    // Wait until every accepted lookup has all its copies, with both buses ready.
    task drain(input int limit = 8000);
      int waited = 0;
      feed_on = 1'b0;
      set_ready(100, 100);
      wait_sent(limit);
      while (model.outstanding() > 0 && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (model.outstanding() > 0) begin
        fail($sformatf("%0d lookups still miss copies %0d cycles after the last request",
                       model.outstanding(), limit));
        model.report_outstanding();
        model.pending.delete();
        foreach (model.bank_order[key])
          model.bank_order[key].delete();
      end
    endtask

    // Nothing extra may follow a drain.
    task settle();
      drain();
      cycles(40);
    endtask

    task wait_open(input int limit = 4000);
      int waited = 0;
      while (!(core_rst_n && lookup_ready && update_ready) && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited == limit)
        fail($sformatf("lookup and update ports not open %0d cycles after reset", limit));
      @(posedge core_clk);
    endtask

    // A lookup alone in the block with both buses ready
    task isolated_lookup(input logic [11:0] group);
      settle();
      cycles(ISOLATION + 4);
      lookup_queue.push_back(make_lookup(group));
      drain();
    endtask

    task populate(input logic [11:0] groups [$], input int percent);
      foreach (groups[i]) begin
        update_queue.push_back(make_update(OP_REPLACE, BITMAP_FABRIC, groups[i], random_mask(percent)));
        update_queue.push_back(make_update(OP_REPLACE, BITMAP_LOCAL, groups[i], random_mask(percent)));
      end
      wait_sent();
    endtask

    // One group per bank of every slice, at distinct words
    function void spread_groups(ref logic [11:0] groups [$], input int per_bank);
      for (int slice = 0; slice < SLICES; slice++)
        for (int bank = 0; bank < BANKS; bank++)
          for (int k = 0; k < per_bank; k++)
            groups.push_back(group_of(slice, bank, 16 * k + $urandom_range(15)));
    endfunction

    function void script(bit has_lookup, logic [LOOKUP_BITS-1:0] lookup,
                         bit has_update, logic [UPDATE_BITS-1:0] update);
      step_queue.push_back('{has_lookup, lookup, has_update, update});
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    // Set at an edge and driven just after it, so that exactly 'edges'
    // rising edges see the reset low
    task core_reset_pulse(input int edges);
      @(posedge core_clk);
      core_reset_level = 1'b0;
      repeat (edges)
        @(posedge core_clk);
      core_reset_level = 1'b1;
    endtask

    task ring_reset_pulse(input int edges);
      @(posedge ring_clk);
      ring_reset_level = 1'b0;
      repeat (edges)
        @(posedge ring_clk);
      ring_reset_level = 1'b1;
    endtask

    task trst_pulse(input real width);
      trst_level = 1'b0;
      #(width);
      trst_level = 1'b1;
    endtask

    // Release trst_n after a falling tck edge with tms low, then check that
    // the TAP follows tms from the third rising edge.
    task trst_release_and_check();
      tap.driver.prepare_first_edge();
      @(negedge tck);
      #(2.0);
      tap.driver.clear_abort();
      trst_level = 1'b1;
      tap.driver.idcode_after_release();
    endtask

    // Returns just after the rising tck edge that enters Update-DR
    task wait_update_dr();
      int seen = tap.updates_seen;
      while (tap.updates_seen == seen) begin
        @(posedge tck);
        #(0.2);
      end
    endtask

    // An eight-edge core reset asserted 'offset' core edges from now
    task core_reset_later(input int offset);
      repeat (offset)
        @(posedge core_clk);
      core_reset_level = 1'b0;
      repeat (8)
        @(posedge core_clk);
      core_reset_level = 1'b1;
    endtask

    task power_up(input bit hold_tap);
      if (hold_tap)
        tck_run = 1'b0;
      #(0.05);
      core_reset_level = 1'b0;
      ring_reset_level = 1'b0;
      trst_level = 1'b0;
      cycles(24);
      core_reset_level = 1'b1;
      @(posedge ring_clk);
      ring_reset_level = 1'b1;
      if (!hold_tap) begin
        #(7.0);
        trst_level = 1'b1;
        tap.driver.clear_abort();
        tap.driver.reset_by_tms();
      end
      wait_open();
    endtask

    // -------------------------------------------------------------------------
    // Register checks
    // -------------------------------------------------------------------------
    task ring_expect_register(input logic [7:0] address);
      ring.master.expect_read(address, model.register_value(address), "register");
    endtask

    task check_counters(input string where);
      logic [7:0] addresses [5] = '{REG_LOOKUPS, REG_UPDATES, REG_PARITY_DROPS, REG_OP_DROPS, REG_COPIES};
      logic [31:0] value;
      foreach (addresses[i]) begin
        ring.master.read(addresses[i], value);
        if (value != model.register_value(addresses[i]))
          fail($sformatf("%s: counter %h read %0d, model has %0d", where, addresses[i], value,
                         model.register_value(addresses[i])));
      end
    endtask

    // A counter read in traffic lies between the model's value some cycles
    // before the request and its value when the answer arrives.
    task ring_counter_in_traffic(input logic [7:0] address);
      logic [31:0] low = counter_then(address, 16);
      logic [31:0] high;
      logic [31:0] value;
      ring.master.read(address, value);
      high = model.register_value(address);
      if (value < low || value > high)
        fail($sformatf("counter %h read %0d in traffic, outside %0d to %0d", address, value, low, high));
    endtask

    task ring_write(input logic [7:0] address, input logic [31:0] data);
      ring.master.write(address, data);
      model.register_write(address, data);
    endtask

    task tap_write(input logic [7:0] address, input logic [31:0] data);
      tap.driver.write(address, data);
      model.register_write(address, data);
    endtask

    // -------------------------------------------------------------------------
    // BIST
    // -------------------------------------------------------------------------

    // The start is served before its answer, and a status read after its
    // request. Ports must stay closed from the answer until the last read
    // that still showed BIST_BUSY was served.
    real bist_answer_time = 0.0;
    real bist_busy_time   = 0.0;

    task bist_start(input bit from_tap);
      requests_on = 1'b0;
      cycles(2);
      if (from_tap)
        tap.driver.write(REG_BIST_START, 32'd1);
      else
        ring.master.write(REG_BIST_START, 32'd1);
      bist_answer_time = $realtime;
      model.bist_started();
      open_time    = -1.0;
      watch_open   = 1'b1;
      bist_pending = 1'b1;
      requests_on  = 1'b1;
    endtask

    task bist_wait(input bit from_tap, input int limit_polls = 400);
      logic [31:0] status;
      logic [40:0] previous;
      real         asked;
      real         next_asked;
      int          polls = 0;

      if (from_tap) begin
        tap.driver.scan_access(1'b0, REG_STATUS, '0, 1'b0, previous);
        next_asked = tap.update_time;
      end
      forever begin
        if (from_tap) begin
          tap.driver.scan_access(1'b0, REG_STATUS, '0, 1'b0, previous);
          status     = previous[31:0];
          asked      = next_asked;
          next_asked = tap.update_time;
        end else begin
          asked = $realtime;
          ring.master.read(REG_STATUS, status);
        end
        polls++;
        if (!status[2])
          break;
        if (status[0] || status[3] || status[4])
          fail($sformatf("STATUS %h while BIST is busy", status));
        bist_busy_time = asked;
        if (polls == limit_polls) begin
          fail("BIST_BUSY still set after the poll limit");
          break;
        end
      end

      if (bist_pending)
        fail("BIST finished, but the ports never reopened");
      if (open_time >= 0.0 && open_time < bist_busy_time)
        fail($sformatf("ports open at %0.1f ns while STATUS read at %0.1f ns showed BIST_BUSY",
                       open_time, bist_busy_time));
      if (polls == 1)
        fail("STATUS did not show BIST_BUSY after the start was answered");
      watch_open = 1'b0;
    endtask

    // Every slice through the ring, and a few registers through the TAP
    task bist_results(input bit with_tap);
      int tap_reads = 0;
      ring.master.expect_read(REG_STATUS, model.status_idle(), "STATUS after BIST");
      ring.master.expect_read(REG_BIST_FAIL, model.bist_fail, "BIST_FAIL");
      for (int slice = 0; slice < SLICES; slice++)
        ring.master.expect_read(REG_BIST_FIRST + slice, model.bist_first[slice], "BIST_FIRST");
      if (with_tap) begin
        tap.driver.expect_read(REG_STATUS, model.status_idle(), "STATUS after BIST");
        tap.driver.expect_read(REG_BIST_FAIL, model.bist_fail, "BIST_FAIL");
        for (int slice = 0; slice < SLICES && tap_reads < 2; slice++) begin
          if (model.bist_first[slice] != '0) begin
            tap.driver.expect_read(REG_BIST_FIRST + slice, model.bist_first[slice], "BIST_FIRST");
            tap_reads++;
          end
        end
        tap.driver.flush();
      end
    endtask

    // -------------------------------------------------------------------------
    // Member shapes
    // -------------------------------------------------------------------------
    function logic [127:0] span(int low, int count);
      return ((128'd1 << count) - 1) << low;
    endfunction

    // The expansion counts the members left in its vector with a tree of
    // saturating adders, and a count above eight keeps the next cycle from
    // being the final one. For every node of 16 bits or more, these shapes
    // split nine members (or eight and one outside the node) between its two
    // halves in the ways that a single term of the adder carries alone.
    // Blocks of 13 members at every fourth offset then pass nine, five and one
    // member across the other nodes. At the load a separate tree decides
    // whether more than four members are left, which blocks of four and five
    // members at every fourth offset exercise.
    function void count_shapes(ref logic [127:0] shapes [$]);
      logic [127:0] outside;
      int           middle;
      for (int size = 16; size <= ENTRY_BITS; size *= 2) begin
        for (int low = 0; low < ENTRY_BITS; low += size) begin
          middle  = low + size / 2;
          outside = '0;
          if (low > 0)
            outside = 128'd1;
          else if (size < ENTRY_BITS)
            outside = 128'd1 << (ENTRY_BITS - 1);
          shapes.push_back(span(middle - 8, 8) | outside);
          shapes.push_back(span(middle, 8) | outside);
          shapes.push_back(span(middle - 1, 8) | outside);
          shapes.push_back(span(middle - 7, 8) | outside);
          shapes.push_back(span(middle - 1, 9));
          shapes.push_back(span(middle - 2, 9));
          shapes.push_back(span(middle - 7, 9));
          if (size >= 32) begin
            shapes.push_back(span(middle - 9, 9));
            shapes.push_back(span(middle, 9));
          end
        end
      end
      for (int low = 0; low + 13 <= ENTRY_BITS; low += 4)
        shapes.push_back(span(low, 13));
      for (int low = 0; low + 5 <= ENTRY_BITS; low += 4) begin
        shapes.push_back(span(low, 4));
        shapes.push_back(span(low, 5));
      end
    endfunction

    // A lookup of a shape without its lowest member
    function logic [LOOKUP_BITS-1:0] lookup_less_lowest(logic [11:0] group, logic [127:0] shape);
      int lowest = 0;
      while (lowest < ENTRY_BITS - 1 && !shape[lowest])
        lowest++;
      if (lowest < BITMAP_BITS)
        return make_lookup(group, 1'b1, lowest);
      return make_lookup(group, 1'b0, 0, 1'b1, lowest - BITMAP_BITS);
    endfunction

    // -------------------------------------------------------------------------
    // Serve edges of register accesses
    // -------------------------------------------------------------------------

    // Empty groups in every bank, so that a lookup can be taken at every edge
    function void quiet_groups(ref logic [11:0] groups [$]);
      for (int slice = 0; slice < SLICES; slice++)
        for (int bank = 0; bank < BANKS; bank++)
          groups.push_back(group_of(slice, bank, 240 + slice));
    endfunction

    task count_every_edge();
      logic [11:0] empty [$];
      quiet_groups(empty);
      feed_groups          = empty;
      feed_depth           = 4;
      feed_update_percent  = 0;
      feed_exclude_percent = 0;
      lookup_percent       = 100;
      withdraw_percent     = 0;
      ring.foreign_percent = 0;
      set_ready(100, 100);
      requests_on          = 1'b1;
      feed_on              = 1'b1;
      cycles(20);
    endtask

    // A clearing write of LOOKUPS, served at edge e, leaves the lookups taken
    // after e. With one lookup taken at every edge, the count read once they
    // stop gives e, counted from 'start'.
    task find_clear_edge(input longint start, input string what, output int clear_edge);
      logic [31:0] value;
      longint      stopped;
      int          found = 0;
      requests_on = 1'b0;
      cycles(30);
      stopped = model.lookups_taken;
      ring.master.read(REG_LOOKUPS, value);
      clear_edge = -1000;
      for (longint t = start - 16; t <= cycle && t < start + 160; t++) begin
        if (stopped - taken_trace[t % TRACE] == value) begin
          clear_edge = int'(t - start);
          found++;
        end
      end
      if (found == 0)
        fail($sformatf("LOOKUPS read %0d after a clearing write from the %s, which matches no edge", value, what));
      else if (found > 1)
        fail($sformatf("testbench: lookups were not taken at every edge around a clearing write from the %s", what));
      model.lookups_count = value;
      requests_on = 1'b1;
    endtask

    // Counted from the ring edge that samples the first copy. The write is
    // repeated 'gap' ring cycles after each retry.
    task ring_clear_edge(input int gap, output int clear_edge, output int repeat_edge);
      longint first;
      cycles(20);
      ring.repeat_gap = gap;
      ring_edges.delete();
      ring_watch = 1'b1;
      ring.master.write(REG_LOOKUPS, $urandom());
      ring_watch = 1'b0;
      ring.repeat_gap = -1;
      first       = ring_edges[0];
      repeat_edge = ring_edges.size() > 1 ? int'(ring_edges[1] - first) : -1;
      find_clear_edge(first, "ring", clear_edge);
    endtask

    // Counted from the tck edge that enters Update-DR
    task tap_clear_edge(output int clear_edge);
      logic [40:0] previous;
      longint      update_edge;
      cycles(20);
      tap.driver.scan_access(1'b1, REG_LOOKUPS, $urandom(), 1'b1, previous);
      fork
        tap.driver.unpark();
        begin
          wait_update_dr();
          update_edge = cycle + 1;
        end
      join
      tap.driver.idle(4);
      find_clear_edge(update_edge, "TAP", clear_edge);
    endtask

    // A ring write repeated after retries must be performed once, by its
    // first copy. The edge must not move with the repeat gap and must come
    // before the first repeat was sampled.
    task ring_repeats(output int clear_edge);
      int gaps [3] = '{1, 4, 8};
      int edges [3];
      int repeat_edge;
      count_every_edge();
      foreach (gaps[i]) begin
        ring_clear_edge(gaps[i], edges[i], repeat_edge);
        if (repeat_edge < 0)
          fail("testbench: a clearing write was done without a retry");
        else if (edges[i] >= repeat_edge)
          fail($sformatf("clearing write from the ring served at edge %0d after its first copy, not before its first repeat at edge %0d",
                         edges[i], repeat_edge));
        if (edges[i] != edges[0])
          fail($sformatf("clearing write from the ring served at edge %0d after its first copy with repeats %0d ring cycles apart, but at edge %0d with %0d",
                         edges[i], gaps[i], edges[0], gaps[0]));
      end
      clear_edge = edges[0];
      $display("NOTE ring write served at core edge %0d after its first copy was sampled", clear_edge + 1);
    endtask

    // -------------------------------------------------------------------------
    // Ring and TAP together
    // -------------------------------------------------------------------------

    // One TAP access and one ring access, with the ring copy placed so that,
    // by the serve edges found alone, the ring access is served 'lag' or a few
    // more core edges after the TAP access. Returns whether the ring access
    // was served last. When both arrive at one edge, the ring's is served
    // first.
    task access_pair(input bit tap_write, input logic [7:0] tap_address, input logic [31:0] tap_data,
                     input logic [1:0] ring_kind, input logic [7:0] ring_address,
                     input logic [31:0] ring_data, input int ring_edge, input int tap_edge,
                     input int lag, output logic [31:0] ring_result, output bit ring_last);
      logic [40:0] previous;
      longint      tap_serve;
      longint      ring_serve;
      int          tick      = int'(TCK_PERIOD / core_period);
      int          ring_tick = int'(RING_PERIOD / core_period);

      tap.driver.scan_access(tap_write, tap_address, tap_data, 1'b1, previous);
      fork
        tap.driver.unpark();
        begin
          // Exit2-DR now, Update-DR one tck later
          @(posedge tck);
          tap_serve = cycle + tick + 1 + tap_edge;
          do begin
            @(posedge ring_clk);
            ring_serve = cycle + ring_tick + 1 + ring_edge;
          end while (ring_serve < tap_serve + lag);
          ring.master.access(ring_kind, ring_address, ring_data, ring_result);
        end
      join
      tap.driver.idle(4);
      ring_last = ring_serve > tap_serve;
      $display("NOTE ring access served %0d core edges after the TAP access", ring_serve - tap_serve);
    endtask

    // The later of two writes of CONTROL must stay, and a read must see the
    // write served before it.
    task ring_beside_tap(input int ring_edge, input int tap_edge);
      logic [31:0] value;
      logic [31:0] control;
      bit          ring_last;
      int          lags [4] = '{1, -3, 1, 1};

      ring.master.read(REG_CONTROL, control);
      foreach (lags[i]) begin
        case (i)
          0, 1: begin
            access_pair(1'b1, REG_CONTROL, {31'd0, control[0]}, RING_WRITE, REG_CONTROL,
                        {31'd0, !control[0]}, ring_edge, tap_edge, lags[i], value, ring_last);
            ring.master.read(REG_CONTROL, value);
            if (value !== (ring_last ? 32'(!control[0]) : control))
              fail($sformatf("CONTROL is %h after a TAP write of %0d and a ring write of %0d served %s",
                             value, control[0], !control[0], ring_last ? "last" : "first"));
          end
          2: begin
            access_pair(1'b0, REG_CONTROL, '0, RING_WRITE, REG_CONTROL, {31'd0, !control[0]},
                        ring_edge, tap_edge, lags[i], value, ring_last);
            tap.driver.expect_pending(ring_last ? control : 32'(!control[0]),
                                      "CONTROL beside a ring write");
            ring.master.read(REG_CONTROL, value);
          end
          default: begin
            access_pair(1'b1, REG_CONTROL, {31'd0, !control[0]}, RING_READ, REG_CONTROL, '0,
                        ring_edge, tap_edge, lags[i], value, ring_last);
            if (value !== (ring_last ? 32'(!control[0]) : control))
              fail($sformatf("ring read CONTROL %h beside a TAP write of %0d, served %s", value,
                             !control[0], ring_last ? "last" : "first"));
            ring.master.read(REG_CONTROL, value);
          end
        endcase
        if (value > 1)
          fail($sformatf("CONTROL read %h", value));
        control            = value;
        model.count_enable = value[0];
      end
      tap.driver.expect_read(REG_ID, BLOCK_ID, "ID after accesses beside the ring");
      tap.driver.flush();
      ring_write(REG_CONTROL, 32'd1);
    endtask

    // -------------------------------------------------------------------------
    // Core reset in a register access
    // -------------------------------------------------------------------------

    // A core reset that falls after the register file has served an access,
    // while the requester may already have taken the acknowledge, must not let
    // the access be served again after release. The second acknowledge would
    // answer the next request, which the ring node model found when the
    // register file's end of the handshake took the core reset.
    //
    // A reset at offset k is first seen at edge k + 1, so the access is served
    // before it when k is past the serve edge found without a reset. Every
    // access is followed by a different one.
    task ring_access_reset(input logic [1:0] kind, input int offset, output logic [31:0] value);
      fork
        ring.master.access(kind, REG_CONTROL, '0, value);
        begin
          @(posedge ring_clk iff ring_in_valid);
          core_reset_later(offset);
        end
      join
    endtask

    // CONTROL is read with 0 preset, which returns 0 only when the read is
    // served before the reset, and written with 0, which leaves the reset
    // value 1 only when the write is served before it.
    task ring_sweep(input int clear_edge, input int offsets [$]);
      logic [31:0] value;
      bit          served_before;
      foreach (offsets[i]) begin
        served_before = offsets[i] > clear_edge;
        ring_write(REG_CONTROL, 32'd0);
        ring_access_reset(RING_READ, offsets[i], value);
        if (value !== 32'(!served_before))
          fail($sformatf("ring read of CONTROL with a core reset at offset %0d returned %h, expected %0d (served %s the reset)",
                         offsets[i], value, !served_before, served_before ? "once, before" : "after"));
        ring_access_reset(RING_WRITE, offsets[i], value);
        ring.master.read(REG_CONTROL, value);
        if (value !== 32'(served_before))
          fail($sformatf("CONTROL is %h after a ring write of 0 with a core reset at offset %0d, expected %0d (served %s the reset)",
                         value, offsets[i], served_before, served_before ? "once, before" : "after"));
        model.count_enable = value[0];
      end
    endtask

    task tap_access_reset(input bit write, input logic [7:0] address, input int offset,
                          output logic [40:0] previous);
      tap.driver.scan_access(write, address, '0, 1'b1, previous);
      fork
        tap.driver.unpark();
        begin
          wait_update_dr();
          core_reset_later(offset);
        end
      join
      tap.driver.idle(4);
    endtask

    // STATUS reads READY before a reset and CLEARING after it, because the
    // scans are longer than the table clear. Each scan captures the access of
    // the scan before.
    task tap_sweep(input int clear_edge, input int offsets [$]);
      logic [40:0] previous;
      logic [31:0] value;
      logic [31:0] status;
      bit          served_before;
      tap.driver.flush();
      foreach (offsets[i]) begin
        served_before = offsets[i] > clear_edge;
        status = served_before ? model.status_idle() : 32'h2;
        tap_access_reset(1'b0, REG_STATUS, offsets[i], previous);
        tap_access_reset(1'b1, REG_CONTROL, offsets[i], previous);
        if (previous[31:0] !== status)
          fail($sformatf("TAP read of STATUS with a core reset at offset %0d returned %h, expected %h (served %s the reset)",
                         offsets[i], previous[31:0], status, served_before ? "once, before" : "after"));
        ring.master.read(REG_CONTROL, value);
        if (value !== 32'(served_before))
          fail($sformatf("CONTROL is %h after a TAP write of 0 with a core reset at offset %0d, expected %0d (served %s the reset)",
                         value, offsets[i], served_before, served_before ? "once, before" : "after"));
        model.count_enable = value[0];
      end
      tap.driver.flush();
    endtask

    // -------------------------------------------------------------------------
    // Age order between the ports
    // -------------------------------------------------------------------------
    localparam int REFUSED_EDGES = 24;

    function string bank_name(logic [11:0] group);
      return $sformatf("slice %0d bank %0d", group[2:0], group[3]);
    endfunction

    // Lookups to one group at every edge until none has been taken for a
    // while, then the waiting one is withdrawn. Returns the count taken.
    task fill_lookup_port(input logic [11:0] group, output int taken);
      longint start   = model.lookups_taken;
      int     refused = 0;
      for (int i = 0; i < 1000 && refused < REFUSED_EDGES; i++) begin
        if (lookup_queue.size() < 2)
          lookup_queue.push_back(make_lookup(group));
        // Read after the monitor has marked this edge's transfers and before
        // the drivers move on.
        @(posedge core_clk);
        #(0.05);
        refused = lookup_valid && !lookup_taken ? refused + 1 : 0;
      end
      lookup_queue.delete();
      taken = int'(model.lookups_taken - start);
      if (refused < REFUSED_EDGES)
        fail($sformatf("testbench: lookup_ready never stayed low with lookups to %h offered and both buses stalled",
                       group));
    endtask

    // Returns the edges that the update waited, or -1 when it was still
    // waiting after 'limit'. A refused update stays offered.
    task offer_update(input logic [UPDATE_BITS-1:0] update, input int limit, output int waited);
      update_queue.push_back(update);
      waited = 0;
      while (update_queue.size() > 0 && waited < limit) begin
        @(posedge core_clk);
        waited++;
      end
      if (update_queue.size() > 0)
        waited = -1;
    endtask

    task expect_updates_applied(input string where);
      logic [31:0] value;
      ring.master.read(REG_UPDATES, value);
      if (value != model.updates_count)
        fail($sformatf("UPDATES read %0d, expected %0d, %s: an update waits only for older requests to its own bank",
                       value, model.updates_count, where));
    endtask

    // Two lookups to a full bank wait in the lookup skid buffer, and updates
    // to other banks must still be taken and applied.
    task update_beside_full_bank(input logic [11:0] full, output int fill_count);
      logic [11:0] others [$];
      int          waited;

      others.push_back(group_of(full[2:0] + 3'd2, full[3], 60));
      others.push_back(group_of(full[2:0], !full[3], 61));
      for (int k = 1; k < SLICES; k++)
        if (k != 2)
          others.push_back(group_of(full[2:0] + 3'(k), k % 2, 61 + k));
      set_ready(0, 0);
      cycles(4);
      fill_lookup_port(full, fill_count);
      $display("NOTE %0d lookups to %s taken before lookup_ready stayed low", fill_count, bank_name(full));

      offer_update(make_update(OP_JOIN, BITMAP_LOCAL, others[0], random_mask(20)), 8, waited);
      if (waited < 0)
        fail($sformatf("an update to %s was refused with the update port empty", bank_name(others[0])));
      cycles(8);
      expect_updates_applied($sformatf("with an update to %s taken behind two lookups waiting for full %s",
                                       bank_name(others[0]), bank_name(full)));

      for (int i = 1; i < others.size(); i++) begin
        offer_update(make_update(OP_JOIN, i % 2, others[i], random_mask(20)), 16, waited);
        if (waited < 0) begin
          fail($sformatf("update %0d to %s not taken in 16 cycles while only %s is full: the update port must keep taking updates for banks with room",
                         i + 1, bank_name(others[i]), bank_name(full)));
          break;
        end
      end
      if (waited >= 0) begin
        cycles(8);
        expect_updates_applied($sformatf("after %0d updates to banks with room, beside full %s",
                                         others.size(), bank_name(full)));
      end

      drain();
      foreach (others[i])
        lookup_queue.push_back(make_lookup(others[i]));
      lookup_queue.push_back(make_lookup(full));
      drain();
    endtask

    // Bank of 'full' filled to its last credit by lookups 40 cycles apart,
    // then lookups to the other slices. With 'held', two updates to 'full'
    // wait in the update skid buffer first, and the lookups must pass them.
    // Without, the bank must take exactly two more lookups, which shows
    // that 'fill' left it just full.
    task lookups_beside_updates(input logic [11:0] full, input logic [11:0] spread [$], input int fill,
                                input bit held);
      longint start;
      int     waited;
      int     taken;

      set_ready(0, 0);
      for (int i = 0; i < fill; i++) begin
        lookup_queue.push_back(make_lookup(full));
        cycles(40);
      end
      if (held) begin
        offer_update(make_update(OP_LEAVE, BITMAP_FABRIC, full, random_mask(30)), 8, waited);
        if (waited >= 0)
          offer_update(make_update(OP_LEAVE, BITMAP_LOCAL, full, random_mask(30)), 8, waited);
        if (waited < 0)
          fail($sformatf("two updates to full %s not taken with the update port empty", bank_name(full)));
        cycles(4);
      end

      start = model.lookups_taken;
      foreach (spread[i])
        lookup_queue.push_back(make_lookup(spread[i]));
      cycles(300);
      taken = int'(model.lookups_taken - start);
      if (taken < spread.size())
        fail($sformatf("%0d of %0d lookups to the other slices taken in 300 cycles beside full %s%s",
                       taken, spread.size(), bank_name(full),
                       held ? " with two older updates to it waiting: a lookup waits only for older updates to its own bank"
                            : ": a full bank queue holds only lookups to its own bank"));

      if (held) begin
        lookup_queue.push_back(make_lookup(full));
      end else if (taken == spread.size()) begin
        fill_lookup_port(full, taken);
        if (taken != 2)
          fail($sformatf("testbench: %0d lookups to %s filled its queue, but %0d more were then taken",
                         fill, bank_name(full), taken));
      end
      drain();
    endtask

    // -------------------------------------------------------------------------
    // Ring repeat window
    // -------------------------------------------------------------------------
    localparam int REPEAT_WINDOW = 96;

    // One copy of a request, which must be answered retry on an idle node.
    // Returns the edge at which the node sampled it.
    task ring_first_copy(input logic [1:0] kind, input logic [7:0] address, input logic [31:0] data,
                         output int first);
      logic [RING_BITS-1:0] answer;
      bit                   was_lost;
      ring.master.expect_read(REG_ID, BLOCK_ID, "ID before a request is abandoned");
      ring.master.send({kind, RING_NODE, address, data}, answer, was_lost);
      first = ring.master.last_edge;
      if (was_lost || answer[47:46] != RING_RETRY)
        fail($sformatf("first copy of a ring request to %h on an idle node answered %h, expected retry",
                       address, answer));
    endtask

    // A read abandoned after its retry, then a new equal read long after
    task ring_late_read();
      logic [11:0] empty [$];
      logic [31:0] value;
      int          first;
      int          gap;

      ring_first_copy(RING_READ, REG_LOOKUPS, $urandom(), first);
      quiet_groups(empty);
      for (int i = 0; i < 500; i++)
        lookup_queue.push_back(make_lookup(empty[i % empty.size()]));
      wait_sent();
      cycles(20);
      gap = ring.ring_edge - first;
      ring.master.read(REG_LOOKUPS, value);
      if (value != model.lookups_count)
        fail($sformatf("LOOKUPS read %0d, expected %0d, by a read sent %0d ring cycles after an equal read was abandoned, with 500 lookups between: past %0d cycles an equal request is new, and its done answers an access performed after it was sent",
                       value, model.lookups_count, gap, REPEAT_WINDOW));
    endtask

    // The same with a clearing write of COPIES and copies between
    task ring_late_write();
      logic [31:0] data = $urandom();
      logic [31:0] value;
      int          first;
      int          gap;

      ring_first_copy(RING_WRITE, REG_COPIES, data, first);
      for (int i = 0; i < 200; i++)
        lookup_queue.push_back(make_lookup(groups[i % groups.size()]));
      drain();
      cycles(20);
      gap = ring.ring_edge - first;
      ring_write(REG_COPIES, data);
      ring.master.read(REG_COPIES, value);
      if (value != model.copies_count) begin
        fail($sformatf("COPIES read %0d, expected %0d, after a clearing write sent %0d ring cycles after an equal write was abandoned: past %0d cycles an equal write is new and must be performed",
                       value, model.copies_count, gap, REPEAT_WINDOW));
        model.copies_count = value;
      end
    endtask

    // A read of LOOKUPS abandoned, then an equal copy placed 'gap' ring
    // cycles later at the node, with a lookup taken at every edge. A value
    // counted before the late copy was sent shows an answer from the old
    // access.
    task ring_window_case(input int gap);
      logic [RING_BITS-1:0] message = {RING_READ, RING_NODE, REG_LOOKUPS, 32'd0};
      logic [RING_BITS-1:0] answer;
      logic [31:0]          value;
      bit                   was_lost;
      int                   first;
      int                   measured;
      longint               sent_count;

      ring_first_copy(RING_READ, REG_LOOKUPS, '0, first);
      ring.master.wait_edge(first + gap - 1);
      sent_count = model.lookups_count;
      ring.master.send(message, answer, was_lost);
      measured = ring.master.last_edge - first;
      if (was_lost || measured != gap) begin
        fail($sformatf("testbench: late ring copy reached the node %0d ring cycles after the first, not %0d",
                       measured, gap));
        return;
      end

      // The counter trails the port by an edge or two, hence the margin of 4
      if (measured <= REPEAT_WINDOW) begin
        if (answer[47:46] != RING_DONE)
          fail($sformatf("read of LOOKUPS %0d ring cycles after an equal copy answered %h: within %0d cycles it is a repeat and is answered done from the held access",
                         measured, answer, REPEAT_WINDOW));
        else if (longint'(answer[31:0]) >= sent_count - 4)
          fail($sformatf("read of LOOKUPS %0d ring cycles after an equal copy answered done with %0d, counted after it was sent (%0d then): within %0d cycles it is a repeat and is answered from the held access",
                         measured, answer[31:0], sent_count, REPEAT_WINDOW));
      end else if (answer[47:46] == RING_DONE) begin
        fail($sformatf("read of LOOKUPS %0d ring cycles after an equal copy answered done with %0d, counted before it was sent (%0d then): past %0d cycles an equal request is new and is answered retry",
                       measured, answer[31:0], sent_count, REPEAT_WINDOW));
      end else begin
        ring.master.read(REG_LOOKUPS, value);
        if (longint'(value) < sent_count - 4)
          fail($sformatf("read of LOOKUPS started %0d ring cycles after an equal copy done with %0d, counted before it was sent (%0d then): a done answers an access performed after its request was sent",
                         measured, value, sent_count));
      end
    endtask

    task ring_repeat_window();
      int gaps [4] = '{80, 90, 100, 110};
      count_every_edge();
      foreach (gaps[i])
        ring_window_case(gaps[i]);
      drain();
    endtask

    // -------------------------------------------------------------------------
    // Run bodies
    // -------------------------------------------------------------------------
    logic [11:0] groups [$];

    task run_workload();
      longint start_copies;
      longint start_cycle;
      real    rate;
      int     window = 4000;

      purpose("workload", "all slices expanding with updates running and both buses ready; measures copies per cycle");
      power_up(1'b0);
      isolated_lookup(group_of(5, 1, 200));
      spread_groups(groups, 4);
      populate(groups, 25);
      isolated_lookup(groups[9]);

      ring.foreign_percent = 25;
      feed_groups          = groups;
      feed_depth           = 6;
      feed_update_percent  = 12;
      feed_exclude_percent = 20;
      feed_on              = 1'b1;
      cycles(400);
      start_copies = model.descriptors_taken;
      start_cycle  = cycle;
      $display("FIGURE steady_start_ns %0.1f", $realtime);
      cycles(window);
      rate = real'(model.descriptors_taken - start_copies) / real'(cycle - start_cycle);
      $display("FIGURE steady_end_ns %0.1f", $realtime);
      ring_counter_in_traffic(REG_COPIES);
      feed_on = 1'b0;
      drain();
      ring.foreign_percent = 0;
      $display("FIGURE copies_per_cycle %0.3f", rate);
      if (rate < 7.6)
        fail($sformatf("steady-state rate %0.3f copies per cycle, below 7.6", rate));
      check_counters("after workload");
      isolated_lookup(groups[40]);
    endtask

    task run_single_slice();
      logic [11:0] first_group  = group_of(2, 0, 77);
      logic [11:0] second_group = group_of(2, 1, 140);
      real         rate;

      purpose("single_slice", "one slice alone with 128-member groups: a beat every cycle and no stall over a long run");
      power_up(1'b0);
      isolated_lookup(group_of(2, 0, 3));
      groups = '{first_group, second_group};
      populate(groups, 100);
      drain();

      // One full entry
      first_beat_edge = -1;
      isolated_lookup(first_group);
      if (last_beat_edge - first_beat_edge + 1 != 32)
        fail($sformatf("a 128-member entry left over %0d edges, expected 32",
                       last_beat_edge - first_beat_edge + 1));

      // A long run in the one slice
      for (int i = 0; i < 48; i++)
        lookup_queue.push_back(make_lookup(i % 2 ? second_group : first_group));
      first_beat_edge = -1;
      drain();
      rate = real'(48 * 128) / real'(last_beat_edge - first_beat_edge + 1);
      $display("FIGURE slice_copies_per_cycle %0.3f", rate);
      if (rate < 3.8)
        fail($sformatf("one slice alone gave %0.3f copies per cycle, expected about 4", rate));

      // Exclusions inside a full entry
      for (int i = 0; i < 16; i++)
        lookup_queue.push_back(random_lookup(i % 2 ? second_group : first_group, 80));
      settle();
      check_counters("after single slice");
    endtask

    task run_bus_stall();
      logic [11:0] small_group;

      purpose("bus_stall", "one copy bus stalled while the other is ready; order and last of every lookup kept");
      power_up(1'b0);
      isolated_lookup(group_of(6, 0, 9));
      spread_groups(groups, 2);
      populate(groups, 20);
      drain();

      feed_groups          = groups;
      feed_depth           = 4;
      feed_update_percent  = 5;
      feed_exclude_percent = 20;
      feed_on              = 1'b1;
      set_ready(0, 100);
      cycles(300);
      set_ready(100, 0);
      cycles(300);
      set_ready(100, 100);
      stall_percent = '{25, 0};
      cycles(400);
      stall_percent = '{0, 25};
      cycles(400);
      stall_percent = '{20, 20};
      cycles(400);
      set_ready(30, 100);
      cycles(300);
      set_ready(100, 30);
      cycles(300);
      drain();

      // Two-beat lookups in one slice with one bus held for a few cycles
      small_group = group_of(1, 1, 33);
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_FABRIC, small_group, 64'h00F0_0000_0F00_0301));
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_LOCAL, small_group, 64'h8000_0000_0001_0010));
      drain();
      for (int i = 0; i < 20; i++) begin
        cycles(ISOLATION);
        set_ready(i % 2 ? 100 : 0, i % 2 ? 0 : 100);
        lookup_queue.push_back(make_lookup(small_group));
        lookup_queue.push_back(make_lookup(small_group, 1'b1, 8));
        cycles(14 + i % 5);
        set_ready(100, 100);
        drain();
      end
      check_counters("after bus stalls");
      isolated_lookup(small_group);
    endtask

    task run_queue_order();
      logic [11:0] target = group_of(4, 1, 44);
      logic [11:0] other  = group_of(4, 1, 81);
      logic [11:0] beside = group_of(4, 0, 81);
      logic [11:0] pool [$];
      logic [11:0] spread [$];
      logic [11:0] full_group;
      int          fill_count;
      int          levels [8] = '{5, 10, 20, 35, 50, 70, 90, 100};

      purpose("queue_order", "full bank queue with lookups and updates to one group in every relative order");
      power_up(1'b0);
      isolated_lookup(target);
      groups = '{target, other, beside};
      populate(groups, 40);
      drain();

      order_group      = target;
      count_same_group = 1'b1;
      pool             = '{target, target, target, target, target, other, beside};
      foreach (levels[phase]) begin
        set_ready(0, 0);
        for (int i = 0; i < 10; i++)
          lookup_queue.push_back(make_lookup(target));
        cycles(40);
        set_ready(levels[phase], levels[phase]);
        lookup_percent = 50 + $urandom_range(50);
        update_percent = 50 + $urandom_range(50);
        for (int i = 0; i < 250; i++) begin
          if (lookup_queue.size() < 2)
            lookup_queue.push_back(random_lookup(pool[$urandom_range(pool.size() - 1)], 20));
          if (update_queue.size() < 2)
            update_queue.push_back(random_update(pool[$urandom_range(pool.size() - 1)], 10));
          @(posedge core_clk);
        end
        drain();
      end

      // Both ports busy with the one group
      foreach (levels[phase]) begin
        if (phase < 5)
          continue;
        set_ready(levels[phase], levels[phase]);
        lookup_percent = 100;
        update_percent = 100;
        for (int i = 0; i < 150; i++) begin
          if (lookup_queue.size() < 2)
            lookup_queue.push_back(random_lookup(target, 20));
          if (update_queue.size() < 2)
            update_queue.push_back(random_update(target, 10));
          @(posedge core_clk);
        end
        drain();
      end
      lookup_percent   = 100;
      update_percent   = 100;
      count_same_group = 1'b0;
      $display("NOTE same edge %0d, lookup one edge after update %0d, update one edge after lookup %0d",
               order_same_edge, order_lookup_next, order_update_next);
      if (order_same_edge < 5 || order_lookup_next < 5 || order_update_next < 5)
        fail("the run did not accept lookups and updates to one group in every relative order");

      // Requests of one port passing older ones of the other bound elsewhere
      full_group = group_of(6, 1, 50);
      for (int k = 0; k < 30; k++)
        spread.push_back(group_of(full_group[2:0] + 3'(1 + k % 7), (k / 7) % 2, 70 + k));
      groups = spread;
      groups.push_back(full_group);
      populate(groups, 20);
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_FABRIC, full_group, '1));
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_LOCAL, full_group, '1));
      drain();
      update_beside_full_bank(full_group, fill_count);
      lookups_beside_updates(full_group, spread, fill_count - 2, 1'b0);
      lookups_beside_updates(full_group, spread, fill_count - 2, 1'b1);
      foreach (groups[i])
        lookup_queue.push_back(make_lookup(groups[i]));
      drain();

      check_counters("after queue order");
      isolated_lookup(other);
    endtask

    task run_update_hazards();
      logic [11:0] target = group_of(0, 0, 17);
      logic [11:0] beside = group_of(0, 0, 18);
      logic [11:0] remote = group_of(5, 1, 17);
      logic [11:0] pick;
      int          choice;

      purpose("update_hazards", "back-to-back updates to both bitmaps, op 11, bad parity and lookups right behind updates");
      power_up(1'b0);
      isolated_lookup(target);
      order_group      = target;
      count_same_group = 1'b1;

      // Both bitmaps back to back, then a lookup at once
      for (int i = 0; i < 30; i++) begin
        script(1'b0, '0, 1'b1, make_update(2'($urandom_range(2)), BITMAP_FABRIC, target, random_mask(30)));
        script(1'b0, '0, 1'b1, make_update(2'($urandom_range(2)), BITMAP_LOCAL, target, random_mask(30)));
        script(1'b1, make_lookup(target), 1'b0, '0);
      end

      // Lookup and update at one edge: the lookup must not see the update
      for (int i = 0; i < 20; i++) begin
        script(1'b1, make_lookup(target), 1'b1, make_update(OP_REPLACE, i % 2, target, random_mask(20)));
        script(1'b1, make_lookup(target), 1'b0, '0);
      end

      // Dropped updates between lookups
      for (int i = 0; i < 20; i++) begin
        script(1'b0, '0, 1'b1, make_update(OP_INVALID, i % 2, target, random_mask(50)));
        script(1'b1, make_lookup(target), 1'b1, make_update(2'(i % 4), i % 2, target, random_mask(50), 1'b1));
        script(1'b1, make_lookup(target), 1'b0, '0);
      end

      // Join then leave of one bitmap, and a clear by replace
      for (int i = 0; i < 20; i++) begin
        script(1'b0, '0, 1'b1, make_update(OP_JOIN, BITMAP_LOCAL, target, random_mask(10)));
        script(1'b0, '0, 1'b1, make_update(OP_LEAVE, BITMAP_LOCAL, target, random_mask(60)));
        script(1'b1, make_lookup(target), 1'b1, make_update(OP_REPLACE, BITMAP_FABRIC, target, '0));
        script(1'b1, make_lookup(target), 1'b1, make_update(OP_JOIN, BITMAP_FABRIC, target, random_mask(20)));
      end

      // Random steps on two groups of one bank and one elsewhere
      for (int i = 0; i < 600; i++) begin
        choice = $urandom_range(99);
        pick   = choice < 70 ? target : (choice < 90 ? beside : remote);
        script($urandom_range(99) < 60, random_lookup(pick, 20),
               $urandom_range(99) < 70, random_update(pick, 15));
      end
      settle();
      count_same_group = 1'b0;
      $display("NOTE same edge %0d, lookup one edge after update %0d, update one edge after lookup %0d",
               order_same_edge, order_lookup_next, order_update_next);
      if (order_same_edge < 5 || order_lookup_next < 5)
        fail("the run did not accept lookups at once behind updates to one group");
      check_counters("after update hazards");
      isolated_lookup(beside);
    endtask

    task run_empty_groups();
      logic [11:0] never   = group_of(3, 0, 250);
      logic [11:0] emptied = group_of(3, 0, 251);
      logic [11:0] lone_f  = group_of(3, 1, 5);
      logic [11:0] lone_l  = group_of(3, 1, 6);
      logic [11:0] pair    = group_of(3, 0, 7);
      logic [11:0] full    = group_of(7, 1, 100);
      logic [11:0] pool [$];
      logic [127:0] shapes [$];
      logic [11:0] shaped;
      logic [LOOKUP_BITS-1:0] ready [$];

      purpose("empty_groups", "empty and fully excluded groups give one kind-none copy; exclusions of non-members do nothing; member shapes for the expansion count");
      power_up(1'b0);
      isolated_lookup(never);

      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_FABRIC, emptied, random_mask(50)));
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_LOCAL, emptied, random_mask(50)));
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_FABRIC, emptied, '0));
      script(1'b0, '0, 1'b1, make_update(OP_LEAVE, BITMAP_LOCAL, emptied, '1));
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_FABRIC, lone_f, 64'd1 << 63));
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_LOCAL, lone_l, 64'd1));
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_FABRIC, pair, 64'd1 << 40));
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_LOCAL, pair, 64'd1 << 22));
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_FABRIC, full, '1));
      script(1'b0, '0, 1'b1, make_update(OP_REPLACE, BITMAP_LOCAL, full, '1));
      drain();

      // Directed cases, first one at a time and then packed together
      for (int pass = 0; pass < 2; pass++) begin
        lookup_queue.push_back(make_lookup(never));
        lookup_queue.push_back(make_lookup(never, 1'b1, 5, 1'b1, 9));
        lookup_queue.push_back(make_lookup(emptied));
        lookup_queue.push_back(make_lookup(lone_f, 1'b1, 63));
        lookup_queue.push_back(make_lookup(lone_f, 1'b1, 62));
        lookup_queue.push_back(make_lookup(lone_f, 1'b0, 63));
        lookup_queue.push_back(make_lookup(lone_f, 1'b0, 0, 1'b1, 63));
        lookup_queue.push_back(make_lookup(lone_l, 1'b0, 0, 1'b1, 0));
        lookup_queue.push_back(make_lookup(lone_l, 1'b1, 0, 1'b0, 0));
        lookup_queue.push_back(make_lookup(pair, 1'b1, 40, 1'b1, 22));
        lookup_queue.push_back(make_lookup(pair, 1'b1, 40));
        lookup_queue.push_back(make_lookup(pair, 1'b0, 40, 1'b1, 22));
        lookup_queue.push_back(make_lookup(pair, 1'b1, 22, 1'b1, 40));
        lookup_queue.push_back(make_lookup(full, 1'b1, 0, 1'b1, 63));
        lookup_queue.push_back(make_lookup(full, 1'b1, 63, 1'b1, 0));
        if (pass == 0)
          drain();
        else
          wait_sent();
      end
      drain();

      // Mixed stream in one slice so that kind-none copies share beats
      pool = '{never, emptied, lone_f, lone_l, pair};
      set_ready(60, 60);
      for (int i = 0; i < 400; i++)
        lookup_queue.push_back(random_lookup(pool[$urandom_range(pool.size() - 1)], 60));
      wait_sent();
      drain();

      // Member shapes for the expansion count, in every slice. Each shape is
      // looked up whole and without its lowest member, once the updates of
      // its group have been sent. The groups are still empty, so only the
      // bitmaps with members are written.
      count_shapes(shapes);
      foreach (shapes[i]) begin
        for (int slice = 0; slice < SLICES; slice++) begin
          shaped = group_of(slice, i % 2, 101 + i / 2);
          for (int bitmap = 0; bitmap < 2; bitmap++) begin
            if (shapes[i][64 * bitmap +: 64] != '0) begin
              script(ready.size() > 0, ready.size() > 0 ? ready[0] : '0, 1'b1,
                     make_update(OP_REPLACE, bitmap[0], shaped, shapes[i][64 * bitmap +: 64]));
              if (ready.size() > 0)
                void'(ready.pop_front());
            end
          end
          ready.push_back(make_lookup(shaped));
          ready.push_back(lookup_less_lowest(shaped, shapes[i]));
        end
      end
      foreach (ready[i])
        script(1'b1, ready[i], 1'b0, '0);
      drain(20000);
      check_counters("after empty groups");
      isolated_lookup(lone_f);
    endtask

    task run_reset_each();
      logic [31:0] id_read;
      logic [40:0] previous;

      purpose("reset_each", "each reset alone in mid-traffic with valid high, then an access in the first cycle after; test mode clocking then resets");
      power_up(1'b0);
      isolated_lookup(group_of(1, 0, 1));
      spread_groups(groups, 2);
      populate(groups, 20);
      drain();

      // Core reset alone, with a TAP read of STATUS parked for just after it
      ring_write(REG_CONTROL, 32'd0);
      tap.driver.scan_access(1'b0, REG_STATUS, '0, 1'b1, previous);
      feed_groups          = groups;
      feed_depth           = 4;
      feed_update_percent  = 40;
      feed_exclude_percent = 20;
      feed_on              = 1'b1;
      ring.foreign_percent = 30;
      set_ready(80, 80);
      cycles(300);
      fork
        ring.master.read(REG_ID, id_read);
        begin
          forever begin
            @(posedge core_clk);
            #(0.25 * core_period);
            if (lookup_valid && update_valid && (copy0_valid || copy1_valid))
              break;
          end
          core_reset_level = 1'b0;
          repeat (20)
            @(posedge core_clk);
          core_reset_level = 1'b1;
          @(posedge core_clk);
        end
      join
      tap.driver.unpark();
      tap.driver.idle(4);
      tap.driver.scan_access(1'b0, REG_ID, '0, 1'b0, previous);
      if (previous[31:0] != 32'h2)
        fail($sformatf("STATUS read %h just after core reset, expected 00000002 (CLEARING)", previous[31:0]));
      if (id_read != BLOCK_ID)
        fail($sformatf("ring read of ID across a core reset gave %h", id_read));
      wait_open();
      if (!lookup_met_open || !update_met_open)
        fail("testbench: no request was waiting when the ports opened after core reset");
      cycles(300);
      drain();
      check_counters("after core reset");
      ring_expect_register(REG_CONTROL);

      // Ring reset alone, with messages in every slot
      feed_on              = 1'b1;
      ring.foreign_percent = 100;
      fork
        begin
          for (int i = 0; i < 6; i++)
            ring_counter_in_traffic(i % 2 ? REG_COPIES : REG_LOOKUPS);
        end
        begin
          cycles(40);
          ring_reset_pulse(6);
        end
      join
      ring.foreign_percent = 30;
      ring.master.expect_read(REG_ID, BLOCK_ID, "ID after ring reset");
      ring_write(REG_CONTROL, 32'd1);
      ring_expect_register(REG_CONTROL);

      // TAP reset alone, in the middle of a scan that would write CONTROL
      fork
        tap.driver.write(REG_CONTROL, 32'd0);
        begin
          repeat (20)
            @(posedge tck);
          #(4.0);
          trst_level = 1'b0;
          tap.driver.prepare_first_edge();
          repeat (2)
            @(posedge tck);
        end
      join
      trst_release_and_check();
      tap.driver.idle(2);
      tap.driver.expect_read(REG_CONTROL, 32'd1, "CONTROL after a write cut by trst_n");
      tap.driver.flush();
      ring.foreign_percent = 0;
      drain();
      check_counters("after each reset");
      isolated_lookup(groups[3]);

      // Test mode, where the core and ring logic run on tck, then the core
      // and ring resets that follow a scan test
      settle();
      test_mode_level = 1'b1;
      wait (test_mode);
      repeat (6)
        @(posedge tck);
      test_mode_level = 1'b0;
      wait (!test_mode);
      fork
        core_reset_pulse(8);
        ring_reset_pulse(4);
      join
      wait_open();
      ring.master.expect_read(REG_STATUS, 32'h1, "STATUS after test mode and resets");
      check_counters("after test mode and resets");
      populate(groups, 20);
      isolated_lookup(groups[5]);
    endtask

    task run_reset_min();
      int          offsets [$];
      int          ring_offsets [$];
      int          tap_offsets [$];
      int          clear_edge;
      int          tick;
      logic [40:0] previous;

      purpose("reset_min", "resets at minimum length alone and together from a random state, and at each cycle of a crossing");
      power_up(1'b0);
      spread_groups(groups, 2);
      populate(groups, 20);

      // Random state first
      feed_groups          = groups;
      feed_depth           = 4;
      feed_update_percent  = 40;
      feed_bad_percent     = 10;
      feed_exclude_percent = 20;
      feed_on              = 1'b1;
      ring.foreign_percent = 30;
      set_ready(70, 70);
      withdraw_percent = 10;
      cycles(600);

      // Core alone
      core_reset_pulse(8);
      withdraw_percent = 0;
      wait_open();
      populate(groups, 20);
      feed_on = 1'b1;
      cycles(200);
      drain();
      check_counters("after minimum core reset");

      // Ring alone
      feed_on              = 1'b1;
      ring.foreign_percent = 60;
      cycles(50);
      ring_reset_pulse(4);
      ring.master.expect_read(REG_ID, BLOCK_ID, "ID after minimum ring reset");

      // TAP alone, between tck edges
      @(posedge tck);
      #(3.0);
      trst_pulse(2.0);
      tap.driver.clear_abort();
      tap.driver.check_idcode();

      // All three together
      cycles(100);
      fork
        core_reset_pulse(8);
        ring_reset_pulse(4);
        begin
          #(1.5);
          trst_pulse(3.0);
        end
      join
      tap.driver.clear_abort();
      wait_open();
      populate(groups, 20);
      feed_on = 1'b1;
      cycles(200);
      drain();
      ring.master.expect_read(REG_ID, BLOCK_ID, "ID after all resets");
      tap.driver.check_idcode();
      check_counters("after all resets");
      ring.foreign_percent = 0;

      // Minimum core reset at each core cycle of a ring access, from its
      // first copy until the node has taken the acknowledge
      ring_repeats(clear_edge);
      drain();
      for (int offset = 1; offset <= clear_edge + 13; offset++)
        ring_offsets.push_back(offset);
      ring_sweep(clear_edge, ring_offsets);

      // The same with the request abandoned after its first copy
      offsets = '{clear_edge - 2, clear_edge + 1, clear_edge + 5, clear_edge + 12};
      foreach (offsets[i]) begin
        fork
          ring.master.abandon(RING_READ, REG_CONTROL, 32'($urandom()));
          begin
            @(posedge ring_clk iff ring_in_valid);
            core_reset_later(offsets[i]);
          end
        join
        ring.master.expect_read(REG_ID, BLOCK_ID, $sformatf("ID after an abandoned read with a core reset at offset %0d", offsets[i]));
      end
      ring_write(REG_CONTROL, 32'd1);
      ring_expect_register(REG_CONTROL);

      // Ring reset at each ring cycle of a ring access
      for (int offset = 0; offset < 8; offset++) begin
        fork
          ring.master.abandon(offset % 2 ? RING_WRITE : RING_READ, offset % 2 ? REG_CONTROL : REG_ID, 32'd0);
          begin
            @(posedge ring_clk iff ring_in_valid);
            repeat (offset)
              @(posedge ring_clk);
            ring_reset_level = 1'b0;
            repeat (4)
              @(posedge ring_clk);
            ring_reset_level = 1'b1;
          end
        join
        cycles(20);
        ring.master.expect_read(REG_ID, BLOCK_ID, $sformatf("ID with ring reset %0d cycles into the access", offset));
        ring_write(REG_CONTROL, 32'd1);
        ring_expect_register(REG_CONTROL);
      end

      // Minimum core reset around the serve edge of a TAP access, and after
      // each of the next two tck edges, at which the TAP samples the
      // acknowledge
      count_every_edge();
      tap_clear_edge(clear_edge);
      drain();
      wait_open();
      tick = int'(TCK_PERIOD / core_period);
      tap_offsets = '{clear_edge - 1, clear_edge, clear_edge + 1, clear_edge + 2,
                      clear_edge + 1 + tick, clear_edge + 1 + 2 * tick};
      tap_sweep(clear_edge, tap_offsets);

      // TAP reset at several core cycles of a TAP access, then a checked read
      offsets = '{20, 22, 24, 45};
      foreach (offsets[i]) begin
        tap.driver.scan_access(i % 2, i % 2 ? REG_CONTROL : REG_ID, 32'd1, 1'b1, previous);
        fork
          tap.driver.unpark();
          begin
            wait_update_dr();
            repeat (offsets[i])
              @(posedge core_clk);
            #(0.3);
            trst_pulse(3.0);
          end
        join
        tap.driver.clear_abort();
        tap.driver.expect_read(REG_ID, BLOCK_ID, "ID after trst_n in an access");
      end
      tap.driver.flush();
      ring.master.expect_read(REG_ID, BLOCK_ID, "ID after the TAP crossings");
      ring_expect_register(REG_CONTROL);

      wait_open();
      populate(groups, 20);
      feed_on = 1'b1;
      cycles(200);
      drain();
      check_counters("after crossing resets");
      isolated_lookup(groups[7]);
    endtask

    task run_registers();
      logic [7:0] unmapped [$] = '{8'h05, 8'h06, 8'h07, 8'h15, 8'h16, 8'h1F, 8'h20, 8'h41, 8'h80, 8'hC3, 8'hFF};
      logic [7:0] counters [5] = '{REG_LOOKUPS, REG_UPDATES, REG_PARITY_DROPS, REG_OP_DROPS, REG_COPIES};
      int         ring_edge;
      int         tap_edge;
      int         repeat_edge;

      purpose("registers", "ring and TAP access to every register, retries, pass-through, counters, TAP pause states; TAP held in reset at power-up");

      // Power-up with trst_n low and tck stopped
      power_up(1'b1);
      spread_groups(groups, 1);
      populate(groups, 25);
      feed_groups          = groups;
      feed_depth           = 3;
      feed_update_percent  = 20;
      feed_bad_percent     = 20;
      feed_exclude_percent = 20;
      feed_on              = 1'b1;
      ring.foreign_percent = 40;
      for (int i = 0; i < 4; i++) begin
        ring.master.expect_read(REG_STATUS, 32'h1, "STATUS with the TAP held in reset");
        cycles(400);
      end
      drain();
      isolated_lookup(groups[2]);
      tck_run = 1'b1;
      repeat (3)
        @(posedge tck);
      trst_release_and_check();

      // Every register through the ring
      ring.master.expect_read(REG_ID, BLOCK_ID, "ID");
      ring.master.expect_read(REG_CONTROL, 32'h1, "CONTROL");
      ring.master.expect_read(REG_STATUS, 32'h1, "STATUS");
      ring.master.expect_read(REG_BIST_START, 32'h0, "BIST_START");
      ring.master.expect_read(REG_BIST_FAIL, 32'h0, "BIST_FAIL");
      for (int slice = 0; slice < SLICES; slice++)
        ring.master.expect_read(REG_BIST_FIRST + slice, 32'h0, "BIST_FIRST");
      check_counters("after traffic");
      foreach (unmapped[i]) begin
        ring.master.write(unmapped[i], $urandom());
        ring.master.expect_read(unmapped[i], 32'h0, "unmapped address");
      end
      ring.master.write(REG_ID, $urandom());
      ring.master.write(REG_STATUS, $urandom());
      ring.master.write(REG_BIST_FAIL, $urandom());
      ring.master.write(REG_BIST_FIRST + 5, $urandom());
      ring.master.write(REG_BIST_START, 32'hFFFF_FFFE);
      ring.master.expect_read(REG_ID, BLOCK_ID, "ID after a write");
      ring.master.expect_read(REG_STATUS, 32'h1, "STATUS after writes");
      ring.master.expect_read(REG_BIST_FAIL, 32'h0, "BIST_FAIL after a write");
      ring.master.expect_read(REG_BIST_FIRST + 5, 32'h0, "BIST_FIRST after a write");
      ring.master.expect_read(REG_BIST_START, 32'h0, "BIST_START");

      // Counters cleared by writes and held while disabled
      foreach (counters[i]) begin
        ring_write(counters[i], $urandom());
        ring.master.expect_read(counters[i], 32'h0, "counter after a clearing write");
      end
      ring_write(REG_CONTROL, 32'hFFFF_FFFE);
      ring.master.expect_read(REG_CONTROL, 32'h0, "CONTROL");
      feed_on = 1'b1;
      cycles(200);
      drain();
      check_counters("with counting disabled");
      ring_write(REG_CONTROL, 32'h1);
      ring.master.expect_read(REG_CONTROL, 32'h1, "CONTROL");
      feed_on = 1'b1;
      for (int i = 0; i < 6; i++)
        ring_counter_in_traffic(i % 2 ? REG_COPIES : REG_LOOKUPS);
      drain();
      check_counters("after counting again");

      // Retries with differing requests while an access is held or busy
      ring.master.abandon(RING_READ, REG_ID, '0);
      ring.master.expect_read(REG_CONTROL, 32'h1, "CONTROL after an abandoned read");
      ring.master.abandon(RING_WRITE, 8'h33, 32'h1234_5678);
      ring.master.abandon(RING_READ, REG_STATUS, '0);
      ring.master.expect_read(REG_ID, BLOCK_ID, "ID after two abandoned requests");
      ring.master.abandon(RING_READ, REG_STATUS, '0);
      cycles(200);
      ring.master.expect_read(REG_STATUS, 32'h1, "STATUS repeated after a pause");
      ring.master.expect_read(REG_STATUS, 32'h1, "STATUS read twice");
      ring.foreign_percent = 0;
      ring.master.expect_read(REG_ID, BLOCK_ID, "ID without other traffic");
      ring.foreign_percent = 40;

      // Requests equal to abandoned ones, inside and past the repeat window
      ring_late_read();
      ring_late_write();
      ring_repeat_window();
      feed_groups          = groups;
      ring.foreign_percent = 40;

      // Instructions
      tap.driver.reset_by_tms();
      tap.driver.check_idcode();
      tap.driver.check_bypass(IR_BYPASS);
      tap.driver.check_bypass(4'b0110);
      tap.driver.scan_ir_paused(IR_IDCODE);
      tap.driver.check_idcode_paused();

      // Registers through the TAP, each read checked by the next scan
      tap.driver.expect_read(REG_ID, BLOCK_ID, "ID");
      tap.driver.expect_read(REG_STATUS, 32'h1, "STATUS");
      tap_write(REG_CONTROL, 32'h0);
      ring.master.expect_read(REG_CONTROL, 32'h0, "CONTROL written by the TAP");
      ring_write(REG_CONTROL, 32'h1);
      tap.driver.expect_read(REG_CONTROL, 32'h1, "CONTROL written by the ring");
      tap_write(REG_UPDATES, $urandom());
      tap.driver.expect_read(REG_UPDATES, 32'h0, "UPDATES cleared by the TAP");

      // Ring and TAP accesses served at neighbouring edges
      count_every_edge();
      ring_clear_edge(2, ring_edge, repeat_edge);
      tap_clear_edge(tap_edge);
      drain();
      ring.foreign_percent = 40;
      ring_beside_tap(ring_edge, tap_edge);
      feed_groups = groups;
      feed_on     = 1'b1;
      cycles(200);
      drain();
      ring.foreign_percent = 0;
      check_counters("after register accesses");
      if (ring.passed == 0 || ring.answered == 0)
        fail("the ring checker saw no passing message or no answer");
      isolated_lookup(groups[11]);
    endtask

    task run_bist();
      logic [11:0] deep_first  = group_of(5, 0, 90);
      logic [11:0] deep_second = group_of(5, 1, 91);
      real         closed_time;
      real         drained;

      purpose("bist", "BIST from the TAP and the ring on good memories, and with lookups queued in a slice");
      power_up(1'b0);
      isolated_lookup(group_of(0, 1, 0));
      spread_groups(groups, 1);
      populate(groups, 30);
      drain();

      // From the TAP, a lookup and an update waiting at the closed ports
      bist_start(1'b1);
      lookup_queue.push_back(make_lookup(groups[4]));
      update_queue.push_back(make_update(OP_JOIN, BITMAP_LOCAL, groups[5], 64'h10));
      bist_wait(1'b1);
      closed_time = open_time - bist_answer_time;
      $display("NOTE BIST from the TAP closed the ports for %0.0f ns after its start was written", closed_time);
      drain();
      bist_results(1'b1);
      foreach (groups[i])
        lookup_queue.push_back(make_lookup(groups[i]));
      drain();
      isolated_lookup(groups[0]);

      // From the ring, with lookups queued in one slice and a second start
      // written while BIST runs, which must be ignored
      groups = '{deep_first, deep_second};
      populate(groups, 100);
      drain();
      set_ready(0, 0);
      for (int i = 0; i < 16; i++)
        lookup_queue.push_back(make_lookup(i % 2 ? deep_second : deep_first, i % 3 == 0, i));
      cycles(200);
      requests_on = 1'b0;
      cycles(2);
      lookup_queue.delete();
      if (model.outstanding() < 4)
        fail("too few lookups queued in the slice before BIST");
      fork
        bist_start(1'b0);
        begin
          cycles(300);
          set_ready(100, 100);
        end
      join
      for (int i = 0; i < 5000 && model.outstanding() > 0; i++)
        cycles(1);
      drained = $realtime;
      cycles(1000);
      ring.master.write(REG_BIST_START, 32'd1);
      bist_wait(1'b0);
      if (open_time - drained > closed_time + 400.0 * core_period)
        fail($sformatf("BIST ended %0.0f ns after the drain, against %0.0f ns for a run alone; the second start was not ignored",
                       open_time - drained, closed_time));
      drain();
      bist_results(1'b0);
      foreach (groups[i])
        lookup_queue.push_back(make_lookup(groups[i]));
      drain();

      // Core reset clears the BIST result
      core_reset_pulse(8);
      wait_open();
      ring.master.expect_read(REG_STATUS, 32'h1, "STATUS after core reset");
      isolated_lookup(deep_first);
      check_counters("after BIST");
    endtask

    task run_bist_fault();
      logic [11:0] faulty [$];

      purpose("bist_fault", "BIST with injected SRAM faults, reported by macro and address; started during the table clear");
      power_up(1'b0);
      if (!model.faults_present())
        fail("no +sram_faultN plusarg names a macro of the design");
      for (int slice = 0; slice < SLICES; slice++)
        for (int macro = 0; macro < MACROS; macro++)
          for (int word = 0; word < WORDS; word++)
            if (model.fault_word[slice][macro][word])
              faulty.push_back(group_of(slice, macro / 2, word));
      foreach (faulty[i])
        lookup_queue.push_back(make_lookup(faulty[i]));
      drain();
      isolated_lookup(faulty[0]);
      populate(faulty, 40);
      foreach (faulty[i])
        lookup_queue.push_back(make_lookup(faulty[i]));
      drain();

      // A start written in the table clear after a core reset waits for the
      // clear to end
      core_reset_pulse(8);
      bist_start(1'b0);
      bist_wait(1'b0);
      bist_results(1'b1);
      foreach (faulty[i])
        lookup_queue.push_back(make_lookup(faulty[i]));
      drain();
      isolated_lookup(faulty[0]);
    endtask

    task run_random(input int seed);
      logic [11:0] pool [$];
      int          phases = 6;

      purpose("random", $sformatf("random mix of requests, stalls, withdrawals and register reads, seed %0d", seed));
      power_up(1'b0);
      isolated_lookup(12'($urandom()));
      for (int i = 0; i < 6; i++)
        pool.push_back(group_of($urandom_range(7), $urandom_range(1), $urandom_range(3)));
      for (int i = 0; i < 10; i++)
        pool.push_back(12'($urandom()));
      populate(pool, 20);
      ring.foreign_percent = 20;
      for (int phase = 0; phase < phases; phase++) begin
        feed_groups          = pool;
        feed_depth           = 1 + $urandom_range(5);
        feed_update_percent  = $urandom_range(80);
        feed_bad_percent     = $urandom_range(15);
        feed_exclude_percent = $urandom_range(60);
        lookup_percent       = 30 + $urandom_range(70);
        update_percent       = 30 + $urandom_range(70);
        withdraw_percent     = $urandom_range(20);
        set_ready(20 + $urandom_range(80), 20 + $urandom_range(80));
        stall_percent[0]     = $urandom_range(20);
        stall_percent[1]     = $urandom_range(20);
        feed_on              = 1'b1;
        for (int i = 0; i < 3; i++) begin
          cycles(100 + $urandom_range(200));
          ring_counter_in_traffic($urandom_range(1) ? REG_LOOKUPS : REG_COPIES);
        end
        if (phase == 2)
          tap.driver.expect_read(REG_ID, BLOCK_ID, "ID in traffic");
        if (phase == 4 && $urandom_range(1)) begin
          core_reset_pulse(8 + $urandom_range(12));
          wait_open();
          populate(pool, 20);
        end
      end
      tap.driver.flush();
      withdraw_percent     = 0;
      lookup_percent       = 100;
      update_percent       = 100;
      ring.foreign_percent = 0;
      drain();
      check_counters("after the random mix");
      isolated_lookup(pool[0]);
    endtask

  endclass

  // ===========================================================================
  // Main
  // ===========================================================================
  mgt_runs runs;
  string test     = "workload";
  int    seed     = 1;
  real   limit_ns = 0.0;

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();

    runs = new();
    case (test)
      "workload":       runs.run_workload();
      "single_slice":   runs.run_single_slice();
      "bus_stall":      runs.run_bus_stall();
      "queue_order":    runs.run_queue_order();
      "update_hazards": runs.run_update_hazards();
      "empty_groups":   runs.run_empty_groups();
      "reset_each":     runs.run_reset_each();
      "reset_min":      runs.run_reset_min();
      "registers":      runs.run_registers();
      "bist":           runs.run_bist();
      "bist_fault":     runs.run_bist_fault();
      "random":         runs.run_random(seed);
      default:          fail($sformatf("unknown test %s", test));
    endcase

    runs.settle();
    finish_run();
  end

  task automatic finish_run();
    if (model.isolated_lookups == 0)
      fail("no lookup met the conditions for first_copy_cycles");
    else
      $display("FIGURE first_copy_cycles %0d", model.worst_first_copy);
    if (model.worst_first_copy > FIRST_COPY_LIMIT)
      fail($sformatf("first copy %0d cycles after acceptance, above %0d", model.worst_first_copy,
                     FIRST_COPY_LIMIT));
    $display("NOTE %0d cycles, %0d lookups, %0d copies, %0d beats on copy0, %0d on copy1",
             cycle, model.lookups_taken, model.descriptors_taken, beats_taken[0], beats_taken[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  endtask

  // Watchdog at about three times the normal length of each run
  initial begin
    #(0.01);
    case (test)
      "reset_min": limit_ns = 100000.0;
      "registers": limit_ns = 70000.0;
      "bist":      limit_ns = 50000.0;
      "reset_each", "bist_fault", "random":
                   limit_ns = 30000.0;
      default:     limit_ns = 20000.0;
    endcase
    void'($value$plusargs("watchdog_ns=%f", limit_ns));
    #(limit_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test, limit_ns));
    $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
