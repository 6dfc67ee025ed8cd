// Clock generator: the core clock bypass mux, the phase counter, clk_h and the lane sync pulse.
// step is high in p = 2, for logic that must change at the edge before the common edge.
// Phase p counts 0 to 3 on the core clock. clk_h is high in p = 0 and 2, and all
// divided clocks rise together where p goes from 3 to 0. Reset and scan mode
// hold p at 3, so every divided clock is low when the bypass muxes switch back.

module mdp_clock_gen (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic reset,
  output logic core_clock,
  output logic clk_h,
  output logic sync,
  output logic step,
  output logic clk_phase
);

  logic [1:0] phase;
  logic [1:0] phase_next;
  logic       clk_h_divided;
  logic       phase_zero;

  // Core clock bypass
  mdp_clock_mux u_core_mux (
    .functional_clock (clk_core),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (core_clock)
  );

  // Phase counter
  always_comb begin
    if (reset || scan_mode) begin
      phase_next = 2'd3;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  // Phase outputs
  always_ff @(posedge core_clock) begin
    phase      <= phase_next;
    sync       <= phase_next == 2'd3;
    step       <= phase_next == 2'd2;
    phase_zero <= phase_next == 2'd0;
  end

  // The power-on reset asserts this reset at once, and clk_phase drops with it
  assign clk_phase = phase_zero & ~reset;

  // clk_h divider register
  mdp_clock_register u_clk_h_register (
    .clock (core_clock),
    .next  (~phase_next[0]),
    .q     (clk_h_divided)
  );

  // clk_h bypass
  mdp_clock_mux u_clk_h_mux (
    .functional_clock (clk_h_divided),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock            (clk_h)
  );

endmodule
