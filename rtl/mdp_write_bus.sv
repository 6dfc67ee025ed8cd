// Write bus: three broadcast entries registered along the south band, and a stop under each lane
//
// The crossbar's three entries are registered once on their way east, so neither half of the band
// is crossed twice in a cycle. Each lane's stop picks the entry that names the lane and drives the
// lane's write port from its own registers.
module mdp_write_bus (
  input  logic          clk,
  input  logic          reset,

  // entries from the crossbar
  input  logic [23:0]   bus_lane,
  input  logic [2:0]    bus_slot,
  input  logic [17:0]   bus_base,
  input  logic [14:0]   bus_count,
  input  logic [383:0]  bus_data,
  input  logic [2:0]    bus_last,
  input  logic [20:0]   bus_length,
  input  logic [2:0]    bus_bad,
  input  logic [17:0]   bus_type,
  input  logic [11:0]   bus_feed,
  input  logic [5:0]    bus_protocol,

  // lane write ports, lane n in bits [n*W+W-1:n*W]
  output logic [7:0]    wr_valid,
  output logic [7:0]    wr_slot,
  output logic [47:0]   wr_base,
  output logic [39:0]   wr_count,
  output logic [1023:0] wr_data,
  output logic [7:0]    wr_last,
  output logic [55:0]   wr_length,
  output logic [7:0]    wr_bad,
  output logic [31:0]   wr_feed,
  output logic [15:0]   wr_protocol,
  output logic [47:0]   wr_type
);

  logic [23:0]  carried_lane;
  logic [2:0]   carried_slot;
  logic [17:0]  carried_base;
  logic [14:0]  carried_count;
  logic [383:0] carried_data;
  logic [2:0]   carried_last;
  logic [20:0]  carried_length;
  logic [2:0]   carried_bad;
  logic [17:0]  carried_type;
  logic [11:0]  carried_feed;
  logic [5:0]   carried_protocol;

  // Band register
  always_ff @(posedge clk) begin
    if (reset) begin
      carried_lane <= '0;
    end else begin
      carried_lane <= bus_lane;
    end
  end

  always_ff @(posedge clk) begin
    carried_slot     <= bus_slot;
    carried_base     <= bus_base;
    carried_count    <= bus_count;
    carried_data     <= bus_data;
    carried_last     <= bus_last;
    carried_length   <= bus_length;
    carried_bad      <= bus_bad;
    carried_type     <= bus_type;
    carried_feed     <= bus_feed;
    carried_protocol <= bus_protocol;
  end

  // Stops, lane 0 at the west end
  mdp_bus_stop u_bus_stop_0 (
    .clk          (clk),
    .reset        (reset),
    .select       ({carried_lane[16 + 0], carried_lane[8 + 0], carried_lane[0]}),
    .bus_slot     (carried_slot),
    .bus_base     (carried_base),
    .bus_count    (carried_count),
    .bus_data     (carried_data),
    .bus_last     (carried_last),
    .bus_length   (carried_length),
    .bus_bad      (carried_bad),
    .bus_type     (carried_type),
    .bus_feed     (carried_feed),
    .bus_protocol (carried_protocol),
    .wr_valid     (wr_valid[0]),
    .wr_slot      (wr_slot[0]),
    .wr_base      (wr_base[5:0]),
    .wr_count     (wr_count[4:0]),
    .wr_data      (wr_data[127:0]),
    .wr_last      (wr_last[0]),
    .wr_length    (wr_length[6:0]),
    .wr_bad       (wr_bad[0]),
    .wr_feed      (wr_feed[3:0]),
    .wr_protocol  (wr_protocol[1:0]),
    .wr_type      (wr_type[5:0])
  );

  mdp_bus_stop u_bus_stop_1 (
    .clk          (clk),
    .reset        (reset),
    .select       ({carried_lane[16 + 1], carried_lane[8 + 1], carried_lane[1]}),
    .bus_slot     (carried_slot),
    .bus_base     (carried_base),
    .bus_count    (carried_count),
    .bus_data     (carried_data),
    .bus_last     (carried_last),
    .bus_length   (carried_length),
    .bus_bad      (carried_bad),
    .bus_type     (carried_type),
    .bus_feed     (carried_feed),
    .bus_protocol (carried_protocol),
    .wr_valid     (wr_valid[1]),
    .wr_slot      (wr_slot[1]),
    .wr_base      (wr_base[11:6]),
    .wr_count     (wr_count[9:5]),
    .wr_data      (wr_data[255:128]),
    .wr_last      (wr_last[1]),
    .wr_length    (wr_length[13:7]),
    .wr_bad       (wr_bad[1]),
    .wr_feed      (wr_feed[7:4]),
    .wr_protocol  (wr_protocol[3:2]),
    .wr_type      (wr_type[11:6])
  );

  mdp_bus_stop u_bus_stop_2 (
    .clk          (clk),
    .reset        (reset),
    .select       ({carried_lane[16 + 2], carried_lane[8 + 2], carried_lane[2]}),
    .bus_slot     (carried_slot),
    .bus_base     (carried_base),
    .bus_count    (carried_count),
    .bus_data     (carried_data),
    .bus_last     (carried_last),
    .bus_length   (carried_length),
    .bus_bad      (carried_bad),
    .bus_type     (carried_type),
    .bus_feed     (carried_feed),
    .bus_protocol (carried_protocol),
    .wr_valid     (wr_valid[2]),
    .wr_slot      (wr_slot[2]),
    .wr_base      (wr_base[17:12]),
    .wr_count     (wr_count[14:10]),
    .wr_data      (wr_data[383:256]),
    .wr_last      (wr_last[2]),
    .wr_length    (wr_length[20:14]),
    .wr_bad       (wr_bad[2]),
    .wr_feed      (wr_feed[11:8]),
    .wr_protocol  (wr_protocol[5:4]),
    .wr_type      (wr_type[17:12])
  );

  mdp_bus_stop u_bus_stop_3 (
    .clk          (clk),
    .reset        (reset),
    .select       ({carried_lane[16 + 3], carried_lane[8 + 3], carried_lane[3]}),
    .bus_slot     (carried_slot),
    .bus_base     (carried_base),
    .bus_count    (carried_count),
    .bus_data     (carried_data),
    .bus_last     (carried_last),
    .bus_length   (carried_length),
    .bus_bad      (carried_bad),
    .bus_type     (carried_type),
    .bus_feed     (carried_feed),
    .bus_protocol (carried_protocol),
    .wr_valid     (wr_valid[3]),
    .wr_slot      (wr_slot[3]),
    .wr_base      (wr_base[23:18]),
    .wr_count     (wr_count[19:15]),
    .wr_data      (wr_data[511:384]),
    .wr_last      (wr_last[3]),
    .wr_length    (wr_length[27:21]),
    .wr_bad       (wr_bad[3]),
    .wr_feed      (wr_feed[15:12]),
    .wr_protocol  (wr_protocol[7:6]),
    .wr_type      (wr_type[23:18])
  );

  mdp_bus_stop u_bus_stop_4 (
    .clk          (clk),
    .reset        (reset),
    .select       ({carried_lane[16 + 4], carried_lane[8 + 4], carried_lane[4]}),
    .bus_slot     (carried_slot),
    .bus_base     (carried_base),
    .bus_count    (carried_count),
    .bus_data     (carried_data),
    .bus_last     (carried_last),
    .bus_length   (carried_length),
    .bus_bad      (carried_bad),
    .bus_type     (carried_type),
    .bus_feed     (carried_feed),
    .bus_protocol (carried_protocol),
    .wr_valid     (wr_valid[4]),
    .wr_slot      (wr_slot[4]),
    .wr_base      (wr_base[29:24]),
    .wr_count     (wr_count[24:20]),
    .wr_data      (wr_data[639:512]),
    .wr_last      (wr_last[4]),
    .wr_length    (wr_length[34:28]),
    .wr_bad       (wr_bad[4]),
    .wr_feed      (wr_feed[19:16]),
    .wr_protocol  (wr_protocol[9:8]),
    .wr_type      (wr_type[29:24])
  );

  mdp_bus_stop u_bus_stop_5 (
    .clk          (clk),
    .reset        (reset),
    .select       ({carried_lane[16 + 5], carried_lane[8 + 5], carried_lane[5]}),
    .bus_slot     (carried_slot),
    .bus_base     (carried_base),
    .bus_count    (carried_count),
    .bus_data     (carried_data),
    .bus_last     (carried_last),
    .bus_length   (carried_length),
    .bus_bad      (carried_bad),
    .bus_type     (carried_type),
    .bus_feed     (carried_feed),
    .bus_protocol (carried_protocol),
    .wr_valid     (wr_valid[5]),
    .wr_slot      (wr_slot[5]),
    .wr_base      (wr_base[35:30]),
    .wr_count     (wr_count[29:25]),
    .wr_data      (wr_data[767:640]),
    .wr_last      (wr_last[5]),
    .wr_length    (wr_length[41:35]),
    .wr_bad       (wr_bad[5]),
    .wr_feed      (wr_feed[23:20]),
    .wr_protocol  (wr_protocol[11:10]),
    .wr_type      (wr_type[35:30])
  );

  mdp_bus_stop u_bus_stop_6 (
    .clk          (clk),
    .reset        (reset),
    .select       ({carried_lane[16 + 6], carried_lane[8 + 6], carried_lane[6]}),
    .bus_slot     (carried_slot),
    .bus_base     (carried_base),
    .bus_count    (carried_count),
    .bus_data     (carried_data),
    .bus_last     (carried_last),
    .bus_length   (carried_length),
    .bus_bad      (carried_bad),
    .bus_type     (carried_type),
    .bus_feed     (carried_feed),
    .bus_protocol (carried_protocol),
    .wr_valid     (wr_valid[6]),
    .wr_slot      (wr_slot[6]),
    .wr_base      (wr_base[41:36]),
    .wr_count     (wr_count[34:30]),
    .wr_data      (wr_data[895:768]),
    .wr_last      (wr_last[6]),
    .wr_length    (wr_length[48:42]),
    .wr_bad       (wr_bad[6]),
    .wr_feed      (wr_feed[27:24]),
    .wr_protocol  (wr_protocol[13:12]),
    .wr_type      (wr_type[41:36])
  );

  mdp_bus_stop u_bus_stop_7 (
    .clk          (clk),
    .reset        (reset),
    .select       ({carried_lane[16 + 7], carried_lane[8 + 7], carried_lane[7]}),
    .bus_slot     (carried_slot),
    .bus_base     (carried_base),
    .bus_count    (carried_count),
    .bus_data     (carried_data),
    .bus_last     (carried_last),
    .bus_length   (carried_length),
    .bus_bad      (carried_bad),
    .bus_type     (carried_type),
    .bus_feed     (carried_feed),
    .bus_protocol (carried_protocol),
    .wr_valid     (wr_valid[7]),
    .wr_slot      (wr_slot[7]),
    .wr_base      (wr_base[47:42]),
    .wr_count     (wr_count[39:35]),
    .wr_data      (wr_data[1023:896]),
    .wr_last      (wr_last[7]),
    .wr_length    (wr_length[55:49]),
    .wr_bad       (wr_bad[7]),
    .wr_feed      (wr_feed[31:28]),
    .wr_protocol  (wr_protocol[15:14]),
    .wr_type      (wr_type[47:42])
  );

endmodule
