// Grant stage: lanes, slot credits and template lookups for the starts of a framed beat
//
// Lanes are taken in the rotation 0, 2, 4, 6, 1, 3, 5, 7, held here as a one-hot position, so the
// two starts of a beat go to neighbouring positions and to different template copies. A start
// needs a credit of its lane and a ready copy, and a credit returned by a toggle of wr_credit can be
// spent at the edge after it is sampled. The segment descriptors and lookups of the beat are
// registered at the grant edge, except the lookup of a start at offset 14 or 15 whose type byte
// lies in the next beat. That lookup is deferred to the next beat's grant, which carries the type
// byte, or the close-out of the message when its payload breaks first.
module mdp_slot_grant (
  input  logic         clk,
  input  logic         reset,

  // framed beat
  input  logic         framed_valid,
  input  logic [127:0] framed_data,
  input  logic [4:0]   framed_limit,
  input  logic         framed_eop,
  input  logic [3:0]   framed_feed,
  input  logic [1:0]   framed_protocol,
  input  logic         first_valid,
  input  logic [3:0]   first_start,
  input  logic         second_valid,
  input  logic [3:0]   second_start,
  input  logic         type_next,
  input  logic         continue_valid,
  input  logic [4:0]   continue_count,
  input  logic         continue_last,
  input  logic         continue_bad,

  output logic         hold,
  output logic [1:0]   granted,

  // credits and lookups
  input  logic [7:0]   wr_credit,
  output logic [3:0]   lookup_valid,
  output logic [3:0]   lookup_lane,
  output logic [3:0]   lookup_slot,
  output logic [31:0]  lookup_key,
  input  logic [3:0]   lookup_ready,

  // segments: 0 continues the open message, 1 and 2 begin at the first and second start
  output logic [127:0] segment_data,
  output logic [23:0]  segment_lane,
  output logic [2:0]   segment_slot,
  output logic [11:0]  segment_rotate,
  output logic [17:0]  segment_base,
  output logic [14:0]  segment_count,
  output logic [2:0]   segment_last,
  output logic [20:0]  segment_length,
  output logic [2:0]   segment_bad,
  output logic [17:0]  segment_type,
  output logic [11:0]  segment_feed,
  output logic [5:0]   segment_protocol
);

  // Rotation position p serves lane 2p for p < 4 and lane 2(p - 4) + 1 above
  function automatic logic [7:0] lanes_of(logic [7:0] positions);
    return {positions[7], positions[3], positions[6], positions[2],
            positions[5], positions[1], positions[4], positions[0]};
  endfunction

  logic [7:0]        credit_sample;
  logic [7:0]        credit_previous;
  logic [7:0]        credit_return;
  logic [7:0][1:0]   credit_count;
  logic [7:0][1:0]   credit_kept;
  logic [7:0]        credit_held;
  logic [7:0]        ready_position;
  logic [7:0]        position;
  logic [7:0]        next_position;
  logic              first_ready;
  logic              second_ready;
  logic              advance;
  logic              grant_first;
  logic              grant_second;
  logic [7:0]        first_lane;
  logic [7:0]        second_lane;
  logic [7:0]        asked_lanes;
  logic [7:0]        short_lanes;
  logic [7:0]        granted_lanes;
  logic [7:0]        slot_of_lane;
  logic              first_slot;
  logic              second_slot;

  logic [7:0]        last_position;
  logic              deferred_valid;
  logic [7:0]        deferred_position;
  logic              deferred_slot;
  logic              deferred_odd;
  logic [1:0]        deferred_protocol;
  logic              deferred_ready;
  logic              deferred_issue;
  logic              deferred_present;
  logic [5:0]        deferred_type;
  logic [15:0]       first_length;
  logic [15:0]       second_length;
  logic [5:0]        first_type;
  logic [5:0]        second_type;

  // open message
  logic [7:0]        open_lane;
  logic              open_slot;
  logic [3:0]        open_rotate;
  logic [5:0]        open_base;
  logic [6:0]        open_length;
  logic [5:0]        open_type;
  logic [3:0]        open_feed;
  logic [1:0]        open_protocol;

  // granted beat
  logic [2:0][7:0]   grant_lane;
  logic [2:0]        grant_slot;
  logic [2:0][3:0]   grant_rotate;
  logic [5:0]        grant_base;
  logic [4:0]        grant_count;
  logic              grant_last;
  logic              grant_bad;
  logic [6:0]        grant_open_length;
  logic [5:0]        grant_open_type;
  logic [2:1][15:0]  grant_length;
  logic [2:1][5:0]   grant_type;
  logic [3:0]        grant_open_feed;
  logic [1:0]        grant_open_protocol;
  logic [3:0]        grant_feed;
  logic [1:0]        grant_protocol;
  logic [4:0]        grant_limit;
  logic              grant_eop;

  // Credits: a toggle of wr_credit returns one
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_sample   <= '0;
      credit_previous <= '0;
    end else begin
      credit_sample   <= wr_credit;
      credit_previous <= credit_sample;
    end
  end

  assign credit_return = credit_sample ^ credit_previous;

  // Grant check; position p looks up template copy p % 4. The two starts ask for two different
  // lanes. A returned credit enters the hold only at its last levels, and the credit counts take
  // the grant as the select of their last multiplexer, to keep the logic behind the sample
  // registers short.
  assign next_position  = {position[6:0], position[7]};
  assign first_lane     = lanes_of(position);
  assign second_lane    = lanes_of(next_position);
  assign asked_lanes    = (first_lane & {8{first_valid}}) | (second_lane & {8{second_valid}});

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      credit_held[l] = credit_count[l] != 2'd0;
      credit_kept[l] = credit_count[l] + 2'(credit_return[l]);
    end
  end

  assign short_lanes    = asked_lanes & ~credit_held;
  assign ready_position = {lookup_ready, lookup_ready};
  assign first_ready    = |(position & ready_position);
  assign second_ready   = |(next_position & ready_position);
  assign deferred_ready = |(deferred_position & ready_position);

  assign hold         = framed_valid & ((|(short_lanes & ~credit_return)) |
                                        (first_valid & ~first_ready) |
                                        (second_valid & ~second_ready) |
                                        (deferred_valid & ~deferred_ready));
  assign advance      = framed_valid & ~hold;
  assign grant_first  = advance & first_valid;
  assign grant_second = advance & second_valid;
  assign granted      = {grant_first & grant_second, grant_first ^ grant_second};

  assign granted_lanes = asked_lanes & {8{advance}};

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int l = 0; l < 8; l++) begin
        credit_count[l] <= 2'd2;
      end
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (granted_lanes[l]) begin
          credit_count[l] <= credit_kept[l] - 2'd1;
        end else begin
          credit_count[l] <= credit_kept[l];
        end
      end
    end
  end

  // Rotation and slots, both from lane 0 and slot 0 after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      position     <= 8'd1;
      slot_of_lane <= '0;
    end else begin
      if (grant_second) begin
        position <= {position[5:0], position[7:6]};
      end else if (grant_first) begin
        position <= next_position;
      end
      slot_of_lane <= slot_of_lane ^ granted_lanes;
    end
  end

  assign first_slot  = |(first_lane & slot_of_lane);
  assign second_slot = |(second_lane & slot_of_lane);

  // Length field and type byte of each start. A length byte or type byte past the beat is not
  // read here: the type of such a start is deferred, and its message's length is taken again
  // from the next beat.
  assign first_length  = length_field(framed_data, first_start);
  assign second_length = length_field(framed_data, second_start);
  assign first_type    = type_byte(framed_data[127:16], first_start, framed_limit);
  assign second_type   = type_byte(framed_data[127:16], second_start, framed_limit);

  function automatic logic [15:0] length_field(logic [127:0] bytes, logic [3:0] start);
    logic [15:0] pair;
    pair = 16'(bytes >> {start, 3'b000});
    return {pair[7:0], pair[15:8]};
  endfunction

  // The type byte is two bytes after the start, so the mux works on the beat shifted by two
  function automatic logic [5:0] type_byte(logic [111:0] shifted, logic [3:0] start,
                                           logic [4:0] limit);
    logic present;
    present = ({1'b0, start} + 5'd2) < limit;
    return present ? 6'(shifted >> {start, 3'b000}) : 6'd0;
  endfunction

  // Deferred lookup of the last start. The next beat through this stage always carries its
  // message on, as the continuation or the close-out, so that beat's bytes 0 and 1 are the
  // message's bytes 1 and 2 if it brought any.
  assign last_position = second_valid ? next_position : position;

  assign deferred_issue   = advance & deferred_valid;
  assign deferred_present = continue_valid & (continue_count > {4'd0, deferred_odd});
  assign deferred_type    = ~deferred_present ? 6'd0 :
                            deferred_odd ? framed_data[13:8] : framed_data[5:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      deferred_valid <= 1'b0;
    end else if (advance) begin
      deferred_valid <= type_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      deferred_position <= last_position;
      deferred_slot     <= second_valid ? second_slot : first_slot;
      deferred_odd      <= second_valid ? second_start[0] : first_start[0];
      deferred_protocol <= framed_protocol;
    end
  end

  // Lookups, registered at the grant edge. The deferred lookup and the starts of this beat take
  // three neighbouring positions, so they never share a template copy.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= '0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        lookup_valid[c] <= (grant_first & ~(type_next & ~second_valid) & (position[c] | position[c + 4])) |
                           (grant_second & ~type_next & (next_position[c] | next_position[c + 4])) |
                           (deferred_issue & (deferred_position[c] | deferred_position[c + 4]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (deferred_valid & (deferred_position[c] | deferred_position[c + 4])) begin
        lookup_lane[c]         <= deferred_position[c + 4];
        lookup_slot[c]         <= deferred_slot;
        lookup_key[8 * c +: 8] <= {deferred_protocol, deferred_type};
      end else if (position[c] | position[c + 4]) begin
        lookup_lane[c]         <= position[c + 4];
        lookup_slot[c]         <= first_slot;
        lookup_key[8 * c +: 8] <= {framed_protocol, first_type};
      end else begin
        lookup_lane[c]         <= next_position[c + 4];
        lookup_slot[c]         <= second_slot;
        lookup_key[8 * c +: 8] <= {framed_protocol, second_type};
      end
    end
  end

  // Open message: the last start of a beat, or the one that continues
  always_ff @(posedge clk) begin
    if (advance) begin
      if (second_valid) begin
        open_lane     <= second_lane;
        open_slot     <= second_slot;
        open_rotate   <= second_start;
        open_base     <= 6'd16 - {2'b00, second_start};
        open_length   <= second_length[6:0];
        open_type     <= second_type;
        open_feed     <= framed_feed;
        open_protocol <= framed_protocol;
      end else if (first_valid) begin
        open_lane     <= first_lane;
        open_slot     <= first_slot;
        open_rotate   <= first_start;
        open_base     <= 6'd16 - {2'b00, first_start};
        open_length   <= first_length[6:0];
        open_type     <= first_type;
        open_feed     <= framed_feed;
        open_protocol <= framed_protocol;
      end else begin
        open_base     <= open_base + 6'd16;
        if (deferred_valid) begin
          open_type <= deferred_type;
          if (deferred_odd) begin
            open_length <= framed_data[6:0];
          end
        end
      end
    end
  end

  // Granted beat
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_lane <= '0;
    end else begin
      grant_lane[0] <= open_lane & {8{advance & continue_valid}};
      grant_lane[1] <= first_lane & {8{grant_first}};
      grant_lane[2] <= second_lane & {8{grant_second}};
    end
  end

  always_ff @(posedge clk) begin
    segment_data        <= framed_data;
    grant_slot          <= {second_slot, first_slot, open_slot};
    grant_rotate        <= {second_start, first_start, open_rotate};
    grant_base          <= open_base;
    grant_count         <= continue_count;
    grant_last          <= continue_last;
    grant_bad           <= continue_bad;
    grant_open_length   <= (deferred_valid & deferred_odd) ? framed_data[6:0] : open_length;
    grant_open_type     <= deferred_valid ? deferred_type : open_type;
    grant_open_feed     <= open_feed;
    grant_open_protocol <= open_protocol;
    grant_length[1]     <= first_length;
    grant_length[2]     <= second_length;
    grant_type[1]       <= first_type;
    grant_type[2]       <= second_type;
    grant_feed          <= framed_feed;
    grant_protocol      <= framed_protocol;
    grant_limit         <= framed_limit;
    grant_eop           <= framed_eop;
  end

  // Segment descriptors. A start at offset 15 before the last beat only learns its length in the
  // next beat, so it is neither finished nor bad here.
  always_comb begin
    logic        length_ok;
    logic [6:0]  end_offset;
    logic        complete;
    logic        pending;
    logic        bad;

    segment_lane     = grant_lane;
    segment_slot     = grant_slot;
    segment_rotate   = grant_rotate;
    segment_base     = {12'd0, grant_base};
    segment_count    = {10'd0, grant_count};
    segment_last     = {2'b00, grant_last};
    segment_bad      = {2'b00, grant_bad};
    segment_length   = {14'd0, grant_bad ? 7'd0 : grant_open_length};
    segment_type     = {12'd0, grant_bad ? 6'd0 : grant_open_type};
    segment_feed     = {grant_feed, grant_feed, grant_open_feed};
    segment_protocol = {grant_protocol, grant_protocol, grant_open_protocol};

    for (int k = 1; k < 3; k++) begin
      length_ok  = (grant_length[k] >= 16'd8) && (grant_length[k] <= 16'd64);
      end_offset = {3'b000, grant_rotate[k]} + grant_length[k][6:0];
      complete   = length_ok && (end_offset <= {2'b00, grant_limit});
      pending    = (grant_rotate[k] == 4'd15) && !grant_eop;
      bad        = !complete && !pending && (grant_eop || !length_ok);
      segment_last[k]            = complete | bad;
      segment_bad[k]             = bad;
      segment_count[5 * k +: 5]  = complete ? grant_length[k][4:0] :
                                              grant_limit - {1'b0, grant_rotate[k]};
      segment_length[7 * k +: 7] = complete ? grant_length[k][6:0] : 7'd0;
      segment_type[6 * k +: 6]   = complete ? grant_type[k] : 6'd0;
    end
  end

endmodule
