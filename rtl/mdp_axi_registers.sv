// Configuration registers, template staging and the template write arbiter.
// Everything here is cleared by the configuration reset. A template write
// waits for a clk_h cycle in which no store reads a lookup, at most 16
// cycles, and is then sent to all four stores as a one-cycle pulse.

module mdp_axi_registers (
  input  logic         clk_h,
  input  logic         reset_cfg,
  // register writes
  input  logic         config_write,
  input  logic         template_data_write,
  input  logic [3:0]   write_index,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strobe,
  input  logic         template_request,
  // framer configuration
  output logic [15:0]  feed_enable,
  output logic [31:0]  feed_protocol,
  output logic [95:0]  feed_header_bytes,
  // template write to the stores
  output logic [127:0] tpl_write_data,
  output logic [7:0]   tpl_write_key,
  output logic         tpl_write,
  output logic         template_pending,
  input  logic [3:0]   tpl_busy
);

  logic [3:0] wait_count;
  logic       template_issue;

  // Feed configuration and staged template
  always_ff @(posedge clk_h) begin
    if (reset_cfg) begin
      feed_enable       <= '0;
      feed_protocol     <= '0;
      feed_header_bytes <= '0;
      tpl_write_data    <= '0;
    end else begin
      // Each register decoded on its own, so every select is constant
      for (int feed = 0; feed < 16; feed++) begin
        if (config_write && write_index == 4'(feed) && write_strobe[0]) begin
          feed_enable[feed]         <= write_data[0];
          feed_protocol[2*feed +: 2] <= write_data[5:4];
        end
        if (config_write && write_index == 4'(feed) && write_strobe[1]) begin
          feed_header_bytes[6*feed +: 6] <= write_data[13:8];
        end
      end
      for (int word = 0; word < 4; word++) begin
        for (int b = 0; b < 4; b++) begin
          if (template_data_write && write_index[1:0] == 2'(word) && write_strobe[b]) begin
            tpl_write_data[32*word + 8*b +: 8] <= write_data[8*b +: 8];
          end
        end
      end
    end
  end

  // Write arbiter
  assign template_issue = template_pending & (~|tpl_busy | &wait_count);

  always_ff @(posedge clk_h) begin
    if (reset_cfg) begin
      template_pending <= 1'b0;
      tpl_write        <= 1'b0;
      wait_count       <= 4'd0;
    end else begin
      tpl_write <= template_issue;
      if (template_request) begin
        template_pending <= 1'b1;
      end else if (template_issue) begin
        template_pending <= 1'b0;
        wait_count       <= 4'd0;
      end else if (template_pending) begin
        wait_count <= wait_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk_h) begin
    if (template_request) begin
      tpl_write_key <= write_data[7:0];
    end
  end

endmodule
