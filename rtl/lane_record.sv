// Record assembly, record queue and credits of a lane
//
// The header register on lane_h loads together with the field registers of the extraction and
// flips a toggle, and the lane_q side enqueues the whole record at its next edge. The
// queue head is the record port's output register, and it is presented only with a credit in
// hand. Extraction reserves a place at its start, and a start is held back while the records
// started and not yet seen leaving fill the queue.
module lane_record #(
  parameter int CAPACITY = 3
) (
  input  logic        lane_h,
  input  logic        lane_q,
  input  logic        reset_h,
  input  logic        reset_q,
  input  logic        reset_credit,

  // extraction side (lane_h); the fields come from the field registers
  input  logic        reserve,
  input  logic        capture,
  input  logic [31:0] instrument,
  input  logic [63:0] order_ref,
  input  logic [63:0] price,
  input  logic [31:0] quantity,
  input  logic [3:0]  feed,
  input  logic [1:0]  protocol,
  input  logic [5:0]  message_type,
  input  logic [6:0]  length,
  input  logic        bad_framing,
  input  logic        bad_field,
  output logic        record_space,

  // record port (lane_q)
  output logic        rec_valid,
  output logic [31:0] rec_instrument,
  output logic [63:0] rec_order_ref,
  output logic [63:0] rec_price,
  output logic [31:0] rec_quantity,
  output logic [31:0] rec_header,
  input  logic        rec_credit,
  output logic        credit_stall
);

  // queue entries behind the head, for a capacity of 3 to 5 records
  localparam int DEPTH = CAPACITY - 1;
  localparam int POINTER_BITS = (DEPTH > 2) ? 2 : 1;
  localparam int FILL_BITS = (DEPTH > 3) ? 3 : 2;

  typedef struct packed {
    logic [31:0] instrument;
    logic [63:0] order_ref;
    logic [63:0] price;
    logic [31:0] quantity;
    logic [31:0] header;
  } record_t;

  // header register (lane_h)
  record_t     record;
  logic [31:0] header;
  logic        record_toggle;
  logic [10:0] sequence_number;
  logic [2:0]  issued;
  logic [2:0]  sent;

  always_ff @(posedge lane_h) begin
    if (capture) begin
      header <= {feed, protocol, message_type, length, bad_framing, bad_field, sequence_number};
    end
  end

  assign record = {instrument, order_ref, price, quantity, header};

  always_ff @(posedge lane_h) begin
    if (reset_h) begin
      record_toggle <= 1'b0;
      sequence_number <= '0;
      issued <= '0;
    end else begin
      if (capture) begin
        record_toggle <= ~record_toggle;
        sequence_number <= sequence_number + 11'd1;
      end
      if (reserve) begin
        issued <= issued + 3'd1;
      end
    end
  end

  assign record_space = (issued - sent) < 3'(CAPACITY);

  // arrival on lane_q
  //
  // Both toggles clear in reset. A toggle that reset_h clears while lane_q still runs is taken as
  // a record only after reset_q has asserted, and no message written after a reset is captured
  // before reset_q has released, so neither side gates the other.
  logic seen_toggle;
  logic arrival;

  always_ff @(posedge lane_q) begin
    if (reset_q) begin
      seen_toggle <= 1'b0;
    end else begin
      seen_toggle <= record_toggle;
    end
  end

  assign arrival = record_toggle ^ seen_toggle;

  // queue behind the head
  record_t                 entry [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [FILL_BITS-1:0]    fill;
  record_t                 head;
  logic                    head_full;
  logic                    head_valid;
  logic [3:0]              credit_count;
  logic [3:0]              credit_after;
  logic                    head_free;
  logic                    from_queue;
  logic                    to_head;
  logic                    push;
  logic                    head_full_next;

  assign head_free = ~head_full | head_valid;
  assign from_queue = head_free & (fill != '0);
  assign to_head = head_free & (fill == '0) & arrival;
  assign push = arrival & ~to_head;
  assign head_full_next = (head_full & ~head_valid) | from_queue | to_head;

  function automatic logic [POINTER_BITS-1:0] advance(logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge lane_q) begin
    if (push) begin
      entry[write_pointer] <= record;
    end
    if (from_queue) begin
      head <= entry[read_pointer];
    end else if (to_head) begin
      head <= record;
    end
  end

  // a record leaves at every lane_q edge where rec_valid is high
  always_ff @(posedge lane_q) begin
    if (reset_q) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      head_full <= 1'b0;
      head_valid <= 1'b0;
      sent <= '0;
    end else begin
      if (push) begin
        write_pointer <= advance(write_pointer);
      end
      if (from_queue) begin
        read_pointer <= advance(read_pointer);
      end
      fill <= fill + FILL_BITS'(push) - FILL_BITS'(from_queue);
      head_full <= head_full_next;
      head_valid <= head_full_next & (credit_after != 4'd0);
      if (head_valid) begin
        sent <= sent + 3'd1;
      end
    end
  end

  // credits, kept through reset_q
  assign credit_after = credit_count + 4'(rec_credit) - 4'(rec_valid);

  always_ff @(posedge lane_q) begin
    if (reset_credit) begin
      credit_count <= 4'd0;
    end else begin
      credit_count <= credit_after;
    end
  end

  // record port
  // rec_valid is gated with the power-on reset alone, which asserts at once while the divided
  // clocks stand still. The datapath reset changes a clk_core cycle before the common edge, so
  // gating with it would cut short a record that the book builder takes at that edge.
  assign rec_valid = head_valid & ~reset_credit;
  assign rec_instrument = head.instrument;
  assign rec_order_ref = head.order_ref;
  assign rec_price = head.price;
  assign rec_quantity = head.quantity;
  assign rec_header = head.header;
  assign credit_stall = head_full & ~head_valid;

  // queue and credit limits
  // Each check waits until its reset has been asserted, at power-up and again after every scan
  // shift. A lane_q edge can come at power-up before rst_n reaches the lane, and in shift
  // scan_clk clocks the counters with whatever the neighbours' scan flops drive, so the queue and
  // the credit count can hold any value until rst_n. The flags are kept out of synthesis, where
  // any extra register changes the mapping.
`ifndef SYNTHESIS
  logic shifting;
  logic reset_q_seen = 1'b0;
  logic reset_credit_seen = 1'b0;

  // the lane's scan enable, which has no port here
  assign shifting = mdp_lane.scan_en;

  always_ff @(posedge lane_q) begin
    if (shifting) begin
      reset_q_seen <= 1'b0;
      reset_credit_seen <= 1'b0;
    end else begin
      if (reset_q) begin
        reset_q_seen <= 1'b1;
      end
      if (reset_credit) begin
        reset_credit_seen <= 1'b1;
      end
    end
    if (!shifting && !reset_q && reset_q_seen) begin
      queue_overflow: assert (!(push && fill == FILL_BITS'(DEPTH)))
        else $error("lane record: record arrived with the queue full");
    end
    if (!shifting && !reset_credit && reset_credit_seen) begin
      credit_overflow: assert (!(rec_credit && !rec_valid && credit_count == 4'd15))
        else $error("lane record: more than 15 credits outstanding");
    end
  end
`endif

endmodule
