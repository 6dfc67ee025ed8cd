// Power-on release delay: reset follows hold, released STAGES edges after hold falls.

module mdp_reset_delay #(
  parameter int STAGES = 8
) (
  input  logic clk,
  input  logic power_on_n,
  input  logic hold,
  input  logic scan_mode,
  output logic reset
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      stages <= '1;
    end else begin
      stages <= {stages[STAGES-2:0], hold};
    end
  end

  assign reset = stages[STAGES-1] & ~scan_mode;

endmodule
