// AXI4-Lite master on clk_h, whose edges come from the clk_phase output
module mdp_axi_master (
  input  logic        clk_core,
  input  logic        strobe,
  input  logic [1:0]  phase,
  input  logic        phase_known,
  input  logic        rst_n,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [15:0] axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [15:0] axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);

  // Response code of an access cut off by rst_n
  localparam logic [1:0] RESP_LOST = 2'b11;

  // Back-pressure on B and R, in clk_h cycles
  int unsigned response_delay_max;
  int unsigned power_resets;

  initial begin
    response_delay_max = 0;
    power_resets = 0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
  end

  // A falling rst_n cuts off every response still owed
  always @(negedge rst_n) begin
    power_resets++;
  end

  // The strobe before a clk_h rising edge: what is seen here transfers at that edge
  task automatic edge_sample();
    do begin
      @(posedge strobe);
    end while (!(phase_known && phase[0]));
  endtask

  // Just after a clk_h rising edge: inputs change here
  task automatic drive_point();
    do begin
      @(negedge clk_core);
    end while (!(phase_known && !phase[0]));
  endtask

  task automatic wait_cycles(int count);
    repeat (count) begin
      edge_sample();
      drive_point();
    end
  endtask

  task automatic send_address(input logic [15:0] address, input int delay);
    wait_cycles(delay);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    do begin
      edge_sample();
    end while (!(axi_awready === 1'b1));
    drive_point();
    axi_awvalid = 1'b0;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe_bits, input int delay);
    wait_cycles(delay);
    axi_wdata = data;
    axi_wstrb = strobe_bits;
    axi_wvalid = 1'b1;
    do begin
      edge_sample();
    end while (!(axi_wready === 1'b1));
    drive_point();
    axi_wvalid = 1'b0;
  endtask

  task automatic take_write_response(output logic [1:0] response);
    int delay;
    int unsigned mark;
    mark = power_resets;
    delay = $urandom_range(response_delay_max, 0);
    if (delay == 0) begin
      axi_bready = 1'b1;
    end
    response = RESP_LOST;
    forever begin
      edge_sample();
      if (power_resets != mark) begin
        break;
      end
      if (axi_bvalid === 1'b1 && axi_bready) begin
        response = axi_bresp;
        break;
      end
      if (axi_bvalid === 1'b1) begin
        delay--;
        if (delay <= 0) begin
          drive_point();
          axi_bready = 1'b1;
        end
      end
    end
    drive_point();
    axi_bready = 1'b0;
  endtask

  task automatic take_read_response(output logic [31:0] data, output logic [1:0] response);
    int delay;
    int unsigned mark;
    mark = power_resets;
    delay = $urandom_range(response_delay_max, 0);
    if (delay == 0) begin
      axi_rready = 1'b1;
    end
    data = '0;
    response = RESP_LOST;
    forever begin
      edge_sample();
      if (power_resets != mark) begin
        break;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        data = axi_rdata;
        response = axi_rresp;
        break;
      end
      if (axi_rvalid === 1'b1) begin
        delay--;
        if (delay <= 0) begin
          drive_point();
          axi_rready = 1'b1;
        end
      end
    end
    drive_point();
    axi_rready = 1'b0;
  endtask

  // One write; address_delay and data_delay hold back AW or W by clk_h cycles
  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       input logic [3:0] strobe_bits, output logic [1:0] response,
                       input int address_delay = 0, input int data_delay = 0);
    drive_point();
    fork
      send_address(address, address_delay);
      send_data(data, strobe_bits, data_delay);
    join
    take_write_response(response);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data,
                      output logic [1:0] response, input int address_delay = 0);
    drive_point();
    send_address_read(address, address_delay);
    take_read_response(data, response);
  endtask

  task automatic send_address_read(input logic [15:0] address, input int delay);
    wait_cycles(delay);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      edge_sample();
    end while (!(axi_arready === 1'b1));
    drive_point();
    axi_arvalid = 1'b0;
  endtask

endmodule
