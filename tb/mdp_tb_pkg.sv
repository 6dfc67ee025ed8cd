// Traffic and template functions of the top-level testbench
package mdp_tb_pkg;

  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   bytes;
    logic [3:0]   feed;
    logic         sop;
    logic         eop;
  } beat_t;

  typedef logic [7:0] byte_queue_t[$];

  typedef enum int {
    CREDIT_HOLD,
    CREDIT_STEADY,
    CREDIT_RANDOM
  } credit_mode_t;

  // Template descriptor fields
  function automatic logic [31:0] descriptor(int offset, int width, logic little,
                                             logic signed_field, logic enable);
    logic [31:0] value;
    value = '0;
    value[5:0] = 6'(offset);
    value[8:6] = 3'(width - 1);
    value[9] = little;
    value[10] = signed_field;
    value[11] = enable;
    return value;
  endfunction

  // Random enabled fields that lie inside the first reach bytes of a message
  function automatic logic [127:0] random_template(int reach);
    logic [127:0] value;
    int width;
    int offset;
    for (int i = 0; i < 4; i++) begin
      width = $urandom_range(8, 1);
      if (width > reach) begin
        width = reach;
      end
      offset = $urandom_range(reach - width, 0);
      value[32 * i +: 32] = descriptor(offset, width, 1'($urandom), 1'($urandom),
                                       ($urandom_range(9, 0) != 0));
    end
    return value;
  endfunction

  // Message of length bytes: big-endian length, type byte, random body
  function automatic byte_queue_t message(int length, logic [7:0] type_byte);
    byte_queue_t bytes;
    bytes.push_back(8'(length >> 8));
    bytes.push_back(8'(length));
    bytes.push_back(type_byte);
    for (int i = 3; i < length; i++) begin
      bytes.push_back(8'($urandom));
    end
    return bytes;
  endfunction

  function automatic byte_queue_t random_bytes(int count);
    byte_queue_t bytes;
    for (int i = 0; i < count; i++) begin
      bytes.push_back(8'($urandom));
    end
    return bytes;
  endfunction

  // Type byte whose two ignored top bits are random
  function automatic logic [7:0] type_byte(int message_type);
    return {2'($urandom), 6'(message_type)};
  endfunction

  // Cuts a payload into beats, bytes packed from byte 0, only the last one short
  function automatic void append_payload(ref beat_t beats[$], input byte_queue_t bytes,
                                         input int feed);
    beat_t beat;
    int count;
    int position;
    position = 0;
    while (position < bytes.size()) begin
      count = bytes.size() - position;
      if (count > 16) begin
        count = 16;
      end
      beat.data = '0;
      for (int j = 0; j < count; j++) begin
        beat.data[8 * j +: 8] = bytes[position + j];
      end
      beat.bytes = 5'(count);
      beat.feed = 4'(feed);
      beat.sop = (position == 0);
      position += count;
      beat.eop = (position == bytes.size());
      beats.push_back(beat);
    end
  endfunction

endpackage
