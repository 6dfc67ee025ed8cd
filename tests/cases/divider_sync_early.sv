// Lane 5's divider takes the clock generator's step pulse for its sync, one clk_core cycle early.
// The force goes on the divider's own next phase, because its sync port is the net that every
// divider shares.
module divider_sync_early;
  wire [1:0] early_next =
    (divider_phase_tb.dut.u_divider_5.reset || divider_phase_tb.dut.u_divider_5.scan_mode) ? 2'd3 :
    divider_phase_tb.dut.u_clock_gen.step ? 2'd0 : divider_phase_tb.dut.u_divider_5.phase + 2'd1;

  initial begin
    force divider_phase_tb.dut.u_divider_5.phase_next = early_next;
  end
endmodule
