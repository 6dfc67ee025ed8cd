// Framer counters: framing errors and dropped payloads per feed, beats and messages
//
// Events are registered before they are counted. A sop beat can close a broken payload of one feed
// and fail in a payload of another, so each error counter adds up to two at an edge. The read port
// takes three clk_core edges from a change of count_select, so count_data is settled one edge
// before the second clk_h edge after the change. Selects above 33 are never set, and read the beat
// or message counter.
module mdp_framer_counters (
  input  logic        clk,
  input  logic        reset,

  // events of the framer
  input  logic        beat,
  input  logic        error_old,
  input  logic [3:0]  error_old_feed,
  input  logic        error_new,
  input  logic [3:0]  error_new_feed,
  input  logic        drop,
  input  logic [3:0]  drop_feed,
  input  logic [1:0]  messages,

  // read port
  input  logic [5:0]  count_select,
  output logic [31:0] count_data
);

  logic              event_beat;
  logic              event_error_old;
  logic [3:0]        event_error_old_feed;
  logic              event_error_new;
  logic [3:0]        event_error_new_feed;
  logic              event_drop;
  logic [3:0]        event_drop_feed;
  logic [1:0]        event_messages;

  logic [15:0][15:0] feed_errors;
  logic [15:0][15:0] feed_drops;
  logic [31:0]       beats;
  logic [31:0]       messages_total;
  logic [5:0]        select;
  logic [1:0]        group;
  logic [15:0]       feed_select;
  logic [15:0]       error_word;
  logic [15:0]       drop_word;
  logic [31:0]       total_word;

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      event_beat      <= 1'b0;
      event_error_old <= 1'b0;
      event_error_new <= 1'b0;
      event_drop      <= 1'b0;
      event_messages  <= 2'd0;
    end else begin
      event_beat      <= beat;
      event_error_old <= error_old;
      event_error_new <= error_new;
      event_drop      <= drop;
      event_messages  <= messages;
    end
  end

  always_ff @(posedge clk) begin
    event_error_old_feed <= error_old_feed;
    event_error_new_feed <= error_new_feed;
    event_drop_feed      <= drop_feed;
  end

  // Counters, all wrapping
  always_ff @(posedge clk) begin
    if (reset) begin
      feed_errors    <= '0;
      feed_drops     <= '0;
      beats          <= '0;
      messages_total <= '0;
    end else begin
      for (int f = 0; f < 16; f++) begin
        feed_errors[f] <= feed_errors[f] +
                          16'(event_error_old && event_error_old_feed == 4'(f)) +
                          16'(event_error_new && event_error_new_feed == 4'(f));
        feed_drops[f]  <= feed_drops[f] + 16'(event_drop && event_drop_feed == 4'(f));
      end
      beats          <= beats + 32'(event_beat);
      messages_total <= messages_total + 32'(event_messages);
    end
  end

  // Read port, in three stages: select, decoded feed, count_data
  always_ff @(posedge clk) begin
    select     <= count_select;
    group      <= select[5:4];
    total_word <= select[0] ? messages_total : beats;
    for (int f = 0; f < 16; f++) begin
      feed_select[f] <= select[3:0] == 4'(f);
    end
  end

  always_comb begin
    error_word = '0;
    drop_word  = '0;
    for (int f = 0; f < 16; f++) begin
      error_word = error_word | (feed_errors[f] & {16{feed_select[f]}});
      drop_word  = drop_word | (feed_drops[f] & {16{feed_select[f]}});
    end
  end

  always_ff @(posedge clk) begin
    if (group == 2'd0) begin
      count_data <= {16'd0, error_word};
    end else if (group == 2'd1) begin
      count_data <= {16'd0, drop_word};
    end else begin
      count_data <= total_word;
    end
  end

endmodule
