// Divider output register, a kit flip-flop reserved for clock dividers

module mdp_clock_register (
  input  logic clock,
  input  logic next,
  output logic q
);

  logic next_inverted;

  assign next_inverted = ~next;

  // No other register may use this cell, because simulation replaces it with
  // a model that updates before the other registers clocked at the same edge.
  // A clock taken from it then samples data from before the common edge, as
  // it does in hardware.
  DFFHQNx3_ASAP7_75t_L u_cell (
    .CLK (clock),
    .D   (next_inverted),
    .QN  (q)
  );

endmodule
