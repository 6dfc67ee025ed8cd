// Lane clock divider: lane_h (/2) and lane_q (/4) from an own phase counter.
// The counter loads phase 0 on the sync pulse, which marks p = 3 in the clock
// generator, so a divider that missed an edge falls back in step within four
// cycles. Reset and scan mode hold it at p = 3 like the clock generator.

module mdp_lane_divider (
  input  logic core_clock,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic reset,
  input  logic sync,
  output logic lane_h,
  output logic lane_q
);

  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       lane_h_divided;
  logic       lane_q_divided;

  // Phase counter
  always_comb begin
    if (reset || scan_mode) begin
      phase_next = 2'd3;
    end else if (sync) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  always_ff @(posedge core_clock) begin
    phase <= phase_next;
  end

  // Divider registers
  mdp_clock_register u_lane_h_register (
    .clock (core_clock),
    .next  (~phase_next[0]),
    .q     (lane_h_divided)
  );

  mdp_clock_register u_lane_q_register (
    .clock (core_clock),
    .next  (~phase_next[1]),
    .q     (lane_q_divided)
  );

  // Bypass muxes
  mdp_clock_mux u_lane_h_mux (
    .functional_clock (lane_h_divided),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (lane_h)
  );

  mdp_clock_mux u_lane_q_mux (
    .functional_clock (lane_q_divided),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (lane_q)
  );

endmodule
