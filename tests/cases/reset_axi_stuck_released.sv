// The AXI slave's reset synchroniser is stuck released, so the slave never leaves its power-up state
module reset_axi_stuck_released;
  initial begin
    force reset_four_state_tb.dut.u_reset_axi.stage_first = 1'b0;
    force reset_four_state_tb.dut.u_reset_axi.stage_second = 1'b0;
    force reset_four_state_tb.dut.u_reset_axi.stage_delayed = 1'b0;
  end
endmodule
