// Field register of a record
//
// Holds the selected bytes, the sign fill, the zero condition and the width of one field, and
// forms the record field after the register: bytes above the width take the fill, and the whole
// field reads zero when the zero condition is set.
module lane_field #(
  parameter int BYTES = 8
) (
  input  logic               lane_h,
  input  logic               load,
  input  logic [8*BYTES-1:0] picked,
  input  logic               fill,
  input  logic               zero,
  input  logic [2:0]         width_m1,
  output logic [8*BYTES-1:0] value
);

  logic [8*BYTES-1:0] picked_q;
  logic               fill_q;
  logic               zero_q;
  logic [2:0]         width_m1_q;

  always_ff @(posedge lane_h) begin
    if (load) begin
      picked_q <= picked;
      fill_q <= fill;
      zero_q <= zero;
      width_m1_q <= width_m1;
    end
  end

  always_comb begin
    for (int k = 0; k < BYTES; k++) begin
      if (zero_q) begin
        value[8 * k +: 8] = 8'h00;
      end else if (3'(k) <= width_m1_q) begin
        value[8 * k +: 8] = picked_q[8 * k +: 8];
      end else begin
        value[8 * k +: 8] = {8{fill_q}};
      end
    end
  end

endmodule
