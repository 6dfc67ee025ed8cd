// clk_h's divider register loads a high level during scan shift instead of holding the phase
// before the common edge, so clk_h rises as scan_mode falls
module divider_scan_unheld;
  always @(posedge divider_phase_tb.scan_mode) begin
    force divider_phase_tb.dut.u_clock_gen.u_clk_h_register.next = 1'b1;
  end

  always @(negedge divider_phase_tb.scan_mode) begin
    release divider_phase_tb.dut.u_clock_gen.u_clk_h_register.next;
  end
endmodule
