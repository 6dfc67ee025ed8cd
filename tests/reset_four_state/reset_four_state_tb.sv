// Four-state reset check: no control output is unknown during and after each reset
`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CORE_PERIOD = 0.8;
  localparam int  OUTPUTS     = 15;
  localparam int  PHASES      = 6;

  logic          clk_core   = 1'b0;
  logic          rst_n      = 1'b1;
  logic          rst_core_n = 1'b1;
  logic          rst_cfg_n  = 1'b1;
  wire           clk_phase;
  wire           in_ready;
  wire  [255:0]  rec_instrument;
  wire  [511:0]  rec_order_ref;
  wire  [511:0]  rec_price;
  wire  [255:0]  rec_quantity;
  wire  [255:0]  rec_header;
  wire  [7:0]    rec_valid;
  wire           axi_awready;
  wire           axi_wready;
  wire           axi_bvalid;
  wire  [1:0]    axi_bresp;
  wire           axi_arready;
  wire           axi_rvalid;
  wire  [31:0]   axi_rdata;
  wire  [1:0]    axi_rresp;
  wire  [35:0]   scan_out;

  // Device with idle ports and scan off
  lakeshore_mdp dut (
    .clk_core       (clk_core),
    .scan_clk       (1'b0),
    .rst_n          (rst_n),
    .rst_core_n     (rst_core_n),
    .rst_cfg_n      (rst_cfg_n),
    .clk_phase      (clk_phase),
    .in_valid       (1'b0),
    .in_ready       (in_ready),
    .in_data        (128'd0),
    .in_bytes       (5'd0),
    .in_feed        (4'd0),
    .in_sop         (1'b0),
    .in_eop         (1'b0),
    .rec_instrument (rec_instrument),
    .rec_order_ref  (rec_order_ref),
    .rec_price      (rec_price),
    .rec_quantity   (rec_quantity),
    .rec_header     (rec_header),
    .rec_valid      (rec_valid),
    .rec_credit     (8'd0),
    .axi_awvalid    (1'b0),
    .axi_awready    (axi_awready),
    .axi_awaddr     (16'd0),
    .axi_wvalid     (1'b0),
    .axi_wready     (axi_wready),
    .axi_wdata      (32'd0),
    .axi_wstrb      (4'd0),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (1'b1),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (1'b0),
    .axi_arready    (axi_arready),
    .axi_araddr     (16'd0),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (1'b1),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // Control outputs
  wire [OUTPUTS-1:0] control = {clk_phase, axi_rvalid, axi_arready, axi_bvalid, axi_wready,
                                axi_awready, rec_valid, in_ready};

  function automatic string output_name(input int index);
    case (index)
      0:       return "in_ready";
      9:       return "axi_awready";
      10:      return "axi_wready";
      11:      return "axi_bvalid";
      12:      return "axi_arready";
      13:      return "axi_rvalid";
      14:      return "clk_phase";
      default: return $sformatf("rec_valid[%0d]", index - 1);
    endcase
  endfunction

  string phase_name [PHASES] = '{"rst_n low", "after rst_n", "rst_core_n low", "after rst_core_n",
                                 "rst_cfg_n low", "after rst_cfg_n"};

  // Samples in the middle of each cycle, counted per output and phase
  // Judging starts with the first sample after rst_n falls.
  int  phase = -1;
  int  samples [PHASES];
  int  unknown [PHASES][OUTPUTS];
  int  first_unknown_cycle [OUTPUTS];
  int  cycle = 0;
  bit  judging = 1'b0;

  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown_cycle[index] = -1;
      for (int step = 0; step < PHASES; step++) begin
        unknown[step][index] = 0;
      end
    end
    for (int step = 0; step < PHASES; step++) begin
      samples[step] = 0;
    end
  end

  always begin
    #(CORE_PERIOD / 2) clk_core = 1'b1;
    #(CORE_PERIOD / 2) clk_core = 1'b0;
  end

  always @(negedge clk_core) begin
    cycle++;
    if (judging) begin
      samples[phase]++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          unknown[phase][index]++;
          if (first_unknown_cycle[index] < 0) begin
            first_unknown_cycle[index] = cycle;
          end
        end
      end
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Resets change between edges, as from an asynchronous source
  task automatic enter(input int step);
    phase = step;
    #(0.3);
  endtask

  initial begin
    int failures;
    string counts;

    // Power-on
    #(0.2);
    enter(0);
    rst_n = 1'b0;
    judging = 1'b1;
    cycles(24);
    @(posedge clk_core);
    enter(1);
    rst_n = 1'b1;
    cycles(64);

    // Datapath reset alone
    @(posedge clk_core);
    enter(2);
    rst_core_n = 1'b0;
    cycles(16);
    @(posedge clk_core);
    enter(3);
    rst_core_n = 1'b1;
    cycles(48);

    // Configuration reset alone
    @(posedge clk_core);
    enter(4);
    rst_cfg_n = 1'b0;
    cycles(16);
    @(posedge clk_core);
    enter(5);
    rst_cfg_n = 1'b1;
    cycles(48);
    judging = 1'b0;

    // Unknown samples per output and phase
    counts = "";
    for (int step = 0; step < PHASES; step++) begin
      counts = {counts, $sformatf("  %16s", phase_name[step])};
    end
    $display("phase                %s", counts);
    counts = "";
    for (int step = 0; step < PHASES; step++) begin
      counts = {counts, $sformatf("  %16d", samples[step])};
    end
    $display("phase samples        %s", counts);
    failures = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      counts = "";
      for (int step = 0; step < PHASES; step++) begin
        counts = {counts, $sformatf("  %16d", unknown[step][index])};
        failures += unknown[step][index];
      end
      if (first_unknown_cycle[index] >= 0) begin
        counts = {counts, $sformatf("  first unknown in cycle %0d", first_unknown_cycle[index])};
      end
      $display("output %-14s%s", output_name(index), counts);
    end

    if (failures == 0) begin
      $display("RESET FOUR STATE PASS");
    end else begin
      $display("RESET FOUR STATE FAIL: %0d unknown samples", failures);
    end
    $finish;
  end

endmodule
