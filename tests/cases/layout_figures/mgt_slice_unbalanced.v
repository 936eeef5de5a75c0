// =============================================================================
// mgt_slice_unbalanced.v
// Stand-in slice with a long SLVT chain
// =============================================================================

module mgt_slice (bist_active,
    bist_start,
    clk,
    copy_credit,
    lookup_valid,
    rst_n,
    scan_enable,
    test_mode,
    update_valid,
    lookup_data,
    scan_in,
    update_data,
    bist_done,
    copy_valid,
    idle,
    bist_fail,
    bist_first_address,
    bist_first_macro,
    copy_data,
    queue_credit,
    scan_out);
 input bist_active;
 input bist_start;
 input clk;
 input copy_credit;
 input lookup_valid;
 input rst_n;
 input scan_enable;
 input test_mode;
 input update_valid;
 input [44:0] lookup_data;
 input [3:0] scan_in;
 input [75:0] update_data;
 output bist_done;
 output copy_valid;
 output idle;
 output [3:0] bist_fail;
 output [7:0] bist_first_address;
 output [1:0] bist_first_macro;
 output [127:0] copy_data;
 output [1:0] queue_credit;
 output [3:0] scan_out;

 wire chain0_q1;
 wire chain0_flop1_d;
 wire chain0_q2;
 wire chain0_flop2_d;
 wire chain0_q3;
 wire chain0_flop3_d;
 wire chain1_q1;
 wire chain1_flop1_d;
 wire chain1_q2;
 wire chain1_flop2_d;
 wire chain1_q3;
 wire chain1_flop3_d;
 wire chain2_q1;
 wire chain2_flop1_d;
 wire chain2_q2;
 wire chain2_flop2_d;
 wire chain2_q3;
 wire chain2_flop3_d;
 wire chain3_q1;
 wire chain3_flop1_d;
 wire chain3_q2;
 wire chain3_flop2_d;
 wire chain3_q3;
 wire chain3_flop3_d;
 wire chain3_q4;
 wire chain3_flop4_d;
 wire chain3_q5;
 wire chain3_flop5_d;
 wire chain3_q6;
 wire chain3_flop6_d;

 SDFHx1_ASAP7_75t_L chain0_flop1 (.CLK(clk), .D(chain0_flop1_d), .SE(scan_enable), .SI(scan_in[0]), .QN(chain0_q1));
 SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(clk), .D(chain0_flop2_d), .SE(scan_enable), .SI(chain0_q1), .QN(chain0_q2));
 SDFHx1_ASAP7_75t_L chain0_flop3 (.CLK(clk), .D(chain0_flop3_d), .SE(scan_enable), .SI(chain0_q2), .QN(chain0_q3));
 DLLx1_ASAP7_75t_L chain0_lockup (.CLK(clk), .D(chain0_q3), .Q(scan_out[0]));
 TIELOx1_ASAP7_75t_L chain0_tie1 (.L(chain0_flop1_d));
 TIELOx1_ASAP7_75t_L chain0_tie2 (.L(chain0_flop2_d));
 TIELOx1_ASAP7_75t_L chain0_tie3 (.L(chain0_flop3_d));

 SDFHx1_ASAP7_75t_L chain1_flop1 (.CLK(clk), .D(chain1_flop1_d), .SE(scan_enable), .SI(scan_in[1]), .QN(chain1_q1));
 SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(clk), .D(chain1_flop2_d), .SE(scan_enable), .SI(chain1_q1), .QN(chain1_q2));
 SDFHx1_ASAP7_75t_L chain1_flop3 (.CLK(clk), .D(chain1_flop3_d), .SE(scan_enable), .SI(chain1_q2), .QN(chain1_q3));
 DLLx1_ASAP7_75t_L chain1_lockup (.CLK(clk), .D(chain1_q3), .Q(scan_out[1]));
 TIELOx1_ASAP7_75t_L chain1_tie1 (.L(chain1_flop1_d));
 TIELOx1_ASAP7_75t_L chain1_tie2 (.L(chain1_flop2_d));
 TIELOx1_ASAP7_75t_L chain1_tie3 (.L(chain1_flop3_d));

 SDFHx1_ASAP7_75t_L chain2_flop1 (.CLK(clk), .D(chain2_flop1_d), .SE(scan_enable), .SI(scan_in[2]), .QN(chain2_q1));
 SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(clk), .D(chain2_flop2_d), .SE(scan_enable), .SI(chain2_q1), .QN(chain2_q2));
 SDFHx1_ASAP7_75t_L chain2_flop3 (.CLK(clk), .D(chain2_flop3_d), .SE(scan_enable), .SI(chain2_q2), .QN(chain2_q3));
 DLLx1_ASAP7_75t_L chain2_lockup (.CLK(clk), .D(chain2_q3), .Q(scan_out[2]));
 TIELOx1_ASAP7_75t_L chain2_tie1 (.L(chain2_flop1_d));
 TIELOx1_ASAP7_75t_L chain2_tie2 (.L(chain2_flop2_d));
 TIELOx1_ASAP7_75t_L chain2_tie3 (.L(chain2_flop3_d));

 SDFHx1_ASAP7_75t_SL chain3_flop1 (.CLK(clk), .D(chain3_flop1_d), .SE(scan_enable), .SI(scan_in[3]), .QN(chain3_q1));
 SDFHx1_ASAP7_75t_SL chain3_flop2 (.CLK(clk), .D(chain3_flop2_d), .SE(scan_enable), .SI(chain3_q1), .QN(chain3_q2));
 SDFHx1_ASAP7_75t_SL chain3_flop3 (.CLK(clk), .D(chain3_flop3_d), .SE(scan_enable), .SI(chain3_q2), .QN(chain3_q3));
 SDFHx1_ASAP7_75t_SL chain3_flop4 (.CLK(clk), .D(chain3_flop4_d), .SE(scan_enable), .SI(chain3_q3), .QN(chain3_q4));
 SDFHx1_ASAP7_75t_SL chain3_flop5 (.CLK(clk), .D(chain3_flop5_d), .SE(scan_enable), .SI(chain3_q4), .QN(chain3_q5));
 SDFHx1_ASAP7_75t_SL chain3_flop6 (.CLK(clk), .D(chain3_flop6_d), .SE(scan_enable), .SI(chain3_q5), .QN(chain3_q6));
 DLLx1_ASAP7_75t_SL chain3_lockup (.CLK(clk), .D(chain3_q6), .Q(scan_out[3]));
 TIELOx1_ASAP7_75t_SL chain3_tie1 (.L(chain3_flop1_d));
 TIELOx1_ASAP7_75t_SL chain3_tie2 (.L(chain3_flop2_d));
 TIELOx1_ASAP7_75t_SL chain3_tie3 (.L(chain3_flop3_d));
 TIELOx1_ASAP7_75t_SL chain3_tie4 (.L(chain3_flop4_d));
 TIELOx1_ASAP7_75t_SL chain3_tie5 (.L(chain3_flop5_d));
 TIELOx1_ASAP7_75t_SL chain3_tie6 (.L(chain3_flop6_d));
endmodule
