// Bus stop under one lane: takes the bus entry that names this lane into the lane's write port

module mdp_bus_stop (
  input  logic         clk,
  input  logic         reset,

  // this lane's bit of each entry's one-hot lane
  input  logic [2:0]   select,
  input  logic [2:0]   bus_slot,
  input  logic [17:0]  bus_base,
  input  logic [14:0]  bus_count,
  input  logic [383:0] bus_data,
  input  logic [2:0]   bus_last,
  input  logic [20:0]  bus_length,
  input  logic [2:0]   bus_bad,
  input  logic [17:0]  bus_type,
  input  logic [11:0]  bus_feed,
  input  logic [5:0]   bus_protocol,

  // lane write port
  output logic         wr_valid,
  output logic         wr_slot,
  output logic [5:0]   wr_base,
  output logic [4:0]   wr_count,
  output logic [127:0] wr_data,
  output logic         wr_last,
  output logic [6:0]   wr_length,
  output logic         wr_bad,
  output logic [3:0]   wr_feed,
  output logic [1:0]   wr_protocol,
  output logic [5:0]   wr_type
);

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= |select;
    end
  end

  logic         slot;
  logic [5:0]   base;
  logic [4:0]   count;
  logic [127:0] data;
  logic         last;
  logic [6:0]   length;
  logic         bad;
  logic [3:0]   feed;
  logic [1:0]   protocol;
  logic [5:0]   message_type;

  // At most one entry names a lane, so each field is an AND-OR of the three
  always_comb begin
    slot         = 1'b0;
    base         = '0;
    count        = '0;
    data         = '0;
    last         = 1'b0;
    length       = '0;
    bad          = 1'b0;
    feed         = '0;
    protocol     = '0;
    message_type = '0;
    for (int k = 0; k < 3; k++) begin
      slot         = slot | (bus_slot[k] & select[k]);
      base         = base | (bus_base[6 * k +: 6] & {6{select[k]}});
      count        = count | (bus_count[5 * k +: 5] & {5{select[k]}});
      data         = data | (bus_data[128 * k +: 128] & {128{select[k]}});
      last         = last | (bus_last[k] & select[k]);
      length       = length | (bus_length[7 * k +: 7] & {7{select[k]}});
      bad          = bad | (bus_bad[k] & select[k]);
      feed         = feed | (bus_feed[4 * k +: 4] & {4{select[k]}});
      protocol     = protocol | (bus_protocol[2 * k +: 2] & {2{select[k]}});
      message_type = message_type | (bus_type[6 * k +: 6] & {6{select[k]}});
    end
  end

  always_ff @(posedge clk) begin
    wr_slot     <= slot;
    wr_base     <= base;
    wr_count    <= count;
    wr_data     <= data;
    wr_last     <= last;
    wr_length   <= length;
    wr_bad      <= bad;
    wr_feed     <= feed;
    wr_protocol <= protocol;
    wr_type     <= message_type;
  end

endmodule
