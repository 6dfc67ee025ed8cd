// Ingest FIFO: 128 beats in three 128 x 64 memories, then a head register and a two-entry skid
//
// A beat that finds the memories empty, no read in flight and room behind the head goes straight
// to the output stage. Otherwise it is written to the memories, which are read one edge after the
// write at the earliest. Reads are issued from registered state only, keeping the output stage's
// beats plus the read in flight at three or fewer, so the framer's late take signal reaches no
// memory pin. The head register is the framer's input register.
module mdp_fifo (
  input  logic         clk,
  input  logic         reset,

  // write side, from the ingest registers
  input  logic         write_valid,
  input  logic [138:0] write_beat,
  output logic         almost_full,

  // read side, to the framer
  output logic         head_valid,
  output logic [138:0] head_beat,
  input  logic         head_take
);

  logic [6:0]         write_pointer;
  logic [6:0]         read_pointer;
  logic [7:0]         stored;
  logic               read_pending;
  logic [191:0]       read_word;
  logic [191:0]       write_word;
  logic               spare_unused;
  logic               bypass;
  logic               store;
  logic               fetch;

  logic               head_register_valid;
  logic [138:0]       head_register;
  logic [1:0]         skid_valid;
  logic [1:0][138:0]  skid_beat;
  logic               skid_write;
  logic               skid_read;
  logic [1:0]         held;
  logic               head_free;
  logic               refill;
  logic               to_head;
  logic               to_skid;
  logic               arrive;
  logic [138:0]       arrive_beat;

  // Write, bypass and read decisions
  assign held   = 2'(head_register_valid) + 2'(skid_valid[0]) + 2'(skid_valid[1]);
  assign bypass = write_valid & (stored == 8'd0) & ~read_pending & (held != 2'd3);
  assign store  = write_valid & ~bypass;
  assign fetch  = (stored != 8'd0) & (held != 2'd3) & ~((held == 2'd2) & read_pending);

  // Two beats can still arrive after in_ready samples this flag, and one more sits in the
  // ingest register, so the flag rises at 126 stored beats.
  assign almost_full = stored[7] | (stored[6:1] == 6'b111111);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
    end else begin
      write_pointer <= write_pointer + 7'(store);
      read_pointer  <= read_pointer + 7'(fetch);
      stored        <= stored + 8'(store) - 8'(fetch);
      read_pending  <= fetch;
    end
  end

  // Memories, 139 bits of each 192-bit word used
  assign write_word   = {53'd0, write_beat};
  assign spare_unused = ^read_word[191:139];

  mdp_sram_fifo u_sram_0 (
    .clk           (clk),
    .write_enable  (store),
    .write_address (write_pointer),
    .write_data    (write_word[63:0]),
    .read_enable   (fetch),
    .read_address  (read_pointer),
    .read_data     (read_word[63:0])
  );

  mdp_sram_fifo u_sram_1 (
    .clk           (clk),
    .write_enable  (store),
    .write_address (write_pointer),
    .write_data    (write_word[127:64]),
    .read_enable   (fetch),
    .read_address  (read_pointer),
    .read_data     (read_word[127:64])
  );

  mdp_sram_fifo u_sram_2 (
    .clk           (clk),
    .write_enable  (store),
    .write_address (write_pointer),
    .write_data    (write_word[191:128]),
    .read_enable   (fetch),
    .read_address  (read_pointer),
    .read_data     (read_word[191:128])
  );

  // Output stage. The skid holds beats only while the head is full, so the head refills from the
  // oldest skid entry before it takes an arriving beat.
  assign arrive      = read_pending | bypass;
  assign arrive_beat = read_pending ? read_word[138:0] : write_beat;
  assign head_free   = ~head_register_valid | head_take;
  assign refill      = head_free & (skid_valid != 2'b00);
  assign to_head     = arrive & head_free & (skid_valid == 2'b00);
  assign to_skid     = arrive & ~to_head;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_register_valid <= 1'b0;
      skid_valid          <= '0;
      skid_write          <= 1'b0;
      skid_read           <= 1'b0;
    end else begin
      head_register_valid <= refill | to_head | (head_register_valid & ~head_take);
      if (refill) begin
        skid_valid[skid_read] <= 1'b0;
        skid_read             <= ~skid_read;
      end
      if (to_skid) begin
        skid_valid[skid_write] <= 1'b1;
        skid_write             <= ~skid_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_register <= skid_beat[skid_read];
    end else if (to_head) begin
      head_register <= arrive_beat;
    end
    if (to_skid) begin
      skid_beat[skid_write] <= arrive_beat;
    end
  end

  assign head_valid = head_register_valid;
  assign head_beat  = head_register;

  // Room checks
  always_ff @(posedge clk) begin
    if (!reset) begin
      memory_overflow: assert (!(store && stored[7]))
        else $error("ingest FIFO: write to a full memory");
      skid_overflow: assert (!(to_skid && skid_valid[skid_write]))
        else $error("ingest FIFO: skid overrun");
      take_empty: assert (!(head_take && !head_register_valid))
        else $error("ingest FIFO: take from an empty queue");
    end
  end

endmodule
