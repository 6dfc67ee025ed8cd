// Small top with one lane and the four functional clocks
module lakeshore_mdp (clk_core, in_data, out_data);
  input clk_core;
  input in_data;
  output out_data;
  wire clk_h;
  wire lane_h;
  wire lane_q;
  wire launch;
  wire captured;

  DFFHQNx1_ASAP7_75t_L r_clk_h (.CLK(clk_core), .D(clk_h), .QN(clk_h));
  DFFHQNx1_ASAP7_75t_L r_lane_h (.CLK(clk_core), .D(lane_h), .QN(lane_h));
  DFFHQNx1_ASAP7_75t_L r_lane_q (.CLK(lane_h), .D(lane_q), .QN(lane_q));
  DFFHQNx1_ASAP7_75t_L r_launch (.CLK(clk_core), .D(in_data), .QN(launch));
  mdp_lane u_lane_0 (.clk_core(clk_core), .lane_h(lane_h), .lane_q(lane_q), .d(launch), .q(captured));
  DFFHQNx1_ASAP7_75t_L r_capture (.CLK(clk_h), .D(captured), .QN(out_data));
endmodule
