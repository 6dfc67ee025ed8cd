// Small lane netlist with two scan faults: chain 1's scan_out is also driven by the port buffer
// of the RTL's constant, and the middle flop of chain 2 has its SE tied low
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

 wire chain_0_1;
 wire chain_0_2;
 wire chain_1_1;
 wire chain_1_2;
 wire chain_1_3;
 wire chain_2_1;
 wire chain_2_2;
 wire chain_3_1;
 wire chain_3_2;
 wire chain_3_3;
 wire enable_buffered;
 wire tie_low;
 wire tie_constant;
 wire data;

 BUFx2_ASAP7_75t_L enable_buffer (.A(scan_en),
    .Y(enable_buffered));
 TIELOx1_ASAP7_75t_L tie_enable (.L(tie_low));
 INVx1_ASAP7_75t_L data_inverter (.A(reset_core),
    .Y(data));

 SDFHx1_ASAP7_75t_L flop_0_0 (.CLK(clk_core),
    .QN(chain_0_1),
    .D(data),
    .SE(enable_buffered),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop_0_1 (.CLK(lane_h),
    .QN(chain_0_2),
    .D(data),
    .SE(enable_buffered),
    .SI(chain_0_1));
 SDFHx1_ASAP7_75t_L flop_0_2 (.CLK(lane_q),
    .QN(scan_out[0]),
    .D(data),
    .SE(enable_buffered),
    .SI(chain_0_2));

 SDFHx1_ASAP7_75t_L flop_1_0 (.CLK(clk_core),
    .QN(chain_1_1),
    .D(data),
    .SE(enable_buffered),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L flop_1_1 (.CLK(clk_core),
    .QN(chain_1_2),
    .D(data),
    .SE(enable_buffered),
    .SI(chain_1_1));
 HB1xp67_ASAP7_75t_L hold_1 (.A(chain_1_2),
    .Y(chain_1_3));
 SDFHx1_ASAP7_75t_L flop_1_2 (.CLK(lane_h),
    .QN(\scan_out[1]17 ),
    .D(data),
    .SE(enable_buffered),
    .SI(chain_1_3));
 BUFx2_ASAP7_75t_L port_buffer_1 (.A(tie_constant),
    .Y(scan_out[1]));
 TIELOx1_ASAP7_75t_L tie_port_1 (.L(tie_constant));

 SDFHx1_ASAP7_75t_L flop_2_0 (.CLK(lane_q),
    .QN(chain_2_1),
    .D(data),
    .SE(enable_buffered),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L flop_2_1 (.CLK(lane_q),
    .QN(chain_2_2),
    .D(data),
    .SE(tie_low),
    .SI(chain_2_1));
 SDFHx1_ASAP7_75t_L flop_2_2 (.CLK(lane_q),
    .QN(scan_out[2]),
    .D(data),
    .SE(enable_buffered),
    .SI(chain_2_2));

 SDFHx1_ASAP7_75t_L flop_3_0 (.CLK(clk_core),
    .QN(chain_3_1),
    .D(data),
    .SE(enable_buffered),
    .SI(scan_in[3]));
 INVx1_ASAP7_75t_L chain_inverter_3 (.A(chain_3_1),
    .Y(chain_3_2));
 SDFHx1_ASAP7_75t_L flop_3_1 (.CLK(lane_h),
    .QN(chain_3_3),
    .D(data),
    .SE(enable_buffered),
    .SI(chain_3_2));
 SDFHx1_ASAP7_75t_L flop_3_2 (.CLK(lane_q),
    .QN(scan_out[3]),
    .D(data),
    .SE(enable_buffered),
    .SI(chain_3_3));

 assign scan_out[1] = \scan_out[1]17 ;
endmodule
