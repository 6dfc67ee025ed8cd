// Divider phase after rst_n and after scan shift, on the RTL or the top's netlist
`timescale 1ns/1ps

module divider_phase_tb;

  localparam real CORE_PERIOD = 0.8;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  CLOCKS      = 17;
  localparam int  MAX_EDGES   = 512;
  localparam int  WINDOWS     = 4;

  logic         clk_core   = 1'b0;
  logic         scan_clk   = 1'b0;
  logic         rst_n      = 1'b0;
  logic         scan_mode  = 1'b0;
  logic         scan_en    = 1'b0;
  wire          clk_phase;
  wire          in_ready;
  wire  [7:0]   rec_valid;
  wire          axi_awready;
  wire          axi_wready;
  wire          axi_bvalid;
  wire          axi_arready;
  wire          axi_rvalid;
  wire  [35:0]  scan_out;

  // Device with idle traffic ports
  lakeshore_mdp dut (
    .clk_core    (clk_core),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .rst_core_n  (1'b1),
    .rst_cfg_n   (1'b1),
    .clk_phase   (clk_phase),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (128'd0),
    .in_bytes    (5'd0),
    .in_feed     (4'd0),
    .in_sop      (1'b0),
    .in_eop      (1'b0),
    .rec_valid   (rec_valid),
    .rec_credit  (8'd0),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (16'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b1),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (16'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b1),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  // Divided clocks: clk_h at its bypass mux, lane clocks at the lane pins
  // Index 0 is clk_h, 2N+1 is lane_h of lane N and 2N+2 its lane_q.
  `include "probes.svh"

  wire [CLOCKS-1:0] divided = {
    `LANE_Q(7), `LANE_H(7), `LANE_Q(6), `LANE_H(6), `LANE_Q(5), `LANE_H(5),
    `LANE_Q(4), `LANE_H(4), `LANE_Q(3), `LANE_H(3), `LANE_Q(2), `LANE_H(2),
    `LANE_Q(1), `LANE_H(1), `LANE_Q(0), `LANE_H(0), `CLK_H
  };

  // Edge record
  // The clock process stamps each clk_core edge before driving it, so a divided clock that
  // rises in the same time step finds the stamp of its own edge.
  int               edges = 0;
  realtime          edge_time = -1.0;
  realtime          scan_fall_time = -1.0;
  logic [CLOCKS-1:0] rose [MAX_EDGES];
  logic             marked [MAX_EDGES];
  int               stray [CLOCKS];
  int               scan_fall_rises [CLOCKS];
  int               window_first [WINDOWS];
  int               window_last [WINDOWS];
  int               windows = 0;
  int               current_window = -1;
  logic             core_running = 1'b0;

  initial begin
    for (int edge_index = 0; edge_index < MAX_EDGES; edge_index++) begin
      rose[edge_index]   = '0;
      marked[edge_index] = 1'b0;
    end
    for (int clock = 0; clock < CLOCKS; clock++) begin
      stray[clock]           = 0;
      scan_fall_rises[clock] = 0;
    end
  end

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_watch
    always @(posedge divided[clock]) begin
      if ($realtime == scan_fall_time) begin
        scan_fall_rises[clock]++;
      end else if ($realtime == edge_time) begin
        rose[edges][clock] = 1'b1;
      end else if (current_window >= 0) begin
        stray[clock]++;
      end
    end
  end

  // clk_phase is sampled in the middle of each cycle
  always @(negedge clk_core) begin
    if (edges < MAX_EDGES) begin
      marked[edges] = clk_phase === 1'b1;
    end
  end

  always begin
    wait (core_running);
    #(CORE_PERIOD / 2);
    if (core_running) begin
      if (edges + 1 >= MAX_EDGES) begin
        $display("DIVIDER PHASE FAIL: more than %0d clk_core edges", MAX_EDGES);
        $finish;
      end
      edges++;
      edge_time = $realtime;
      clk_core  = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core  = 1'b0;
    end
  end

  task automatic run_core(input int cycles);
    core_running = 1'b1;
    repeat (cycles) @(negedge clk_core);
    core_running = 1'b0;
    #(CORE_PERIOD);
  endtask

  task automatic open_window();
    current_window = windows;
    window_first[windows] = edges + 1;
  endtask

  task automatic close_window();
    window_last[windows] = edges;
    windows++;
    current_window = -1;
  endtask

  // Scan shift with both clocks low at every scan_mode change
  task automatic shift(input int pulses, input logic reset_at_exit);
    #(SCAN_PERIOD);
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    repeat (pulses) begin
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
    #(SCAN_PERIOD / 2);
    scan_en = 1'b0;
    if (reset_at_exit) begin
      rst_n = 1'b0;
    end
    #(SCAN_PERIOD / 2);
    scan_fall_time = $realtime;
    scan_mode = 1'b0;
    #(SCAN_PERIOD);
  endtask

  // Checks of one window
  // A marked edge has every divided clock rising, the edge two later clk_h and every lane_h,
  // and any other edge none. Marks come every fourth edge.
  int wrong      [WINDOWS][CLOCKS];
  int hits       [WINDOWS][CLOCKS];
  int marks      [WINDOWS];
  int first_mark [WINDOWS];
  int mark_gaps  [WINDOWS];

  function automatic logic [CLOCKS-1:0] expected_at(input int edge_index, input int first);
    logic [CLOCKS-1:0] half_rate;
    half_rate = '0;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      half_rate[clock] = (clock % 2) == 1 || clock == 0;
    end
    if (marked[edge_index]) begin
      return '1;
    end
    if (edge_index - 2 >= first && marked[edge_index - 2]) begin
      return half_rate;
    end
    return '0;
  endfunction

  task automatic judge(input int window);
    logic [CLOCKS-1:0] expected;
    int last_mark;
    marks[window] = 0;
    first_mark[window] = -1;
    mark_gaps[window] = 0;
    last_mark = -1;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      wrong[window][clock] = 0;
      hits[window][clock]  = 0;
    end
    for (int edge_index = window_first[window]; edge_index <= window_last[window]; edge_index++) begin
      if (marked[edge_index]) begin
        marks[window]++;
        if (first_mark[window] < 0) begin
          first_mark[window] = edge_index - window_first[window] + 1;
        end
        if (last_mark >= 0 && edge_index - last_mark != 4) begin
          mark_gaps[window]++;
        end
        last_mark = edge_index;
      end
      expected = expected_at(edge_index, window_first[window]);
      for (int clock = 0; clock < CLOCKS; clock++) begin
        if (rose[edge_index][clock] !== expected[clock]) begin
          wrong[window][clock]++;
        end else if (marked[edge_index] && rose[edge_index][clock]) begin
          hits[window][clock]++;
        end
      end
    end
  endtask

  string window_name [WINDOWS];
  int    first_limit [WINDOWS];

  initial begin
    int failures;

    // Power-on reset, released between edges
    // The clock generator leaves reset at the second edge after rst_n rises, which puts the
    // first common edge at the third. Any later than the eighth fails.
    window_name[0] = "after rst_n";
    first_limit[0] = 8;
    #(2.0);
    run_core(12);
    #(0.3);
    rst_n = 1'b1;
    open_window();
    run_core(48);
    close_window();

    // Shift, then capture cycles in multiples of four
    window_name[1] = "after shift 1";
    first_limit[1] = 1;
    shift(8, 1'b0);
    open_window();
    run_core(32);
    close_window();

    window_name[2] = "after shift 2";
    first_limit[2] = 1;
    shift(3, 1'b0);
    open_window();
    run_core(16);
    close_window();

    // Last shift, left with rst_n low as in functional start-up
    window_name[3] = "after shift 3, rst_n";
    first_limit[3] = 8;
    shift(5, 1'b1);
    run_core(6);
    #(0.3);
    rst_n = 1'b1;
    open_window();
    run_core(32);
    close_window();

    // Verdict per window, then one line per divider
    failures = 0;
    $display("window                      edges  clk_phase marks  first mark at edge  uneven gaps");
    for (int window = 0; window < WINDOWS; window++) begin
      judge(window);
      $display("window %-20s  %5d  %15d  %18d  %11d", window_name[window],
        window_last[window] - window_first[window] + 1, marks[window], first_mark[window],
        mark_gaps[window]);
      if (marks[window] < 3 || first_mark[window] < 1 || first_mark[window] > first_limit[window]
          || mark_gaps[window] > 0) begin
        failures++;
      end
    end

    $display("divider  verdict       rose at marked edges, per window  wrong edges  off-edge rises  rises at scan_mode fall");
    failures += divider_line("clk_h", 0, 1);
    for (int lane = 0; lane < 8; lane++) begin
      failures += divider_line($sformatf("lane %0d", lane), 2 * lane + 1, 2);
    end

    if (failures == 0) begin
      $display("DIVIDER PHASE PASS");
    end else begin
      $display("DIVIDER PHASE FAIL: %0d misses", failures);
    end
    $finish;
  end

  // A lane's divider counts a marked edge when both its clocks rose there
  function automatic int divider_line(input string name, input int first_clock, input int count);
    int    misses;
    int    strays;
    int    at_scan_fall;
    int    common;
    string counts;
    misses = 0;
    strays = 0;
    at_scan_fall = 0;
    counts = "";
    for (int window = 0; window < WINDOWS; window++) begin
      common = marks[window];
      for (int clock = first_clock; clock < first_clock + count; clock++) begin
        common = (hits[window][clock] < common) ? hits[window][clock] : common;
        misses += wrong[window][clock];
      end
      counts = {counts, $sformatf(" %2d/%-2d", common, marks[window])};
    end
    for (int clock = first_clock; clock < first_clock + count; clock++) begin
      strays += stray[clock];
      at_scan_fall += scan_fall_rises[clock];
    end
    $display("divider %-7s %-12s %-34s  %11d  %14d  %23d", name,
      (misses + strays + at_scan_fall == 0) ? "in phase" : "OUT OF PHASE", counts, misses, strays,
      at_scan_fall);
    return misses + strays + at_scan_fall;
  endfunction

endmodule
