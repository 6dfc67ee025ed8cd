// Reset synchroniser: power-on reset asserts at once, the request through two stages.
// Both outputs release two edges after both inputs are high. On a request,
// reset_early asserts one edge ahead of reset, so that ready outputs gated
// with it drop before the logic behind them enters reset.

module mdp_reset_sync (
  input  logic clk,
  input  logic power_on_n,
  input  logic request_n,
  input  logic scan_mode,
  output logic reset,
  output logic reset_early
);

  logic stage_first;
  logic stage_second;
  logic stage_delayed;

  // Synchroniser and delay stage
  always_ff @(posedge clk or negedge power_on_n) begin
    if (!power_on_n) begin
      stage_first   <= 1'b1;
      stage_second  <= 1'b1;
      stage_delayed <= 1'b1;
    end else begin
      stage_first   <= ~request_n;
      stage_second  <= stage_first;
      stage_delayed <= stage_second;
    end
  end

  // Outputs released in scan mode
  assign reset_early = stage_second & ~scan_mode;
  assign reset       = stage_second & stage_delayed & ~scan_mode;

endmodule
