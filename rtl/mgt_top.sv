// =============================================================================
// mgt_top.sv
// Boulia-MGT multicast group table
// =============================================================================

module mgt_top
  import mgt_pkg::*;
(
  // Core clock and reset
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // Lookup port
  input  logic                   lookup_valid,
  output logic                   lookup_ready,
  input  logic [LOOKUP_BITS-1:0] lookup_data,

  // Update port
  input  logic                   update_valid,
  output logic                   update_ready,
  input  logic [UPDATE_BITS-1:0] update_data,

  // Copy buses
  output logic                   copy0_valid,
  input  logic                   copy0_ready,
  output logic [BEAT_BITS-1:0]   copy0_data,
  output logic                   copy1_valid,
  input  logic                   copy1_ready,
  output logic [BEAT_BITS-1:0]   copy1_data,

  // Register ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [RING_BITS-1:0]   ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_BITS-1:0]   ring_out_data,

  // TAP
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,

  // Test
  input  logic                   test_mode,
  input  logic                   scan_enable,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic core_clock;
  logic ring_clock;
  logic core_reset_n;
  logic distribution_reset_n;
  logic slice_reset_n;
  logic ring_reset_n;
  logic tap_reset_n;
  logic ring_link_reset_n;
  logic tap_link_reset_n;

  mgt_clock_mux u_core_clock_mux (
    .func_clk (core_clk),
    .test_clk (tck),
    .select   (test_mode),
    .clk_out  (core_clock)
  );

  mgt_clock_mux u_ring_clock_mux (
    .func_clk (ring_clk),
    .test_clk (tck),
    .select   (test_mode),
    .clk_out  (ring_clock)
  );

  mgt_reset_control u_reset_control (
    .core_clk             (core_clock),
    .core_rst_n           (core_rst_n),
    .ring_clk             (ring_clock),
    .ring_rst_n           (ring_rst_n),
    .tck                  (tck),
    .trst_n               (trst_n),
    .core_reset_n         (core_reset_n),
    .distribution_reset_n (distribution_reset_n),
    .slice_reset_n        (slice_reset_n),
    .ring_reset_n         (ring_reset_n),
    .tap_reset_n          (tap_reset_n),
    .ring_link_reset_n    (ring_link_reset_n),
    .tap_link_reset_n     (tap_link_reset_n)
  );

  // ---------------------------------------------------------------------------
  // Port stages
  // ---------------------------------------------------------------------------
  logic                   ports_open;
  logic                   lookup_ready_raw;
  logic                   lookup_accepted;
  logic                   lookup_push;
  logic                   lookup_head_valid;
  logic [LOOKUP_BITS-1:0] lookup_head_data;
  logic [1:0]             lookup_head_older;
  logic [LOOKUP_BITS-1:0] lookup_second_data;
  logic                   lookup_pop;
  logic                   lookup_early_pop;
  logic [1:0]             lookup_count;
  logic                   update_ready_raw;
  logic                   update_head_valid;
  logic [UPDATE_BITS-1:0] update_head_data;
  logic [1:0]             update_head_older;
  logic [UPDATE_BITS-1:0] update_second_data;
  logic                   update_pop;
  logic [1:0]             update_count;
  logic [1:0]             lookup_arrival_older;
  logic [1:0]             update_arrival_older;

  // Ready and valid outputs drop with the synchronizer output, which asserts
  // without a clock, so no transfer completes at an edge inside reset.
  assign lookup_ready    = lookup_ready_raw & core_reset_n;
  assign update_ready    = update_ready_raw & core_reset_n;
  assign lookup_accepted = lookup_valid & lookup_ready;
  assign lookup_push     = lookup_valid & lookup_ready_raw;

  // Arrival age
  // A new lookup counts the updates still waiting after this edge. A new
  // update also counts a lookup pushed at the same edge, which is ordered
  // first.
  assign lookup_arrival_older = update_count - {1'b0, update_pop};
  assign update_arrival_older = lookup_count - {1'b0, lookup_pop} + {1'b0, lookup_push};

  mgt_skid_buffer #(
    .WIDTH (LOOKUP_BITS)
  ) u_lookup_skid (
    .clk         (core_clock),
    .rst_n       (distribution_reset_n),
    .open        (ports_open),
    .in_valid    (lookup_valid),
    .in_ready    (lookup_ready_raw),
    .in_data     (lookup_data),
    .in_older    (lookup_arrival_older),
    .out_valid   (lookup_head_valid),
    .out_data    (lookup_head_data),
    .out_older   (lookup_head_older),
    .second_data (lookup_second_data),
    .out_pop     (lookup_pop),
    .early_pop   (lookup_early_pop),
    .older_done  (update_pop),
    .count       (lookup_count)
  );

  // The update path to its own ready meets timing, so it counts its exact pop
  mgt_skid_buffer #(
    .WIDTH (UPDATE_BITS)
  ) u_update_skid (
    .clk         (core_clock),
    .rst_n       (distribution_reset_n),
    .open        (ports_open),
    .in_valid    (update_valid),
    .in_ready    (update_ready_raw),
    .in_data     (update_data),
    .in_older    (update_arrival_older),
    .out_valid   (update_head_valid),
    .out_data    (update_head_data),
    .out_older   (update_head_older),
    .second_data (update_second_data),
    .out_pop     (update_pop),
    .early_pop   (update_pop),
    .older_done  (lookup_pop),
    .count       (update_count)
  );

  // ---------------------------------------------------------------------------
  // Dispatcher
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                 slice_lookup_valid;
  logic [SLICE_LOOKUP_BITS-1:0]      west_lookup_data;
  logic [SLICE_LOOKUP_BITS-1:0]      east_lookup_data;
  logic [SLICES-1:0]                 slice_update_valid;
  logic [SLICE_UPDATE_BITS-1:0]      west_update_data;
  logic [SLICE_UPDATE_BITS-1:0]      east_update_data;
  logic [SLICES*BANKS-1:0]           queue_credit;
  logic                              update_applied;
  logic                              parity_drop;
  logic                              op_drop;
  logic                              dispatcher_empty;

  mgt_dispatcher u_dispatcher (
    .clk                (core_clock),
    .rst_n              (distribution_reset_n),
    .lookup_valid       (lookup_head_valid),
    .lookup_data        (lookup_head_data),
    .lookup_older       (lookup_head_older),
    .lookup_second_data (lookup_second_data),
    .lookup_pop         (lookup_pop),
    .lookup_early_pop   (lookup_early_pop),
    .update_valid       (update_head_valid),
    .update_data        (update_head_data),
    .update_older       (update_head_older),
    .update_second_data (update_second_data),
    .update_pop         (update_pop),
    .slice_lookup_valid (slice_lookup_valid),
    .west_lookup_data   (west_lookup_data),
    .east_lookup_data   (east_lookup_data),
    .slice_update_valid (slice_update_valid),
    .west_update_data   (west_update_data),
    .east_update_data   (east_update_data),
    .queue_credit       (queue_credit),
    .update_applied     (update_applied),
    .parity_drop        (parity_drop),
    .op_drop            (op_drop),
    .empty              (dispatcher_empty)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                    slice_copy_valid;
  logic [SLICES*BEAT_BITS-1:0]          slice_copy_data;
  logic [SLICES-1:0]                    slice_copy_credit;
  logic [SLICES-1:0]                    slice_idle;
  logic                                 west_bist_active;
  logic                                 west_bist_start;
  logic                                 east_bist_active;
  logic                                 east_bist_start;
  logic [SLICES-1:0]                    slice_bist_done;
  logic [SLICES*MACROS-1:0]             slice_bist_fail;
  logic [SLICES*2-1:0]                  slice_bist_first_macro;
  logic [SLICES*WORD_BITS-1:0]          slice_bist_first_address;
  logic [SCAN_CHAINS-5:0]               slice_scan_out;

  mgt_slice u_slice0 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n),
    .lookup_valid       (slice_lookup_valid[0]),
    .lookup_data        (west_lookup_data),
    .update_valid       (slice_update_valid[0]),
    .update_data        (west_update_data),
    .queue_credit       (queue_credit[1:0]),
    .copy_valid         (slice_copy_valid[0]),
    .copy_data          (slice_copy_data[127:0]),
    .copy_credit        (slice_copy_credit[0]),
    .idle               (slice_idle[0]),
    .bist_active        (west_bist_active),
    .bist_start         (west_bist_start),
    .bist_done          (slice_bist_done[0]),
    .bist_fail          (slice_bist_fail[3:0]),
    .bist_first_macro   (slice_bist_first_macro[1:0]),
    .bist_first_address (slice_bist_first_address[7:0]),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[3:0]),
    .scan_out           (slice_scan_out[3:0])
  );

  mgt_slice u_slice1 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n),
    .lookup_valid       (slice_lookup_valid[1]),
    .lookup_data        (west_lookup_data),
    .update_valid       (slice_update_valid[1]),
    .update_data        (west_update_data),
    .queue_credit       (queue_credit[3:2]),
    .copy_valid         (slice_copy_valid[1]),
    .copy_data          (slice_copy_data[255:128]),
    .copy_credit        (slice_copy_credit[1]),
    .idle               (slice_idle[1]),
    .bist_active        (west_bist_active),
    .bist_start         (west_bist_start),
    .bist_done          (slice_bist_done[1]),
    .bist_fail          (slice_bist_fail[7:4]),
    .bist_first_macro   (slice_bist_first_macro[3:2]),
    .bist_first_address (slice_bist_first_address[15:8]),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[7:4]),
    .scan_out           (slice_scan_out[7:4])
  );

  mgt_slice u_slice2 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n),
    .lookup_valid       (slice_lookup_valid[2]),
    .lookup_data        (west_lookup_data),
    .update_valid       (slice_update_valid[2]),
    .update_data        (west_update_data),
    .queue_credit       (queue_credit[5:4]),
    .copy_valid         (slice_copy_valid[2]),
    .copy_data          (slice_copy_data[383:256]),
    .copy_credit        (slice_copy_credit[2]),
    .idle               (slice_idle[2]),
    .bist_active        (west_bist_active),
    .bist_start         (west_bist_start),
    .bist_done          (slice_bist_done[2]),
    .bist_fail          (slice_bist_fail[11:8]),
    .bist_first_macro   (slice_bist_first_macro[5:4]),
    .bist_first_address (slice_bist_first_address[23:16]),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[11:8]),
    .scan_out           (slice_scan_out[11:8])
  );

  mgt_slice u_slice3 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n),
    .lookup_valid       (slice_lookup_valid[3]),
    .lookup_data        (west_lookup_data),
    .update_valid       (slice_update_valid[3]),
    .update_data        (west_update_data),
    .queue_credit       (queue_credit[7:6]),
    .copy_valid         (slice_copy_valid[3]),
    .copy_data          (slice_copy_data[511:384]),
    .copy_credit        (slice_copy_credit[3]),
    .idle               (slice_idle[3]),
    .bist_active        (west_bist_active),
    .bist_start         (west_bist_start),
    .bist_done          (slice_bist_done[3]),
    .bist_fail          (slice_bist_fail[15:12]),
    .bist_first_macro   (slice_bist_first_macro[7:6]),
    .bist_first_address (slice_bist_first_address[31:24]),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[15:12]),
    .scan_out           (slice_scan_out[15:12])
  );

  mgt_slice u_slice4 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n),
    .lookup_valid       (slice_lookup_valid[4]),
    .lookup_data        (east_lookup_data),
    .update_valid       (slice_update_valid[4]),
    .update_data        (east_update_data),
    .queue_credit       (queue_credit[9:8]),
    .copy_valid         (slice_copy_valid[4]),
    .copy_data          (slice_copy_data[639:512]),
    .copy_credit        (slice_copy_credit[4]),
    .idle               (slice_idle[4]),
    .bist_active        (east_bist_active),
    .bist_start         (east_bist_start),
    .bist_done          (slice_bist_done[4]),
    .bist_fail          (slice_bist_fail[19:16]),
    .bist_first_macro   (slice_bist_first_macro[9:8]),
    .bist_first_address (slice_bist_first_address[39:32]),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[19:16]),
    .scan_out           (slice_scan_out[19:16])
  );

  mgt_slice u_slice5 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n),
    .lookup_valid       (slice_lookup_valid[5]),
    .lookup_data        (east_lookup_data),
    .update_valid       (slice_update_valid[5]),
    .update_data        (east_update_data),
    .queue_credit       (queue_credit[11:10]),
    .copy_valid         (slice_copy_valid[5]),
    .copy_data          (slice_copy_data[767:640]),
    .copy_credit        (slice_copy_credit[5]),
    .idle               (slice_idle[5]),
    .bist_active        (east_bist_active),
    .bist_start         (east_bist_start),
    .bist_done          (slice_bist_done[5]),
    .bist_fail          (slice_bist_fail[23:20]),
    .bist_first_macro   (slice_bist_first_macro[11:10]),
    .bist_first_address (slice_bist_first_address[47:40]),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[23:20]),
    .scan_out           (slice_scan_out[23:20])
  );

  mgt_slice u_slice6 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n),
    .lookup_valid       (slice_lookup_valid[6]),
    .lookup_data        (east_lookup_data),
    .update_valid       (slice_update_valid[6]),
    .update_data        (east_update_data),
    .queue_credit       (queue_credit[13:12]),
    .copy_valid         (slice_copy_valid[6]),
    .copy_data          (slice_copy_data[895:768]),
    .copy_credit        (slice_copy_credit[6]),
    .idle               (slice_idle[6]),
    .bist_active        (east_bist_active),
    .bist_start         (east_bist_start),
    .bist_done          (slice_bist_done[6]),
    .bist_fail          (slice_bist_fail[27:24]),
    .bist_first_macro   (slice_bist_first_macro[13:12]),
    .bist_first_address (slice_bist_first_address[55:48]),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[27:24]),
    .scan_out           (slice_scan_out[27:24])
  );

  mgt_slice u_slice7 (
    .clk                (core_clock),
    .rst_n              (slice_reset_n),
    .lookup_valid       (slice_lookup_valid[7]),
    .lookup_data        (east_lookup_data),
    .update_valid       (slice_update_valid[7]),
    .update_data        (east_update_data),
    .queue_credit       (queue_credit[15:14]),
    .copy_valid         (slice_copy_valid[7]),
    .copy_data          (slice_copy_data[1023:896]),
    .copy_credit        (slice_copy_credit[7]),
    .idle               (slice_idle[7]),
    .bist_active        (east_bist_active),
    .bist_start         (east_bist_start),
    .bist_done          (slice_bist_done[7]),
    .bist_fail          (slice_bist_fail[31:28]),
    .bist_first_macro   (slice_bist_first_macro[15:14]),
    .bist_first_address (slice_bist_first_address[63:56]),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in[31:28]),
    .scan_out           (slice_scan_out[31:28])
  );

  // ---------------------------------------------------------------------------
  // Copy return path
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                buffer_valid;
  logic [SLICES*BEAT_BITS-1:0]      buffer_data;
  logic [SLICES-1:0]                buffer_pop;
  logic                             grant0_valid;
  logic [SLICES-1:0]                grant0;
  logic [BEAT_BITS-1:0]             grant0_data;
  logic                             grant1_valid;
  logic [SLICES-1:0]                grant1;
  logic [BEAT_BITS-1:0]             grant1_data;
  logic                             available0;
  logic                             available1;
  logic [SLICES-1:0]                bound0;
  logic [SLICES-1:0]                bound1;
  logic [2:0]                       copies0;
  logic [2:0]                       copies1;
  logic                             output0_empty;
  logic                             output1_empty;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_copy_buffer
    mgt_copy_buffer u_copy_buffer (
      .clk         (core_clock),
      .rst_n       (distribution_reset_n),
      .test_mode   (test_mode),
      .write_valid (slice_copy_valid[slice]),
      .write_data  (slice_copy_data[slice*BEAT_BITS +: BEAT_BITS]),
      .copy_credit (slice_copy_credit[slice]),
      .head_valid  (buffer_valid[slice]),
      .head_data   (buffer_data[slice*BEAT_BITS +: BEAT_BITS]),
      .pop         (buffer_pop[slice])
    );
  end

  mgt_copy_arbiter u_copy_arbiter (
    .clk          (core_clock),
    .rst_n        (distribution_reset_n),
    .request      (buffer_valid),
    .head_data    (buffer_data),
    .pop          (buffer_pop),
    .available0   (available0),
    .bound0       (bound0),
    .grant0_valid (grant0_valid),
    .grant0       (grant0),
    .grant0_data  (grant0_data),
    .available1   (available1),
    .bound1       (bound1),
    .grant1_valid (grant1_valid),
    .grant1       (grant1),
    .grant1_data  (grant1_data)
  );

  mgt_copy_output u_copy0_output (
    .clk        (core_clock),
    .rst_n      (distribution_reset_n),
    .port_rst_n (core_reset_n),
    .in_valid   (grant0_valid),
    .in_data    (grant0_data),
    .in_owner   (grant0),
    .available  (available0),
    .bound      (bound0),
    .bus_valid  (copy0_valid),
    .bus_ready  (copy0_ready),
    .bus_data   (copy0_data),
    .taken      (copies0),
    .empty      (output0_empty)
  );

  mgt_copy_output u_copy1_output (
    .clk        (core_clock),
    .rst_n      (distribution_reset_n),
    .port_rst_n (core_reset_n),
    .in_valid   (grant1_valid),
    .in_data    (grant1_data),
    .in_owner   (grant1),
    .available  (available1),
    .bound      (bound1),
    .bus_valid  (copy1_valid),
    .bus_ready  (copy1_ready),
    .bus_data   (copy1_data),
    .taken      (copies1),
    .empty      (output1_empty)
  );

  // ---------------------------------------------------------------------------
  // Register ring node
  // ---------------------------------------------------------------------------
  logic        ring_request;
  logic        ring_write;
  logic [7:0]  ring_address;
  logic [31:0] ring_write_data;
  logic        ring_acknowledge;
  logic [31:0] ring_read_data;
  logic        ring_out_valid_raw;

  mgt_ring_node u_ring_node (
    .clk              (ring_clock),
    .rst_n            (ring_reset_n),
    .in_valid         (ring_in_valid),
    .in_data          (ring_in_data),
    .out_valid        (ring_out_valid_raw),
    .out_data         (ring_out_data),
    .request          (ring_request),
    .request_write    (ring_write),
    .request_address  (ring_address),
    .request_data     (ring_write_data),
    .acknowledge      (ring_acknowledge),
    .acknowledge_data (ring_read_data)
  );

  assign ring_out_valid = ring_out_valid_raw & ring_reset_n;

  // ---------------------------------------------------------------------------
  // TAP
  // ---------------------------------------------------------------------------
  logic        tap_request;
  logic        tap_write;
  logic [7:0]  tap_address;
  logic [31:0] tap_write_data;
  logic        tap_acknowledge;
  logic [31:0] tap_read_data;

  mgt_tap u_tap (
    .tck              (tck),
    .rst_n            (tap_reset_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .request          (tap_request),
    .request_write    (tap_write),
    .request_address  (tap_address),
    .request_data     (tap_write_data),
    .acknowledge      (tap_acknowledge),
    .acknowledge_data (tap_read_data)
  );

  // ---------------------------------------------------------------------------
  // Registers and BIST control
  // ---------------------------------------------------------------------------
  logic                             bist_start_write;
  logic                             top_empty;
  logic                             status_clearing;
  logic                             status_bist_busy;
  logic                             status_bist_done;
  logic                             status_bist_fail;
  logic [SLICES*MACROS-1:0]         bist_fail;
  logic [SLICES-1:0]                bist_first_fail;
  logic [SLICES*2-1:0]              bist_first_macro;
  logic [SLICES*WORD_BITS-1:0]      bist_first_address;

  assign top_empty = dispatcher_empty & ~(|buffer_valid) & output0_empty & output1_empty;

  mgt_regfile u_regfile (
    .clk                (core_clock),
    .rst_n              (distribution_reset_n),
    .commit_rst_n       (core_reset_n),
    .ring_link_rst_n    (ring_link_reset_n),
    .tap_link_rst_n     (tap_link_reset_n),
    .ring_request       (ring_request),
    .ring_write         (ring_write),
    .ring_address       (ring_address),
    .ring_write_data    (ring_write_data),
    .ring_acknowledge   (ring_acknowledge),
    .ring_read_data     (ring_read_data),
    .tap_request        (tap_request),
    .tap_write          (tap_write),
    .tap_address        (tap_address),
    .tap_write_data     (tap_write_data),
    .tap_acknowledge    (tap_acknowledge),
    .tap_read_data      (tap_read_data),
    .lookup_accepted    (lookup_accepted),
    .update_applied     (update_applied),
    .parity_drop        (parity_drop),
    .op_drop            (op_drop),
    .copies0            (copies0),
    .copies1            (copies1),
    .status_ready       (ports_open),
    .status_clearing    (status_clearing),
    .status_bist_busy   (status_bist_busy),
    .status_bist_done   (status_bist_done),
    .status_bist_fail   (status_bist_fail),
    .bist_fail          (bist_fail),
    .bist_first_fail    (bist_first_fail),
    .bist_first_macro   (bist_first_macro),
    .bist_first_address (bist_first_address),
    .bist_start_write   (bist_start_write)
  );

  mgt_bist_control u_bist_control (
    .clk                      (core_clock),
    .rst_n                    (distribution_reset_n),
    .start_write              (bist_start_write),
    .top_empty                (top_empty),
    .slice_idle               (slice_idle),
    .west_bist_active         (west_bist_active),
    .west_bist_start          (west_bist_start),
    .east_bist_active         (east_bist_active),
    .east_bist_start          (east_bist_start),
    .slice_bist_done          (slice_bist_done),
    .slice_bist_fail          (slice_bist_fail),
    .slice_bist_first_macro   (slice_bist_first_macro),
    .slice_bist_first_address (slice_bist_first_address),
    .ports_open               (ports_open),
    .status_clearing          (status_clearing),
    .status_bist_busy         (status_bist_busy),
    .status_bist_done         (status_bist_done),
    .status_bist_fail         (status_bist_fail),
    .bist_fail                (bist_fail),
    .bist_first_fail          (bist_first_fail),
    .bist_first_macro         (bist_first_macro),
    .bist_first_address       (bist_first_address)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // The scan insertion script stitches the top flops into these chains later.
  assign scan_out = {{(SCAN_CHAINS - SLICES*SLICE_SCAN_CHAINS){1'b0}},
                     slice_scan_out & {(SLICES*SLICE_SCAN_CHAINS){test_mode}}};

endmodule
