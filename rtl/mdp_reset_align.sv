// Datapath reset shared by every clock domain. It changes only at the clk_core edge that starts
// p = 3, so the logic of clk_core, clk_h and every lane_h and lane_q samples it at the same
// common rising edge and enters and leaves reset there together. Ready outputs gated with it
// drop one clk_core cycle before the logic behind them enters reset.

module mdp_reset_align (
  input  logic clk,
  input  logic power_on_n,
  input  logic request,
  input  logic step,
  input  logic scan_mode,
  output logic reset
);

  logic held;

  // Request taken in p = 2 only. keep stops synthesis from merging the top's nine copies, which
  // share every input, back into one register.
  (* keep *)
  always_ff @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      held <= 1'b1;
    end else if (step) begin
      held <= request;
    end
  end

  assign reset = held & ~scan_mode;

endmodule
