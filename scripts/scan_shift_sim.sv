// =============================================================================
// scan_shift_sim.sv
// Scan shift and capture through every chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_sim #(
  parameter bit TOP    = 1'b1,
  parameter int CHAINS = 36,
  parameter int EXTRA  = 64,
  parameter int CYCLES = 8192
);

  localparam real TCK_PERIOD = 20.0;

  // ---------------------------------------------------------------------------
  // Chain description
  // ---------------------------------------------------------------------------
  int    length [CHAINS];
  bit    parity [CHAINS];
  int    longest;
  string chain_file;

  initial begin
    int file;
    int chain;
    int chain_length;
    int chain_parity;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", chain_file))
      chain_file = "chains.txt";
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open %s", chain_file);
      $finish;
    end
    longest = 0;
    foreach (seen[i])
      seen[i] = 1'b0;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_parity) == 3) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN FAIL: chain %0d is outside the %0d scan ports", chain, CHAINS);
        $finish;
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity[0];
      seen[chain]   = 1'b1;
      longest       = chain_length > longest ? chain_length : longest;
    end
    $fclose(file);
    foreach (seen[i]) begin
      if (!seen[i]) begin
        $display("SCAN FAIL: chain %0d is missing from %s", i, chain_file);
        $finish;
      end
    end
    if (longest + EXTRA > CYCLES) begin
      $display("SCAN FAIL: chains of %0d flops exceed the bench's %0d cycles", longest, CYCLES);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Design in shift
  // ---------------------------------------------------------------------------
  logic              tck         = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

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

    // The functional clocks stay low, as the shift constraints hold them, and
    // the TAP stays in reset with tms high.
    mgt_top dut (
      .core_clk       (1'b0),
      .core_rst_n     (1'b1),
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
      .ring_clk       (1'b0),
      .ring_rst_n     (1'b1),
      .ring_in_valid  (1'b0),
      .ring_in_data   (48'd0),
      .ring_out_valid (ring_out_valid),
      .ring_out_data  (ring_out_data),
      .tck            (tck),
      .trst_n         (1'b0),
      .tms            (1'b1),
      .tdi            (1'b0),
      .tdo            (tdo),
      .test_mode      (1'b1),
      .scan_enable    (scan_enable),
      .scan_in        (scan_in),
      .scan_out       (scan_out)
    );
  end else begin : g_slice
    wire [1:0]   queue_credit;
    wire         copy_valid;
    wire [127:0] copy_data;
    wire         idle;
    wire         bist_done;
    wire [3:0]   bist_fail;
    wire [1:0]   bist_first_macro;
    wire [7:0]   bist_first_address;

    mgt_slice dut (
      .clk                (tck),
      .rst_n              (1'b1),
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
      .test_mode          (1'b1),
      .scan_enable        (scan_enable),
      .scan_in            (scan_in),
      .scan_out           (scan_out)
    );
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------
  // Bit k of a pattern is driven before rising edge k and must be seen at
  // scan_out just before edge k + length, inverted where the chain inverts.
  int unsigned seed    [CHAINS];
  bit          pattern [CHAINS][CYCLES];
  int          errors = 0;
  int          unknown_unload = 0;

  task automatic shift(input int pass, input int cycles);
    int checked [CHAINS];
    int failed  [CHAINS];
    for (int i = 0; i < CHAINS; i++) begin
      seed[i]    = 32'h9E37_79B9 * (i + 1) + 32'h7F4A_7C15 * pass;
      checked[i] = 0;
      failed[i]  = 0;
    end
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        seed[i] = {seed[i][30:0], seed[i][31] ^ seed[i][21] ^ seed[i][1] ^ seed[i][0]};
        pattern[i][cycle - 1] = seed[i][0];
        scan_in[i] = seed[i][0];
      end
      #(TCK_PERIOD / 2.0 - 1.0);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle <= length[i]) begin
          if (pass > 0 && $isunknown(scan_out[i]))
            unknown_unload++;
        end else begin
          checked[i]++;
          if (scan_out[i] !== (pattern[i][cycle - 1 - length[i]] ^ parity[i])) begin
            failed[i]++;
            if (failed[i] <= 3)
              $display("SCAN mismatch: pass %0d chain %0d cycle %0d: scan_out %b, expected %b",
                       pass, i, cycle, scan_out[i], pattern[i][cycle - 1 - length[i]] ^ parity[i]);
          end
        end
      end
      #1.0;
      tck = 1'b1;
      #(TCK_PERIOD / 2.0);
      tck = 1'b0;
    end
    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN pass %0d chain %2d length %4d parity %0d: %0d bits checked, %0d wrong",
               pass, i, length[i], parity[i], checked[i], failed[i]);
      if (failed[i] > 0 || checked[i] == 0)
        errors++;
    end
  endtask

  initial begin
    #1.0;
    shift(0, longest + EXTRA);

    // Capture
    scan_enable = 1'b0;
    #(TCK_PERIOD / 2.0);
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
    scan_enable = 1'b1;

    shift(1, longest + EXTRA);
    $display("SCAN unknown bits unloaded after the capture: %0d", unknown_unload);
    if (errors == 0)
      $display("SCAN PASS: %0d chains", CHAINS);
    else
      $display("SCAN FAIL: %0d chain passes wrong", errors);
    $finish;
  end

endmodule
