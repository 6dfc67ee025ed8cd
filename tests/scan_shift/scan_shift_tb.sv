// Scan shift through every chain of the lane or, with TOP_LEVEL defined, of the top
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SCAN_PERIOD = 10.0;
`ifdef TOP_LEVEL
  localparam int  CHAINS = 36;
`else
  localparam int  CHAINS = 4;
`endif
  localparam int  MAX_CYCLES = 8192;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // Shift mode: scan_mode and scan_en high, every register on scan_clk
`ifdef TOP_LEVEL
  lakeshore_mdp dut (
    .clk_core   (1'b0),
    .scan_clk   (scan_clk),
    .rst_n      (1'b1),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  mdp_lane dut (
    .clk_core     (scan_clk),
    .lane_h       (scan_clk),
    .lane_q       (scan_clk),
    .reset_core   (1'b0),
    .reset_h      (1'b0),
    .reset_q      (1'b0),
    .reset_credit (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Chain lengths and inversions from the netlist trace
  int flops   [CHAINS];
  bit inverts [CHAINS];
  int longest = 0;

  // Pattern in and response out, per chain and shift cycle
  bit   pattern  [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  function automatic bit fits(input int chain, input int length, input bit inverted, input int cycles);
    for (int cycle = length - 1; cycle < cycles; cycle++) begin
      if (response[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    string chain_file;
    int    file;
    int    index;
    int    length;
    int    inverted;
    int    cycles;
    int    failures;
    int    misses;
    int    unknown;
    int    first_miss;
    int    seen_length;
    bit    seen_inverted;
    string seen;
    int    state;

    // Chain file, one line per chain
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN SHIFT FAIL: no +chains file");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", chain_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "chain %d flops %d inverts %d\n", index, length, inverted) != 3 || index != chain
          || length < 1) begin
        $display("SCAN SHIFT FAIL: line %0d of %s is not chain %0d", chain + 1, chain_file, chain);
        $finish;
      end
      flops[chain]   = length;
      inverts[chain] = inverted;
      longest = (length > longest) ? length : longest;
    end
    $fclose(file);
    cycles = longest + 64;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d flops in one chain, more than this testbench holds", longest);
      $finish;
    end

    // A different xorshift stream per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E3779B9 ^ (chain * 32'h01000193);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[7];
      end
    end

    // Shift: scan_in changes at the falling edge, scan_out is taken just before the next one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(SCAN_PERIOD / 2) scan_clk = 1'b1;
      #(SCAN_PERIOD / 2 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
      #(0.1) scan_clk = 1'b0;
    end

    // Each bit must leave exactly at the chain's length, with the chain's inversion
    failures = 0;
    $display("chain  flops  inverts  shift cycles  wrong bits  first wrong cycle  verdict");
    for (int chain = 0; chain < CHAINS; chain++) begin
      misses = 0;
      unknown = 0;
      first_miss = -1;
      for (int cycle = flops[chain] - 1; cycle < cycles; cycle++) begin
        if (response[chain][cycle] !== (pattern[chain][cycle - flops[chain] + 1] ^ inverts[chain])) begin
          misses++;
          unknown += (response[chain][cycle] !== 1'b0 && response[chain][cycle] !== 1'b1);
          if (first_miss < 0) begin
            first_miss = cycle;
          end
        end
      end
      if (misses == 0) begin
        $display("chain %5d  %5d  %7d  %12d  %10d  %17s  pass", chain, flops[chain], inverts[chain],
          cycles, 0, "-");
      end else begin
        // Nearby lengths, to say what the chain did instead
        seen_length = -1;
        for (int offset = -8; offset <= 8 && seen_length < 0; offset++) begin
          for (int polarity = 0; polarity < 2 && seen_length < 0; polarity++) begin
            if (flops[chain] + offset >= 1 && fits(chain, flops[chain] + offset, polarity[0], cycles)) begin
              seen_length = flops[chain] + offset;
              seen_inverted = polarity[0];
            end
          end
        end
        seen = $sformatf("%0d of them unknown, no nearby length fits", unknown);
        if (seen_length >= 0) begin
          seen = $sformatf("shifts as %0d flops, inverts %0d", seen_length, seen_inverted);
        end
        $display("chain %5d  %5d  %7d  %12d  %10d  %17d  FAIL, %s", chain, flops[chain], inverts[chain],
          cycles, misses, first_miss, seen);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
