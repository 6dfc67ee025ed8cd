// Small lane: clk_core reaches its flop through a slow wire
module mdp_lane (clk_core, lane_h, lane_q, d, q);
  input clk_core;
  input lane_h;
  input lane_q;
  input d;
  output q;
  wire core_clock;
  wire core_data;
  wire half_data;

  BUFx2_ASAP7_75t_L u_core_clock (.A(clk_core), .Y(core_clock));
  DFFHQNx1_ASAP7_75t_L r_core (.CLK(core_clock), .D(d), .QN(core_data));
  DFFHQNx1_ASAP7_75t_L r_half (.CLK(lane_h), .D(core_data), .QN(half_data));
  DFFHQNx1_ASAP7_75t_L r_quarter (.CLK(lane_q), .D(half_data), .QN(q));
endmodule
