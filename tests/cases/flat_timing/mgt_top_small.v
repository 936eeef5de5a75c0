// =============================================================================
// mgt_top_small.v
// Stand-in top with one overloaded register path
// =============================================================================

module mgt_top (core_clk, core_rst_n, lookup_valid, lookup_ready, lookup_data,
    update_valid, update_ready, update_data, copy0_valid, copy0_ready, copy0_data,
    copy1_valid, copy1_ready, copy1_data, ring_clk, ring_rst_n, ring_in_valid,
    ring_in_data, ring_out_valid, ring_out_data, tck, trst_n, tms, tdi, tdo,
    test_mode, scan_enable, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input lookup_valid;
 output lookup_ready;
 input [47:0] lookup_data;
 input update_valid;
 output update_ready;
 input [79:0] update_data;
 output copy0_valid;
 input copy0_ready;
 output [127:0] copy0_data;
 output copy1_valid;
 input copy1_ready;
 output [127:0] copy1_data;
 input ring_clk;
 input ring_rst_n;
 input ring_in_valid;
 input [47:0] ring_in_data;
 output ring_out_valid;
 output [47:0] ring_out_data;
 input tck;
 input trst_n;
 input tms;
 input tdi;
 output tdo;
 input test_mode;
 input scan_enable;
 input [35:0] scan_in;
 output [35:0] scan_out;

 wire launch_q;
 wire slow_net;
 wire capture_q;

 // Register path in core_clk whose middle net carries 3 pF in the SPEF
 DFFHQNx1_ASAP7_75t_L launch_flop (.CLK(core_clk), .D(lookup_valid), .QN(launch_q));
 INVx1_ASAP7_75t_L launch_inverter (.A(launch_q), .Y(slow_net));
 DFFHQNx1_ASAP7_75t_L capture_flop (.CLK(core_clk), .D(slow_net), .QN(capture_q));
 BUFx2_ASAP7_75t_L ready_driver (.A(capture_q), .Y(lookup_ready));

 mgt_slice u_slice0 (.clk(core_clk), .rst_n(core_rst_n), .lookup_valid(lookup_valid),
    .lookup_data(lookup_data[44:0]), .update_valid(update_valid), .update_data(update_data[75:0]),
    .copy_credit(copy0_ready), .bist_active(1'b0), .bist_start(1'b0), .test_mode(test_mode),
    .scan_enable(scan_enable), .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]));
endmodule
