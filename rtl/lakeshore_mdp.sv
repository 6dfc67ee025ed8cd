// lakeshore-mdp top: ingest, framing and the write bus on clk_core, template stores and AXI on
// clk_h, the clock generator with one divider per lane, and eight hardened lanes in one row.
// Resets are synchronised here for every domain, the lanes' too, so every lane pin is synchronous
// to its own clock. rst_core_n is synchronised once on the core clock and retimed into each divided
// domain, so all lanes stop launching records at the same lane_q edge.

module lakeshore_mdp (
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         rst_n,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  output logic         clk_phase,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic [4:0]   in_bytes,
  input  logic [3:0]   in_feed,
  input  logic         in_sop,
  input  logic         in_eop,

  output logic [255:0] rec_instrument,
  output logic [511:0] rec_order_ref,
  output logic [511:0] rec_price,
  output logic [255:0] rec_quantity,
  output logic [255:0] rec_header,
  output logic [7:0]   rec_valid,
  input  logic [7:0]   rec_credit,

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

  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // Clocks
  logic       core_clock;
  logic       clk_h;
  logic       phase_sync;
  logic [7:0] lane_h;
  logic [7:0] lane_q;

  // Resets
  logic       clock_reset;
  logic       core_request;
  logic       core_power_on;
  logic       phase_step;
  logic       datapath_request;
  logic       datapath_reset;
  logic [7:0] lane_datapath_reset;
  logic       axi_reset;
  logic       cfg_reset;
  logic       cfg_reset_early;
  logic [7:0] credit_reset;

  // Ingest to framer
  logic         fifo_almost_full;
  logic         write_valid;
  logic [138:0] write_beat;
  logic         head_valid;
  logic [138:0] head_beat;
  logic         head_take;

  // Framer to crossbar
  logic [127:0] segment_data;
  logic [23:0]  segment_lane;
  logic [2:0]   segment_slot;
  logic [11:0]  segment_rotate;
  logic [17:0]  segment_base;
  logic [14:0]  segment_count;
  logic [2:0]   segment_last;
  logic [20:0]  segment_length;
  logic [2:0]   segment_bad;
  logic [17:0]  segment_type;
  logic [11:0]  segment_feed;
  logic [5:0]   segment_protocol;

  // Crossbar to write bus
  logic [23:0]  bus_lane;
  logic [2:0]   bus_slot;
  logic [17:0]  bus_base;
  logic [14:0]  bus_count;
  logic [383:0] bus_data;
  logic [2:0]   bus_last;
  logic [20:0]  bus_length;
  logic [2:0]   bus_bad;
  logic [17:0]  bus_type;
  logic [11:0]  bus_feed;
  logic [5:0]   bus_protocol;

  // Write ports of the lanes
  logic [7:0]    wr_valid;
  logic [7:0]    wr_slot;
  logic [47:0]   wr_base;
  logic [39:0]   wr_count;
  logic [1023:0] wr_data;
  logic [7:0]    wr_last;
  logic [55:0]   wr_length;
  logic [7:0]    wr_bad;
  logic [31:0]   wr_feed;
  logic [15:0]   wr_protocol;
  logic [47:0]   wr_type;
  logic [7:0]    wr_credit;

  // Lookups and templates
  logic [3:0]   lookup_valid;
  logic [3:0]   lookup_lane;
  logic [3:0]   lookup_slot;
  logic [31:0]  lookup_key;
  logic [3:0]   lookup_ready;
  logic         tpl_write;
  logic [7:0]   tpl_write_key;
  logic [127:0] tpl_write_data;
  logic [3:0]   tpl_busy;
  logic [7:0]   tpl_valid;
  logic [3:0]   tpl_slot;
  logic [511:0] tpl_data;

  // Configuration and counters
  logic [15:0]  feed_enable;
  logic [31:0]  feed_protocol;
  logic [95:0]  feed_header_bytes;
  logic [1:0]   cnt_select;
  logic [255:0] cnt_data;
  logic [5:0]   count_select;
  logic [31:0]  count_data;

  // Clock generator
  mdp_clock_gen u_clock_gen (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .reset      (clock_reset),
    .core_clock (core_clock),
    .clk_h      (clk_h),
    .sync       (phase_sync),
    .step       (phase_step),
    .clk_phase  (clk_phase)
  );

  // Core clock resets
  // The clock generator leaves rst_n first. The datapath follows eight cycles later, after
  // every divided domain has seen its reset on its first edges, so that no stale wr_credit toggle
  // is taken for a returned credit. rst_core_n is synchronised once and then aligned with the
  // phase, so every domain of the datapath, the lanes' too, enters and leaves reset at one
  // common rising edge.
  mdp_reset_sync u_reset_clock (
    .clk         (core_clock),
    .power_on_n  (rst_n),
    .request_n   (1'b1),
    .scan_mode   (scan_mode),
    .reset       (clock_reset),
    .reset_early ()
  );

  mdp_reset_delay u_reset_delay (
    .clk        (core_clock),
    .power_on_n (rst_n),
    .hold       (clock_reset),
    .scan_mode  (scan_mode),
    .reset      (core_power_on)
  );

  mdp_reset_sync u_reset_core (
    .clk         (core_clock),
    .power_on_n  (rst_n),
    .request_n   (rst_core_n),
    .scan_mode   (scan_mode),
    .reset       (),
    .reset_early (core_request)
  );

  // The aligned register drives the top's own datapath, and each lane has a copy beside its
  // divider that drives only its three reset pins. One register for all 24 pins across the row
  // missed setup once the clock trees were built. The copies share D, enable, clock and set, so all
  // nine change at the same edge.
  assign datapath_request = core_power_on | core_request;

  mdp_reset_align u_reset_align (
    .clk        (core_clock),
    .power_on_n (rst_n),
    .request    (datapath_request),
    .step       (phase_step),
    .scan_mode  (scan_mode),
    .reset      (datapath_reset)
  );

  // clk_h resets
  mdp_reset_sync u_reset_axi (
    .clk         (clk_h),
    .power_on_n  (rst_n),
    .request_n   (1'b1),
    .scan_mode   (scan_mode),
    .reset       (axi_reset),
    .reset_early ()
  );

  mdp_reset_sync u_reset_cfg (
    .clk         (clk_h),
    .power_on_n  (rst_n),
    .request_n   (rst_cfg_n),
    .scan_mode   (scan_mode),
    .reset       (cfg_reset),
    .reset_early (cfg_reset_early)
  );

  // Ingest and FIFO
  mdp_ingest u_ingest (
    .clk              (core_clock),
    .reset            (datapath_reset),
    .reset_early      (datapath_reset),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_bytes         (in_bytes),
    .in_feed          (in_feed),
    .in_sop           (in_sop),
    .in_eop           (in_eop),
    .fifo_almost_full (fifo_almost_full),
    .write_valid      (write_valid),
    .write_beat       (write_beat)
  );

  mdp_fifo u_fifo (
    .clk         (core_clock),
    .reset       (datapath_reset),
    .write_valid (write_valid),
    .write_beat  (write_beat),
    .almost_full (fifo_almost_full),
    .head_valid  (head_valid),
    .head_beat   (head_beat),
    .head_take   (head_take)
  );

  // Framer
  mdp_framer u_framer (
    .clk               (core_clock),
    .reset             (datapath_reset),
    .head_valid        (head_valid),
    .head_beat         (head_beat),
    .head_take         (head_take),
    .feed_enable       (feed_enable),
    .feed_protocol     (feed_protocol),
    .feed_header_bytes (feed_header_bytes),
    .wr_credit         (wr_credit),
    .lookup_valid      (lookup_valid),
    .lookup_lane       (lookup_lane),
    .lookup_slot       (lookup_slot),
    .lookup_key        (lookup_key),
    .lookup_ready      (lookup_ready),
    .segment_data      (segment_data),
    .segment_lane      (segment_lane),
    .segment_slot      (segment_slot),
    .segment_rotate    (segment_rotate),
    .segment_base      (segment_base),
    .segment_count     (segment_count),
    .segment_last      (segment_last),
    .segment_length    (segment_length),
    .segment_bad       (segment_bad),
    .segment_type      (segment_type),
    .segment_feed      (segment_feed),
    .segment_protocol  (segment_protocol),
    .count_select      (count_select),
    .count_data        (count_data)
  );

  // Crossbar and write bus
  mdp_crossbar u_crossbar (
    .clk              (core_clock),
    .reset            (datapath_reset),
    .segment_data     (segment_data),
    .segment_lane     (segment_lane),
    .segment_slot     (segment_slot),
    .segment_rotate   (segment_rotate),
    .segment_base     (segment_base),
    .segment_count    (segment_count),
    .segment_last     (segment_last),
    .segment_length   (segment_length),
    .segment_bad      (segment_bad),
    .segment_type     (segment_type),
    .segment_feed     (segment_feed),
    .segment_protocol (segment_protocol),
    .bus_lane         (bus_lane),
    .bus_slot         (bus_slot),
    .bus_base         (bus_base),
    .bus_count        (bus_count),
    .bus_data         (bus_data),
    .bus_last         (bus_last),
    .bus_length       (bus_length),
    .bus_bad          (bus_bad),
    .bus_type         (bus_type),
    .bus_feed         (bus_feed),
    .bus_protocol     (bus_protocol)
  );

  mdp_write_bus u_write_bus (
    .clk          (core_clock),
    .reset        (datapath_reset),
    .bus_lane     (bus_lane),
    .bus_slot     (bus_slot),
    .bus_base     (bus_base),
    .bus_count    (bus_count),
    .bus_data     (bus_data),
    .bus_last     (bus_last),
    .bus_length   (bus_length),
    .bus_bad      (bus_bad),
    .bus_type     (bus_type),
    .bus_feed     (bus_feed),
    .bus_protocol (bus_protocol),
    .wr_valid     (wr_valid),
    .wr_slot      (wr_slot),
    .wr_base      (wr_base),
    .wr_count     (wr_count),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .wr_length    (wr_length),
    .wr_bad       (wr_bad),
    .wr_feed      (wr_feed),
    .wr_protocol  (wr_protocol),
    .wr_type      (wr_type)
  );

  // AXI slave
  mdp_axi u_axi (
    .clk_h             (clk_h),
    .reset             (axi_reset),
    .reset_cfg         (cfg_reset),
    .reset_cfg_early   (cfg_reset_early),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .tpl_write         (tpl_write),
    .tpl_write_key     (tpl_write_key),
    .tpl_write_data    (tpl_write_data),
    .tpl_busy          (tpl_busy),
    .feed_enable       (feed_enable),
    .feed_protocol     (feed_protocol),
    .feed_header_bytes (feed_header_bytes),
    .cnt_select        (cnt_select),
    .cnt_data          (cnt_data),
    .count_select      (count_select),
    .count_data        (count_data)
  );

  // Template stores, one copy per lane pair
  mdp_template_store u_store_0 (
    .clk_core       (core_clock),
    .clk_h          (clk_h),
    .reset_core     (datapath_reset),
    .reset_h        (datapath_reset),
    .lookup_valid   (lookup_valid[0]),
    .lookup_lane    (lookup_lane[0]),
    .lookup_slot    (lookup_slot[0]),
    .lookup_key     (lookup_key[7:0]),
    .lookup_ready   (lookup_ready[0]),
    .tpl_write      (tpl_write),
    .tpl_write_key  (tpl_write_key),
    .tpl_write_data (tpl_write_data),
    .tpl_busy       (tpl_busy[0]),
    .tpl_valid      (tpl_valid[1:0]),
    .tpl_slot       (tpl_slot[0]),
    .tpl_data       (tpl_data[127:0])
  );

  mdp_template_store u_store_1 (
    .clk_core       (core_clock),
    .clk_h          (clk_h),
    .reset_core     (datapath_reset),
    .reset_h        (datapath_reset),
    .lookup_valid   (lookup_valid[1]),
    .lookup_lane    (lookup_lane[1]),
    .lookup_slot    (lookup_slot[1]),
    .lookup_key     (lookup_key[15:8]),
    .lookup_ready   (lookup_ready[1]),
    .tpl_write      (tpl_write),
    .tpl_write_key  (tpl_write_key),
    .tpl_write_data (tpl_write_data),
    .tpl_busy       (tpl_busy[1]),
    .tpl_valid      (tpl_valid[3:2]),
    .tpl_slot       (tpl_slot[1]),
    .tpl_data       (tpl_data[255:128])
  );

  mdp_template_store u_store_2 (
    .clk_core       (core_clock),
    .clk_h          (clk_h),
    .reset_core     (datapath_reset),
    .reset_h        (datapath_reset),
    .lookup_valid   (lookup_valid[2]),
    .lookup_lane    (lookup_lane[2]),
    .lookup_slot    (lookup_slot[2]),
    .lookup_key     (lookup_key[23:16]),
    .lookup_ready   (lookup_ready[2]),
    .tpl_write      (tpl_write),
    .tpl_write_key  (tpl_write_key),
    .tpl_write_data (tpl_write_data),
    .tpl_busy       (tpl_busy[2]),
    .tpl_valid      (tpl_valid[5:4]),
    .tpl_slot       (tpl_slot[2]),
    .tpl_data       (tpl_data[383:256])
  );

  mdp_template_store u_store_3 (
    .clk_core       (core_clock),
    .clk_h          (clk_h),
    .reset_core     (datapath_reset),
    .reset_h        (datapath_reset),
    .lookup_valid   (lookup_valid[3]),
    .lookup_lane    (lookup_lane[3]),
    .lookup_slot    (lookup_slot[3]),
    .lookup_key     (lookup_key[31:24]),
    .lookup_ready   (lookup_ready[3]),
    .tpl_write      (tpl_write),
    .tpl_write_key  (tpl_write_key),
    .tpl_write_data (tpl_write_data),
    .tpl_busy       (tpl_busy[3]),
    .tpl_valid      (tpl_valid[7:6]),
    .tpl_slot       (tpl_slot[3]),
    .tpl_data       (tpl_data[511:384])
  );

  // Lane 0: divider, resets and partition
  mdp_lane_divider u_divider_0 (
    .core_clock (core_clock),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .reset      (clock_reset),
    .sync       (phase_sync),
    .lane_h     (lane_h[0]),
    .lane_q     (lane_q[0])
  );

  mdp_reset_sync u_reset_credit_0 (
    .clk         (lane_q[0]),
    .power_on_n  (rst_n),
    .request_n   (1'b1),
    .scan_mode   (scan_mode),
    .reset       (credit_reset[0]),
    .reset_early ()
  );

  mdp_reset_align u_reset_align_lane_0 (
    .clk        (core_clock),
    .power_on_n (rst_n),
    .request    (datapath_request),
    .step       (phase_step),
    .scan_mode  (scan_mode),
    .reset      (lane_datapath_reset[0])
  );

  mdp_lane u_lane_0 (
    .clk_core       (core_clock),
    .lane_h         (lane_h[0]),
    .lane_q         (lane_q[0]),
    .reset_core     (lane_datapath_reset[0]),
    .reset_h        (lane_datapath_reset[0]),
    .reset_q        (lane_datapath_reset[0]),
    .reset_credit   (credit_reset[0]),
    .wr_valid       (wr_valid[0]),
    .wr_slot        (wr_slot[0]),
    .wr_base        (wr_base[5:0]),
    .wr_count       (wr_count[4:0]),
    .wr_data        (wr_data[127:0]),
    .wr_last        (wr_last[0]),
    .wr_length      (wr_length[6:0]),
    .wr_bad         (wr_bad[0]),
    .wr_feed        (wr_feed[3:0]),
    .wr_protocol    (wr_protocol[1:0]),
    .wr_type        (wr_type[5:0]),
    .wr_credit      (wr_credit[0]),
    .tpl_valid      (tpl_valid[0]),
    .tpl_slot       (tpl_slot[0]),
    .tpl_data       (tpl_data[127:0]),
    .cnt_select     (cnt_select),
    .cnt_data       (cnt_data[31:0]),
    .rec_valid      (rec_valid[0]),
    .rec_instrument (rec_instrument[31:0]),
    .rec_order_ref  (rec_order_ref[63:0]),
    .rec_price      (rec_price[63:0]),
    .rec_quantity   (rec_quantity[31:0]),
    .rec_header     (rec_header[31:0]),
    .rec_credit     (rec_credit[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  // Lane 1: divider, resets and partition
  mdp_lane_divider u_divider_1 (
    .core_clock (core_clock),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .reset      (clock_reset),
    .sync       (phase_sync),
    .lane_h     (lane_h[1]),
    .lane_q     (lane_q[1])
  );

  mdp_reset_sync u_reset_credit_1 (
    .clk         (lane_q[1]),
    .power_on_n  (rst_n),
    .request_n   (1'b1),
    .scan_mode   (scan_mode),
    .reset       (credit_reset[1]),
    .reset_early ()
  );

  mdp_reset_align u_reset_align_lane_1 (
    .clk        (core_clock),
    .power_on_n (rst_n),
    .request    (datapath_request),
    .step       (phase_step),
    .scan_mode  (scan_mode),
    .reset      (lane_datapath_reset[1])
  );

  mdp_lane u_lane_1 (
    .clk_core       (core_clock),
    .lane_h         (lane_h[1]),
    .lane_q         (lane_q[1]),
    .reset_core     (lane_datapath_reset[1]),
    .reset_h        (lane_datapath_reset[1]),
    .reset_q        (lane_datapath_reset[1]),
    .reset_credit   (credit_reset[1]),
    .wr_valid       (wr_valid[1]),
    .wr_slot        (wr_slot[1]),
    .wr_base        (wr_base[11:6]),
    .wr_count       (wr_count[9:5]),
    .wr_data        (wr_data[255:128]),
    .wr_last        (wr_last[1]),
    .wr_length      (wr_length[13:7]),
    .wr_bad         (wr_bad[1]),
    .wr_feed        (wr_feed[7:4]),
    .wr_protocol    (wr_protocol[3:2]),
    .wr_type        (wr_type[11:6]),
    .wr_credit      (wr_credit[1]),
    .tpl_valid      (tpl_valid[1]),
    .tpl_slot       (tpl_slot[0]),
    .tpl_data       (tpl_data[127:0]),
    .cnt_select     (cnt_select),
    .cnt_data       (cnt_data[63:32]),
    .rec_valid      (rec_valid[1]),
    .rec_instrument (rec_instrument[63:32]),
    .rec_order_ref  (rec_order_ref[127:64]),
    .rec_price      (rec_price[127:64]),
    .rec_quantity   (rec_quantity[63:32]),
    .rec_header     (rec_header[63:32]),
    .rec_credit     (rec_credit[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  // Lane 2: divider, resets and partition
  mdp_lane_divider u_divider_2 (
    .core_clock (core_clock),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .reset      (clock_reset),
    .sync       (phase_sync),
    .lane_h     (lane_h[2]),
    .lane_q     (lane_q[2])
  );

  mdp_reset_sync u_reset_credit_2 (
    .clk         (lane_q[2]),
    .power_on_n  (rst_n),
    .request_n   (1'b1),
    .scan_mode   (scan_mode),
    .reset       (credit_reset[2]),
    .reset_early ()
  );

  mdp_reset_align u_reset_align_lane_2 (
    .clk        (core_clock),
    .power_on_n (rst_n),
    .request    (datapath_request),
    .step       (phase_step),
    .scan_mode  (scan_mode),
    .reset      (lane_datapath_reset[2])
  );

  mdp_lane u_lane_2 (
    .clk_core       (core_clock),
    .lane_h         (lane_h[2]),
    .lane_q         (lane_q[2]),
    .reset_core     (lane_datapath_reset[2]),
    .reset_h        (lane_datapath_reset[2]),
    .reset_q        (lane_datapath_reset[2]),
    .reset_credit   (credit_reset[2]),
    .wr_valid       (wr_valid[2]),
    .wr_slot        (wr_slot[2]),
    .wr_base        (wr_base[17:12]),
    .wr_count       (wr_count[14:10]),
    .wr_data        (wr_data[383:256]),
    .wr_last        (wr_last[2]),
    .wr_length      (wr_length[20:14]),
    .wr_bad         (wr_bad[2]),
    .wr_feed        (wr_feed[11:8]),
    .wr_protocol    (wr_protocol[5:4]),
    .wr_type        (wr_type[17:12]),
    .wr_credit      (wr_credit[2]),
    .tpl_valid      (tpl_valid[2]),
    .tpl_slot       (tpl_slot[1]),
    .tpl_data       (tpl_data[255:128]),
    .cnt_select     (cnt_select),
    .cnt_data       (cnt_data[95:64]),
    .rec_valid      (rec_valid[2]),
    .rec_instrument (rec_instrument[95:64]),
    .rec_order_ref  (rec_order_ref[191:128]),
    .rec_price      (rec_price[191:128]),
    .rec_quantity   (rec_quantity[95:64]),
    .rec_header     (rec_header[95:64]),
    .rec_credit     (rec_credit[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  // Lane 3: divider, resets and partition
  mdp_lane_divider u_divider_3 (
    .core_clock (core_clock),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .reset      (clock_reset),
    .sync       (phase_sync),
    .lane_h     (lane_h[3]),
    .lane_q     (lane_q[3])
  );

  mdp_reset_sync u_reset_credit_3 (
    .clk         (lane_q[3]),
    .power_on_n  (rst_n),
    .request_n   (1'b1),
    .scan_mode   (scan_mode),
    .reset       (credit_reset[3]),
    .reset_early ()
  );

  mdp_reset_align u_reset_align_lane_3 (
    .clk        (core_clock),
    .power_on_n (rst_n),
    .request    (datapath_request),
    .step       (phase_step),
    .scan_mode  (scan_mode),
    .reset      (lane_datapath_reset[3])
  );

  mdp_lane u_lane_3 (
    .clk_core       (core_clock),
    .lane_h         (lane_h[3]),
    .lane_q         (lane_q[3]),
    .reset_core     (lane_datapath_reset[3]),
    .reset_h        (lane_datapath_reset[3]),
    .reset_q        (lane_datapath_reset[3]),
    .reset_credit   (credit_reset[3]),
    .wr_valid       (wr_valid[3]),
    .wr_slot        (wr_slot[3]),
    .wr_base        (wr_base[23:18]),
    .wr_count       (wr_count[19:15]),
    .wr_data        (wr_data[511:384]),
    .wr_last        (wr_last[3]),
    .wr_length      (wr_length[27:21]),
    .wr_bad         (wr_bad[3]),
    .wr_feed        (wr_feed[15:12]),
    .wr_protocol    (wr_protocol[7:6]),
    .wr_type        (wr_type[23:18]),
    .wr_credit      (wr_credit[3]),
    .tpl_valid      (tpl_valid[3]),
    .tpl_slot       (tpl_slot[1]),
    .tpl_data       (tpl_data[255:128]),
    .cnt_select     (cnt_select),
    .cnt_data       (cnt_data[127:96]),
    .rec_valid      (rec_valid[3]),
    .rec_instrument (rec_instrument[127:96]),
    .rec_order_ref  (rec_order_ref[255:192]),
    .rec_price      (rec_price[255:192]),
    .rec_quantity   (rec_quantity[127:96]),
    .rec_header     (rec_header[127:96]),
    .rec_credit     (rec_credit[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  // Lane 4: divider, resets and partition
  mdp_lane_divider u_divider_4 (
    .core_clock (core_clock),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .reset      (clock_reset),
    .sync       (phase_sync),
    .lane_h     (lane_h[4]),
    .lane_q     (lane_q[4])
  );

  mdp_reset_sync u_reset_credit_4 (
    .clk         (lane_q[4]),
    .power_on_n  (rst_n),
    .request_n   (1'b1),
    .scan_mode   (scan_mode),
    .reset       (credit_reset[4]),
    .reset_early ()
  );

  mdp_reset_align u_reset_align_lane_4 (
    .clk        (core_clock),
    .power_on_n (rst_n),
    .request    (datapath_request),
    .step       (phase_step),
    .scan_mode  (scan_mode),
    .reset      (lane_datapath_reset[4])
  );

  mdp_lane u_lane_4 (
    .clk_core       (core_clock),
    .lane_h         (lane_h[4]),
    .lane_q         (lane_q[4]),
    .reset_core     (lane_datapath_reset[4]),
    .reset_h        (lane_datapath_reset[4]),
    .reset_q        (lane_datapath_reset[4]),
    .reset_credit   (credit_reset[4]),
    .wr_valid       (wr_valid[4]),
    .wr_slot        (wr_slot[4]),
    .wr_base        (wr_base[29:24]),
    .wr_count       (wr_count[24:20]),
    .wr_data        (wr_data[639:512]),
    .wr_last        (wr_last[4]),
    .wr_length      (wr_length[34:28]),
    .wr_bad         (wr_bad[4]),
    .wr_feed        (wr_feed[19:16]),
    .wr_protocol    (wr_protocol[9:8]),
    .wr_type        (wr_type[29:24]),
    .wr_credit      (wr_credit[4]),
    .tpl_valid      (tpl_valid[4]),
    .tpl_slot       (tpl_slot[2]),
    .tpl_data       (tpl_data[383:256]),
    .cnt_select     (cnt_select),
    .cnt_data       (cnt_data[159:128]),
    .rec_valid      (rec_valid[4]),
    .rec_instrument (rec_instrument[159:128]),
    .rec_order_ref  (rec_order_ref[319:256]),
    .rec_price      (rec_price[319:256]),
    .rec_quantity   (rec_quantity[159:128]),
    .rec_header     (rec_header[159:128]),
    .rec_credit     (rec_credit[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // Lane 5: divider, resets and partition
  mdp_lane_divider u_divider_5 (
    .core_clock (core_clock),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .reset      (clock_reset),
    .sync       (phase_sync),
    .lane_h     (lane_h[5]),
    .lane_q     (lane_q[5])
  );

  mdp_reset_sync u_reset_credit_5 (
    .clk         (lane_q[5]),
    .power_on_n  (rst_n),
    .request_n   (1'b1),
    .scan_mode   (scan_mode),
    .reset       (credit_reset[5]),
    .reset_early ()
  );

  mdp_reset_align u_reset_align_lane_5 (
    .clk        (core_clock),
    .power_on_n (rst_n),
    .request    (datapath_request),
    .step       (phase_step),
    .scan_mode  (scan_mode),
    .reset      (lane_datapath_reset[5])
  );

  mdp_lane u_lane_5 (
    .clk_core       (core_clock),
    .lane_h         (lane_h[5]),
    .lane_q         (lane_q[5]),
    .reset_core     (lane_datapath_reset[5]),
    .reset_h        (lane_datapath_reset[5]),
    .reset_q        (lane_datapath_reset[5]),
    .reset_credit   (credit_reset[5]),
    .wr_valid       (wr_valid[5]),
    .wr_slot        (wr_slot[5]),
    .wr_base        (wr_base[35:30]),
    .wr_count       (wr_count[29:25]),
    .wr_data        (wr_data[767:640]),
    .wr_last        (wr_last[5]),
    .wr_length      (wr_length[41:35]),
    .wr_bad         (wr_bad[5]),
    .wr_feed        (wr_feed[23:20]),
    .wr_protocol    (wr_protocol[11:10]),
    .wr_type        (wr_type[35:30]),
    .wr_credit      (wr_credit[5]),
    .tpl_valid      (tpl_valid[5]),
    .tpl_slot       (tpl_slot[2]),
    .tpl_data       (tpl_data[383:256]),
    .cnt_select     (cnt_select),
    .cnt_data       (cnt_data[191:160]),
    .rec_valid      (rec_valid[5]),
    .rec_instrument (rec_instrument[191:160]),
    .rec_order_ref  (rec_order_ref[383:320]),
    .rec_price      (rec_price[383:320]),
    .rec_quantity   (rec_quantity[191:160]),
    .rec_header     (rec_header[191:160]),
    .rec_credit     (rec_credit[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  // Lane 6: divider, resets and partition
  mdp_lane_divider u_divider_6 (
    .core_clock (core_clock),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .reset      (clock_reset),
    .sync       (phase_sync),
    .lane_h     (lane_h[6]),
    .lane_q     (lane_q[6])
  );

  mdp_reset_sync u_reset_credit_6 (
    .clk         (lane_q[6]),
    .power_on_n  (rst_n),
    .request_n   (1'b1),
    .scan_mode   (scan_mode),
    .reset       (credit_reset[6]),
    .reset_early ()
  );

  mdp_reset_align u_reset_align_lane_6 (
    .clk        (core_clock),
    .power_on_n (rst_n),
    .request    (datapath_request),
    .step       (phase_step),
    .scan_mode  (scan_mode),
    .reset      (lane_datapath_reset[6])
  );

  mdp_lane u_lane_6 (
    .clk_core       (core_clock),
    .lane_h         (lane_h[6]),
    .lane_q         (lane_q[6]),
    .reset_core     (lane_datapath_reset[6]),
    .reset_h        (lane_datapath_reset[6]),
    .reset_q        (lane_datapath_reset[6]),
    .reset_credit   (credit_reset[6]),
    .wr_valid       (wr_valid[6]),
    .wr_slot        (wr_slot[6]),
    .wr_base        (wr_base[41:36]),
    .wr_count       (wr_count[34:30]),
    .wr_data        (wr_data[895:768]),
    .wr_last        (wr_last[6]),
    .wr_length      (wr_length[48:42]),
    .wr_bad         (wr_bad[6]),
    .wr_feed        (wr_feed[27:24]),
    .wr_protocol    (wr_protocol[13:12]),
    .wr_type        (wr_type[41:36]),
    .wr_credit      (wr_credit[6]),
    .tpl_valid      (tpl_valid[6]),
    .tpl_slot       (tpl_slot[3]),
    .tpl_data       (tpl_data[511:384]),
    .cnt_select     (cnt_select),
    .cnt_data       (cnt_data[223:192]),
    .rec_valid      (rec_valid[6]),
    .rec_instrument (rec_instrument[223:192]),
    .rec_order_ref  (rec_order_ref[447:384]),
    .rec_price      (rec_price[447:384]),
    .rec_quantity   (rec_quantity[223:192]),
    .rec_header     (rec_header[223:192]),
    .rec_credit     (rec_credit[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  // Lane 7: divider, resets and partition
  mdp_lane_divider u_divider_7 (
    .core_clock (core_clock),
    .scan_clk   (scan_clk),
    .scan_mode  (scan_mode),
    .reset      (clock_reset),
    .sync       (phase_sync),
    .lane_h     (lane_h[7]),
    .lane_q     (lane_q[7])
  );

  mdp_reset_sync u_reset_credit_7 (
    .clk         (lane_q[7]),
    .power_on_n  (rst_n),
    .request_n   (1'b1),
    .scan_mode   (scan_mode),
    .reset       (credit_reset[7]),
    .reset_early ()
  );

  mdp_reset_align u_reset_align_lane_7 (
    .clk        (core_clock),
    .power_on_n (rst_n),
    .request    (datapath_request),
    .step       (phase_step),
    .scan_mode  (scan_mode),
    .reset      (lane_datapath_reset[7])
  );

  mdp_lane u_lane_7 (
    .clk_core       (core_clock),
    .lane_h         (lane_h[7]),
    .lane_q         (lane_q[7]),
    .reset_core     (lane_datapath_reset[7]),
    .reset_h        (lane_datapath_reset[7]),
    .reset_q        (lane_datapath_reset[7]),
    .reset_credit   (credit_reset[7]),
    .wr_valid       (wr_valid[7]),
    .wr_slot        (wr_slot[7]),
    .wr_base        (wr_base[47:42]),
    .wr_count       (wr_count[39:35]),
    .wr_data        (wr_data[1023:896]),
    .wr_last        (wr_last[7]),
    .wr_length      (wr_length[55:49]),
    .wr_bad         (wr_bad[7]),
    .wr_feed        (wr_feed[31:28]),
    .wr_protocol    (wr_protocol[15:14]),
    .wr_type        (wr_type[47:42]),
    .wr_credit      (wr_credit[7]),
    .tpl_valid      (tpl_valid[7]),
    .tpl_slot       (tpl_slot[3]),
    .tpl_data       (tpl_data[511:384]),
    .cnt_select     (cnt_select),
    .cnt_data       (cnt_data[255:224]),
    .rec_valid      (rec_valid[7]),
    .rec_instrument (rec_instrument[255:224]),
    .rec_order_ref  (rec_order_ref[511:448]),
    .rec_price      (rec_price[511:448]),
    .rec_quantity   (rec_quantity[255:224]),
    .rec_header     (rec_header[255:224]),
    .rec_credit     (rec_credit[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // Top chains, stitched after placement
  assign scan_out[35:32] = 4'b0000;

endmodule
