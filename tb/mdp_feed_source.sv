// Feed aggregator model: offers queued beats at in_
module mdp_feed_source (
  input  logic         clk_core,
  input  logic         strobe,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [127:0] in_data,
  output logic [4:0]   in_bytes,
  output logic [3:0]   in_feed,
  output logic         in_sop,
  output logic         in_eop
);
  import mdp_tb_pkg::*;

  beat_t       queue[$];
  int unsigned gap_percent;
  logic        noise_when_idle;
  logic        taken;
  int unsigned sent;

  initial begin
    queue.delete();
    gap_percent = 0;
    noise_when_idle = 1'b0;
    taken = 1'b0;
    sent = 0;
    in_valid = 1'b0;
    in_data = '0;
    in_bytes = '0;
    in_feed = '0;
    in_sop = 1'b0;
    in_eop = 1'b0;
  end

  always @(posedge strobe) begin
    taken = (in_valid === 1'b1) && (in_ready === 1'b1);
  end

  // A beat stays offered until it is taken; gaps only follow a transfer
  always @(negedge clk_core) begin
    if (taken) begin
      void'(queue.pop_front());
      sent++;
      taken = 1'b0;
      in_valid = 1'b0;
    end
    if (!in_valid) begin
      if (queue.size() > 0 && $urandom_range(99, 0) >= gap_percent) begin
        in_valid = 1'b1;
        {in_data, in_bytes, in_feed, in_sop, in_eop} = queue[0];
      end else if (noise_when_idle) begin
        in_data = {$urandom, $urandom, $urandom, $urandom};
        in_bytes = 5'($urandom);
        in_feed = 4'($urandom);
        in_sop = 1'($urandom);
        in_eop = 1'($urandom);
      end
    end
  end

  function automatic logic idle();
    return queue.size() == 0 && !in_valid;
  endfunction

  function automatic int unsigned backlog();
    return queue.size();
  endfunction

endmodule
