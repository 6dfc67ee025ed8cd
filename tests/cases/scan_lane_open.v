// Small lane netlist whose chain 3 is open: the second flop's SI hangs on a net that nothing drives
module mdp_lane (clk_core,
    lane_h,
    lane_q,
    reset_core,
    reset_h,
    reset_q,
    reset_credit,
    scan_en,
    scan_in,
    scan_out);
 input clk_core;
 input lane_h;
 input lane_q;
 input reset_core;
 input reset_h;
 input reset_q;
 input reset_credit;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire chain_3_1;
 wire chain_3_open;

 SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(clk_core),
    .QN(scan_out[0]),
    .D(reset_core),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(lane_h),
    .QN(scan_out[1]),
    .D(reset_h),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L flop_2_0 (.CLK(lane_q),
    .QN(scan_out[2]),
    .D(reset_q),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L flop_3_0 (.CLK(clk_core),
    .QN(chain_3_1),
    .D(reset_core),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L flop_3_1 (.CLK(clk_core),
    .QN(scan_out[3]),
    .D(chain_3_1),
    .SE(scan_en),
    .SI(chain_3_open));
endmodule
