// Order-book builder model: returns record credits on lane_q and counts what each lane holds
module mdp_book_builder (
  input  logic       clk_core,
  input  logic       strobe,
  input  logic [1:0] phase,
  input  logic       phase_known,
  input  logic       rst_n,
  input  logic [7:0] rec_valid,
  output logic [7:0] rec_credit
);

  import mdp_tb_pkg::*;

  localparam int LANES = 8;
  localparam int CREDIT_LIMIT = 15;

  credit_mode_t mode [LANES];
  int unsigned  percent [LANES];
  int unsigned  grants [LANES];

  // Credits each lane holds, as counted here
  int           credits [LANES];
  int unsigned  records [LANES];
  int unsigned  given [LANES];
  int unsigned  both [LANES];
  int unsigned  failures;

  // After rst_n the divided clocks restart with a common rising edge, before the
  // bench has seen clk_phase, and the credit counters leave reset two lane_q edges
  // later. So the first lane_q edge accounted here still ignores credits.
  int unsigned  ignored_edges;

  // With early_credit set while rst_n is low, every lane is also offered a credit at
  // that first accounted edge, which the lanes must ignore
  logic         early_credit;

  initial begin
    for (int n = 0; n < LANES; n++) begin
      mode[n] = CREDIT_STEADY;
      percent[n] = 100;
      grants[n] = 0;
      credits[n] = 0;
      records[n] = 0;
      given[n] = 0;
      both[n] = 0;
    end
    ignored_edges = 1;
    early_credit = 1'b0;
    failures = 0;
    rec_credit = '0;
  end

  always @(negedge rst_n) begin
    ignored_edges = 1;
    for (int n = 0; n < LANES; n++) begin
      credits[n] = 0;
    end
  end

  // Accounting at each lane_q rising edge
  always @(posedge strobe) begin
    if (phase_known && phase == 2'd3 && rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        account(n, rec_valid[n] === 1'b1, rec_credit[n] && ignored_edges == 0);
      end
      if (ignored_edges > 0) begin
        ignored_edges--;
      end
    end
  end

  function automatic void account(int n, logic leave, logic give);
    if (leave) begin
      records[n]++;
      if (credits[n] < 1) begin
        $display("ERROR: lane %0d record left without a credit at %0t", n, $realtime);
        failures++;
      end else begin
        credits[n]--;
      end
    end
    if (give) begin
      credits[n]++;
      given[n]++;
      if (leave) begin
        both[n]++;
      end
    end
  endfunction

  // Credits change just after a lane_q edge and hold for the whole lane_q cycle
  always @(negedge clk_core) begin
    if (phase_known && rst_n && early_credit) begin
      rec_credit = '1;
      early_credit = 1'b0;
    end else if (phase_known && phase == 2'd0 && rst_n) begin
      for (int n = 0; n < LANES; n++) begin
        rec_credit[n] = choose(n);
      end
    end
  end

  function automatic logic choose(int n);
    if (credits[n] >= CREDIT_LIMIT) begin
      return 1'b0;
    end
    if (grants[n] > 0) begin
      grants[n]--;
      return 1'b1;
    end
    case (mode[n])
      CREDIT_STEADY: return 1'b1;
      CREDIT_RANDOM: return $urandom_range(99, 0) < percent[n];
      default: return 1'b0;
    endcase
  endfunction

  // Lanes that can send now as far as credits go
  function automatic logic holds_credit(int n);
    return credits[n] > 0;
  endfunction

endmodule
