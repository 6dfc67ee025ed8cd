// Template store: one copy of the template table, for lanes 2c and 2c+1.
// Lookups from the framer enter a four-entry queue on clk_core and leave it on
// clk_h. A lookup written at clk_core edge A+1 into an empty queue reads the
// memories at the first clk_h edge at or after A+2, and the read data goes
// straight to both lanes, with tpl_valid naming the lane. A template write
// takes the memories for one clk_h cycle, and lookups wait behind it.

module mdp_template_store (
  input  logic         clk_core,
  input  logic         clk_h,
  input  logic         reset_core,
  input  logic         reset_h,
  // lookups (clk_core)
  input  logic         lookup_valid,
  input  logic         lookup_lane,
  input  logic         lookup_slot,
  input  logic [7:0]   lookup_key,
  output logic         lookup_ready,
  // template write (clk_h)
  input  logic         tpl_write,
  input  logic [7:0]   tpl_write_key,
  input  logic [127:0] tpl_write_data,
  output logic         tpl_busy,
  // lane pair (clk_h)
  output logic [1:0]   tpl_valid,
  output logic         tpl_slot,
  output logic [127:0] tpl_data
);

  localparam int DEPTH = 4;

  logic       entry_lane [DEPTH];
  logic       entry_slot [DEPTH];
  logic [7:0] entry_key  [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;
  logic [2:0] read_pointer;
  logic [2:0] occupancy_next;
  logic [1:0] head;
  logic       queue_occupied;
  logic       lookup_read;
  logic       memory_enable;
  logic [7:0] memory_address;

  // Queue write side (clk_core)
  assign write_pointer_next = write_pointer + {2'd0, lookup_valid};

  always_ff @(posedge clk_core) begin
    if (lookup_valid) begin
      entry_lane[write_pointer[1:0]] <= lookup_lane;
      entry_slot[write_pointer[1:0]] <= lookup_slot;
      entry_key[write_pointer[1:0]]  <= lookup_key;
    end
  end

  // The read pointer is taken before this edge's read, so the occupancy seen
  // here can be one too high. Ready then stays safe for the two lookups that
  // the framer can still send after it samples ready.
  assign occupancy_next = write_pointer_next - read_pointer;

  always_ff @(posedge clk_core) begin
    if (reset_core) begin
      write_pointer <= 3'd0;
      lookup_ready  <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      lookup_ready  <= occupancy_next <= 3'(DEPTH - 2);
    end
  end

  // Queue read side (clk_h)
  assign head           = read_pointer[1:0];
  assign queue_occupied = write_pointer != read_pointer;
  assign lookup_read    = queue_occupied & ~tpl_write;
  assign tpl_busy       = queue_occupied;

  always_ff @(posedge clk_h) begin
    if (reset_h) begin
      read_pointer <= 3'd0;
      tpl_valid    <= 2'b00;
    end else begin
      read_pointer <= read_pointer + {2'd0, lookup_read};
      tpl_valid[0] <= lookup_read & ~entry_lane[head];
      tpl_valid[1] <= lookup_read & entry_lane[head];
    end
  end

  always_ff @(posedge clk_h) begin
    tpl_slot <= entry_slot[head];
  end

  // Memory port: a template write wins over a lookup
  assign memory_enable  = tpl_write | queue_occupied;
  assign memory_address = tpl_write ? tpl_write_key : entry_key[head];

  mdp_sram_template u_sram_low (
    .clk          (clk_h),
    .chip_enable  (memory_enable),
    .write_enable (tpl_write),
    .address      (memory_address),
    .write_data   (tpl_write_data[63:0]),
    .read_data    (tpl_data[63:0])
  );

  mdp_sram_template u_sram_high (
    .clk          (clk_h),
    .chip_enable  (memory_enable),
    .write_enable (tpl_write),
    .address      (memory_address),
    .write_data   (tpl_write_data[127:64]),
    .read_data    (tpl_data[127:64])
  );

  // No lookup into a full queue
  always_ff @(posedge clk_core) begin
    if (!reset_core && lookup_valid) begin
      assert (3'(write_pointer - read_pointer) < 3'(DEPTH));
    end
  end

endmodule
