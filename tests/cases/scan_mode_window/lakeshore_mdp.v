// Small top: clock generator, one lane divider and one lane, on a slow clock trunk
module lakeshore_mdp (clk_core, scan_clk, scan_mode, in_data, out_data);
  input clk_core;
  input scan_clk;
  input scan_mode;
  input in_data;
  output out_data;
  wire scan_mode_buffered;
  wire functional_select;
  wire scan_clock;
  wire core_clock;
  wire trunk_middle;
  wire trunk;
  wire phase_next;
  wire phase;
  wire step_next;
  wire step;
  wire sync;
  wire divider_next;
  wire divider_phase;
  wire \u_clock_gen.clk_h_divided ;
  wire \u_divider_0.lane_h_divided ;
  wire \u_divider_0.lane_q_divided ;
  wire clk_h;
  wire lane_h;
  wire lane_q;
  wire held;
  wire lane_reset;
  wire lane_out;

  BUFx4_ASAP7_75t_L scan_mode_buffer (.A(scan_mode), .Y(scan_mode_buffered));
  INVx2_ASAP7_75t_L scan_mode_inverter (.A(scan_mode_buffered), .Y(functional_select));
  BUFx2_ASAP7_75t_L scan_clk_buffer (.A(scan_clk), .Y(scan_clock));

  AO22x2_ASAP7_75t_L \u_clock_gen.u_core_mux.u_cell  (.A1(scan_clock), .A2(scan_mode_buffered), .B1(clk_core), .B2(functional_select), .Y(core_clock));
  BUFx2_ASAP7_75t_L clock_trunk_0 (.A(core_clock), .Y(trunk_middle));
  BUFx4_ASAP7_75t_L clock_trunk_1 (.A(trunk_middle), .Y(trunk));

  OR2x2_ASAP7_75t_L phase_hold (.A(scan_mode_buffered), .B(phase), .Y(phase_next));
  DFFHQNx1_ASAP7_75t_L \u_clock_gen.phase[0]$_DFF_P_  (.CLK(trunk), .D(phase_next), .QN(phase));
  NOR2x1_ASAP7_75t_L step_gate (.A(scan_mode_buffered), .B(phase), .Y(step_next));
  DFFHQNx1_ASAP7_75t_L \u_clock_gen.step$_DFF_P_  (.CLK(trunk), .D(step_next), .QN(step));
  DFFHQNx1_ASAP7_75t_L \u_clock_gen.sync$_DFF_P_  (.CLK(trunk), .D(phase_next), .QN(sync));
  DFFHQNx3_ASAP7_75t_L \u_clock_gen.u_clk_h_register.u_cell  (.CLK(trunk), .D(phase_next), .QN(\u_clock_gen.clk_h_divided ));
  AO22x2_ASAP7_75t_L \u_clock_gen.u_clk_h_mux.u_cell  (.A1(scan_clock), .A2(scan_mode_buffered), .B1(\u_clock_gen.clk_h_divided ), .B2(functional_select), .Y(clk_h));

  OR2x2_ASAP7_75t_L divider_hold (.A(scan_mode_buffered), .B(sync), .Y(divider_next));
  DFFHQNx1_ASAP7_75t_L \u_divider_0.phase[0]$_DFF_P_  (.CLK(trunk), .D(divider_next), .QN(divider_phase));
  DFFHQNx3_ASAP7_75t_L \u_divider_0.u_lane_h_register.u_cell  (.CLK(trunk), .D(divider_next), .QN(\u_divider_0.lane_h_divided ));
  DFFHQNx3_ASAP7_75t_L \u_divider_0.u_lane_q_register.u_cell  (.CLK(trunk), .D(divider_next), .QN(\u_divider_0.lane_q_divided ));
  AO22x2_ASAP7_75t_L \u_divider_0.u_lane_h_mux.u_cell  (.A1(trunk), .A2(scan_mode_buffered), .B1(\u_divider_0.lane_h_divided ), .B2(functional_select), .Y(lane_h));
  AO22x2_ASAP7_75t_L \u_divider_0.u_lane_q_mux.u_cell  (.A1(trunk), .A2(scan_mode_buffered), .B1(\u_divider_0.lane_q_divided ), .B2(functional_select), .Y(lane_q));

  DFFHQNx1_ASAP7_75t_L \u_reset_align_lane_0.held$_DFF_P_  (.CLK(trunk), .D(in_data), .QN(held));
  NOR2x1_ASAP7_75t_L lane_reset_gate (.A(held), .B(scan_mode_buffered), .Y(lane_reset));
  mdp_lane u_lane_0 (.clk_core(trunk), .lane_h(lane_h), .lane_q(lane_q), .reset(lane_reset), .d(in_data), .q(lane_out));
  DFFHQNx1_ASAP7_75t_L r_capture (.CLK(clk_h), .D(lane_out), .QN(out_data));
endmodule
