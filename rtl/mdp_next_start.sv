// Next-start table of one beat
//
// The framer's carry names the offset of the first message start in a beat. For each of the 16
// offsets, this table works out from the beat alone the start that follows in the same beat, the
// carry into the next beat and whether a message begun there fails (a length outside 8 to 64, or
// cut short by in_eop). The framer's one-cycle carry loop is then a single lookup. The pending
// entry covers a message whose first length byte was the last byte of the previous beat.
module mdp_next_start (
  input  logic [127:0]      data,
  input  logic [4:0]        limit,
  input  logic              eop,
  input  logic [7:0]        previous_byte,

  // per offset of the first start
  output logic [15:0]       carry_drop,
  output logic [15:0]       carry_pending,
  output logic [15:0][5:0]  carry_position,
  output logic [15:0]       second_valid,
  output logic [15:0][3:0]  second_start,
  output logic [15:0]       failed,

  // message begun at the previous beat's last byte
  output logic              pending_length_ok,
  output logic [5:0]        pending_end
);

  logic [14:0][15:0] length;
  logic [14:0]       length_ok;
  logic [14:0][6:0]  end_offset;
  logic [6:0]        limit_wide;

  // carry when a start at offset s is the second of the beat
  logic [15:7]       after_drop;
  logic [15:7]       after_pending;
  logic [15:7][5:0]  after_position;
  logic [15:7]       after_failed;

  logic [15:0]       pending_length;

  assign limit_wide = {2'b00, limit};

  // Length field and end at every offset
  always_comb begin
    for (int o = 0; o < 15; o++) begin
      length[o]     = {data[8 * o +: 8], data[8 * o + 8 +: 8]};
      length_ok[o]  = (length[o] >= 16'd8) && (length[o] <= 16'd64);
      end_offset[o] = 7'(o) + length[o][6:0];
    end
  end

  // Second starts
  always_comb begin
    for (int s = 7; s < 15; s++) begin
      after_drop[s]     = ~length_ok[s];
      after_pending[s]  = end_offset[s] == 7'd15;
      after_position[s] = 6'(end_offset[s] - 7'd16);
      after_failed[s]   = ~length_ok[s] | (eop & (end_offset[s] > limit_wide));
    end
    after_drop[15]     = 1'b0;
    after_pending[15]  = 1'b1;
    after_position[15] = 6'd0;
    after_failed[15]   = eop;
  end

  // First starts
  always_comb begin
    for (int o = 0; o < 15; o++) begin
      carry_drop[o]     = 1'b0;
      carry_pending[o]  = 1'b0;
      carry_position[o] = 6'd0;
      second_valid[o]   = 1'b0;
      second_start[o]   = end_offset[o][3:0];
      failed[o]         = 1'b0;
      if (!length_ok[o]) begin
        carry_drop[o] = 1'b1;
        failed[o]     = 1'b1;
      end else if (end_offset[o] >= 7'd16) begin
        carry_position[o] = 6'(end_offset[o] - 7'd16);
        failed[o]         = eop & (end_offset[o] > limit_wide);
      end else begin
        second_valid[o] = end_offset[o] < limit_wide;
        failed[o]       = eop & (end_offset[o] > limit_wide);
        // only offsets at least one minimum length on can hold the second start
        for (int s = 7; s < 16; s++) begin
          if (s >= o + 8 && end_offset[o][3:0] == 4'(s)) begin
            carry_drop[o]     = after_drop[s];
            carry_pending[o]  = after_pending[s];
            carry_position[o] = after_position[s];
            if (second_valid[o]) begin
              failed[o] = after_failed[s];
            end
          end
        end
      end
    end

    // the length of a start at offset 15 is only known in the next beat
    carry_drop[15]     = 1'b0;
    carry_pending[15]  = 1'b1;
    carry_position[15] = 6'd0;
    second_valid[15]   = 1'b0;
    second_start[15]   = 4'd0;
    failed[15]         = eop;
  end

  // Pending message: its end counts from the previous beat's last byte
  assign pending_length    = {previous_byte, data[7:0]};
  assign pending_length_ok = (pending_length >= 16'd8) && (pending_length <= 16'd64);
  assign pending_end       = 6'(pending_length[6:0] - 7'd1);

endmodule
