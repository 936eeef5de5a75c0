// =============================================================================
// reset_x_sim.sv
// Four-state outputs after minimum-length resets
// =============================================================================

`timescale 1ns/1ps

module reset_x_sim #(
  parameter bit TOP    = 1'b1,
  parameter int CYCLES = 600
);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  localparam real CORE_PERIOD = 1.0;
  localparam real RING_PERIOD = 4.0;
  localparam real TCK_PERIOD  = 20.0;

  // Minimum reset lengths in rising edges of each domain's clock
  localparam int CORE_RESET_EDGES = 8;
  localparam int RING_RESET_EDGES = 4;
  localparam real TRST_PULSE      = 1.0;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck      = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.37;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #3.13;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic trst_n     = 1'b1;

  // ---------------------------------------------------------------------------
  // Design with every input at 0
  // ---------------------------------------------------------------------------
  // Each entry is a control output (-1), a data output with the index of the
  // valid that qualifies it, or an output that is only reported (-2).
  localparam int SIGNALS = TOP ? 10 : 9;
  localparam int READY   = TOP ? 0 : 2;

  logic [255:0] value     [SIGNALS];
  int           valid_of  [SIGNALS];
  string        name      [SIGNALS];

  if (TOP) begin : g_top
    wire         lookup_ready;
    wire         update_ready;
    wire         copy0_valid;
    wire [127:0] copy0_data;
    wire         copy1_valid;
    wire [127:0] copy1_data;
    wire         ring_out_valid;
    wire [47:0]  ring_out_data;
    wire         tdo;
    wire [35:0]  scan_out;

    mgt_top dut (
      .core_clk       (core_clk),
      .core_rst_n     (core_rst_n),
      .lookup_valid   (1'b0),
      .lookup_ready   (lookup_ready),
      .lookup_data    (48'd0),
      .update_valid   (1'b0),
      .update_ready   (update_ready),
      .update_data    (80'd0),
      .copy0_valid    (copy0_valid),
      .copy0_ready    (1'b0),
      .copy0_data     (copy0_data),
      .copy1_valid    (copy1_valid),
      .copy1_ready    (1'b0),
      .copy1_data     (copy1_data),
      .ring_clk       (ring_clk),
      .ring_rst_n     (ring_rst_n),
      .ring_in_valid  (1'b0),
      .ring_in_data   (48'd0),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (ring_out_data),
      .tck            (tck),
      .trst_n         (trst_n),
      .tms            (1'b0),
      .tdi            (1'b0),
      .tdo            (tdo),
      .test_mode      (1'b0),
      .scan_enable    (1'b0),
      .scan_in        (36'd0),
      .scan_out       (scan_out)
    );

    always @* begin
      value[0]  = lookup_ready;
      value[1]  = update_ready;
      value[2]  = copy0_valid;
      value[3]  = copy1_valid;
      value[4]  = ring_out_valid;
      value[5]  = tdo;
      value[6]  = scan_out;
      value[7]  = copy0_data;
      value[8]  = copy1_data;
      value[9]  = ring_out_data;
    end

    initial begin
      name = '{"lookup_ready", "update_ready", "copy0_valid", "copy1_valid", "ring_out_valid",
               "tdo", "scan_out", "copy0_data", "copy1_data", "ring_out_data"};
      valid_of = '{-1, -1, -1, -1, -1, -1, -1, 2, 3, 4};
    end
  end else begin : g_slice
    wire [1:0]   queue_credit;
    wire         copy_valid;
    wire [127:0] copy_data;
    wire         idle;
    wire         bist_done;
    wire [3:0]   bist_fail;
    wire [1:0]   bist_first_macro;
    wire [7:0]   bist_first_address;
    wire [3:0]   scan_out;

    mgt_slice dut (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .lookup_valid       (1'b0),
      .lookup_data        (45'd0),
      .update_valid       (1'b0),
      .update_data        (76'd0),
      .queue_credit       (queue_credit),
      .copy_valid         (copy_valid),
      .copy_data          (copy_data),
      .copy_credit        (1'b0),
      .idle               (idle),
      .bist_active        (1'b0),
      .bist_start         (1'b0),
      .bist_done          (bist_done),
      .bist_fail          (bist_fail),
      .bist_first_macro   (bist_first_macro),
      .bist_first_address (bist_first_address),
      .test_mode          (1'b0),
      .scan_enable        (1'b0),
      .scan_in            (4'd0),
      .scan_out           (scan_out)
    );

    always @* begin
      value[0] = queue_credit;
      value[1] = copy_valid;
      value[2] = idle;
      value[3] = bist_done;
      value[4] = bist_fail;
      value[5] = bist_first_macro;
      value[6] = bist_first_address;
      value[7] = scan_out;
      value[8] = copy_data;
    end

    initial begin
      name = '{"queue_credit", "copy_valid", "idle", "bist_done", "bist_fail", "bist_first_macro",
               "bist_first_address", "scan_out", "copy_data"};
      // A slice's scan outputs come straight from its chains, and the top
      // gates them with test_mode, so here they are reported and not judged.
      valid_of = '{-1, -1, -1, -1, -1, -1, -1, -2, 1};
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // Every domain starts from the power-up state of X, then all resets are
  // asserted together and each is released after its minimum length.
  bit checking = 1'b0;

  initial begin
    repeat (10) @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n     = 1'b0;
    fork
      begin
        #TRST_PULSE;
        trst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_EDGES) @(posedge ring_clk);
        #0.3;
        ring_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_EDGES) @(posedge core_clk);
        #0.3;
        core_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("RESET released at %0.2f ns, checking %0d core cycles", $realtime, CYCLES);
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // Sampled on the falling core_clk edge, which no other clock edge meets.
  int first_bad [SIGNALS];
  int bad       [SIGNALS];
  int cycle       = 0;
  int ready_cycle = -1;

  initial begin
    foreach (bad[i]) begin
      bad[i]       = 0;
      first_bad[i] = -1;
    end
  end

  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;
      for (int i = 0; i < SIGNALS; i++) begin
        bit unknown;
        unknown = $isunknown(value[i]);
        if (valid_of[i] >= 0 && value[valid_of[i]][0] === 1'b0)
          unknown = 1'b0;
        if (unknown) begin
          bad[i]++;
          if (first_bad[i] < 0)
            first_bad[i] = cycle;
        end
      end
      if (ready_cycle < 0 && value[READY][0] === 1'b1)
        ready_cycle = cycle;
      if (cycle == CYCLES)
        finish();
    end
  end

  task automatic finish();
    int errors = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      string condition;
      condition = "";
      if (valid_of[i] >= 0)
        condition = $sformatf(" while %s is high", name[valid_of[i]]);
      if (valid_of[i] == -2 && bad[i] > 0) begin
        $display("RESET %-20s unknown in %0d of %0d cycles, not judged (gated in the top)",
                 name[i], bad[i], CYCLES);
      end else if (bad[i] > 0) begin
        errors++;
        $display("RESET %-20s unknown%s in %0d of %0d cycles, first in cycle %0d",
                 name[i], condition, bad[i], CYCLES, first_bad[i]);
      end else begin
        $display("RESET %-20s known%s", name[i], condition);
      end
    end
    if (ready_cycle < 0)
      $display("RESET %s still low after %0d cycles", name[READY], CYCLES);
    else
      $display("RESET %s high from cycle %0d after the release", name[READY], ready_cycle);
    if (errors == 0)
      $display("RESET PASS: no control output unknown in %0d core cycles after reset", CYCLES);
    else
      $display("RESET FAIL: %0d outputs unknown after reset", errors);
    $finish;
  endtask

endmodule
