// Event counters of a lane, read through a registered select on lane_h
module lane_counters (
  input  logic        lane_h,
  input  logic        lane_q,
  input  logic        reset_h,
  input  logic        reset_q,
  input  logic        message_extracted,
  input  logic        record_sent,
  input  logic        record_bad,
  input  logic        credit_stall,
  input  logic [1:0]  cnt_select,
  output logic [31:0] cnt_data
);

  logic [31:0] messages;
  logic [31:0] records;
  logic [31:0] bad_records;
  logic [31:0] stall_cycles;

  // messages extracted (lane_h)
  always_ff @(posedge lane_h) begin
    if (reset_h) begin
      messages <= '0;
    end else if (message_extracted) begin
      messages <= messages + 32'd1;
    end
  end

  // records sent and credit stalls (lane_q)
  always_ff @(posedge lane_q) begin
    if (reset_q) begin
      records <= '0;
      bad_records <= '0;
      stall_cycles <= '0;
    end else begin
      if (record_sent) begin
        records <= records + 32'd1;
      end
      if (record_sent && record_bad) begin
        bad_records <= bad_records + 32'd1;
      end
      if (credit_stall) begin
        stall_cycles <= stall_cycles + 32'd1;
      end
    end
  end

  // read port
  always_ff @(posedge lane_h) begin
    case (cnt_select)
      2'd0: cnt_data <= messages;
      2'd1: cnt_data <= records;
      2'd2: cnt_data <= bad_records;
      2'd3: cnt_data <= stall_cycles;
    endcase
  end

endmodule
