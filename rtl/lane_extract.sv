// Field extraction of a lane
//
// With four fields per cycle each record field has its own extractor and a message is extracted
// in one lane_h cycle. With three, the instrument extractor takes the quantity descriptor in a
// first pass and holds its result for one lane_h cycle, then extracts the instrument in the
// second pass together with the order reference and the price. The field registers load at the
// end of the last pass.
module lane_extract #(
  parameter int FIELDS_PER_CYCLE = 3
) (
  input  logic         lane_h,
  input  logic         capture,

  // used with three fields per cycle only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         second_pass,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [511:0] message,
  input  logic [6:0]   length,
  input  logic         message_bad,
  input  logic [47:0]  descriptors,
  output logic [31:0]  instrument,
  output logic [63:0]  order_ref,
  output logic [63:0]  price,
  output logic [31:0]  quantity,
  output logic         bad_field
);

  logic [63:0] order_ref_picked;
  logic        order_ref_fill;
  logic        order_ref_zero;
  logic        order_ref_bad;
  logic [63:0] price_picked;
  logic        price_fill;
  logic        price_zero;
  logic        price_bad;

  // order reference and price
  lane_extractor #(
    .BYTES(8)
  ) u_order_ref (
    .message(message),
    .length(length),
    .message_bad(message_bad),
    .descriptor(descriptors[23:12]),
    .picked(order_ref_picked),
    .fill(order_ref_fill),
    .zero(order_ref_zero),
    .bad_field(order_ref_bad)
  );

  lane_extractor #(
    .BYTES(8)
  ) u_price (
    .message(message),
    .length(length),
    .message_bad(message_bad),
    .descriptor(descriptors[35:24]),
    .picked(price_picked),
    .fill(price_fill),
    .zero(price_zero),
    .bad_field(price_bad)
  );

  lane_field #(
    .BYTES(8)
  ) u_order_ref_field (
    .lane_h(lane_h),
    .load(capture),
    .picked(order_ref_picked),
    .fill(order_ref_fill),
    .zero(order_ref_zero),
    .width_m1(descriptors[20:18]),
    .value(order_ref)
  );

  lane_field #(
    .BYTES(8)
  ) u_price_field (
    .lane_h(lane_h),
    .load(capture),
    .picked(price_picked),
    .fill(price_fill),
    .zero(price_zero),
    .width_m1(descriptors[32:30]),
    .value(price)
  );

  // instrument and quantity
  if (FIELDS_PER_CYCLE == 3) begin : g_two_passes
    logic [11:0] short_descriptor;
    logic [31:0] short_picked;
    logic        short_fill;
    logic        short_zero;
    logic        short_bad;
    logic [31:0] quantity_picked;
    logic        quantity_fill;
    logic        quantity_zero;
    logic        quantity_bad;

    assign short_descriptor = second_pass ? descriptors[11:0] : descriptors[47:36];

    lane_extractor #(
      .BYTES(4)
    ) u_short (
      .message(message),
      .length(length),
      .message_bad(message_bad),
      .descriptor(short_descriptor),
      .picked(short_picked),
      .fill(short_fill),
      .zero(short_zero),
      .bad_field(short_bad)
    );

    // Loaded on every edge: the field register takes it at the end of the second pass, one
    // edge after the first pass left the quantity here.
    always_ff @(posedge lane_h) begin
      quantity_picked <= short_picked;
      quantity_fill <= short_fill;
      quantity_zero <= short_zero;
      quantity_bad <= short_bad;
    end

    lane_field #(
      .BYTES(4)
    ) u_instrument_field (
      .lane_h(lane_h),
      .load(capture),
      .picked(short_picked),
      .fill(short_fill),
      .zero(short_zero),
      .width_m1(descriptors[8:6]),
      .value(instrument)
    );

    lane_field #(
      .BYTES(4)
    ) u_quantity_field (
      .lane_h(lane_h),
      .load(capture),
      .picked(quantity_picked),
      .fill(quantity_fill),
      .zero(quantity_zero),
      .width_m1(descriptors[44:42]),
      .value(quantity)
    );

    assign bad_field = short_bad | order_ref_bad | price_bad | quantity_bad;
  end else begin : g_one_pass
    logic [31:0] instrument_picked;
    logic        instrument_fill;
    logic        instrument_zero;
    logic        instrument_bad;
    logic [31:0] quantity_picked;
    logic        quantity_fill;
    logic        quantity_zero;
    logic        quantity_bad;

    lane_extractor #(
      .BYTES(4)
    ) u_instrument (
      .message(message),
      .length(length),
      .message_bad(message_bad),
      .descriptor(descriptors[11:0]),
      .picked(instrument_picked),
      .fill(instrument_fill),
      .zero(instrument_zero),
      .bad_field(instrument_bad)
    );

    lane_extractor #(
      .BYTES(4)
    ) u_quantity (
      .message(message),
      .length(length),
      .message_bad(message_bad),
      .descriptor(descriptors[47:36]),
      .picked(quantity_picked),
      .fill(quantity_fill),
      .zero(quantity_zero),
      .bad_field(quantity_bad)
    );

    lane_field #(
      .BYTES(4)
    ) u_instrument_field (
      .lane_h(lane_h),
      .load(capture),
      .picked(instrument_picked),
      .fill(instrument_fill),
      .zero(instrument_zero),
      .width_m1(descriptors[8:6]),
      .value(instrument)
    );

    lane_field #(
      .BYTES(4)
    ) u_quantity_field (
      .lane_h(lane_h),
      .load(capture),
      .picked(quantity_picked),
      .fill(quantity_fill),
      .zero(quantity_zero),
      .width_m1(descriptors[44:42]),
      .value(quantity)
    );

    assign bad_field = instrument_bad | order_ref_bad | price_bad | quantity_bad;
  end

endmodule
