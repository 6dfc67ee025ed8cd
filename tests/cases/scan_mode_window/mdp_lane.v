// Small lane: one register on each of its three clocks, all behind the datapath reset
module mdp_lane (clk_core, lane_h, lane_q, reset, d, q);
  input clk_core;
  input lane_h;
  input lane_q;
  input reset;
  input d;
  output q;
  wire core_clock;
  wire half_clock;
  wire quarter_clock;
  wire write_next;
  wire written;
  wire extract_next;
  wire extracted;
  wire record_next;

  BUFx2_ASAP7_75t_L core_buffer (.A(clk_core), .Y(core_clock));
  BUFx2_ASAP7_75t_L half_buffer (.A(lane_h), .Y(half_clock));
  BUFx2_ASAP7_75t_L quarter_buffer (.A(lane_q), .Y(quarter_clock));
  NOR2x1_ASAP7_75t_L write_gate (.A(reset), .B(d), .Y(write_next));
  DFFHQNx1_ASAP7_75t_L r_write (.CLK(core_clock), .D(write_next), .QN(written));
  NOR2x1_ASAP7_75t_L extract_gate (.A(reset), .B(written), .Y(extract_next));
  DFFHQNx1_ASAP7_75t_L r_extract (.CLK(half_clock), .D(extract_next), .QN(extracted));
  NOR2x1_ASAP7_75t_L record_gate (.A(reset), .B(extracted), .Y(record_next));
  DFFHQNx1_ASAP7_75t_L r_record (.CLK(quarter_clock), .D(record_next), .QN(q));
endmodule
