// Double message buffer of a lane
//
// Two 64-byte slots in flip-flops are written a segment at a time from the write port. The last
// segment of a message also stores the message's length, flags, feed, protocol and type, and flips
// the slot's complete toggle. A slot holds a message for extraction while its complete toggle
// differs from the start toggle that the extraction control keeps on lane_h.
module lane_buffer (
  input  logic         clk_core,
  input  logic         reset_core,

  // write port (clk_core)
  input  logic         wr_valid,
  input  logic         wr_slot,
  input  logic [5:0]   wr_base,
  input  logic [4:0]   wr_count,
  input  logic [127:0] wr_data,
  input  logic         wr_last,
  input  logic [6:0]   wr_length,
  input  logic         wr_bad,
  input  logic [3:0]   wr_feed,
  input  logic [1:0]   wr_protocol,
  input  logic [5:0]   wr_type,

  // extraction side (lane_h)
  input  logic [1:0]   started,
  input  logic         extract_busy,
  input  logic         read_slot,
  output logic [1:0]   slot_ready,
  output logic [511:0] read_message,
  output logic [6:0]   read_length,
  output logic         read_bad,
  output logic [3:0]   read_feed,
  output logic [1:0]   read_protocol,
  output logic [5:0]   read_type
);

  logic [1:0][511:0] slot_data;
  logic [1:0][6:0]   slot_length;
  logic [1:0]        slot_bad;
  logic [1:0][3:0]   slot_feed;
  logic [1:0][1:0]   slot_protocol;
  logic [1:0][5:0]   slot_type;
  logic [1:0]        complete;

  logic [15:0]       lane_written;
  logic [15:0]       lane_wraps;
  logic [63:0]       in_segment;
  logic [1:0][63:0]  byte_write;
  logic [1:0]        slot_held;

  // byte enables of the segment
  //
  // Byte j of the segment goes to the one slot address within 16 bytes from wr_base that is j
  // modulo 16, in the block of wr_base or in the next one. Decoding each byte this way keeps an
  // adder and a comparator chain off the path from the write port pins.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      lane_written[j] = {1'b0, 4'(j) - wr_base[3:0]} < wr_count;
      lane_wraps[j] = 4'(j) < wr_base[3:0];
    end
  end

  always_comb begin
    for (int a = 0; a < 64; a++) begin
      in_segment[a] = lane_written[a % 16] && (wr_base[5:4] + 2'(lane_wraps[a % 16]) == 2'(a / 16));
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      byte_write[s] = in_segment & {64{wr_valid && (wr_slot == 1'(s))}};
    end
  end

  // slot bytes; byte a of a slot always comes from byte a % 16 of the segment
  always_ff @(posedge clk_core) begin
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 64; a++) begin
        if (byte_write[s][a]) begin
          slot_data[s][8 * a +: 8] <= wr_data[8 * (a % 16) +: 8];
        end
      end
    end
  end

  // message description, with the last segment
  always_ff @(posedge clk_core) begin
    if (wr_valid && wr_last) begin
      slot_length[wr_slot] <= wr_length;
      slot_bad[wr_slot] <= wr_bad;
      slot_feed[wr_slot] <= wr_feed;
      slot_protocol[wr_slot] <= wr_protocol;
      slot_type[wr_slot] <= wr_type;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      complete <= '0;
    end else if (wr_valid && wr_last) begin
      complete[wr_slot] <= ~complete[wr_slot];
    end
  end

  // When reset_core clears this side before reset_h clears the start toggles, a start that they
  // allow can only fall on the edge where reset_h takes effect, and that reset discards it.
  assign slot_ready = complete ^ started;

  // read port for the extraction
  assign read_message = slot_data[read_slot];
  assign read_length = slot_length[read_slot];
  assign read_bad = slot_bad[read_slot];
  assign read_feed = slot_feed[read_slot];
  assign read_protocol = slot_protocol[read_slot];
  assign read_type = slot_type[read_slot];

  // slot overwrite check
  //
  // A slot is held from its last segment until the extraction has captured its fields. The check
  // also flags a write on the capture edge itself, which is safe in hardware but never produced
  // by the slot loop. It waits until reset_core has been asserted since power-up and since the
  // last scan shift, which both leave the slots in any state. The flag is kept out of synthesis.
  assign slot_held[0] = slot_ready[0] | (extract_busy & ~read_slot);
  assign slot_held[1] = slot_ready[1] | (extract_busy & read_slot);

`ifndef SYNTHESIS
  logic shifting;
  logic reset_core_seen = 1'b0;

  // the lane's scan enable, which has no port here
  assign shifting = mdp_lane.scan_en;

  always_ff @(posedge clk_core) begin
    if (shifting) begin
      reset_core_seen <= 1'b0;
    end else if (reset_core) begin
      reset_core_seen <= 1'b1;
    end
    if (!shifting && !reset_core && reset_core_seen && wr_valid) begin
      slot_overwrite: assert (!slot_held[wr_slot])
        else $error("lane buffer: write to slot %0d before its fields were captured", wr_slot);
    end
  end
`endif

endmodule
