// Extraction control of a lane
//
// Extraction of the next slot (0, 1, 0, 1 from reset) starts at a lane_h edge where its message
// is complete or its last segment is being written, its template is in or arriving, and the
// record queue has room. The framer's slot credit toggle flips at every start. Starts are at least
// two lane_h cycles apart, so records reach lane_q at most once per lane_q cycle, and with three
// fields per cycle the second of the two lane_h cycles is the second pass.
module lane_control #(
  parameter int FIELDS_PER_CYCLE = 3
) (
  input  logic       lane_h,
  input  logic       reset_h,
  input  logic [1:0] slot_ready,
  input  logic [1:0] slot_arriving,
  input  logic [1:0] template_ready,
  input  logic       record_space,
  output logic       start,
  output logic       select_next,
  output logic       next_slot,
  output logic       read_slot,
  output logic [1:0] started,
  output logic       wr_credit,
  output logic       extract_busy,
  output logic       second_pass,
  output logic       capture
);

  logic       first_pass;
  logic [1:0] message_ready;
  logic       credit_toggle;

  // A last segment at the write port is written at this edge, so its message counts as complete
  // here already. Without this bypass of the complete flag a slot whose message ends at a lane_h
  // edge would start one lane_h cycle later and miss the slot loop.
  assign message_ready = slot_ready | slot_arriving;

  assign select_next = ~first_pass;
  assign start = select_next & message_ready[next_slot] & template_ready[next_slot] & record_space;

  // next slot and start toggles
  always_ff @(posedge lane_h) begin
    if (reset_h) begin
      next_slot <= 1'b0;
      started <= '0;
      first_pass <= 1'b0;
    end else begin
      next_slot <= next_slot ^ start;
      started[next_slot] <= started[next_slot] ^ start;
      first_pass <= start;
    end
  end

  // The credit toggle is a copy of next_slot in its own register, so that it can sit at the
  // south-edge pin while next_slot stays beside the extraction it steers.
  always_ff @(posedge lane_h) begin
    if (reset_h) begin
      credit_toggle <= 1'b0;
    end else begin
      credit_toggle <= credit_toggle ^ start;
    end
  end

  assign wr_credit = credit_toggle;

  // The buffer's read select has its own register, apart from the credit and start logic,
  // because it drives the slot multiplexer of every buffer byte. It follows the next slot on
  // every edge where a start is possible, so start itself stays off its enable.
  always_ff @(posedge lane_h) begin
    if (select_next) begin
      read_slot <= next_slot;
    end
  end

  // passes
  if (FIELDS_PER_CYCLE == 3) begin : g_two_passes
    logic second_pass_q;

    always_ff @(posedge lane_h) begin
      if (reset_h) begin
        second_pass_q <= 1'b0;
      end else begin
        second_pass_q <= first_pass;
      end
    end

    assign second_pass = second_pass_q;
    assign extract_busy = first_pass | second_pass_q;
    assign capture = second_pass_q;
  end else begin : g_one_pass
    assign second_pass = 1'b0;
    assign extract_busy = first_pass;
    assign capture = first_pass;
  end

endmodule
