// Template registers of a lane
//
// One register per buffer slot holds a template that arrives before its extraction starts. On
// every edge where a start is possible, the next slot's template, or the one arriving at that
// edge, is copied into the active register that the extractors read. This keeps the slot select
// off the extraction path and the start condition off the register's enable.
module lane_template (
  input  logic        lane_h,
  input  logic        reset_h,

  // template port, launched on clk_h
  input  logic        tpl_valid,
  input  logic        tpl_slot,
  input  logic [47:0] tpl_descriptors,

  // extraction control
  input  logic        start,
  input  logic        select_next,
  input  logic        next_slot,
  output logic [1:0]  template_ready,
  output logic [47:0] descriptors
);

  logic [1:0][47:0] slot_template;
  logic [1:0]       full;
  logic [1:0]       arrive;
  logic [1:0]       consume;

  assign arrive = {tpl_valid & tpl_slot, tpl_valid & ~tpl_slot};
  assign consume = {start & next_slot, start & ~next_slot};

  always_ff @(posedge lane_h) begin
    if (tpl_valid) begin
      slot_template[tpl_slot] <= tpl_descriptors;
    end
  end

  // A template that arrives on the edge where its extraction starts is consumed at once.
  always_ff @(posedge lane_h) begin
    if (reset_h) begin
      full <= '0;
    end else begin
      full <= (full | arrive) & ~consume;
    end
  end

  // ready includes a template arriving at this edge
  assign template_ready = full | arrive;

  // active template
  always_ff @(posedge lane_h) begin
    if (select_next) begin
      if (full[next_slot]) begin
        descriptors <= slot_template[next_slot];
      end else begin
        descriptors <= tpl_descriptors;
      end
    end
  end

  // every granted slot gets exactly one template
  // The check waits until reset_h has been asserted since power-up and since the last scan shift.
  // A lane_h edge can come at power-up before rst_n reaches the lane, and shift leaves the slots
  // in any state. The flag is kept out of synthesis.
`ifndef SYNTHESIS
  logic shifting;
  logic reset_h_seen = 1'b0;

  // the lane's scan enable, which has no port here
  assign shifting = mdp_lane.scan_en;

  always_ff @(posedge lane_h) begin
    if (shifting) begin
      reset_h_seen <= 1'b0;
    end else if (reset_h) begin
      reset_h_seen <= 1'b1;
    end
    if (!shifting && !reset_h && reset_h_seen && tpl_valid) begin
      template_overwrite: assert (!full[tpl_slot])
        else $error("lane template: second template for slot %0d before its extraction", tpl_slot);
    end
  end
`endif

endmodule
