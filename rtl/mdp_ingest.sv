// Ingest port: input registers and the registered ready
//
// Every accepted beat is registered here and written to the FIFO at the next edge. in_ready is a
// register that looks at the FIFO's fill level, so the FIFO keeps room for the two beats that can
// still arrive after it fills. The ready register is gated with reset_early, so in_ready drops one
// edge before the logic behind it enters reset, and at once under rst_n.
module mdp_ingest (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_early,

  // aggregator side
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic [3:0]   in_feed,
  input  logic         in_sop,
  input  logic         in_eop,

  // FIFO side, beat = {eop, sop, feed, bytes, data}
  input  logic         fifo_almost_full,
  output logic         write_valid,
  output logic [138:0] write_beat
);

  logic ready_register;

  assign in_ready = ready_register & ~reset_early;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      write_valid    <= 1'b0;
    end else begin
      ready_register <= ~fifo_almost_full;
      write_valid    <= in_valid & in_ready;
    end
  end

  // Beat fields are taken at every edge and qualified by write_valid
  always_ff @(posedge clk) begin
    write_beat <= {in_eop, in_sop, in_feed, in_bytes, in_data};
  end

endmodule
