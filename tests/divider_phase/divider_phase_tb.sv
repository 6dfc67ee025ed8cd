// Divider phase after rst_n and after scan shift, on the RTL or the top's netlist, or with
// TIMED on the netlist with SDF delays
`timescale 1ns/1ps

module divider_phase_tb;

  localparam real CORE_PERIOD = 0.8;
  localparam real SCAN_PERIOD = 10.0;
  localparam int  CLOCKS      = 17;
  localparam int  MAX_EDGES   = 512;
  localparam int  WINDOWS     = 4;

`ifdef TIMED
  // Clocks low for SCAN_MODE_BEFORE ns before each scan_mode change and SCAN_MODE_AFTER ns after it
  localparam real MODE_BEFORE = `SCAN_MODE_BEFORE;
  localparam real MODE_AFTER  = `SCAN_MODE_AFTER;
  localparam real TOLERANCE   = 0.05;
  localparam int  ISOLATED    = 8;
  localparam real ISOLATED_GAP = 5.0;
`endif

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
  realtime          edge_at [MAX_EDGES];
  realtime          last_fall_time = -1.0;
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

`ifdef SDF_FILE
  initial $sdf_annotate(`SDF_FILE, dut);
`endif

`ifndef TIMED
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
`else
  // Timed rises, sorted out at the end
  // With delays a divided clock rises up to a period after its clk_core edge, so every rise is
  // kept with the stage of the run that it came in. A rise belongs to the window edge whose time
  // plus the clock's latency it matches within TOLERANCE. The latencies are measured on edges
  // far apart, where no rise can be taken for another edge's.
  localparam int   OTHER = 0;
  localparam int   WINDOW = 1;
  localparam int   GAP = 2;
  localparam int   ENTRY = 3;
  localparam int   SHIFT = 4;
  localparam int   EXIT = 5;
  localparam int   ISOLATED_EDGES = 6;
  int               stage = OTHER;
  int               edge_window [MAX_EDGES];
  realtime          rise_time [CLOCKS * MAX_EDGES];
  int               rise_stage [CLOCKS * MAX_EDGES];
  int               rises [CLOCKS];
  realtime          phase_time [MAX_EDGES];
  logic             phase_value [MAX_EDGES];
  int               phase_changes = 0;
  realtime          latency [CLOCKS];
  realtime          phase_up = -1.0;
  realtime          phase_down = -1.0;

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_watch
    initial rises[clock] = 0;

    always @(posedge divided[clock]) begin
      if (rises[clock] < MAX_EDGES) begin
        rise_time[clock * MAX_EDGES + rises[clock]] = $realtime;
        rise_stage[clock * MAX_EDGES + rises[clock]] = stage;
      end
      rises[clock]++;
    end
  end

  always @(clk_phase) begin
    if (phase_changes < MAX_EDGES) begin
      phase_time[phase_changes] = $realtime;
      phase_value[phase_changes] = clk_phase === 1'b1;
    end
    phase_changes++;
  end
`endif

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
      edge_at[edges] = $realtime;
`ifdef TIMED
      edge_window[edges] = current_window;
`endif
      clk_core  = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core  = 1'b0;
      last_fall_time = $realtime;
    end
  end

  // With TIMED a burst ends on its last falling edge, so that scan_mode can follow it exactly
  // MODE_BEFORE later.
  task automatic run_core(input int cycles);
    core_running = 1'b1;
    repeat (cycles) @(negedge clk_core);
    core_running = 1'b0;
`ifndef TIMED
    #(CORE_PERIOD);
`endif
  endtask

  task automatic open_window();
    current_window = windows;
    window_first[windows] = edges + 1;
`ifdef TIMED
    stage = WINDOW;
`endif
  endtask

  task automatic close_window();
    window_last[windows] = edges;
    windows++;
    current_window = -1;
`ifdef TIMED
    stage = GAP;
`endif
  endtask

  // Scan shift with both clocks low at every scan_mode change
`ifndef TIMED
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
`else
  // Entered MODE_BEFORE after the burst's last falling edge, left MODE_BEFORE after the last
  // scan_clk pulse, and each first clock edge after a change rises MODE_AFTER after it
  task automatic shift(input int pulses, input logic reset_at_exit);
    if (last_fall_time + MODE_BEFORE > $realtime) begin
      #(last_fall_time + MODE_BEFORE - $realtime);
    end
    stage     = ENTRY;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    #(MODE_AFTER);
    stage = SHIFT;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      if (pulse > 0) begin
        #(SCAN_PERIOD / 2);
      end
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2) scan_clk = 1'b0;
    end
    #(MODE_BEFORE / 2) scan_en = 1'b0;
    if (reset_at_exit) begin
      rst_n = 1'b0;
    end
    #(MODE_BEFORE / 2);
    stage     = EXIT;
    scan_mode = 1'b0;
    #(MODE_AFTER - CORE_PERIOD / 2);
  endtask

  // Edges far apart after the first window, for each clock's latency from the clk_core pin
  task automatic isolated_edges();
    #(ISOLATED_GAP);
    stage = ISOLATED_EDGES;
    repeat (ISOLATED) begin
      run_core(1);
      #(ISOLATED_GAP);
    end
    stage = OTHER;
  endtask

  // The window edge that a rise belongs to, or 0
  function automatic int owner(input int clock, input realtime time_value);
    realtime offset;
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      offset = time_value - edge_at[edge_index] - latency[clock];
      if (offset <= TOLERANCE && offset >= -TOLERANCE) begin
        return edge_window[edge_index] >= 0 ? edge_index : 0;
      end
    end
    return 0;
  endfunction

  // Latencies from the isolated edges, then every rise sorted
  function automatic int sort_rises();
    int failures;
    int edge_index;
    realtime low;
    realtime high;
    realtime delay;
    failures = 0;
    for (int clock = 0; clock < CLOCKS; clock++) begin
      if (rises[clock] > MAX_EDGES || phase_changes > MAX_EDGES) begin
        $display("latency %-8s more than %0d rises or clk_phase changes", clock_name(clock), MAX_EDGES);
        return failures + 1;
      end
    end
    for (int clock = 0; clock < CLOCKS; clock++) begin
      low = -1.0;
      high = -1.0;
      for (int rise = 0; rise < rises[clock]; rise++) begin
        if (rise_stage[clock * MAX_EDGES + rise] == ISOLATED_EDGES) begin
          delay = rise_time[clock * MAX_EDGES + rise] - last_edge_before(rise_time[clock * MAX_EDGES + rise]);
          low = (low < 0 || delay < low) ? delay : low;
          high = (delay > high) ? delay : high;
        end
      end
      latency[clock] = low;
      if (low < 0 || high - low > TOLERANCE) begin
        $display("latency %-8s unmeasured or spread from %0.3f to %0.3f ns", clock_name(clock), low, high);
        failures++;
      end
    end
    for (int change = 0; change < phase_changes; change++) begin
      if (phase_time[change] > edge_at[window_last[0] + 1]) begin
        delay = phase_time[change] - last_edge_before(phase_time[change]);
        if (phase_value[change] && phase_up < 0) begin
          phase_up = delay;
        end else if (!phase_value[change] && phase_up >= 0 && phase_down < 0) begin
          phase_down = delay;
        end
      end
    end
    if (phase_up < 0 || phase_down < 0) begin
      $display("latency clk_phase unmeasured");
      failures++;
    end
    $display("latency from the clk_core pin, ns: clk_h %0.3f, lane_h %0.3f to %0.3f, lane_q %0.3f to %0.3f, clk_phase rise %0.3f, fall %0.3f",
      latency[0], lowest(1), highest(1), lowest(2), highest(2), phase_up, phase_down);

    for (int clock = 0; clock < CLOCKS; clock++) begin
      for (int rise = 0; rise < rises[clock]; rise++) begin
        edge_index = owner(clock, rise_time[clock * MAX_EDGES + rise]);
        if (edge_index > 0) begin
          if (rose[edge_index][clock]) begin
            stray[clock]++;
          end
          rose[edge_index][clock] = 1'b1;
        end else if (rise_stage[clock * MAX_EDGES + rise] == EXIT) begin
          scan_fall_rises[clock]++;
        end else if (rise_stage[clock * MAX_EDGES + rise] == WINDOW || rise_stage[clock * MAX_EDGES + rise] == GAP || rise_stage[clock * MAX_EDGES + rise] == ENTRY) begin
          stray[clock]++;
        end
      end
    end

    // clk_phase as a neighbour takes it, half a period after it settles
    for (int edge_index = 1; edge_index <= edges; edge_index++) begin
      marked[edge_index] = phase_at(edge_at[edge_index] + (phase_up + phase_down) / 2 + CORE_PERIOD / 2);
    end
    return failures;
  endfunction

  function automatic realtime last_edge_before(input realtime time_value);
    realtime found;
    found = -1.0;
    for (int edge_index = 1; edge_index <= edges && edge_at[edge_index] <= time_value; edge_index++) begin
      found = edge_at[edge_index];
    end
    return found;
  endfunction

  function automatic logic phase_at(input realtime time_value);
    logic value;
    value = 1'b0;
    for (int change = 0; change < phase_changes && phase_time[change] <= time_value; change++) begin
      value = phase_value[change];
    end
    return value;
  endfunction

  function automatic string clock_name(input int clock);
    if (clock == 0) begin
      return "clk_h";
    end
    return $sformatf("lane_%s_%0d", (clock % 2) ? "h" : "q", (clock - 1) / 2);
  endfunction

  function automatic realtime lowest(input int first);
    realtime value;
    value = latency[first];
    for (int clock = first; clock < CLOCKS; clock += 2) begin
      value = (latency[clock] < value) ? latency[clock] : value;
    end
    return value;
  endfunction

  function automatic realtime highest(input int first);
    realtime value;
    value = latency[first];
    for (int clock = first; clock < CLOCKS; clock += 2) begin
      value = (latency[clock] > value) ? latency[clock] : value;
    end
    return value;
  endfunction
`endif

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
`ifdef TIMED
    if (MODE_AFTER < CORE_PERIOD / 2) begin
      $display("DIVIDER PHASE FAIL: the wait after a scan_mode change must be at least %0.1f ns", CORE_PERIOD / 2);
      $finish;
    end
`endif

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
`ifdef TIMED
    isolated_edges();
`endif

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
`ifdef TIMED
    #(ISOLATED_GAP);
    failures += sort_rises();
`endif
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
