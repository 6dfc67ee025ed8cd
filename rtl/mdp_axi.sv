// AXI4-Lite register slave on clk_h, serving one access at a time.
// A write is taken once AW and W are both valid, ahead of a waiting read, and
// the readies come from registers. Counter reads set the select lines at the
// address handshake and capture the data two clk_h edges later. The handshake
// and response logic is reset by rst_n alone, so an access still open when the
// configuration reset asserts is answered with SLVERR.

// The two low address bits are ignored, because every register is a whole word.
/* verilator lint_off UNUSEDSIGNAL */
module mdp_axi (
  input  logic         clk_h,
  input  logic         reset,
  input  logic         reset_cfg,
  input  logic         reset_cfg_early,
  // AXI4-Lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [15:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  // template write to the four stores
  output logic         tpl_write,
  output logic [7:0]   tpl_write_key,
  output logic [127:0] tpl_write_data,
  input  logic [3:0]   tpl_busy,
  // framer configuration
  output logic [15:0]  feed_enable,
  output logic [31:0]  feed_protocol,
  output logic [95:0]  feed_header_bytes,
  // lane counters, registered on lane_h
  output logic [1:0]   cnt_select,
  input  logic [255:0] cnt_data,
  // framer counters, registered on clk_core
  output logic [5:0]   count_select,
  input  logic [31:0]  count_data
);
/* verilator lint_on UNUSEDSIGNAL */

  localparam logic [31:0] IDENTIFIER = 32'h4D445031;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_ACCEPT,
    READ_ACCEPT,
    TEMPLATE_WAIT,
    READ_SELECT,
    READ_CAPTURE,
    WRITE_RESPONSE,
    READ_RESPONSE
  } access_state_t;

  access_state_t state;
  logic          write_handshake;
  logic          read_handshake;
  logic          write_config;
  logic          write_template_data;
  logic          write_template;
  logic [13:0]   read_word;
  logic          read_counter_framer;
  logic          read_counter_lane;
  logic [3:0]    read_feed;
  logic [31:0]   read_value;
  logic          read_mapped;
  logic          write_error;
  logic          read_error;
  logic          template_pending;

  // Handshakes
  assign write_handshake = state == WRITE_ACCEPT && !reset_cfg_early && axi_awvalid && axi_wvalid;
  assign read_handshake  = state == READ_ACCEPT && !reset_cfg_early && axi_arvalid;

  // Write decode
  assign write_config        = axi_awaddr[15:6] == 10'h004;
  assign write_template_data = axi_awaddr[15:4] == 12'h020;
  assign write_template      = axi_awaddr[15:2] == 14'h0084 && axi_wstrb[0];

  // Access sequence
  always_ff @(posedge clk_h) begin
    if (reset) begin
      state       <= IDLE;
      write_error <= 1'b0;
      read_error  <= 1'b0;
      axi_rdata   <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            state <= WRITE_ACCEPT;
          end else if (axi_arvalid) begin
            state <= READ_ACCEPT;
          end
        end
        WRITE_ACCEPT: begin
          if (write_handshake && write_template) begin
            state <= TEMPLATE_WAIT;
          end else if (write_handshake) begin
            state       <= WRITE_RESPONSE;
            write_error <= !(write_config || write_template_data);
          end
        end
        READ_ACCEPT: begin
          if (read_handshake) begin
            state <= READ_SELECT;
          end
        end
        TEMPLATE_WAIT: begin
          if (tpl_write) begin
            state       <= WRITE_RESPONSE;
            write_error <= 1'b0;
          end else if (reset_cfg) begin
            state       <= WRITE_RESPONSE;
            write_error <= 1'b1;
          end
        end
        READ_SELECT: begin
          state <= READ_CAPTURE;
        end
        READ_CAPTURE: begin
          state      <= READ_RESPONSE;
          read_error <= reset_cfg || !read_mapped;
          axi_rdata  <= reset_cfg ? '0 : read_value;
        end
        WRITE_RESPONSE: begin
          if (axi_bready) begin
            state <= IDLE;
          end
        end
        READ_RESPONSE: begin
          if (axi_rready) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Read address, which also drives the counter selects
  always_ff @(posedge clk_h) begin
    if (read_handshake) begin
      read_word <= axi_araddr[15:2];
    end
  end

  assign cnt_select   = read_word[1:0];
  assign count_select = read_word[5:0];

  // Read data. The framer's counter comes first in the chain because it is
  // launched on clk_core and has one clk_core period to arrive here.
  assign read_counter_framer = read_word[13:6] == 8'h20 && read_word[5:0] <= 6'd33;
  assign read_counter_lane   = read_word[13:5] == 9'h020;
  assign read_feed           = read_word[3:0];

  always_comb begin
    read_mapped = 1'b1;
    if (read_counter_framer) begin
      read_value = count_data;
    end else if (read_counter_lane) begin
      read_value = cnt_data[32*read_word[4:2] +: 32];
    end else if (read_word == 14'h0000) begin
      read_value = IDENTIFIER;
    end else if (read_word == 14'h0001) begin
      read_value = {31'd0, template_pending};
    end else if (read_word[13:4] == 10'h004) begin
      read_value = {18'd0, feed_header_bytes[6*read_feed +: 6], 2'd0, feed_protocol[2*read_feed +: 2], 3'd0, feed_enable[read_feed]};
    end else if (read_word[13:2] == 12'h020) begin
      read_value = tpl_write_data[32*read_word[1:0] +: 32];
    end else begin
      read_value  = '0;
      read_mapped = 1'b0;
    end
  end

  // Ports: readies drop with the early configuration reset, valids with rst_n
  assign axi_awready = state == WRITE_ACCEPT && !reset_cfg_early;
  assign axi_wready  = axi_awready;
  assign axi_arready = state == READ_ACCEPT && !reset_cfg_early;
  assign axi_bvalid  = state == WRITE_RESPONSE && !reset;
  assign axi_rvalid  = state == READ_RESPONSE && !reset;
  assign axi_bresp   = {write_error, 1'b0};
  assign axi_rresp   = {read_error, 1'b0};

  // Configuration, staging and template write
  mdp_axi_registers u_registers (
    .clk_h               (clk_h),
    .reset_cfg           (reset_cfg),
    .config_write        (write_handshake && write_config),
    .template_data_write (write_handshake && write_template_data),
    .write_index         (axi_awaddr[5:2]),
    .write_data          (axi_wdata),
    .write_strobe        (axi_wstrb),
    .template_request    (write_handshake && write_template),
    .feed_enable         (feed_enable),
    .feed_protocol       (feed_protocol),
    .feed_header_bytes   (feed_header_bytes),
    .tpl_write_data      (tpl_write_data),
    .tpl_write_key       (tpl_write_key),
    .tpl_write           (tpl_write),
    .template_pending    (template_pending),
    .tpl_busy            (tpl_busy)
  );

endmodule
