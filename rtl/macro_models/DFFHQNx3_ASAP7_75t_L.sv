// Simulation model of the divider register cell, with the pins of its Liberty

module DFFHQNx3_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  output logic QN
);

  // A blocking assignment makes a clock taken from QN rise before the
  // registers clocked at the same edge update. In a zero-delay simulation the
  // divided clocks then sample the data from before the common edge.
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge CLK) begin
    QN = ~D;
  end
  /* verilator lint_on BLKSEQ */

endmodule
