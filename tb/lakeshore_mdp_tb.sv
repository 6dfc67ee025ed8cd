// Top-level testbench of lakeshore_mdp
`timescale 1ns/1ps

module lakeshore_mdp_tb;
  import mdp_model_pkg::*;
  import mdp_tb_pkg::*;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_FEED_CONFIG = 16'h0100;
  localparam logic [15:0] ADDRESS_TEMPLATE_DATA = 16'h0200;
  localparam logic [15:0] ADDRESS_TEMPLATE_WRITE = 16'h0210;
  localparam logic [15:0] ADDRESS_LANE_COUNT = 16'h1000;
  localparam logic [15:0] ADDRESS_FEED_ERRORS = 16'h2000;
  localparam logic [15:0] ADDRESS_FEED_DROPS = 16'h2040;
  localparam logic [15:0] ADDRESS_BEATS = 16'h2080;
  localparam logic [15:0] ADDRESS_MESSAGES = 16'h2084;

  // A synchronizer's output changes at the second or third edge of its clock after
  // its pin, and the datapath reset stays 8 clk_core edges longer than the clock
  // generator's after rst_n
  localparam int SYNC_EDGES_MIN = 2;
  localparam int SYNC_EDGES_MAX = 3;
  localparam int POWER_HOLD_EDGES = 8;
  localparam int STALL_LIMIT_CYCLES = 400;
  localparam int ERROR_LIMIT = 20;

  // Key that the traffic generators never use, for template writes into a datapath reset
  localparam logic [7:0] RESET_KEY = {2'd0, 6'd63};

  // Clocks
  real         period_ns;
  logic        clk_core;
  logic        strobe;
  logic        scan_clk;
  int unsigned cycle;

  // clk_core held low, and no sampling at the strobe, during a scan test
  logic        core_held;
  logic        strobe_held;

  // Resets
  logic        rst_n;
  logic        rst_core_n;
  logic        rst_cfg_n;

  // Ports
  logic         clk_phase;
  logic         in_valid;
  logic         in_ready;
  logic [127:0] in_data;
  logic [4:0]   in_bytes;
  logic [3:0]   in_feed;
  logic         in_sop;
  logic         in_eop;
  logic [255:0] rec_instrument;
  logic [511:0] rec_order_ref;
  logic [511:0] rec_price;
  logic [255:0] rec_quantity;
  logic [255:0] rec_header;
  logic [7:0]   rec_valid;
  logic [7:0]   rec_credit;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [15:0]  axi_awaddr;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [15:0]  axi_araddr;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         scan_mode;
  logic         scan_en;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  // Divided clocks' phase as seen at clk_phase: phase of the current clk_core cycle
  logic [1:0]  phase;
  logic        phase_known;
  logic        clk_phase_seen;

  // Checking state
  string       test_name;
  int unsigned errors;
  int unsigned watchdog_cycles;
  mdp_model    model;
  int unsigned beat_edges[$];
  int unsigned records_seen;
  int unsigned beats_seen;
  logic        showing [8];
  int unsigned first_seen [8];
  mdp_record_t shown [8];
  logic        check_phase;
  logic        watch_progress;
  int unsigned stall_cycles;
  int unsigned latency_max;
  int unsigned latency_count;

  // rst_cfg_n window, in clk_h edges since the pin last changed
  int unsigned h_edges_since_fall;
  int unsigned h_edges_since_rise;
  logic        checking_resets;

  // rst_core_n window: stop and run edges of the datapath for a synchronizer that
  // takes two or three edges, and which of the four combinations still fit
  logic        core_event;
  int unsigned core_stop [2];
  int unsigned core_run [2];
  logic [3:0]  core_alive;
  string       core_reason [4];
  int unsigned core_fall_edge;
  int unsigned core_rise_edge;
  logic        expect_busy_lanes;
  int unsigned last_launch [8];

  // rst_n window: first common edge after the release, and the datapath's run edge
  logic        power_event;
  int unsigned power_rise_edge;
  int unsigned power_common;
  int unsigned power_run;

  // Resets seen, and the last AXI transfers
  int unsigned power_falls;
  int unsigned config_falls;
  int unsigned config_rise_cycle;
  int unsigned reset_release_edge;
  int unsigned last_aw_edge;

  // Throughput window, in clk_core edges
  logic        window_open;
  int unsigned window_first;
  int unsigned window_last;
  int unsigned window_beats;
  int unsigned window_records;

  // Traffic plan
  int unsigned types[$];
  int unsigned type_reach [64];
  int unsigned feeds[$];

  // Clock generation: inputs change at the falling edge, outputs are sampled at
  // the strobe, three quarters into the cycle
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8;
    end
    clk_core = 1'b0;
    strobe = 1'b0;
    #(period_ns / 2.0);
    forever begin
      clk_core = ~core_held;
      strobe = 1'b0;
      #(period_ns / 2.0) clk_core = 1'b0;
      #(period_ns / 4.0) strobe = ~strobe_held;
      #(period_ns / 4.0);
    end
  end

  lakeshore_mdp dut (
    .clk_core       (clk_core),
    .scan_clk       (scan_clk),
    .rst_n          (rst_n),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .clk_phase      (clk_phase),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_bytes       (in_bytes),
    .in_feed        (in_feed),
    .in_sop         (in_sop),
    .in_eop         (in_eop),
    .rec_instrument (rec_instrument),
    .rec_order_ref  (rec_order_ref),
    .rec_price      (rec_price),
    .rec_quantity   (rec_quantity),
    .rec_header     (rec_header),
    .rec_valid      (rec_valid),
    .rec_credit     (rec_credit),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  mdp_feed_source source (
    .clk_core (clk_core),
    .strobe   (strobe),
    .in_valid (in_valid),
    .in_ready (in_ready),
    .in_data  (in_data),
    .in_bytes (in_bytes),
    .in_feed  (in_feed),
    .in_sop   (in_sop),
    .in_eop   (in_eop)
  );

  mdp_axi_master axi (
    .clk_core    (clk_core),
    .strobe      (strobe),
    .phase       (phase),
    .phase_known (phase_known),
    .rst_n       (rst_n),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  mdp_book_builder book (
    .clk_core    (clk_core),
    .strobe      (strobe),
    .phase       (phase),
    .phase_known (phase_known),
    .rst_n       (rst_n),
    .rec_valid   (rec_valid),
    .rec_credit  (rec_credit)
  );

  // Failure reporting

  function automatic void fail(string text);
    errors++;
    $display("ERROR: %s (cycle %0d, %0t)", text, cycle, $realtime);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  // Phase tracking

  always @(posedge clk_core) begin
    cycle++;
    if (!rst_n) begin
      phase_known = 1'b0;
    end else if (clk_phase_seen) begin
      phase = 2'd1;
      phase_known = 1'b1;
    end else if (phase_known) begin
      phase = phase + 2'd1;
    end
  end

  always @(negedge rst_n) begin
    phase_known = 1'b0;
    clk_phase_seen = 1'b0;
  end

  // Watchdog
  always @(posedge clk_core) begin
    if (cycle > watchdog_cycles) begin
      $display("ERROR: watchdog after %0d cycles in test %s", cycle, test_name);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // Monitors at the strobe
  always @(posedge strobe) begin
    logic edge_h;
    logic edge_q;

    edge_h = phase_known && phase[0];
    edge_q = phase_known && phase == 2'd3;

    if (check_phase && phase_known && rst_n && (clk_phase !== (phase == 2'd0))) begin
      fail($sformatf("clk_phase is %b in phase %0d", clk_phase, phase));
    end
    clk_phase_seen = rst_n && (clk_phase === 1'b1);

    monitor_resets(edge_h);
    if (edge_h && axi_awvalid && axi_awready === 1'b1) begin
      last_aw_edge = cycle + 1;
    end
    if (in_valid && in_ready === 1'b1 && first_in_after == 0 && cycle + 1 > reset_release_edge) begin
      first_in_after = cycle + 1;
    end
    if (edge_h && axi_awvalid && axi_awready === 1'b1 && first_aw_after == 0 &&
        cycle + 1 > reset_release_edge) begin
      first_aw_after = cycle + 1;
    end
    monitor_ingest();
    monitor_records(edge_q);
    watch_stalls();
  end

  // Reset pins against the ports

  // Phase of the clk_core cycle that begins at edge e, while the phase is known
  function automatic int phase_at(int unsigned e);
    return ((int'(phase) + int'(e) - int'(cycle)) % 4 + 4) % 4;
  endfunction

  // First edge after edge e that starts p = 3, where the datapath reset can change
  function automatic int unsigned aligned_edge(int unsigned e);
    int unsigned x;
    x = e + 1;
    while (phase_at(x) != 3) begin
      x++;
    end
    return x;
  endfunction

  // Pins change between edges, so edge k after a pin is cycle + k
  always @(negedge rst_core_n) begin
    if (checking_resets && rst_n && phase_known) begin
      core_fall_edge = cycle + 1;
      core_rise_edge = 0;
      for (int h = 0; h < 2; h++) begin
        core_stop[h] = aligned_edge(cycle + SYNC_EDGES_MIN + h) + 1;
        core_run[h] = '1;
      end
      core_alive = 4'hF;
      for (int k = 0; k < 4; k++) begin
        core_reason[k] = "";
      end
      core_event = 1'b1;
    end
  end

  always @(posedge rst_core_n) begin
    if (core_event && phase_known) begin
      core_rise_edge = cycle + 1;
      for (int h = 0; h < 2; h++) begin
        core_run[h] = aligned_edge(cycle + SYNC_EDGES_MIN + h) + 1;
      end
    end
  end

  always @(negedge rst_cfg_n) begin
    h_edges_since_fall = 0;
    config_falls++;
  end

  // Without a known phase (rst_n too) the configuration has no window of its own
  always @(posedge rst_cfg_n) begin
    h_edges_since_rise = phase_known ? 0 : 1000;
    config_rise_cycle = cycle;
  end

  always @(negedge rst_n) begin
    power_falls++;
    core_event = 1'b0;
    power_event = 1'b0;
  end

  always @(posedge rst_n) begin
    if (checking_resets) begin
      power_rise_edge = cycle + 1;
      power_common = 0;
      power_run = '1;
      power_event = 1'b1;
    end
  end

  // The configuration's ready outputs must be low once the early copy has asserted
  // at the latest, and until the reset has released at the earliest
  function automatic logic config_blocked();
    if (!rst_cfg_n) begin
      return h_edges_since_fall >= SYNC_EDGES_MAX;
    end
    return h_edges_since_rise < SYNC_EDGES_MIN;
  endfunction

  function automatic void monitor_resets(logic edge_h);
    if (checking_resets) begin
      // rst_n acts at once on every ready and valid
      if (!rst_n) begin
        if (in_ready !== 1'b0 || axi_awready !== 1'b0 || axi_wready !== 1'b0 ||
            axi_arready !== 1'b0 || axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0 ||
            rec_valid !== 8'd0 || clk_phase !== 1'b0) begin
          fail($sformatf("under rst_n: in_ready %b awready %b wready %b arready %b bvalid %b rvalid %b rec_valid %b clk_phase %b",
                         in_ready, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                         rec_valid, clk_phase));
        end
      end
      if (edge_h && config_blocked() &&
          (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
        fail($sformatf("AXI ready while the configuration is in reset: aw %b w %b ar %b",
                       axi_awready, axi_wready, axi_arready));
      end
      if (power_event) begin
        monitor_power_release();
      end
      if (core_event) begin
        monitor_core_reset();
      end
    end

    if (edge_h) begin
      if (!rst_cfg_n) begin
        h_edges_since_fall++;
      end else begin
        h_edges_since_rise++;
      end
    end
  endfunction

  // After rst_n the clock generator leaves reset first, and the first common edge
  // follows at once, so clk_phase shows when that was. The datapath reset follows
  // POWER_HOLD_EDGES later, aligned to the next edge that starts p = 3.
  function automatic void monitor_power_release();
    int unsigned next_edge;
    int unsigned clock_edges;
    int unsigned release_edge;
    next_edge = cycle + 1;
    if (power_common == 0 && rst_n && clk_phase === 1'b1) begin
      power_common = cycle;
      clock_edges = cycle - power_rise_edge;
      if (clock_edges < SYNC_EDGES_MIN || clock_edges > SYNC_EDGES_MAX) begin
        fail($sformatf("the clock generator left rst_n at edge %0d after the pin rose", clock_edges));
      end
      release_edge = cycle - 1 + POWER_HOLD_EDGES + 1;
      while ((release_edge - cycle) % 4 != 3) begin
        release_edge++;
      end
      power_run = release_edge + 1;
      $display("rst_n released: clock generator at edge %0d after the pin, datapath due to run from edge %0d",
               clock_edges, power_run - power_rise_edge + 1);
    end
    if (next_edge < power_run && in_ready !== 1'b0) begin
      fail($sformatf("in_ready high before edge %0d, while the datapath is still in rst_n", next_edge));
    end
    if (next_edge < power_run && rec_valid !== 8'd0) begin
      fail($sformatf("rec_valid %b while the datapath is still in rst_n", rec_valid));
    end
    // the AXI slave is reset at the first two clk_h edges
    if ((power_common == 0 || next_edge <= power_common + 2) &&
        (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
      fail("AXI ready before the AXI slave left rst_n");
    end
    if (power_common != 0 && next_edge >= power_run + 4) begin
      power_event = 1'b0;
    end
  endfunction

  // Checks every combination of the synchronizer's two possible delays at assertion
  // and release, and fails once none fits what the ports show
  function automatic void monitor_core_reset();
    int unsigned next_edge;
    int entry;
    int release_index;
    next_edge = cycle + 1;
    for (int k = 0; k < 4; k++) begin
      entry = k / 2;
      release_index = k % 2;
      if (!core_alive[k]) begin
        continue;
      end
      // in_ready low from the edge that starts p = 3, so no beat meets the reset
      if (next_edge >= core_stop[entry] && next_edge < core_run[release_index] && in_ready !== 1'b0) begin
        kill_core(k, $sformatf("in_ready high before edge %0d", next_edge - core_fall_edge + 1));
      end
      // nothing launched at the stop edge or while in reset
      if (cycle >= core_stop[entry] && cycle <= core_run[release_index] && rec_valid !== 8'd0) begin
        kill_core(k, $sformatf("rec_valid %b after edge %0d", rec_valid, cycle - core_fall_edge + 1));
      end
    end

    if (core_rise_edge == 0 || next_edge < core_run[1] + 4) begin
      return;
    end

    // with every lane busy, each one launches its last record one lane_q cycle before the stop
    if (expect_busy_lanes) begin
      for (int k = 0; k < 4; k++) begin
        for (int n = 0; n < 8; n++) begin
          if (core_alive[k] && last_launch[n] + 4 != core_stop[k / 2]) begin
            kill_core(k, $sformatf("lane %0d launched its last record at edge %0d", n,
                                   int'(last_launch[n]) - int'(core_fall_edge) + 1));
          end
        end
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (core_alive[k]) begin
        $display("rst_core_n: stop edge %0d after the pin fell, datapath runs from edge %0d after it rose",
                 core_stop[k / 2] - core_fall_edge + 1, core_run[k % 2] - core_rise_edge + 1);
        break;
      end
    end
    core_event = 1'b0;
  endfunction

  function automatic void kill_core(int k, string text);
    string run_text;
    core_alive[k] = 1'b0;
    core_reason[k] = text;
    if (core_alive != 4'd0) begin
      return;
    end
    for (int j = 0; j < 4; j++) begin
      if (j > 0 && core_reason[j] == core_reason[j - 1]) begin
        continue;
      end
      run_text = (core_rise_edge == 0) ? "" :
                 $sformatf(", run edge %0d", core_run[j % 2] - core_rise_edge + 1);
      fail($sformatf("rst_core_n with stop edge %0d%s: %s", core_stop[j / 2] - core_fall_edge + 1,
                     run_text, core_reason[j]));
    end
    core_event = 1'b0;
  endfunction

  // Beats into the model

  function automatic void monitor_ingest();
    logic legal;
    if (!(in_valid === 1'b1 && in_ready === 1'b1)) begin
      return;
    end
    beat_edges.push_back(cycle + 1);
    beats_seen++;
    legal = model.push_beat(in_data, in_bytes, in_feed, in_sop, in_eop);
    if (!legal) begin
      fail("the bench offered a beat outside the traffic contract");
    end
    if (window_open && cycle + 1 >= window_first && cycle + 1 <= window_last) begin
      window_beats++;
    end
  endfunction

  // Records out of the lanes

  function automatic void monitor_records(logic edge_q);
    mdp_record_t observed;
    mdp_expected_t head;
    string description;
    int unsigned latency;

    for (int n = 0; n < 8; n++) begin
      observed = record_from_ports(n, rec_instrument, rec_order_ref, rec_price, rec_quantity,
                                   rec_header);

      // a record stays valid and still for its whole lane_q cycle
      if (!rst_n) begin
        showing[n] = 1'b0;
        continue;
      end
      if (rec_valid[n] === 1'b1 && !showing[n]) begin
        showing[n] = 1'b1;
        first_seen[n] = cycle;
        last_launch[n] = cycle;
        shown[n] = observed;
      end else if (showing[n] && rec_valid[n] !== 1'b1) begin
        fail($sformatf("lane %0d: rec_valid fell between lane_q edges", n));
        showing[n] = 1'b0;
      end else if (showing[n] && observed !== shown[n]) begin
        fail($sformatf("lane %0d: record changed while valid", n));
      end

      if (edge_q && rec_valid[n] === 1'b1) begin
        showing[n] = 1'b0;
        records_seen++;
        stall_cycles = 0;
        if (window_open && cycle + 1 >= window_first && cycle + 1 <= window_last) begin
          window_records++;
        end
        if (model.pending(n) > 0) begin
          head = model.peek(n);
          if (head.last_beat < beat_edges.size() && first_seen[n] >= beat_edges[head.last_beat]) begin
            latency = first_seen[n] - beat_edges[head.last_beat];
            latency_count++;
            if (latency > latency_max) begin
              latency_max = latency;
            end
          end
        end
        if (!model.check_record(n, observed, description)) begin
          fail(description);
        end
      end
    end
  endfunction

  // Records must keep coming while every lane that owes one holds a credit
  function automatic void watch_stalls();
    logic waiting;
    logic blocked;
    waiting = 1'b0;
    blocked = 1'b0;
    for (int n = 0; n < 8; n++) begin
      if (model.pending(n) > 0) begin
        waiting = 1'b1;
        if (!book.holds_credit(n)) begin
          blocked = 1'b1;
        end
      end
    end
    if (!watch_progress || !waiting || blocked) begin
      stall_cycles = 0;
      return;
    end
    stall_cycles++;
    if (stall_cycles == STALL_LIMIT_CYCLES) begin
      fail($sformatf("no record for %0d cycles while %0d are owed and credits are in hand",
                     STALL_LIMIT_CYCLES, model.total_pending()));
    end
  endfunction

  // Time

  task automatic wait_cycles(int count);
    repeat (count) begin
      @(negedge clk_core);
    end
  endtask

  // Negedge of a cycle whose next edge is a lane_q rising edge
  task automatic wait_lane_q_cycle_end();
    do begin
      @(negedge clk_core);
    end while (!(phase_known && phase == 2'd3));
  endtask

  // Power-up

  // The resets start released and fall a little after time zero, so that the asynchronous
  // resets see a falling edge whatever value the simulator starts them from.
  task automatic power_up();
    #(period_ns / 8.0);
    rst_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    wait_cycles(16);
    checking_resets = 1'b1;
    rst_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    wait_lock();
    wait_cycles(16);
  endtask

  task automatic wait_lock();
    while (!phase_known) begin
      @(negedge clk_core);
    end
  endtask

  // Registers

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe_bits = 4'hF, input int address_delay = 0,
                           input int data_delay = 0);
    logic [1:0] expected;
    logic [1:0] response;
    model.register_write(address, data, strobe_bits, expected);
    axi.write(address, data, strobe_bits, response, address_delay, data_delay);
    if ({address[15:2], 2'b00} == ADDRESS_TEMPLATE_WRITE && expected == RESP_OKAY) begin
      model.template_write_end();
    end
    if (response !== expected) begin
      fail($sformatf("write %h: response %b, expected %b", address, response, expected));
    end
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data,
                          input int address_delay = 0);
    logic [31:0] expected_data;
    logic [1:0] expected;
    logic [1:0] response;
    axi.read(address, data, response, address_delay);
    model.register_read(address, expected_data, expected);
    if (response !== expected) begin
      fail($sformatf("read %h: response %b, expected %b", address, response, expected));
    end else if (response == RESP_SLVERR && data !== 32'd0) begin
      fail($sformatf("read %h: SLVERR with data %h", address, data));
    end else if (model.register_predictable(address) && data !== expected_data) begin
      fail($sformatf("read %h: %h, expected %h", address, data, expected_data));
    end
  endtask

  task automatic reg_check(input logic [15:0] address, input int address_delay = 0);
    logic [31:0] data;
    reg_read(address, data, address_delay);
  endtask

  function automatic logic [31:0] feed_word(logic enable, int protocol, int header_bytes);
    return {18'd0, 6'(header_bytes), 2'd0, 2'(protocol), 3'd0, enable};
  endfunction

  task automatic set_feed(int feed, logic enable, int protocol, int header_bytes);
    reg_write(ADDRESS_FEED_CONFIG + 16'(4 * feed), feed_word(enable, protocol, header_bytes));
  endtask

  // Stages only the descriptors that differ from what is staged
  task automatic load_template(logic [7:0] key, logic [127:0] data);
    for (int i = 0; i < 4; i++) begin
      if (model.template_staging[32 * i +: 32] !== data[32 * i +: 32]) begin
        reg_write(ADDRESS_TEMPLATE_DATA + 16'(4 * i), data[32 * i +: 32]);
      end
    end
    reg_write(ADDRESS_TEMPLATE_WRITE, {24'd0, key});
  endtask

  // One template per type in use, varied by protocol in its first descriptor
  task automatic load_templates(int protocols);
    logic [127:0] data;
    for (int t = 0; t < types.size(); t++) begin
      data = random_template(type_reach[types[t]]);
      for (int p = 0; p < protocols; p++) begin
        data[31:0] = random_template(type_reach[types[t]])[31:0];
        load_template({2'(p), 6'(types[t])}, data);
      end
    end
  endtask

  // Every counter whose value the model predicts
  task automatic check_counters();
    for (int n = 0; n < 8; n++) begin
      for (int k = 0; k < 3; k++) begin
        reg_check(ADDRESS_LANE_COUNT + 16'(16 * n + 4 * k));
      end
    end
    for (int f = 0; f < 16; f++) begin
      reg_check(ADDRESS_FEED_ERRORS + 16'(4 * f));
      reg_check(ADDRESS_FEED_DROPS + 16'(4 * f));
    end
    reg_check(ADDRESS_BEATS);
    reg_check(ADDRESS_MESSAGES);
  endtask

  // Traffic

  function automatic int pick_type();
    return int'(types[$urandom_range(types.size() - 1, 0)]);
  endfunction

  // A message of a type in use, long enough for its template unless short is set
  function automatic byte_queue_t typed_message(int min_length, int max_length, logic short_allowed);
    int message_type;
    int low;
    message_type = pick_type();
    low = min_length;
    if (!short_allowed && int'(type_reach[message_type]) > low) begin
      low = int'(type_reach[message_type]);
    end
    if (low > max_length) begin
      low = max_length;
    end
    return message($urandom_range(max_length, low), type_byte(message_type));
  endfunction

  // A whole payload of count messages behind the feed's session header
  task automatic queue_payload(int feed, int count, int min_length, int max_length,
                               int short_percent = 0);
    byte_queue_t bytes;
    byte_queue_t one;
    bytes = random_bytes(int'(model.feed_header_bytes[feed]));
    for (int i = 0; i < count; i++) begin
      one = typed_message(min_length, max_length, $urandom_range(99, 0) < short_percent);
      bytes = {bytes, one};
    end
    append_payload(source.queue, bytes, feed);
  endtask

  function automatic int pick_feed();
    return int'(feeds[$urandom_range(feeds.size() - 1, 0)]);
  endfunction

  // Waits until every queued beat is taken and every owed record has left
  task automatic drain(int limit = 4000);
    int unsigned start;
    start = cycle;
    while (!source.idle() || model.total_pending() > 0) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        for (int n = 0; n < 8; n++) begin
          if (model.pending(n) > 0) begin
            fail($sformatf("lane %0d still owes %0d records (credits %0d)", n, model.pending(n),
                           book.credits[n]));
          end
        end
        if (!source.idle()) begin
          fail($sformatf("%0d beats were never taken", source.backlog()));
        end
        return;
      end
    end
    wait_cycles(16);
  endtask

  // Feeds and templates used by most runs
  task automatic standard_setup(int feed_count, int protocols, int header_max, int type_count,
                                int reach_max);
    feeds.delete();
    types.delete();
    // odd entries swap the top feed ID bit (0, 9, 2, 11 ...), so that every bit of
    // the feed ID reaches every lane
    for (int f = 0; f < feed_count; f++) begin
      feeds.push_back(f ^ (8 * (f % 2)));
      set_feed(feeds[f], 1'b1, f % protocols, $urandom_range(header_max, 0));
    end
    for (int t = 0; t < type_count; t++) begin
      types.push_back(t * 7 % 64);
      type_reach[t * 7 % 64] = $urandom_range(reach_max, 8);
    end
    load_templates(protocols);
  endtask

  task automatic all_credits(int mode);
    for (int n = 0; n < 8; n++) begin
      book.mode[n] = credit_mode_t'(mode);
      book.percent[n] = 70;
    end
  endtask

  // Runs

  // Sustained peak: back-to-back 8-byte messages, two per beat
  task automatic run_workload();
    logic stop;
    real start_ns;
    int unsigned length;

    watchdog_cycles = 12000;
    standard_setup(4, 2, 0, 8, 8);
    all_credits(CREDIT_STEADY);
    length = 2000;
    stop = 1'b0;
    fork
      while (!stop) begin
        if (source.backlog() < 64) begin
          queue_payload(pick_feed(), 64, 8, 8);
        end
        @(negedge clk_core);
      end
      begin
        wait_cycles(400);
        wait_lane_q_cycle_end();
        window_first = cycle + 1;
        window_last = window_first + length - 1;
        window_beats = 0;
        window_records = 0;
        window_open = 1'b1;
        start_ns = $realtime + period_ns / 2.0;
        while (cycle <= window_last) begin
          @(negedge clk_core);
        end
        window_open = 1'b0;
        peak_template_write();
        stop = 1'b1;
      end
    join
    $display("FIGURE beats_per_kcycle %0.1f", 1000.0 * window_beats / length);
    $display("FIGURE messages_per_kcycle %0.1f", 1000.0 * window_records / length);
    $display("FIGURE window_start_ns %0.1f", start_ns);
    $display("FIGURE window_end_ns %0.1f", start_ns + length * period_ns);
    drain();
    check_counters();
  endtask

  // A template write at sustained peak, where every store reads in every clk_h cycle,
  // waits its 16 clk_h cycles. A staging write offered meanwhile is served after it,
  // so the template written is the one staged before, which a message of its key shows.
  localparam int TEMPLATE_WAIT_CYCLES = 16;

  task automatic peak_template_write();
    logic [127:0] data;
    logic [127:0] later;
    int unsigned accepted;
    int unsigned answered;
    int unsigned wait_h;
    data = byte_order_template(1'b0);
    later = byte_order_template(1'b1);
    later[31:0] = descriptor(2, 4, 1'b1, 1'b1, 1'b1);
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDRESS_TEMPLATE_DATA + 16'(4 * i), data[32 * i +: 32]);
    end
    accepted = last_aw_edge;
    fork
      begin
        reg_write(ADDRESS_TEMPLATE_WRITE, {24'd0, RESET_KEY});
        answered = cycle;
      end
      begin
        while (last_aw_edge == accepted) begin
          @(negedge clk_core);
        end
        accepted = last_aw_edge;
        reg_write(ADDRESS_TEMPLATE_DATA, later[31:0]);
      end
    join
    wait_h = (answered - accepted) / 2;
    $display("template write at peak answered %0d clk_h cycles after it was taken", wait_h);
    if (wait_h < TEMPLATE_WAIT_CYCLES || wait_h > TEMPLATE_WAIT_CYCLES + 6) begin
      fail($sformatf("template write at peak answered after %0d clk_h cycles, expected about %0d",
                     wait_h, TEMPLATE_WAIT_CYCLES));
    end
    queue_keyed_payload(feeds[0], RESET_KEY);
  endtask

  // Peak behind every session header length from 0 to 15 bytes: back-to-back 8-byte
  // messages, two starts in every beat that the header leaves whole. The FIFO would
  // hide a slow framer from in_ready for a while, so the rate is also taken from the
  // records, converted to beats by the traffic's messages per beat.
  localparam int PEAK_MESSAGES = 60;
  localparam int PEAK_WINDOW = 1024;

  task automatic run_peak();
    logic stop;
    int feed;
    int payload_beats;
    real port_rate;
    real message_rate;
    real framed_rate;
    real lowest;

    watchdog_cycles = 24000;
    feeds.delete();
    types.delete();
    types.push_back(0);
    types.push_back(21);
    for (int f = 0; f < 16; f++) begin
      set_feed(f, 1'b1, f % 2, f);
    end
    load_templates(2);
    all_credits(CREDIT_STEADY);
    feed = 0;
    lowest = 2000.0;
    stop = 1'b0;
    fork
      while (!stop) begin
        if (source.backlog() < 64) begin
          queue_payload(feed, PEAK_MESSAGES, 8, 8);
        end
        @(negedge clk_core);
      end
      for (int header = 0; header < 16; header++) begin
        feed = header;
        while (!(source.queue.size() > 0 && source.queue[0].feed == 4'(header))) begin
          @(negedge clk_core);
        end
        wait_cycles(160);
        wait_lane_q_cycle_end();
        window_first = cycle + 1;
        window_last = window_first + PEAK_WINDOW - 1;
        window_beats = 0;
        window_records = 0;
        window_open = 1'b1;
        while (cycle <= window_last) begin
          @(negedge clk_core);
        end
        window_open = 1'b0;
        payload_beats = (header + 8 * PEAK_MESSAGES + 15) / 16;
        port_rate = 1000.0 * window_beats / PEAK_WINDOW;
        message_rate = 1000.0 * window_records / PEAK_WINDOW;
        framed_rate = message_rate * payload_beats / PEAK_MESSAGES;
        $display("header %0d bytes: %0.1f beats per kcycle at in_, %0.1f messages per kcycle, %0.1f beats per kcycle framed",
                 header, port_rate, message_rate, framed_rate);
        if (window_beats != PEAK_WINDOW || framed_rate < 985.0) begin
          fail($sformatf("peak behind a %0d-byte header: %0.1f beats per kcycle at in_, %0.1f framed",
                         header, port_rate, framed_rate));
        end
        if (framed_rate < lowest) begin
          lowest = framed_rate;
        end
        if (port_rate < lowest) begin
          lowest = port_rate;
        end
        if (header == 15) begin
          stop = 1'b1;
        end
      end
    join
    $display("FIGURE peak_beats_per_kcycle_min %0.1f", lowest);
    drain();
    check_counters();
  endtask

  // Light load: one single-beat message at a time, at every phase of lane_q
  task automatic run_latency();
    byte_queue_t bytes;
    byte_queue_t one;
    int feed;
    int header;

    watchdog_cycles = 8000;
    standard_setup(4, 4, 4, 8, 8);
    all_credits(CREDIT_STEADY);
    wait_cycles(40);
    latency_max = 0;
    latency_count = 0;
    for (int i = 0; i < 96; i++) begin
      feed = pick_feed();
      header = int'(model.feed_header_bytes[feed]);
      bytes = random_bytes(header);
      one = typed_message(8, 16 - header, 1'b0);
      bytes = {bytes, one};
      append_payload(source.queue, bytes, feed);
      wait_cycles(27 + i % 9);
    end
    drain();
    if (latency_count != 96) begin
      fail($sformatf("latency measured on %0d records, expected 96", latency_count));
    end
    $display("FIGURE latency_max_cycles %0d", latency_max);
    check_counters();
  endtask

  // Mixed lengths, feeds and headers with gaps on both sides
  task automatic run_mixed();
    watchdog_cycles = 20000;
    axi.response_delay_max = 3;
    standard_setup(16, 4, 63, 12, 40);
    all_credits(CREDIT_RANDOM);
    source.gap_percent = 20;
    source.noise_when_idle = 1'b1;
    for (int i = 0; i < 220; i++) begin
      if (i % 110 == 0) begin
        // halfway, every feed's protocol and header length bits the other way round
        if (i > 0) begin
          drain();
          for (int f = 0; f < 16; f++) begin
            set_feed(f, 1'b1, 3 - model.feed_protocol[f], 63 - model.feed_header_bytes[f]);
          end
        end

        // even lanes, then odd ones, slow enough that their record queues fill and wrap
        for (int n = 0; n < 8; n++) begin
          book.percent[n] = (n % 2 == i / 110) ? $urandom_range(30, 8) : $urandom_range(100, 60);
        end
      end
      queue_payload(pick_feed(), (model.feed_header_bytes[feeds[0]] > 0 && i % 37 == 0) ? 0 : $urandom_range(8, 1),
                    8, 64, 10);
      while (source.backlog() > 32) begin
        @(negedge clk_core);
      end
    end
    drain(6000);
    check_counters();
  endtask

  // Framing errors, disabled feeds, and the register map
  task automatic run_framing();
    watchdog_cycles = 16000;
    check_register_map();
    standard_setup(4, 2, 20, 8, 24);

    // the other twelve feeds disabled, each with a configuration of its own
    idle_feeds.delete();
    for (int f = 0; f < 16; f++) begin
      if (!(f inside {feeds})) begin
        idle_feeds.push_back(f);
        set_feed(f, 1'b0, $urandom_range(3, 0), $urandom_range(63, 0));
      end
    end
    drops_queued = 0;
    strays_queued = 0;
    all_credits(CREDIT_STEADY);
    source.gap_percent = 5;
    for (int i = 0; i < 160; i++) begin
      queue_broken_payload(i % 10);
      while (source.backlog() > 32) begin
        @(negedge clk_core);
      end
    end
    drain(6000);
    check_counters();
  endtask

  // Disabled payloads go to every idle feed in turn and stray beats to every feed,
  // then both to random ones, so that each feed's two counters differ from its
  // neighbours'
  int unsigned idle_feeds[$];
  int unsigned drops_queued;
  int unsigned strays_queued;

  // One payload, broken in the way kind selects
  task automatic queue_broken_payload(int kind);
    beat_t beats[$];
    beat_t stray;
    byte_queue_t bytes;
    byte_queue_t one;
    int feed;
    int cut;
    int count;

    feed = pick_feed();
    bytes = random_bytes(int'(model.feed_header_bytes[feed]));
    count = $urandom_range(5, 1);
    for (int i = 0; i < count; i++) begin
      one = typed_message(8, 64, 1'b0);
      if (kind == 1 && i == count - 1) begin
        // length field outside 8 to 64
        cut = ($urandom_range(1, 0) == 0) ? $urandom_range(7, 0) : $urandom_range(65535, 65);
        one[0] = 8'(cut >> 8);
        one[1] = 8'(cut);
        one = {one, random_bytes($urandom_range(40, 0))};
      end
      bytes = {bytes, one};
    end

    case (kind)
      // truncated inside the last message, perhaps inside its length field
      2, 3: begin
        cut = $urandom_range(one.size() - 1, 1);
        bytes = bytes[0:bytes.size() - 1 - cut];
      end
      // the payload is only its session header
      4: begin
        if (model.feed_header_bytes[feed] > 0) begin
          bytes = random_bytes(int'(model.feed_header_bytes[feed]));
        end
      end
      // disabled feed
      5: begin
        feed = int'(idle_feeds[(drops_queued < idle_feeds.size()) ? drops_queued :
                               $urandom_range(idle_feeds.size() - 1, 0)]);
        drops_queued++;
      end
      default: begin
      end
    endcase
    append_payload(beats, bytes, feed);

    case (kind)
      // no eop: the next sop arrives while the payload is open
      6: begin
        beats[$].eop = 1'b0;
        for (int j = int'(beats[$].bytes); j < 16; j++) begin
          beats[$].data[8 * j +: 8] = 8'($urandom);
        end
        beats[$].bytes = 5'd16;
      end
      // feed changes in mid-payload
      7: begin
        if (beats.size() > 1) begin
          beats[$urandom_range(beats.size() - 1, 1)].feed = 4'(feed ^ ($urandom_range(15, 1)));
        end
      end
      // one or two beats without sop after the payload
      8: begin
        repeat ($urandom_range(2, 1)) begin
          stray.data = {$urandom, $urandom, $urandom, $urandom};
          stray.eop = 1'($urandom);
          stray.bytes = stray.eop ? 5'($urandom_range(16, 1)) : 5'd16;
          stray.feed = (strays_queued < 16) ? 4'(strays_queued) : 4'($urandom);
          stray.sop = 1'b0;
          beats.push_back(stray);
          strays_queued++;
        end
      end
      default: begin
      end
    endcase
    for (int j = 0; j < beats.size(); j++) begin
      source.queue.push_back(beats[j]);
    end
  endtask

  // Register map: values, strobes, SLVERR cases and channel order
  task automatic check_register_map();
    int unsigned read_done;
    int unsigned write_done;
    logic [1:0] read_response;
    logic [31:0] data;
    logic [15:0] unmapped [8];
    logic [31:0] pattern [16];
    logic [31:0] staged [4];

    reg_check(ADDRESS_ID);
    reg_check(ADDRESS_STATUS);
    reg_check(ADDRESS_TEMPLATE_WRITE);
    reg_write(ADDRESS_ID, 32'h1234_5678);
    reg_write(ADDRESS_STATUS, 32'h1);
    reg_write(ADDRESS_LANE_COUNT + 16'h0024, 32'h1);
    reg_write(ADDRESS_FEED_ERRORS + 16'h0008, 32'h1);
    reg_write(ADDRESS_FEED_DROPS, 32'h1);
    reg_write(ADDRESS_BEATS, 32'h1);
    reg_write(ADDRESS_MESSAGES, 32'h1);
    unmapped = '{16'h0008, 16'h0140, 16'h0214, 16'h0300, 16'h1080, 16'h2088, 16'h3000, 16'hFFFC};
    for (int i = 0; i < 8; i++) begin
      reg_check(unmapped[i]);
      reg_write(unmapped[i], 32'hFFFF_FFFF);
    end

    // strobes on RW registers
    reg_write(ADDRESS_FEED_CONFIG + 16'h0024, 32'hFFFF_FFFF);
    reg_check(ADDRESS_FEED_CONFIG + 16'h0024);
    reg_write(ADDRESS_FEED_CONFIG + 16'h0024, 32'h0000_0000, 4'b0010);
    reg_check(ADDRESS_FEED_CONFIG + 16'h0024);
    reg_write(ADDRESS_FEED_CONFIG + 16'h0024, 32'h0000_0000, 4'b0001);
    reg_check(ADDRESS_FEED_CONFIG + 16'h0024);
    reg_write(ADDRESS_FEED_CONFIG + 16'h0024, 32'hFFFF_FFFF, 4'b0000);
    reg_check(ADDRESS_FEED_CONFIG + 16'h0026);
    reg_write(ADDRESS_FEED_CONFIG + 16'h0027, 32'h0000_0131, 4'b0011);
    reg_check(ADDRESS_FEED_CONFIG + 16'h0024);
    for (int i = 0; i < 4; i++) begin
      reg_write(ADDRESS_TEMPLATE_DATA + 16'(4 * i), {$urandom});
      reg_write(ADDRESS_TEMPLATE_DATA + 16'(4 * i), {$urandom}, 4'($urandom));
      reg_check(ADDRESS_TEMPLATE_DATA + 16'(4 * i));
    end
    reg_write(ADDRESS_TEMPLATE_WRITE, 32'h0000_00FF, 4'b1110);

    // AW ahead of W, W ahead of AW, and responses held back
    axi.response_delay_max = 4;
    reg_write(ADDRESS_FEED_CONFIG + 16'h0028, 32'h0000_2A21, 4'hF, 0, 3);
    reg_check(ADDRESS_FEED_CONFIG + 16'h0028);
    reg_write(ADDRESS_FEED_CONFIG + 16'h0028, 32'h0000_1511, 4'hF, 3, 0);
    reg_check(ADDRESS_FEED_CONFIG + 16'h0028);
    reg_check(ADDRESS_FEED_CONFIG + 16'h0028, 2);

    // staging writes whose halves come apart while the other channel still holds the
    // last write's address or data: only the handshake's bytes may land
    reg_write(ADDRESS_TEMPLATE_DATA + 16'h0004, 32'h0000_0000);
    reg_write(ADDRESS_TEMPLATE_DATA + 16'h0008, 32'h0000_0000);
    reg_write(ADDRESS_FEED_CONFIG + 16'h0028, 32'hFFFF_FFFF);
    reg_write(ADDRESS_TEMPLATE_DATA + 16'h0004, 32'h0000_0000, 4'b0101, 0, 3);
    reg_write(ADDRESS_TEMPLATE_DATA + 16'h0008, 32'h5A5A_5A5A, 4'b1010, 3, 0);
    reg_check(ADDRESS_TEMPLATE_DATA + 16'h0004);
    reg_check(ADDRESS_TEMPLATE_DATA + 16'h0008);

    // a write and a read waiting together: the write goes first
    fork
      reg_write(ADDRESS_FEED_CONFIG + 16'h002C, 32'h0000_3F30);
      begin
        axi.read(ADDRESS_FEED_CONFIG + 16'h002C, data, read_response);
      end
    join
    if (read_response !== RESP_OKAY || data !== 32'h0000_3F30) begin
      fail($sformatf("read beside a write: %h %b, expected the written 00003f30", data, read_response));
    end

    // half a write waiting (AW alone, then W alone) does not hold up a read
    for (int half = 0; half < 2; half++) begin
      read_done = 0;
      write_done = 0;
      fork
        begin
          reg_write(ADDRESS_FEED_CONFIG + 16'h002C, 32'h0000_0100 * (half + 1), 4'hF,
                    half ? 6 : 0, half ? 0 : 6);
          write_done = cycle;
        end
        begin
          axi.read(ADDRESS_ID, data, read_response);
          read_done = cycle;
        end
      join
      if (read_response !== RESP_OKAY || data !== ID_VALUE || read_done >= write_done) begin
        fail($sformatf("read beside half a write: %h %b, done at %0d, write done at %0d", data,
                       read_response, read_done, write_done));
      end
    end
    axi.response_delay_max = 0;

    // every bit of every feed's configuration and of the staging both ways, all
    // written before any is read back
    for (int pass = 0; pass < 2; pass++) begin
      for (int f = 0; f < 16; f++) begin
        pattern[f] = pass ? ~pattern[f] : $urandom;
        reg_write(ADDRESS_FEED_CONFIG + 16'(4 * f), pattern[f]);
      end
      for (int i = 0; i < 4; i++) begin
        staged[i] = pass ? ~staged[i] : $urandom;
        reg_write(ADDRESS_TEMPLATE_DATA + 16'(4 * i), staged[i]);
      end
      for (int f = 0; f < 16; f++) begin
        reg_check(ADDRESS_FEED_CONFIG + 16'(4 * f));
      end
      for (int i = 0; i < 4; i++) begin
        reg_check(ADDRESS_TEMPLATE_DATA + 16'(4 * i));
      end
    end

    // leave the feeds used here disabled
    for (int f = 9; f < 12; f++) begin
      set_feed(f, 1'b0, 0, 0);
    end
    reg_check(ADDRESS_FEED_CONFIG + 16'h0024);
  endtask

  // Credit starvation on lane 3, whose two slots then hold messages of different keys,
  // its backlog released and checked, starvation again, then rst_core_n and traffic
  task automatic run_starve();
    logic stop;
    int unsigned starve_start;
    logic [31:0] stalls;

    watchdog_cycles = 14000;
    standard_setup(4, 2, 8, 8, 24);
    all_credits(CREDIT_STEADY);
    book.mode[3] = CREDIT_HOLD;
    starve_start = cycle;
    alternating_messages = model.rotation_position;
    alternating_lane_messages = 0;
    stop = 1'b0;
    fork
      while (!stop) begin
        if (source.backlog() < 48) begin
          queue_alternating_payload(pick_feed(), $urandom_range(6, 1));
        end
        @(negedge clk_core);
      end
      begin
        // the input backs up once lane 3 holds every slot it has
        wait_input_blocked(64, 4000);
        axi.read(ADDRESS_LANE_COUNT + 16'h003C, stalls, response_unused);
        if (stalls == 0 || stalls > (cycle - starve_start) / 4) begin
          fail($sformatf("lane 3 credit-stall count %0d after %0d lane_q cycles", stalls,
                         (cycle - starve_start) / 4));
        end

        // lane 3's backlog leaves, the two slots' records among it
        book.mode[3] = CREDIT_STEADY;
        wait_cycles(300);
        book.mode[3] = CREDIT_HOLD;
        wait_input_blocked(64, 4000);
        core_reset(24);
        book.mode[3] = CREDIT_STEADY;
        wait_cycles(1200);
        stop = 1'b1;
      end
    join
    drain();
    check_counters();
  endtask

  logic [1:0] response_unused;

  task automatic wait_input_blocked(int length, int limit);
    int unsigned low_cycles;
    int unsigned start;
    low_cycles = 0;
    start = cycle;
    while (low_cycles < length && cycle - start < limit) begin
      @(negedge clk_core);
      low_cycles = (in_ready === 1'b0) ? low_cycles + 1 : 0;
    end
    if (low_cycles < length) begin
      fail($sformatf("in_ready was never low for %0d cycles with record credits held back", length));
    end
  endtask

  // Lane 3's messages alternate between the first two types, so its two slots always
  // hold messages of different keys. Every message is whole, so the count of those
  // queued gives each one's lane until the next reset.
  int unsigned alternating_messages;
  int unsigned alternating_lane_messages;

  task automatic queue_alternating_payload(int feed, int count);
    byte_queue_t bytes;
    byte_queue_t one;
    int message_type;
    bytes = random_bytes(int'(model.feed_header_bytes[feed]));
    for (int i = 0; i < count; i++) begin
      if (model.rotation[alternating_messages % 8] == 3) begin
        message_type = int'(types[alternating_lane_messages % 2]);
        alternating_lane_messages++;
        one = message($urandom_range(32, type_reach[message_type]), type_byte(message_type));
      end else begin
        one = typed_message(8, 32, 1'b0);
      end
      alternating_messages++;
      bytes = {bytes, one};
    end
    append_payload(source.queue, bytes, feed);
  endtask

  // rst_core_n alone for hold cycles, with beats, credits and AXI accesses offered throughout
  task automatic core_reset(int hold);
    logic stop;
    stop = 1'b0;
    watch_progress = 1'b0;
    fork
      offer_accesses(stop);
      begin
        wait_cycles($urandom_range(3, 0));
        rst_core_n = 1'b0;
        wait_cycles(hold);
        rst_core_n = 1'b1;
        mark_release();
        model.reset_core();
        check_ports_back(1'b1, 1'b0);
        wait_cycles(16);
        stop = 1'b1;
      end
    join
    watch_progress = 1'b1;
  endtask

  // Back-to-back write and read of feed 15's configuration, which traffic never enables.
  // Accesses that meet a reset get a looser check: under rst_n they may be lost, and
  // under rst_cfg_n they may be answered SLVERR or read the cleared value. With
  // template_in_reset set, one TEMPLATE_WRITE of RESET_KEY goes in the middle of the
  // next rst_core_n pulse instead.
  logic        template_in_reset;
  int unsigned template_edge;
  logic [31:0] offered_value;
  logic        offered_written;
  int unsigned offered_after;

  task automatic offer_accesses(ref logic stop);
    logic [31:0] value;
    logic [31:0] data;
    logic [1:0] write_response;
    logic [1:0] read_response;
    int unsigned power_before;
    int unsigned config_before;
    logic clean;
    offered_written = 1'b0;
    offered_after = 0;
    while (!stop) begin
      if (template_in_reset && !rst_core_n && cycle >= core_fall_edge + 12) begin
        reg_write(ADDRESS_TEMPLATE_WRITE, {24'd0, RESET_KEY});
        template_edge = last_aw_edge;
        template_in_reset = 1'b0;
        continue;
      end
      value = feed_word(1'b0, $urandom_range(3, 0), $urandom_range(63, 0));
      power_before = power_falls;
      config_before = config_falls;
      fork
        axi.write(ADDRESS_FEED_CONFIG + 16'h003C, value, 4'hF, write_response);
        axi.read(ADDRESS_FEED_CONFIG + 16'h003C, data, read_response);
      join
      clean = power_falls == power_before && config_falls == config_before &&
              rst_cfg_n && cycle > config_rise_cycle + 12;
      if (write_response == RESP_OKAY) begin
        offered_value = value;
        offered_written = 1'b1;
      end
      if (clean && (write_response !== RESP_OKAY || read_response !== RESP_OKAY || data !== value)) begin
        fail($sformatf("access beside a reset: write %b, read %h %b, expected %h", write_response,
                       data, read_response, value));
      end
      if (!clean && power_falls == power_before && !(write_response inside {RESP_OKAY, RESP_SLVERR})) begin
        fail($sformatf("write beside rst_cfg_n answered %b", write_response));
      end
      if (read_response == RESP_SLVERR && data !== 32'd0) begin
        fail($sformatf("SLVERR read with data %h", data));
      end
      if (clean && last_aw_edge > reset_release_edge) begin
        offered_after++;
      end
    end
    if (offered_written) begin
      model.set_feed(15, offered_value[0], offered_value[5:4], offered_value[13:8]);
    end
  endtask

  // Every port offered a transfer must take one within 16 cycles of a reset's release
  int unsigned first_in_after;
  int unsigned first_aw_after;

  task automatic mark_release();
    reset_release_edge = cycle + 1;
    first_in_after = 0;
    first_aw_after = 0;
  endtask

  task automatic check_ports_back(logic ingest, logic registers);
    while (cycle < reset_release_edge + 24) begin
      @(negedge clk_core);
    end
    if (ingest && (first_in_after == 0 || first_in_after > reset_release_edge + 16)) begin
      fail($sformatf("in_ took its first beat %0d cycles after the reset's release",
                     first_in_after - reset_release_edge));
    end
    if (registers && (first_aw_after == 0 || first_aw_after > reset_release_edge + 16)) begin
      fail($sformatf("AXI took its first write %0d cycles after the reset's release",
                     first_aw_after - reset_release_edge));
    end
  endtask

  // Traffic of the feeds in use, or of one disabled feed while configuration is unsettled
  int feed_override;

  task automatic produce(ref logic stop, input int backlog, input int max_messages,
                         input int max_length);
    while (!stop) begin
      if (source.backlog() < backlog) begin
        if (feed_override >= 0) begin
          append_payload(source.queue, random_bytes($urandom_range(48, 1)), feed_override);
        end else begin
          queue_payload(pick_feed(), $urandom_range(max_messages, 1), 8, max_length);
        end
      end
      @(negedge clk_core);
    end
  endtask

  // Keeps the offered beat and drops the rest of the backlog
  task automatic cut_backlog();
    while (source.queue.size() > 1) begin
      void'(source.queue.pop_back());
    end
  endtask

  // Every field enabled over message bytes 0 to 7, so that the two byte orders give
  // different records for every message
  function automatic logic [127:0] byte_order_template(logic little);
    return {4{descriptor(0, 8, little, 1'b0, 1'b1)}};
  endfunction

  // One message of the given key, alone in a payload of a feed with the key's protocol
  task automatic queue_keyed_payload(int feed, logic [7:0] key);
    byte_queue_t bytes;
    byte_queue_t one;
    if (model.feed_protocol[feed] != key[7:6]) begin
      fail($sformatf("feed %0d has protocol %0d, not that of key %h", feed,
                     model.feed_protocol[feed], key));
    end
    bytes = random_bytes(int'(model.feed_header_bytes[feed]));
    one = message($urandom_range(16, 8), type_byte(int'(key[5:0])));
    bytes = {bytes, one};
    append_payload(source.queue, bytes, feed);
  endtask

  // Template loads in mid-traffic
  task automatic run_template();
    logic stop;
    logic [7:0] key;
    watchdog_cycles = 14000;
    standard_setup(4, 2, 8, 8, 24);
    all_credits(CREDIT_STEADY);
    source.gap_percent = 10;
    stop = 1'b0;
    fork
      while (!stop) begin
        if (source.backlog() < 48) begin
          queue_payload(pick_feed(), $urandom_range(8, 1), 8, 32);
        end
        @(negedge clk_core);
      end
      begin
        for (int i = 0; i < 16; i++) begin
          wait_cycles($urandom_range(160, 40));
          do begin
            key = {2'($urandom_range(1, 0)), 6'(pick_type())};
            @(negedge clk_core);
          end while (!key_settled(key));
          load_template(key, random_template(type_reach[key[5:0]]));
        end
        reg_check(ADDRESS_STATUS);
        stop = 1'b1;
      end
    join
    drain();
    check_counters();
  endtask

  // No record of this key may still carry either of two templates
  function automatic logic key_settled(logic [7:0] key);
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < model.expected[n].size(); i++) begin
        if (model.expected[n][i].key == key && model.expected[n][i].has_alternate) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  // rst_core_n first at peak, where every lane launches a record at every lane_q
  // edge until the stop edge, then twice in mixed traffic
  task automatic run_reset_core();
    logic stop;
    logic peak;
    logic [127:0] swapped;
    watchdog_cycles = 12000;
    standard_setup(4, 2, 8, 8, 24);
    set_feed(0, 1'b1, 0, 0);
    all_credits(CREDIT_STEADY);
    stop = 1'b0;
    peak = 1'b1;
    fork
      while (!stop) begin
        if (source.backlog() < 48) begin
          if (peak) begin
            queue_payload(0, 32, 8, 8, 100);
          end else begin
            queue_payload(pick_feed(), $urandom_range(6, 1), 8, 40);
          end
        end
        @(negedge clk_core);
      end
      begin
        wait_cycles(300);
        expect_busy_lanes = 1'b1;
        core_reset(20);
        expect_busy_lanes = 1'b0;
        peak = 1'b0;
        wait_cycles(400);

        // a template write taken while the datapath is surely in reset must land, and
        // the next message of its key must use it
        load_template(RESET_KEY, byte_order_template(1'b0));
        swapped = byte_order_template(1'b1);
        for (int i = 0; i < 4; i++) begin
          reg_write(ADDRESS_TEMPLATE_DATA + 16'(4 * i), swapped[32 * i +: 32]);
        end
        template_in_reset = 1'b1;
        core_reset(40);
        if (template_in_reset) begin
          fail("no template write was offered during rst_core_n");
        end else if (template_edge < core_stop[1] || template_edge >= core_run[0]) begin
          fail($sformatf("template write taken at edge %0d after rst_core_n fell, not surely in reset",
                         template_edge - core_fall_edge + 1));
        end
        $display("rst_core_n: template write taken at edge %0d after the pin fell",
                 template_edge - core_fall_edge + 1);
        queue_keyed_payload(0, RESET_KEY);

        wait_cycles(400);
        core_reset(17);
        wait_cycles(300);
        stop = 1'b1;
      end
    join
    drain();
    check_counters();
  endtask


  // rst_n in mid-traffic, then after an odd number of messages on some lanes, then at the end
  // of a scan test
  task automatic run_reset_n();
    logic stop;
    logic accesses_done;
    int unsigned records_before [8];
    watchdog_cycles = 14000;
    standard_setup(4, 2, 8, 8, 24);
    all_credits(CREDIT_STEADY);
    stop = 1'b0;
    accesses_done = 1'b0;
    fork
      produce(stop, 48, 6, 40);
      offer_accesses(accesses_done);
      begin
        wait_cycles(300);

        // every port offered a transfer through assertion and release; rst_n
        // falls while clk_phase is high, which must drop at once
        watch_progress = 1'b0;
        feed_override = 15;
        do begin
          @(negedge clk_core);
        end while (!(phase_known && phase == 2'd0));
        rst_n = 1'b0;
        cut_backlog();
        book.rec_credit = 8'hFF;
        for (int n = 0; n < 8; n++) begin
          book.mode[n] = CREDIT_HOLD;
          book.grants[n] = 3;
        end
        wait_cycles(20);
        rst_n = 1'b1;
        mark_release();
        model.reset_power();
        wait_lock();
        check_ports_back(1'b1, 1'b1);
        accesses_done = 1'b1;
        wait_cycles(40);

        // the configuration is cleared but for the writes taken after the release,
        // and the templates are unknown
        reg_check(ADDRESS_FEED_CONFIG);
        reg_check(ADDRESS_TEMPLATE_DATA);
        reg_check(ADDRESS_FEED_CONFIG + 16'h003C);
        for (int f = 0; f < feeds.size(); f++) begin
          set_feed(feeds[f], 1'b1, f % 2, $urandom_range(8, 0));
        end
        load_templates(2);
        feed_override = -1;
        watch_progress = 1'b1;

        // three credits counted per lane, none of those offered in reset
        for (int n = 0; n < 8; n++) begin
          records_before[n] = book.records[n];
        end
        wait_cycles(600);
        for (int n = 0; n < 8; n++) begin
          if (model.pending(n) > 0 && book.credits[n] != 0) begin
            fail($sformatf("lane %0d holds %0d credits with records owed", n, book.credits[n]));
          end
          if (book.records[n] - records_before[n] > 3) begin
            fail($sformatf("lane %0d sent %0d records on 3 credits", n, book.records[n] - records_before[n]));
          end
        end
        all_credits(CREDIT_STEADY);
        wait_cycles(400);
        stop = 1'b1;
      end
    join
    drain();

    // rst_n while some lanes have had an odd number of messages, so their wr_credit
    // is high. With the record credits held back after it, a toggle from before the
    // reset taken for a returned slot credit would let the framer write over a slot
    // whose message still waits for extraction. RESET_KEY's template before the reset
    // has every field enabled, and the write after it clears them.
    load_template(RESET_KEY, byte_order_template(1'b0));
    make_odd_lanes();
    rst_n = 1'b0;
    book.rec_credit = 8'd0;
    for (int n = 0; n < 8; n++) begin
      book.mode[n] = CREDIT_HOLD;
      book.grants[n] = 1;
    end
    book.early_credit = 1'b1;
    wait_cycles(20);
    rst_n = 1'b1;
    model.reset_power();
    wait_lock();

    // TEMPLATE_WRITE offered before the AXI slave runs, so it is taken in the first
    // AXI cycle, while the datapath is still held in reset; staging is cleared
    reg_write(ADDRESS_TEMPLATE_WRITE, {24'd0, RESET_KEY});
    if (last_aw_edge <= power_rise_edge || last_aw_edge >= power_run) begin
      fail($sformatf("template write taken at edge %0d after rst_n rose, the datapath runs from %0d",
                     last_aw_edge - power_rise_edge + 1, power_run - power_rise_edge + 1));
    end
    $display("rst_n: template write taken at edge %0d after the pin rose",
             last_aw_edge - power_rise_edge + 1);
    wait_cycles(20);
    for (int f = 0; f < feeds.size(); f++) begin
      set_feed(feeds[f], 1'b1, f % 2, $urandom_range(8, 0));
    end
    load_templates(2);
    queue_keyed_payload(feeds[0], RESET_KEY);
    for (int n = 0; n < 8; n++) begin
      records_before[n] = book.records[n];
    end
    stop = 1'b0;
    fork
      produce(stop, 48, 8, 16);
      begin
        wait_input_blocked(32, 3000);

        // credits were offered at the first two lane_q edges the bench could name,
        // and only the second counts, so every lane has sent exactly one record
        for (int n = 0; n < 8; n++) begin
          if (book.records[n] - records_before[n] != 1 || book.credits[n] != 0) begin
            fail($sformatf("lane %0d sent %0d records on the credits offered after rst_n, expected 1",
                           n, book.records[n] - records_before[n]));
          end
        end
        all_credits(CREDIT_STEADY);
        wait_cycles(300);
        stop = 1'b1;
      end
    join
    drain();
    check_counters();
    scan_exit();
  endtask

  // Sends up to seven messages so that as many lanes as possible have had an odd
  // number of messages since the last reset
  task automatic make_odd_lanes();
    logic parity [8];
    int best;
    int best_odd;
    int odd;
    best = 0;
    best_odd = -1;
    for (int m = 0; m < 8; m++) begin
      for (int n = 0; n < 8; n++) begin
        parity[n] = model.lane_messages[n][0];
      end
      for (int i = 0; i < m; i++) begin
        parity[model.rotation[(model.rotation_position + i) % 8]] ^= 1'b1;
      end
      odd = 0;
      for (int n = 0; n < 8; n++) begin
        odd += int'(parity[n]);
      end
      if (odd > best_odd) begin
        best_odd = odd;
        best = m;
      end
    end
    if (best > 0) begin
      queue_payload(feeds[0], best, 8, 16);
      drain();
    end
    odd = 0;
    for (int n = 0; n < 8; n++) begin
      odd += int'(model.lane_messages[n][0]);
    end
    $display("rst_n after an odd number of messages on %0d lanes", odd);
    if (odd == 0) begin
      fail("no lane has had an odd number of messages before rst_n");
    end
  endtask

  // Scan test

  localparam int SHIFT_PULSES = 16;
  localparam int CAPTURE_PULSES = 4;
  localparam int CREDITS_OUTSTANDING = 15;
  localparam int EXIT_WINDOW = 512;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam real SCAN_MODE_WAIT_NS = 1.6;

  // A scan test as the chip's tester runs it, started while every lane holds 15 credits. It
  // shifts, captures once, shifts again and leaves scan mode with rst_n low. The neighbours' scan
  // flops drive the functional inputs at random throughout, and the record credits stay high.
  // After rst_n the lanes must count credits from zero and run at the peak rate again.
  task automatic scan_exit();
    logic stop;
    int unsigned records_before [8];

    watchdog_cycles = cycle + 6000;
    for (int n = 0; n < 8; n++) begin
      if (book.credits[n] != CREDITS_OUTSTANDING || model.pending(n) > 0) begin
        fail($sformatf("lane %0d holds %0d credits and owes %0d records before the scan test", n,
                       book.credits[n], model.pending(n)));
      end
    end

    // shift, capture, shift
    @(negedge clk_core);
    core_held = 1'b1;
    strobe_held = 1'b1;
    phase_known = 1'b0;
    clk_phase_seen = 1'b0;
    change_scan_mode(1'b1);
    shift(SHIFT_PULSES);
    change_scan_mode(1'b0);
    core_held = 1'b0;
    repeat (CAPTURE_PULSES) begin
      @(negedge clk_core);
      neighbour_inputs();
    end
    core_held = 1'b1;
    change_scan_mode(1'b1);
    shift(SHIFT_PULSES);

    // rst_n low as scan_mode falls, with the credits still high and three granted after it
    source.in_valid = 1'b0;
    axi.axi_awvalid = 1'b0;
    axi.axi_wvalid = 1'b0;
    axi.axi_arvalid = 1'b0;
    axi.axi_bready = 1'b0;
    axi.axi_rready = 1'b0;
    rst_n = 1'b0;
    for (int n = 0; n < 8; n++) begin
      book.mode[n] = CREDIT_HOLD;
      book.grants[n] = 3;
    end
    change_scan_mode(1'b0);
    core_held = 1'b0;
    strobe_held = 1'b0;
    wait_cycles(16);
    rst_n = 1'b1;
    model.reset_power();
    wait_lock();
    standard_setup(4, 2, 0, 8, 8);
    for (int n = 0; n < 8; n++) begin
      records_before[n] = book.records[n];
    end

    // back-to-back 8-byte messages, first on the three credits, then at peak
    stop = 1'b0;
    fork
      while (!stop) begin
        if (source.backlog() < 64) begin
          queue_payload(pick_feed(), 64, 8, 8);
        end
        @(negedge clk_core);
      end
      begin
        wait_input_blocked(32, 2000);
        for (int n = 0; n < 8; n++) begin
          if (book.records[n] - records_before[n] != 3 || book.credits[n] != 0) begin
            fail($sformatf("lane %0d sent %0d records on 3 credits after the scan test", n,
                           book.records[n] - records_before[n]));
          end
        end
        all_credits(CREDIT_STEADY);
        wait_cycles(200);
        wait_lane_q_cycle_end();
        window_first = cycle + 1;
        window_last = window_first + EXIT_WINDOW - 1;
        window_beats = 0;
        window_records = 0;
        window_open = 1'b1;
        while (cycle <= window_last) begin
          @(negedge clk_core);
        end
        window_open = 1'b0;
        $display("after the scan test: %0d beats and %0d records in %0d cycles", window_beats,
                 window_records, EXIT_WINDOW);
        if (window_beats != EXIT_WINDOW || window_records != 2 * EXIT_WINDOW) begin
          fail($sformatf("after the scan test: %0d beats and %0d records in %0d cycles, not the peak rate",
                         window_beats, window_records, EXIT_WINDOW));
        end
        stop = 1'b1;
      end
    join
    drain();
    check_counters();
  endtask

  // clk_core and scan_clk stay low for the wait on both sides of the change
  task automatic change_scan_mode(logic value);
    #(SCAN_MODE_WAIT_NS);
    scan_mode = value;
    #(SCAN_MODE_WAIT_NS);
  endtask

  task automatic shift(int pulses);
    scan_en = 1'b1;
    for (int k = 0; k < pulses; k++) begin
      neighbour_inputs();
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b1;
      #(SCAN_PERIOD_NS / 2.0) scan_clk = 1'b0;
    end
    scan_en = 1'b0;
  endtask

  // Functional inputs as the neighbours' scan flops leave them
  task automatic neighbour_inputs();
    source.in_valid = 1'($urandom);
    source.in_data = {$urandom, $urandom, $urandom, $urandom};
    source.in_bytes = 5'($urandom);
    source.in_feed = 4'($urandom);
    source.in_sop = 1'($urandom);
    source.in_eop = 1'($urandom);
    book.rec_credit = '1;
    axi.axi_awvalid = 1'($urandom);
    axi.axi_awaddr = 16'($urandom);
    axi.axi_wvalid = 1'($urandom);
    axi.axi_wdata = $urandom;
    axi.axi_wstrb = 4'($urandom);
    axi.axi_bready = 1'($urandom);
    axi.axi_arvalid = 1'($urandom);
    axi.axi_araddr = 16'($urandom);
    axi.axi_rready = 1'($urandom);
    scan_in = {4'($urandom), $urandom};
  endtask

  // rst_cfg_n in mid-traffic: ingest goes on, the configuration is cleared
  task automatic run_reset_cfg();
    logic stop;
    logic accesses_done;
    int unsigned beats_before;
    watchdog_cycles = 14000;
    standard_setup(4, 2, 8, 8, 24);
    all_credits(CREDIT_STEADY);
    stop = 1'b0;
    accesses_done = 1'b0;
    fork
      produce(stop, 48, 6, 40);
      offer_accesses(accesses_done);
      begin
        wait_cycles(300);

        // payloads of a disabled feed only, so no framing depends on when the clear lands
        feed_override = 15;
        while (source.backlog() > 0 && source.queue[0].feed != 4'd15) begin
          @(negedge clk_core);
        end
        wait_cycles(40);
        beats_before = beats_seen;
        rst_cfg_n = 1'b0;
        model.reset_cfg();
        wait_cycles(20);
        rst_cfg_n = 1'b1;
        mark_release();
        check_ports_back(1'b1, 1'b1);
        if (beats_seen - beats_before < 30) begin
          fail($sformatf("only %0d beats taken around rst_cfg_n", beats_seen - beats_before));
        end
        accesses_done = 1'b1;
        wait_cycles(40);
        if (offered_after == 0) begin
          fail("no write was taken after rst_cfg_n");
        end

        // configuration and staging cleared, templates kept
        for (int f = 0; f < 4; f++) begin
          reg_check(ADDRESS_FEED_CONFIG + 16'(4 * f));
          reg_check(ADDRESS_TEMPLATE_DATA + 16'(4 * f));
        end
        reg_check(ADDRESS_FEED_CONFIG + 16'h003C);
        for (int f = 0; f < feeds.size(); f++) begin
          set_feed(feeds[f], 1'b1, f % 2, $urandom_range(8, 0));
        end
        feed_override = -1;
        wait_cycles(500);
        stop = 1'b1;
      end
    join
    drain();
    config_reset_reads();
    config_reset_template_write();
    check_counters();
  endtask

  // Pulse on rst_cfg_n, with the model's configuration cleared at once
  task automatic config_pulse();
    rst_cfg_n = 1'b0;
    model.reset_cfg();
    wait_cycles(12);
    rst_cfg_n = 1'b1;
  endtask

  // rst_cfg_n falling at every clk_core offset from a counter read, which takes at
  // least two clk_h cycles: a read taken before the reset but not yet answered is
  // answered SLVERR with data 0, any other one OKAY with its value
  task automatic config_reset_reads();
    logic [31:0] data;
    logic [31:0] expected_data;
    logic [1:0] response;
    logic [1:0] expected;
    int unsigned cut;
    cut = 0;
    model.register_read(ADDRESS_BEATS, expected_data, expected);
    for (int offset = 0; offset < 16; offset++) begin
      fork
        axi.read(ADDRESS_BEATS, data, response);
        begin
          wait_cycles(offset);
          config_pulse();
        end
      join
      if (response === RESP_SLVERR && data === 32'd0) begin
        cut++;
      end else if (response !== RESP_OKAY || data !== expected_data) begin
        fail($sformatf("read beside rst_cfg_n at offset %0d: %h %b, expected %h", offset, data,
                       response, expected_data));
      end
      wait_cycles(12);
    end
    $display("rst_cfg_n cut off %0d of 16 counter reads", cut);
    if (cut == 0) begin
      fail("rst_cfg_n cut off no counter read at any offset");
    end
  endtask

  // A template write still waiting at peak when rst_cfg_n asserts is answered SLVERR,
  // and its key may or may not have been written. One long payload keeps the stores
  // busy, framed with the configuration it sampled before the clear.
  task automatic config_reset_template_write();
    logic [1:0] response;
    logic [1:0] expected;
    int unsigned accepted;
    set_feed(feeds[0], 1'b1, 0, $urandom_range(8, 0));
    queue_payload(feeds[0], 320, 8, 8);
    wait_cycles(60);
    model.register_write(ADDRESS_TEMPLATE_WRITE, {24'd0, RESET_KEY}, 4'hF, expected);
    accepted = last_aw_edge;
    fork
      axi.write(ADDRESS_TEMPLATE_WRITE, {24'd0, RESET_KEY}, 4'hF, response);
      begin
        while (last_aw_edge == accepted) begin
          @(negedge clk_core);
        end
        wait_cycles(4);
        config_pulse();
      end
    join
    if (response !== RESP_SLVERR) begin
      fail($sformatf("template write waiting at rst_cfg_n answered %b, expected SLVERR", response));
    end
    for (int f = 0; f < feeds.size(); f++) begin
      set_feed(feeds[f], 1'b1, f % 2, $urandom_range(8, 0));
    end
    drain();
  endtask

  // A truncated message on lane 2 while lane 4 has no credits, then a credit
  // arriving in the edge a record leaves
  task automatic run_order();
    byte_queue_t bytes;
    byte_queue_t one;
    int unsigned records_before;
    int unsigned both_before;
    int unsigned start;
    watchdog_cycles = 12000;
    standard_setup(2, 2, 0, 8, 24);
    all_credits(CREDIT_STEADY);
    book.mode[4] = CREDIT_HOLD;
    wait_cycles(8);

    // message 9 of the rotation goes to lane 2
    for (int round = 0; round < 2; round++) begin
      queue_payload(feeds[0], 9, 8, 40);
      bytes.delete();
      one = typed_message(20, 40, 1'b0);
      bytes = one[0:one.size() - 1 - $urandom_range(one.size() - 3, 1)];
      append_payload(source.queue, bytes, feeds[1]);
      queue_payload(feeds[0], 6, 8, 40);
      while (!source.idle()) begin
        @(negedge clk_core);
      end
      wait_cycles(100);
      if (model.pending(2) != 0) begin
        fail($sformatf("lane 2 still owes %0d records beside a starved lane 4", model.pending(2)));
      end
    end
    book.mode[4] = CREDIT_STEADY;
    drain();

    // lane 6: one credit, then one more in the edge its first record leaves
    book.mode[6] = CREDIT_HOLD;
    while (book.credits[6] > 0) begin
      queue_payload(feeds[0], 8, 8, 16);
      wait_cycles(40);
    end
    for (int i = 0; i < 4; i++) begin
      queue_payload(feeds[0], 8, 8, 16);
    end
    while (!source.idle()) begin
      @(negedge clk_core);
    end
    wait_cycles(60);
    records_before = book.records[6];
    both_before = book.both[6];
    wait_lane_q_cycle_end();
    book.grants[6] = 2;
    start = cycle;
    while (book.records[6] == records_before && cycle < start + 40) begin
      @(negedge clk_core);
    end
    wait_cycles(4);
    if (book.records[6] - records_before != 2 || book.both[6] - both_before != 1) begin
      fail($sformatf("lane 6: %0d records in two lane_q cycles after a credit beside a leaving record",
                     book.records[6] - records_before));
    end
    wait_cycles(40);
    if (book.records[6] - records_before != 2) begin
      fail($sformatf("lane 6 sent %0d records on two credits", book.records[6] - records_before));
    end
    book.mode[6] = CREDIT_STEADY;
    drain();
    check_counters();
  endtask

  // Field layouts over a 64-byte message. Width 8 at every offset in both byte orders
  // takes each message byte into each byte of an extractor, except for a few pairs near
  // the two ends, which the narrower fields against byte 0 and byte 63 take.
  function automatic void sweep_layouts(ref logic [31:0] layouts[$]);
    layouts.delete();
    for (int offset = 0; offset <= 56; offset++) begin
      layouts.push_back(descriptor(offset, 8, 1'b1, 1'b1, 1'b1));
      layouts.push_back(descriptor(offset, 8, 1'b0, 1'b1, 1'b1));
    end
    for (int width = 2; width < 8; width++) begin
      layouts.push_back(descriptor(64 - width, width, 1'b1, 1'b1, 1'b1));
      layouts.push_back(descriptor(0, width, 1'b0, 1'b1, 1'b1));
    end
  endfunction

  function automatic logic key_pending(logic [7:0] key);
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < model.expected[n].size(); i++) begin
        if (model.expected[n][i].key == key) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Every layout on every field, each on one payload of 32 messages of 64 bytes. The
  // first 16 messages fill both slots of every lane once, and the next 16 repeat them
  // with bytes 3 to 63 and the type byte's two ignored bits inverted, so every slot and
  // every extractor sees each of those bits both ways. A key is written again only once
  // no record of it is owed, so every record is checked against exactly one template.
  localparam int SWEEP_KEYS = 32;

  task automatic sweep_fields(int feed);
    logic [31:0] layouts[$];
    logic [127:0] data;
    logic [7:0] key;
    byte_queue_t first [16];
    byte_queue_t bytes;
    byte_queue_t one;
    sweep_layouts(layouts);
    for (int c = 0; c < layouts.size(); c++) begin
      for (int i = 0; i < 4; i++) begin
        data[32 * i +: 32] = layouts[(c + i * layouts.size() / 4) % layouts.size()];
      end
      key = {model.feed_protocol[feed], 6'(c % SWEEP_KEYS)};
      while (key_pending(key)) begin
        @(negedge clk_core);
      end
      load_template(key, data);

      bytes.delete();
      for (int m = 0; m < 16; m++) begin
        first[m] = message(64, type_byte(int'(key[5:0])));
        bytes = {bytes, first[m]};
      end
      for (int m = 0; m < 16; m++) begin
        one = first[m];
        one[2] = one[2] ^ 8'hC0;
        for (int j = 3; j < 64; j++) begin
          one[j] = ~one[j];
        end
        bytes = {bytes, one};
      end
      append_payload(source.queue, bytes, feed);
      while (source.backlog() > 128) begin
        @(negedge clk_core);
      end
    end
    drain();
  endtask

  // Every field layout, then short messages in slots that held long ones
  task automatic run_short();
    logic [127:0] data;
    byte_queue_t bytes;
    byte_queue_t one;
    watchdog_cycles = 30000;
    feeds.delete();
    feeds.push_back(3);
    set_feed(3, 1'b1, 2, 0);
    all_credits(CREDIT_STEADY);
    sweep_fields(3);

    types.delete();
    types.push_back(9);
    types.push_back(33);
    type_reach[9] = 64;
    type_reach[33] = 64;
    load_template({2'd2, 6'd9}, random_template(64));

    // fields that end exactly at 8 bytes, just past it, and far past it
    data = {descriptor(0, 2, 1'b0, 1'b0, 1'b1), descriptor(20, 8, 1'b1, 1'b0, 1'b1),
            descriptor(5, 4, 1'b0, 1'b1, 1'b1), descriptor(4, 4, 1'b1, 1'b0, 1'b1)};
    load_template({2'd2, 6'd33}, data);

    for (int round = 0; round < 6; round++) begin
      // every slot of every lane gets a long message, then a short one
      bytes.delete();
      for (int i = 0; i < 16; i++) begin
        one = message(64, type_byte(9));
        bytes = {bytes, one};
      end
      for (int i = 0; i < 16; i++) begin
        one = message((round < 2) ? 8 : $urandom_range(24, 8), type_byte(33));
        bytes = {bytes, one};
      end
      append_payload(source.queue, bytes, 3);
      drain();
      if (round == 3) begin
        load_template({2'd2, 6'd33}, random_template(64));
      end
    end
    check_counters();
  endtask

  initial begin
    response_unused = '0;
    template_in_reset = 1'b0;
    template_edge = 0;
    offered_value = '0;
    offered_written = 1'b0;
    offered_after = 0;
    feed_override = -1;
  end

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "peak": run_peak();
      "latency": run_latency();
      "mixed": run_mixed();
      "framing": run_framing();
      "starve": run_starve();
      "template": run_template();
      "reset_core": run_reset_core();
      "reset_n": run_reset_n();
      "reset_cfg": run_reset_cfg();
      "order": run_order();
      "short": run_short();
      default: fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  initial begin
    int unsigned seed;
    errors = 0;
    cycle = 0;
    phase = 2'd0;
    phase_known = 1'b0;
    clk_phase_seen = 1'b0;
    scan_clk = 1'b0;
    core_held = 1'b0;
    strobe_held = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    records_seen = 0;
    beats_seen = 0;
    check_phase = 1'b1;
    watch_progress = 1'b1;
    stall_cycles = 0;
    latency_max = 0;
    latency_count = 0;
    checking_resets = 1'b0;
    h_edges_since_fall = 0;
    h_edges_since_rise = 1000;
    core_event = 1'b0;
    core_alive = '0;
    core_fall_edge = 0;
    core_rise_edge = 0;
    expect_busy_lanes = 1'b0;
    power_event = 1'b0;
    power_rise_edge = 0;
    power_common = 0;
    power_run = 0;
    power_falls = 0;
    config_falls = 0;
    config_rise_cycle = 0;
    reset_release_edge = 0;
    last_aw_edge = 0;
    first_in_after = 0;
    first_aw_after = 0;
    window_open = 1'b0;
    window_first = 0;
    window_last = 0;
    window_beats = 0;
    window_records = 0;
    beat_edges.delete();
    for (int n = 0; n < 8; n++) begin
      showing[n] = 1'b0;
      first_seen[n] = 0;
      last_launch[n] = 0;
      shown[n] = '0;
    end
    for (int t = 0; t < 64; t++) begin
      type_reach[t] = 8;
    end
    watchdog_cycles = 20000;
    model = new();
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    power_up();
    run_test();
    finish_run();
  end

  task automatic finish_run();
    int unsigned framing_errors;
    int unsigned drops;
    int unsigned bad_records;
    drain();
    if (book.failures > 0) begin
      errors += book.failures;
    end
    framing_errors = 0;
    drops = 0;
    bad_records = 0;
    for (int f = 0; f < 16; f++) begin
      framing_errors += model.feed_errors[f];
      drops += model.feed_drops[f];
    end
    for (int n = 0; n < 8; n++) begin
      bad_records += model.lane_bad_records[n];
    end
    $display("test %s: %0d beats, %0d records (%0d bad), %0d framing errors, %0d dropped payloads, %0d cycles, %0d errors",
             test_name, beats_seen, records_seen, bad_records, framing_errors, drops, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

endmodule
