// Lane partition: message buffer, field extraction and record port
//
// Messages are written into two buffer slots on clk_core, extracted on lane_h with the template
// that the store sends for the same slot, and leave as 224-bit records on lane_q under credits
// from the book builder. Every message written gives exactly one record, in order, also when it
// is bad.
module mdp_lane #(
  parameter int FIELDS_PER_CYCLE = 3  // 3 or 4
) (
  input  logic         clk_core,
  input  logic         lane_h,
  input  logic         lane_q,
  input  logic         reset_core,
  input  logic         reset_h,
  input  logic         reset_q,
  input  logic         reset_credit,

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
  output logic         wr_credit,

  // template port (lane_h); descriptor bits [31:12] are reserved
  input  logic         tpl_valid,
  input  logic         tpl_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] tpl_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // counter read (lane_h)
  input  logic [1:0]   cnt_select,
  output logic [31:0]  cnt_data,

  // record port (lane_q)
  output logic         rec_valid,
  output logic [31:0]  rec_instrument,
  output logic [63:0]  rec_order_ref,
  output logic [63:0]  rec_price,
  output logic [31:0]  rec_quantity,
  output logic [31:0]  rec_header,
  input  logic         rec_credit,

  // scan chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Record capacity for the full rate of one message every four clk_core cycles. A start sees a
  // record leave at most 12 clk_core cycles after that record's own start (14 with two passes),
  // so two (three) earlier records are still counted when the next one starts.
  localparam int RECORD_CAPACITY = (FIELDS_PER_CYCLE == 3) ? 4 : 3;

  logic [1:0]   slot_ready;
  logic [1:0]   slot_arriving;
  logic [511:0] read_message;
  logic [6:0]   read_length;
  logic         read_bad;
  logic [3:0]   read_feed;
  logic [1:0]   read_protocol;
  logic [5:0]   read_type;

  logic [47:0]  tpl_descriptors;
  logic [1:0]   template_ready;
  logic [47:0]  descriptors;

  logic         start;
  logic         select_next;
  logic         next_slot;
  logic         read_slot;
  logic [1:0]   started;
  logic         extract_busy;
  logic         second_pass;
  logic         capture;

  logic [31:0]  instrument;
  logic [63:0]  order_ref;
  logic [63:0]  price;
  logic [31:0]  quantity;
  logic         bad_field;

  logic         record_space;
  logic         credit_stall;

  // message buffer
  lane_buffer u_buffer (
    .clk_core(clk_core),
    .reset_core(reset_core),
    .wr_valid(wr_valid),
    .wr_slot(wr_slot),
    .wr_base(wr_base),
    .wr_count(wr_count),
    .wr_data(wr_data),
    .wr_last(wr_last),
    .wr_length(wr_length),
    .wr_bad(wr_bad),
    .wr_feed(wr_feed),
    .wr_protocol(wr_protocol),
    .wr_type(wr_type),
    .started(started),
    .extract_busy(extract_busy),
    .read_slot(read_slot),
    .slot_ready(slot_ready),
    .read_message(read_message),
    .read_length(read_length),
    .read_bad(read_bad),
    .read_feed(read_feed),
    .read_protocol(read_protocol),
    .read_type(read_type)
  );

  // last segment at the write port, for the start bypass
  assign slot_arriving = {wr_valid & wr_last & wr_slot, wr_valid & wr_last & ~wr_slot};

  // templates
  assign tpl_descriptors = {tpl_data[107:96], tpl_data[75:64], tpl_data[43:32], tpl_data[11:0]};

  lane_template u_template (
    .lane_h(lane_h),
    .reset_h(reset_h),
    .tpl_valid(tpl_valid),
    .tpl_slot(tpl_slot),
    .tpl_descriptors(tpl_descriptors),
    .start(start),
    .select_next(select_next),
    .next_slot(next_slot),
    .template_ready(template_ready),
    .descriptors(descriptors)
  );

  // extraction
  lane_control #(
    .FIELDS_PER_CYCLE(FIELDS_PER_CYCLE)
  ) u_control (
    .lane_h(lane_h),
    .reset_h(reset_h),
    .slot_ready(slot_ready),
    .slot_arriving(slot_arriving),
    .template_ready(template_ready),
    .record_space(record_space),
    .start(start),
    .select_next(select_next),
    .next_slot(next_slot),
    .read_slot(read_slot),
    .started(started),
    .wr_credit(wr_credit),
    .extract_busy(extract_busy),
    .second_pass(second_pass),
    .capture(capture)
  );

  lane_extract #(
    .FIELDS_PER_CYCLE(FIELDS_PER_CYCLE)
  ) u_extract (
    .lane_h(lane_h),
    .capture(capture),
    .second_pass(second_pass),
    .message(read_message),
    .length(read_length),
    .message_bad(read_bad),
    .descriptors(descriptors),
    .instrument(instrument),
    .order_ref(order_ref),
    .price(price),
    .quantity(quantity),
    .bad_field(bad_field)
  );

  // records
  lane_record #(
    .CAPACITY(RECORD_CAPACITY)
  ) u_record (
    .lane_h(lane_h),
    .lane_q(lane_q),
    .reset_h(reset_h),
    .reset_q(reset_q),
    .reset_credit(reset_credit),
    .reserve(start),
    .capture(capture),
    .instrument(instrument),
    .order_ref(order_ref),
    .price(price),
    .quantity(quantity),
    .feed(read_feed),
    .protocol(read_protocol),
    .message_type(read_type),
    .length(read_length),
    .bad_framing(read_bad),
    .bad_field(bad_field),
    .record_space(record_space),
    .rec_valid(rec_valid),
    .rec_instrument(rec_instrument),
    .rec_order_ref(rec_order_ref),
    .rec_price(rec_price),
    .rec_quantity(rec_quantity),
    .rec_header(rec_header),
    .rec_credit(rec_credit),
    .credit_stall(credit_stall)
  );

  // counters
  lane_counters u_counters (
    .lane_h(lane_h),
    .lane_q(lane_q),
    .reset_h(reset_h),
    .reset_q(reset_q),
    .message_extracted(capture),
    .record_sent(rec_valid),
    .record_bad(rec_header[12] | rec_header[11]),
    .credit_stall(credit_stall),
    .cnt_select(cnt_select),
    .cnt_data(cnt_data)
  );

  assign scan_out = 4'b0000;

endmodule
