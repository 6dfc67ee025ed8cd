// Framer: finds message starts by chaining lengths, and grants each start a lane and slot
//
// Beats from the FIFO pass three stages. The table stage builds the beat's next-start table. The
// carry stage holds the framing state between beats (header bytes to skip, the end of the open
// message, a pending length byte) and closes its loop in one cycle with a lookup into that table,
// giving up to two starts per beat. The grant stage spends slot credits and issues lookups. A beat
// whose starts cannot all be granted is kept in a skid register, and the stages behind it stop
// one cycle later, when the skid is full, so no stage before the grant sees the credits directly.
module mdp_framer (
  input  logic         clk,
  input  logic         reset,

  // beats from the ingest FIFO
  input  logic         head_valid,
  input  logic [138:0] head_beat,
  output logic         head_take,

  // feed configuration
  input  logic [15:0]  feed_enable,
  input  logic [31:0]  feed_protocol,
  input  logic [95:0]  feed_header_bytes,

  // slot credits from the lanes
  input  logic [7:0]   wr_credit,

  // lookups to the four template stores
  output logic [3:0]   lookup_valid,
  output logic [3:0]   lookup_lane,
  output logic [3:0]   lookup_slot,
  output logic [31:0]  lookup_key,
  input  logic [3:0]   lookup_ready,

  // segments of the granted beat, to the crossbar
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
  output logic [5:0]   segment_protocol,

  // counter read
  input  logic [5:0]   count_select,
  output logic [31:0]  count_data
);

  localparam logic [1:0] MODE_IDLE    = 2'd0;
  localparam logic [1:0] MODE_RUN     = 2'd1;
  localparam logic [1:0] MODE_PENDING = 2'd2;
  localparam logic [1:0] MODE_DROP    = 2'd3;

  // Table stage inputs
  logic [127:0]      head_data;
  logic [4:0]        head_bytes;
  logic [3:0]        head_feed;
  logic              head_sop;
  logic              head_eop;
  logic [4:0]        head_limit;
  logic [7:0]        previous_byte;
  logic [7:0]        last_byte;

  logic [15:0]       start_drop;
  logic [15:0]       start_pending;
  logic [15:0][5:0]  start_position;
  logic [15:0]       start_second_valid;
  logic [15:0][3:0]  start_second;
  logic [15:0]       start_failed;
  logic              pending_ok;
  logic [5:0]        pending_end;

  // Table stage registers
  logic              table_valid;
  logic [127:0]      table_data;
  logic [4:0]        table_limit;
  logic              table_eop;
  logic              table_sop;
  logic [3:0]        table_feed;
  logic              table_enable;
  logic [5:0]        table_header;
  logic [1:0]        table_protocol;
  logic [15:0]       table_drop;
  logic [15:0]       table_pending;
  logic [15:0][5:0]  table_position;
  logic [15:0]       table_second_valid;
  logic [15:0][3:0]  table_second;
  logic [15:0]       table_failed;
  logic              table_pending_ok;
  logic [5:0]        table_pending_end;

  // Carry state
  logic [1:0]        carry_mode;
  logic [5:0]        carry_position;
  logic              carry_header;
  logic [3:0]        carry_feed;
  logic [1:0]        carry_protocol;

  // Carry stage
  logic              parsing;
  logic              carry_open;
  logic              feed_changed;
  logic              restart;
  logic              changed;
  logic              orphan;
  logic              close;
  logic              parse;
  logic [5:0]        position;
  logic              position_open;
  logic              length_error;
  logic [3:0]        first;
  logic              within_limit;
  logic              start;
  logic              failed;
  logic [5:0]        run_position;
  logic [1:0]        sop_mode;
  logic [5:0]        sop_position;
  logic              sop_header;
  logic [1:0]        run_mode;
  logic [5:0]        run_position_next;
  logic              run_header;
  logic [1:0]        mode_next;
  logic [5:0]        position_next;
  logic              header_next;
  logic              second;
  logic [2:0]        last_upper;
  logic              end_within;
  logic              move;
  logic              hold;

  // Framed beat
  typedef struct packed {
    logic [127:0] data;
    logic [4:0]   limit;
    logic         eop;
    logic [3:0]   feed;
    logic [1:0]   protocol;
    logic         first_valid;
    logic [3:0]   first;
    logic         second_valid;
    logic [3:0]   second;
    logic         type_next;
    logic         continue_valid;
    logic [4:0]   continue_count;
    logic         continue_last;
    logic         continue_bad;
  } framed_t;

  // Framed stage, skid and the beat offered to the grant stage
  logic              framed_valid;
  framed_t           framed;
  logic              skid_valid;
  framed_t           skid;
  logic              offer_valid;
  framed_t           offer;

  // Counter events
  logic              error_old;
  logic              error_new;
  logic              drop;
  logic [1:0]        granted;

  // Table stage
  assign {head_eop, head_sop, head_feed, head_bytes, head_data} = head_beat;
  assign head_limit    = head_eop ? head_bytes : 5'd16;
  assign previous_byte = table_valid ? table_data[127:120] : last_byte;

  mdp_next_start u_next_start (
    .data              (head_data),
    .limit             (head_limit),
    .eop               (head_eop),
    .previous_byte     (previous_byte),
    .carry_drop        (start_drop),
    .carry_pending     (start_pending),
    .carry_position    (start_position),
    .second_valid      (start_second_valid),
    .second_start      (start_second),
    .failed            (start_failed),
    .pending_length_ok (pending_ok),
    .pending_end       (pending_end)
  );

  // Every stage before the grant stops while the skid is full, so their enables come from
  // registers only
  assign move      = table_valid & ~skid_valid;
  assign head_take = head_valid & ~(table_valid & skid_valid);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= head_take | (table_valid & skid_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      table_data         <= head_data;
      table_limit        <= head_limit;
      table_eop          <= head_eop;
      table_sop          <= head_sop;
      table_feed         <= head_feed;
      table_enable       <= feed_enable[head_feed];
      table_header       <= feed_header_bytes[6 * head_feed +: 6];
      table_protocol     <= feed_protocol[2 * head_feed +: 2];
      table_drop         <= start_drop;
      table_pending      <= start_pending;
      table_position     <= start_position;
      table_second_valid <= start_second_valid;
      table_second       <= start_second;
      table_failed       <= start_failed;
      table_pending_ok   <= pending_ok;
      table_pending_end  <= pending_end;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      last_byte <= table_data[127:120];
    end
  end

  // Carry stage: sequence checks against the open payload
  assign parsing      = (carry_mode == MODE_RUN) | (carry_mode == MODE_PENDING);
  assign carry_open   = (carry_mode == MODE_PENDING) |
                        ((carry_mode == MODE_RUN) & ~carry_header & (carry_position != 6'd0));
  assign feed_changed = table_feed != carry_feed;
  assign restart      = table_sop & parsing;
  assign changed      = ~table_sop & (carry_mode != MODE_IDLE) & feed_changed;
  assign orphan       = ~table_sop & (carry_mode == MODE_IDLE);
  assign close        = (restart | changed) & carry_open;
  assign parse        = table_sop ? table_enable : (parsing & ~feed_changed);

  // Position of the next start, counted from this beat's first byte
  assign run_position = (carry_mode == MODE_PENDING) ? table_pending_end : carry_position;
  assign position     = table_sop ? table_header : run_position;

  assign position_open = ~table_sop & carry_open;
  assign length_error  = ~table_sop & (carry_mode == MODE_PENDING) & ~table_pending_ok;
  assign first         = position[3:0];
  assign within_limit  = position < {1'b0, table_limit};
  assign end_within    = position <= {1'b0, table_limit};
  assign start         = parse & ~length_error & within_limit;

  // Loop: the carry into the next beat. The carry of a sop beat is looked up from its header
  // length in parallel with that of a continuing beat, and one of the two is picked last, to keep
  // table_sop off the lookup's select.
  always_comb begin
    {sop_mode, sop_position, sop_header} = carry_after(table_header, 1'b1);
    {run_mode, run_position_next, run_header} =
      carry_after(run_position, (carry_mode == MODE_RUN) & carry_header);
    if (table_eop || orphan) begin
      mode_next = MODE_IDLE;
    end else if (!parse || length_error) begin
      mode_next = MODE_DROP;
    end else if (table_sop) begin
      mode_next = sop_mode;
    end else begin
      mode_next = run_mode;
    end
    position_next = table_sop ? sop_position : run_position_next;
    header_next   = table_sop ? sop_header : run_header;
  end

  // Carry after a beat whose next start lies at the given position
  function automatic logic [8:0] carry_after(logic [5:0] at, logic in_header);
    logic [3:0] index;
    index = at[3:0];
    if (at[5:4] != 2'd0) begin
      return {MODE_RUN, at - 6'd16, in_header};
    end else if (table_drop[index]) begin
      return {MODE_DROP, 6'd0, 1'b0};
    end else if (table_pending[index]) begin
      return {MODE_PENDING, 6'd0, 1'b0};
    end
    return {MODE_RUN, table_position[index], 1'b0};
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_mode <= MODE_IDLE;
    end else if (move) begin
      carry_mode <= mode_next;
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      carry_position <= position_next;
      carry_header   <= header_next;
      if (table_sop) begin
        carry_feed     <= table_feed;
        carry_protocol <= table_protocol;
      end
    end
  end

  // Starts and failures of this beat. The type byte of a last start at offset 14 or 15 lies in
  // the next beat unless the payload ends here or the start's length is already known to be bad,
  // which the table shows as a drop.
  assign second     = start & table_second_valid[first];
  assign last_upper = second ? table_second[first][3:1] : first[3:1];
  assign failed     = parse & (length_error |
                               (start ? table_failed[first] :
                                        (table_eop & position_open & ~end_within)));

  // Framed stage
  always_ff @(posedge clk) begin
    if (reset) begin
      framed_valid <= 1'b0;
    end else begin
      framed_valid <= move | (framed_valid & skid_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      framed.data           <= table_data;
      framed.limit          <= table_limit;
      framed.eop            <= table_eop;
      framed.feed           <= table_feed;
      framed.protocol       <= table_sop ? table_protocol : carry_protocol;
      framed.first_valid    <= start;
      framed.first          <= first;
      framed.second_valid   <= second;
      framed.second         <= table_second[first];
      framed.type_next      <= start & ~table_eop & (last_upper == 3'b111) & ~table_drop[first];
      framed.continue_valid <= close | (parse & position_open);
      framed.continue_count <= close ? 5'd0 : (end_within ? position[4:0] : table_limit);
      framed.continue_last  <= close | length_error | table_eop | end_within;
      framed.continue_bad   <= close | length_error | (table_eop & ~end_within);
    end
  end

  // Skid. It copies the framed beat while empty and is full from the edge at which the grant
  // stage holds a beat. The offer then comes from the skid, and the framed stage keeps the next
  // beat until the skid drains, so a stall costs no cycle beyond its own.
  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= hold;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid <= framed;
    end
  end

  assign offer_valid = skid_valid | framed_valid;
  assign offer       = skid_valid ? skid : framed;

  // Counter events of the carry stage
  assign error_old = move & (restart | (changed & parsing));
  assign error_new = move & (orphan | failed);
  assign drop      = move & table_sop & ~table_enable;

  // Grant stage
  mdp_slot_grant u_slot_grant (
    .clk              (clk),
    .reset            (reset),
    .framed_valid     (offer_valid),
    .framed_data      (offer.data),
    .framed_limit     (offer.limit),
    .framed_eop       (offer.eop),
    .framed_feed      (offer.feed),
    .framed_protocol  (offer.protocol),
    .first_valid      (offer.first_valid),
    .first_start      (offer.first),
    .second_valid     (offer.second_valid),
    .second_start     (offer.second),
    .type_next        (offer.type_next),
    .continue_valid   (offer.continue_valid),
    .continue_count   (offer.continue_count),
    .continue_last    (offer.continue_last),
    .continue_bad     (offer.continue_bad),
    .hold             (hold),
    .granted          (granted),
    .wr_credit        (wr_credit),
    .lookup_valid     (lookup_valid),
    .lookup_lane      (lookup_lane),
    .lookup_slot      (lookup_slot),
    .lookup_key       (lookup_key),
    .lookup_ready     (lookup_ready),
    .segment_data     (segment_data),
    .segment_lane     (segment_lane),
    .segment_slot     (segment_slot),
    .segment_rotate   (segment_rotate),
    .segment_base     (segment_base),
    .segment_count    (segment_count),
    .segment_last     (segment_last),
    .segment_length   (segment_length),
    .segment_bad      (segment_bad),
    .segment_type     (segment_type),
    .segment_feed     (segment_feed),
    .segment_protocol (segment_protocol)
  );

  // Counters
  mdp_framer_counters u_counters (
    .clk            (clk),
    .reset          (reset),
    .beat           (move),
    .error_old      (error_old),
    .error_old_feed (carry_feed),
    .error_new      (error_new),
    .error_new_feed (table_feed),
    .drop           (drop),
    .drop_feed      (table_feed),
    .messages       (granted),
    .count_select   (count_select),
    .count_data     (count_data)
  );

endmodule
