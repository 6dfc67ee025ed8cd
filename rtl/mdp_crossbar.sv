// Crossbar: rotates the granted beat once for each of its three segments
//
// A message that starts at beat offset s puts its byte at beat offset i into slot address
// a = i - s (mod 16 in every later beat), so each segment's data is the beat rotated down by the
// start offset of its message. The lane then writes the bytes from wr_base on.
module mdp_crossbar (
  input  logic         clk,
  input  logic         reset,

  // segments of the granted beat
  input  logic [127:0] segment_data,
  input  logic [23:0]  segment_lane,
  input  logic [2:0]   segment_slot,
  input  logic [11:0]  segment_rotate,
  input  logic [17:0]  segment_base,
  input  logic [14:0]  segment_count,
  input  logic [2:0]   segment_last,
  input  logic [20:0]  segment_length,
  input  logic [2:0]   segment_bad,
  input  logic [17:0]  segment_type,
  input  logic [11:0]  segment_feed,
  input  logic [5:0]   segment_protocol,

  // three bus entries, each with a one-hot lane
  output logic [23:0]  bus_lane,
  output logic [2:0]   bus_slot,
  output logic [17:0]  bus_base,
  output logic [14:0]  bus_count,
  output logic [383:0] bus_data,
  output logic [2:0]   bus_last,
  output logic [20:0]  bus_length,
  output logic [2:0]   bus_bad,
  output logic [17:0]  bus_type,
  output logic [11:0]  bus_feed,
  output logic [5:0]   bus_protocol
);

  logic [255:0] doubled;

  assign doubled = {segment_data, segment_data};

  always_ff @(posedge clk) begin
    if (reset) begin
      bus_lane <= '0;
    end else begin
      bus_lane <= segment_lane;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      bus_data[128 * k +: 128] <= 128'(doubled >> {segment_rotate[4 * k +: 4], 3'b000});
    end
    bus_slot     <= segment_slot;
    bus_base     <= segment_base;
    bus_count    <= segment_count;
    bus_last     <= segment_last;
    bus_length   <= segment_length;
    bus_bad      <= segment_bad;
    bus_type     <= segment_type;
    bus_feed     <= segment_feed;
    bus_protocol <= segment_protocol;
  end

endmodule
