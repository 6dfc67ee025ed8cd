// One field extractor
//
// Byte k of the value comes from message byte offset + k (little-endian) or from the field's last
// byte minus k (big-endian), through a one-hot select built from the descriptor. The descriptor
// comes from a lane_h register while the message bytes come from clk_core flip-flops, so the
// selects are decoded first and the data meets them in a single AND-OR level before the OR tree.
// The sign fill and the zero condition are only computed here and applied after the field
// register, to keep the 0.8 ns path from the buffer short.
module lane_extractor #(
  parameter int BYTES = 8
) (
  input  logic [511:0]       message,
  input  logic [6:0]         length,
  input  logic               message_bad,
  input  logic [11:0]        descriptor,
  output logic [8*BYTES-1:0] picked,
  output logic               fill,
  output logic               zero,
  output logic               bad_field
);

  logic [5:0]  offset;
  logic [2:0]  width_m1;
  logic        little;
  logic        sign_extend;
  logic        enable;

  assign offset = descriptor[5:0];
  assign width_m1 = descriptor[8:6];
  assign little = descriptor[9];
  assign sign_extend = descriptor[10];
  assign enable = descriptor[11];

  // A field reads zero when it is disabled or runs past the message. A message with a framing
  // error comes with length zero, so all its fields read zero without flagging bad_field.
  logic [6:0]  last_byte;
  logic        beyond;

  assign last_byte = {1'b0, offset} + {4'b0000, width_m1};
  assign beyond = (last_byte >= length);
  assign zero = ~enable | beyond;
  assign bad_field = enable & beyond & ~message_bad;

  // one-hot byte selects
  logic [BYTES-1:0][5:0]  index;
  logic [BYTES-1:0][63:0] select;
  logic [5:0]             top_index;
  logic [63:0]            top_select;

  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      index[k] = little ? offset + 6'(k) : last_byte[5:0] - 6'(k);
      select[k] = 64'd1 << index[k];
    end
  end

  assign top_index = little ? last_byte[5:0] : offset;
  assign top_select = 64'd1 << top_index;

  // byte and sign selection
  logic top_bit;

  always_comb begin
    picked = '0;
    top_bit = 1'b0;
    for (int a = 0; a < 64; a++) begin
      for (int k = 0; k < BYTES; k++) begin
        picked[8 * k +: 8] = picked[8 * k +: 8] | ({8{select[k][a]}} & message[8 * a +: 8]);
      end
      top_bit = top_bit | (top_select[a] & message[8 * a + 7]);
    end
  end

  assign fill = sign_extend & top_bit;

endmodule
