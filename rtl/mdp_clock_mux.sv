// Scan bypass mux for one clock

module mdp_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic clock
);

  logic functional_select;

  assign functional_select = ~scan_mode;

  // ASAP7 has no MUX2, so the mux is one AO22 kit cell. Instantiating it keeps
  // the cell through synthesis, and the generated clock is defined on its Y pin.
  AO22x2_ASAP7_75t_L u_cell (
    .A1 (scan_clock),
    .A2 (scan_mode),
    .B1 (functional_clock),
    .B2 (functional_select),
    .Y  (clock)
  );

endmodule
