// Reference model of lakeshore-mdp, for the top-level testbench
`timescale 1ns/1ps
package mdp_model_pkg;

  localparam int LANES = 8;
  localparam int FEEDS = 16;
  localparam int MIN_LENGTH = 8;
  localparam int MAX_LENGTH = 64;

  // One record as it leaves the record port (224 bits)
  typedef struct packed {
    logic [31:0] instrument;
    logic [63:0] order_ref;
    logic [63:0] price;
    logic [31:0] quantity;
    logic [31:0] header;
  } mdp_record_t;

  // An expected record with what the testbench needs to judge it.
  // template_known is 0 when the template (or one of the two candidates during a
  // template write) was never written since power-up: only the header without
  // bad_field can then be checked.
  typedef struct packed {
    mdp_record_t record;
    mdp_record_t alternate;
    logic        has_alternate;
    logic        template_known;
    logic [7:0]  key;
    logic [6:0]  length;
    logic [3:0]  feed;
    logic [1:0]  protocol;
    logic [10:0] sequence_number;
    logic [511:0] message;
    logic [31:0] message_number;
    logic [31:0] last_beat;
  } mdp_expected_t;

  typedef enum logic [1:0] {
    PAYLOAD_NONE,
    PAYLOAD_PARSE,
    PAYLOAD_DROP_ERROR,
    PAYLOAD_DROP_DISABLED
  } payload_state_t;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [31:0] ID_VALUE = 32'h4D44_5031;

  // Header fields
  function automatic logic [31:0] make_header(logic [3:0] feed, logic [1:0] protocol,
                                              logic [5:0] message_type, logic [6:0] length,
                                              logic bad_framing, logic bad_field,
                                              logic [10:0] sequence_number);
    return {feed, protocol, message_type, length, bad_framing, bad_field, sequence_number};
  endfunction

  function automatic logic header_bad_framing(logic [31:0] header);
    return header[12];
  endfunction

  function automatic logic header_bad_field(logic [31:0] header);
    return header[11];
  endfunction

  function automatic logic [10:0] header_sequence(logic [31:0] header);
    return header[10:0];
  endfunction

  // One field by its descriptor; bad is set when an enabled field runs past the length
  function automatic logic [63:0] extract_field(logic [511:0] message, int length,
                                                logic [31:0] descriptor, output logic bad);
    int offset;
    int width;
    logic [63:0] value;
    logic [7:0] data_byte;

    offset = int'(descriptor[5:0]);
    width = int'(descriptor[8:6]) + 1;
    bad = 1'b0;
    value = '0;
    if (!descriptor[11]) begin
      return '0;
    end
    if (offset + width > length) begin
      bad = 1'b1;
      return '0;
    end

    for (int i = 0; i < width; i++) begin
      data_byte = message[8 * (offset + i) +: 8];
      if (descriptor[9]) begin
        value[8 * i +: 8] = data_byte;
      end else begin
        value = {value[55:0], data_byte};
      end
    end

    // sign extension from the field's own width
    if (descriptor[10] && width < 8 && value[8 * width - 1]) begin
      for (int b = 8 * width; b < 64; b++) begin
        value[b] = 1'b1;
      end
    end
    return value;
  endfunction

  // Record of a whole message of a valid length
  function automatic mdp_record_t good_record(logic [511:0] message, int length,
                                              logic [3:0] feed, logic [1:0] protocol,
                                              logic [10:0] sequence_number, logic [127:0] template_data);
    mdp_record_t record;
    logic [63:0] value [4];
    logic bad [4];
    logic any_bad;

    any_bad = 1'b0;
    for (int i = 0; i < 4; i++) begin
      value[i] = extract_field(message, length, template_data[32 * i +: 32], bad[i]);
      any_bad = any_bad | bad[i];
    end
    record.instrument = value[0][31:0];
    record.order_ref = value[1];
    record.price = value[2];
    record.quantity = value[3][31:0];
    record.header = make_header(feed, protocol, message[21:16], 7'(length), 1'b0, any_bad, sequence_number);
    return record;
  endfunction

  // Framing error: fields, type and length are zero
  function automatic mdp_record_t bad_framing_record(logic [3:0] feed, logic [1:0] protocol,
                                                     logic [10:0] sequence_number);
    mdp_record_t record;
    record = '0;
    record.header = make_header(feed, protocol, 6'd0, 7'd0, 1'b1, 1'b0, sequence_number);
    return record;
  endfunction

  // Lane N's record from the top's record ports
  function automatic mdp_record_t record_from_ports(int lane, logic [255:0] instrument,
                                                    logic [511:0] order_ref, logic [511:0] price,
                                                    logic [255:0] quantity, logic [255:0] header);
    mdp_record_t record;
    record.instrument = instrument[32 * lane +: 32];
    record.order_ref = order_ref[64 * lane +: 64];
    record.price = price[64 * lane +: 64];
    record.quantity = quantity[32 * lane +: 32];
    record.header = header[32 * lane +: 32];
    return record;
  endfunction

  function automatic string record_text(mdp_record_t record);
    return $sformatf("feed %0d protocol %0d type %0d length %0d framing %0b field %0b seq %0d | %h %h %h %h",
                     record.header[31:28], record.header[27:26], record.header[25:20],
                     record.header[19:13], record.header[12], record.header[11],
                     record.header[10:0], record.instrument, record.order_ref, record.price,
                     record.quantity);
  endfunction

  // Observed record against one expected record
  function automatic logic record_matches(mdp_expected_t expected, mdp_record_t observed);
    logic [31:0] header_mask;
    if (!expected.template_known) begin
      header_mask = ~32'h0000_0800;
      return (observed.header & header_mask) === (expected.record.header & header_mask);
    end
    if (observed === expected.record) begin
      return 1'b1;
    end
    return expected.has_alternate && (observed === expected.alternate);
  endfunction

  // The model follows the beats accepted at in_ in order and queues, per lane, the
  // records that the lane must send. It has no notion of time, so a testbench must
  // allow either outcome where the hardware's depends on timing alone:
  // - records of beats accepted before rst_core_n or rst_n assert may leave or be
  //   flushed; those that leave are the oldest of their lane's queue
  // - a payload whose sop beat is still in the ingest FIFO when a configuration
  //   change (AXI write or rst_cfg_n) reaches the framer is framed with either
  //   configuration (copy() lets the testbench follow both)
  // - a lookup that meets a template write of its key (template_write_begin/end)
  // - a template write answered with SLVERR by rst_cfg_n (the key becomes unknown)
  // - the credit-stall counters, and every counter while traffic flows
  class mdp_model;

    // configuration sampled at in_sop
    logic        feed_enable [FEEDS];
    logic [1:0]  feed_protocol [FEEDS];
    logic [5:0]  feed_header_bytes [FEEDS];

    // template table, and whether each key was written since power-up
    logic [127:0] template_table [256];
    logic         template_valid [256];
    logic [127:0] template_staging;

    // template write whose moment against lookups is unknown
    logic         window_open;
    logic [7:0]   window_key;
    logic [127:0] window_old_data;
    logic         window_old_valid;

    // lane assignment
    int unsigned  rotation [LANES];
    int unsigned  rotation_position;
    logic [10:0]  lane_sequence [LANES];

    // counters as the registers show them once traffic has drained
    logic [15:0]  feed_errors [FEEDS];
    logic [15:0]  feed_drops [FEEDS];
    logic [31:0]  beats;
    logic [31:0]  messages;
    logic [31:0]  lane_messages [LANES];
    logic [31:0]  lane_records [LANES];
    logic [31:0]  lane_bad_records [LANES];

    // expected records per lane, oldest first
    mdp_expected_t expected [LANES][$];

    // open payload
    payload_state_t payload_state;
    logic [3:0]   payload_feed;
    logic [1:0]   payload_protocol;
    int unsigned  header_remaining;
    logic         message_open;
    logic [511:0] message_bytes;
    int unsigned  message_received;
    int unsigned  message_length;

    // numbering, never reset
    logic [31:0]  beat_number;
    logic [31:0]  message_number;

    // contract violations seen at push_beat
    int unsigned  violations;

    function new();
      rotation = '{0, 2, 4, 6, 1, 3, 5, 7};
      beat_number = '0;
      message_number = '0;
      violations = 0;
      window_open = 1'b0;
      reset_power();
    endfunction

    // Resets

    // rst_n: everything, and templates become unknown
    function void reset_power();
      reset_core();
      reset_cfg();
      for (int k = 0; k < 256; k++) begin
        template_table[k] = '0;
        template_valid[k] = 1'b0;
      end
      window_open = 1'b0;
    endfunction

    // rst_core_n: rotation, sequences, counters, open payload; queued records are
    // flushed. Call it once the reset has taken effect and before the first beat
    // accepted after release is pushed. Beats accepted from the cycle the reset pin
    // falls are discarded by the hardware, so they are never pushed.
    function void reset_core();
      rotation_position = 0;
      for (int n = 0; n < LANES; n++) begin
        lane_sequence[n] = '0;
        lane_messages[n] = '0;
        lane_records[n] = '0;
        lane_bad_records[n] = '0;
        expected[n].delete();
      end
      for (int f = 0; f < FEEDS; f++) begin
        feed_errors[f] = '0;
        feed_drops[f] = '0;
      end
      beats = '0;
      messages = '0;
      payload_state = PAYLOAD_NONE;
      message_open = 1'b0;
    endfunction

    // rst_cfg_n: feeds disabled, staging cleared. A template write answered with
    // SLVERR by this reset may or may not have reached the table.
    function void reset_cfg();
      for (int f = 0; f < FEEDS; f++) begin
        feed_enable[f] = 1'b0;
        feed_protocol[f] = '0;
        feed_header_bytes[f] = '0;
      end
      template_staging = '0;
      if (window_open) begin
        template_write_abort();
      end
    endfunction

    // Deep copy, so that a testbench can follow two outcomes of an unpredictable case
    function mdp_model copy();
      mdp_model other;
      other = new();
      other.feed_enable = feed_enable;
      other.feed_protocol = feed_protocol;
      other.feed_header_bytes = feed_header_bytes;
      other.template_table = template_table;
      other.template_valid = template_valid;
      other.template_staging = template_staging;
      other.window_open = window_open;
      other.window_key = window_key;
      other.window_old_data = window_old_data;
      other.window_old_valid = window_old_valid;
      other.rotation_position = rotation_position;
      other.lane_sequence = lane_sequence;
      other.feed_errors = feed_errors;
      other.feed_drops = feed_drops;
      other.beats = beats;
      other.messages = messages;
      other.lane_messages = lane_messages;
      other.lane_records = lane_records;
      other.lane_bad_records = lane_bad_records;
      for (int n = 0; n < LANES; n++) begin
        other.expected[n] = expected[n];
      end
      other.payload_state = payload_state;
      other.payload_feed = payload_feed;
      other.payload_protocol = payload_protocol;
      other.header_remaining = header_remaining;
      other.message_open = message_open;
      other.message_bytes = message_bytes;
      other.message_received = message_received;
      other.message_length = message_length;
      other.beat_number = beat_number;
      other.message_number = message_number;
      other.violations = violations;
      return other;
    endfunction

    // Configuration and templates

    function void set_feed(int feed, logic enable, logic [1:0] protocol, logic [5:0] header_bytes);
      feed_enable[feed] = enable;
      feed_protocol[feed] = protocol;
      feed_header_bytes[feed] = header_bytes;
    endfunction

    // Immediate write, for templates loaded while no message is in flight
    function void write_template(logic [7:0] key, logic [127:0] data);
      template_table[key] = data;
      template_valid[key] = 1'b1;
    endfunction

    // A template write in mid-traffic: call begin when the access is issued and
    // end when its response arrives. Records of that key still queued, and those of
    // messages pushed in between, may carry either template.
    function void template_write_begin(logic [7:0] key, logic [127:0] data);
      if (window_open) begin
        template_write_end();
      end
      window_open = 1'b1;
      window_key = key;
      window_old_data = template_table[key];
      window_old_valid = template_valid[key];
      template_table[key] = data;
      template_valid[key] = 1'b1;
      for (int n = 0; n < LANES; n++) begin
        for (int i = 0; i < expected[n].size(); i++) begin
          if (expected[n][i].key == key && !expected[n][i].record.header[12]) begin
            expected[n][i] = with_alternate(expected[n][i], data, 1'b1);
          end
        end
      end
    endfunction

    function void template_write_end();
      window_open = 1'b0;
    endfunction

    // The write was cut off by rst_cfg_n: the key holds either template
    function void template_write_abort();
      window_open = 1'b0;
      template_valid[window_key] = 1'b0;
    endfunction

    // Beats, as accepted at in_ (in_valid and in_ready high at a clk_core edge)

    // Returns 0 when the beat breaks the traffic contract (in_bytes outside 1..16,
    // or below 16 without in_eop); the hardware's outcome is then not predicted.
    function logic push_beat(logic [127:0] data, logic [4:0] bytes, logic [3:0] feed,
                             logic sop, logic eop);
      logic legal;

      legal = (bytes >= 5'd1) && (bytes <= 5'd16) && (eop || bytes == 5'd16);
      if (!legal) begin
        violations++;
      end
      beats++;

      // sop, eop and feed checks
      if (sop) begin
        if (payload_state != PAYLOAD_NONE) begin
          payload_error();
        end
        start_payload(feed);
      end else if (payload_state == PAYLOAD_NONE) begin
        feed_errors[feed]++;
        beat_number++;
        return legal;
      end else if (feed != payload_feed) begin
        payload_error();
      end

      // payload bytes
      if (payload_state == PAYLOAD_PARSE) begin
        for (int j = 0; j < int'(bytes) && j < 16; j++) begin
          take_byte(data[8 * j +: 8]);
          if (payload_state != PAYLOAD_PARSE) begin
            break;
          end
        end
      end

      // end of payload
      if (eop) begin
        if (payload_state == PAYLOAD_PARSE && message_open) begin
          payload_error();
        end
        payload_state = PAYLOAD_NONE;
      end
      beat_number++;
      return legal;
    endfunction

    // Expected records

    function int pending(int lane);
      return expected[lane].size();
    endfunction

    function mdp_expected_t peek(int lane);
      return expected[lane][0];
    endfunction

    // Checks a record that left lane N against the oldest expected one and removes
    // it; returns 0 with a description on a mismatch or when none was expected.
    function logic check_record(int lane, mdp_record_t observed, output string description);
      mdp_expected_t head;
      description = "";
      if (expected[lane].size() == 0) begin
        description = $sformatf("lane %0d: unexpected record %s", lane, record_text(observed));
        return 1'b0;
      end
      head = expected[lane].pop_front();
      count_record(lane, head);
      if (record_matches(head, observed)) begin
        return 1'b1;
      end
      description = $sformatf("lane %0d message %0d: got %s, expected %s%s", lane,
                              head.message_number, record_text(observed), record_text(head.record),
                              head.has_alternate ? {" or ", record_text(head.alternate)} : "");
      return 1'b0;
    endfunction

    // Removes the oldest expected record of lane N without checking it
    function mdp_expected_t pop_expected(int lane);
      mdp_expected_t head;
      head = expected[lane].pop_front();
      count_record(lane, head);
      return head;
    endfunction

    function int total_pending();
      int total;
      total = 0;
      for (int n = 0; n < LANES; n++) begin
        total += expected[n].size();
      end
      return total;
    endfunction

    // Register map. Reads give the model's counters, which equal the hardware's
    // once traffic has drained. register_predictable is 0 for the credit-stall
    // counters, which depend on timing alone.

    function logic register_predictable(logic [15:0] address);
      logic [15:0] word;
      word = {address[15:2], 2'b00};
      if (word >= 16'h1000 && word < 16'h1080 && word[3:2] == 2'd3) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void register_read(logic [15:0] address, output logic [31:0] data,
                                output logic [1:0] response);
      logic [15:0] word;
      int index;
      word = {address[15:2], 2'b00};
      data = '0;
      response = RESP_OKAY;
      if (word == 16'h0000) begin
        data = ID_VALUE;
      end else if (word == 16'h0004) begin
        data = '0;
      end else if (word >= 16'h0100 && word < 16'h0140) begin
        index = int'(word[5:2]);
        data = feed_config_word(index);
      end else if (word >= 16'h0200 && word < 16'h0210) begin
        index = int'(word[3:2]);
        data = template_staging[32 * index +: 32];
      end else if (word >= 16'h1000 && word < 16'h1080) begin
        index = int'(word[6:4]);
        case (word[3:2])
          2'd0: data = lane_messages[index];
          2'd1: data = lane_records[index];
          2'd2: data = lane_bad_records[index];
          default: data = '0;
        endcase
      end else if (word >= 16'h2000 && word < 16'h2040) begin
        data = {16'd0, feed_errors[int'(word[5:2])]};
      end else if (word >= 16'h2040 && word < 16'h2080) begin
        data = {16'd0, feed_drops[int'(word[5:2])]};
      end else if (word == 16'h2080) begin
        data = beats;
      end else if (word == 16'h2084) begin
        data = messages;
      end else begin
        response = RESP_SLVERR;
      end
    endfunction

    // A write to TEMPLATE_WRITE opens a template write window (see
    // template_write_begin); call template_write_end when BVALID is seen.
    function void register_write(logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                 output logic [1:0] response);
      logic [15:0] word;
      logic [31:0] value;
      int index;
      word = {address[15:2], 2'b00};
      response = RESP_OKAY;
      if (word >= 16'h0100 && word < 16'h0140) begin
        index = int'(word[5:2]);
        value = merge_strobes(feed_config_word(index), data, strobe);
        feed_enable[index] = value[0];
        feed_protocol[index] = value[5:4];
        feed_header_bytes[index] = value[13:8];
      end else if (word >= 16'h0200 && word < 16'h0210) begin
        index = int'(word[3:2]);
        template_staging[32 * index +: 32] = merge_strobes(template_staging[32 * index +: 32],
                                                           data, strobe);
      end else if (word == 16'h0210 && strobe[0]) begin
        template_write_begin(data[7:0], template_staging);
      end else begin
        response = RESP_SLVERR;
      end
    endfunction

    // Internals

    local function logic [31:0] feed_config_word(int feed);
      return {18'd0, feed_header_bytes[feed], 2'd0, feed_protocol[feed], 3'd0, feed_enable[feed]};
    endfunction

    local function logic [31:0] merge_strobes(logic [31:0] old_value, logic [31:0] data,
                                              logic [3:0] strobe);
      logic [31:0] value;
      for (int b = 0; b < 4; b++) begin
        value[8 * b +: 8] = strobe[b] ? data[8 * b +: 8] : old_value[8 * b +: 8];
      end
      return value;
    endfunction

    local function void count_record(int lane, mdp_expected_t head);
      lane_records[lane]++;
      if (head.record.header[12] || head.record.header[11]) begin
        lane_bad_records[lane]++;
      end
    endfunction

    local function void start_payload(logic [3:0] feed);
      payload_feed = feed;
      message_open = 1'b0;
      if (!feed_enable[feed]) begin
        feed_drops[feed]++;
        payload_state = PAYLOAD_DROP_DISABLED;
        return;
      end
      payload_state = PAYLOAD_PARSE;
      payload_protocol = feed_protocol[feed];
      header_remaining = int'(feed_header_bytes[feed]);
    endfunction

    // First framing error of a payload: deliver the open message as bad, drop the rest
    local function void payload_error();
      if (payload_state != PAYLOAD_PARSE) begin
        return;
      end
      feed_errors[payload_feed]++;
      if (message_open) begin
        deliver_bad();
      end
      payload_state = PAYLOAD_DROP_ERROR;
    endfunction

    local function void take_byte(logic [7:0] value);
      if (header_remaining > 0) begin
        header_remaining--;
        return;
      end
      if (!message_open) begin
        message_open = 1'b1;
        message_bytes = '0;
        message_received = 0;
        message_length = 0;
      end
      message_bytes[8 * message_received +: 8] = value;
      message_received++;

      if (message_received == 2) begin
        message_length = int'({message_bytes[7:0], message_bytes[15:8]});
        if (message_length < MIN_LENGTH || message_length > MAX_LENGTH) begin
          payload_error();
          return;
        end
      end
      if (message_received >= 2 && message_received == message_length) begin
        deliver_good();
      end
    endfunction

    local function int unsigned assign_lane();
      int unsigned lane;
      lane = rotation[rotation_position];
      rotation_position = (rotation_position + 1) % LANES;
      messages++;
      lane_messages[lane]++;
      message_number++;
      return lane;
    endfunction

    local function void deliver_good();
      mdp_expected_t entry;
      int unsigned lane;
      logic [7:0] key;

      lane = assign_lane();
      key = {payload_protocol, message_bytes[21:16]};
      entry = '0;
      entry.key = key;
      entry.length = 7'(message_length);
      entry.feed = payload_feed;
      entry.protocol = payload_protocol;
      entry.sequence_number = lane_sequence[lane];
      entry.message = message_bytes;
      entry.message_number = message_number - 1;
      entry.last_beat = beat_number;
      entry.template_known = template_valid[key];
      entry.record = good_record(message_bytes, message_length, payload_feed, payload_protocol,
                                 lane_sequence[lane], template_table[key]);
      if (window_open && window_key == key) begin
        entry = with_alternate(entry, window_old_data, window_old_valid);
      end
      lane_sequence[lane] = lane_sequence[lane] + 11'd1;
      expected[lane].push_back(entry);
      message_open = 1'b0;
    endfunction

    local function void deliver_bad();
      mdp_expected_t entry;
      int unsigned lane;

      lane = assign_lane();
      entry = '0;
      entry.feed = payload_feed;
      entry.protocol = payload_protocol;
      entry.sequence_number = lane_sequence[lane];
      entry.message_number = message_number - 1;
      entry.last_beat = beat_number;
      entry.template_known = 1'b1;
      entry.record = bad_framing_record(payload_feed, payload_protocol, lane_sequence[lane]);
      lane_sequence[lane] = lane_sequence[lane] + 11'd1;
      expected[lane].push_back(entry);
      message_open = 1'b0;
    endfunction

    local function mdp_expected_t with_alternate(mdp_expected_t entry, logic [127:0] data,
                                                 logic data_valid);
      entry.alternate = good_record(entry.message, int'(entry.length), entry.feed, entry.protocol,
                                    entry.sequence_number, data);
      entry.has_alternate = 1'b1;
      entry.template_known = entry.template_known & data_valid;
      return entry;
    endfunction

  endclass

endpackage
