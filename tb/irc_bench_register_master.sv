// Register port master

module irc_bench_register_master (
  input  logic        reg_clk,
  input  logic        domain_reset,
  output logic        reg_req,
  output logic        reg_write,
  output logic [5:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  import irc_bench_pkg::*;

  // An access of the crossing takes a few cycles of each clock
  localparam int ACK_LIMIT = 64;

  bit requesting = 1'b0;
  longint request_cycle = 0;
  longint finish_cycle = 0;

  initial begin
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
  end

  // Run one four-phase access from the current reg_clk edge; an access cut by reset is not completed
  task automatic access_now(input bit write, input logic [5:0] address, input logic [31:0] value,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    completed = 1'b0;
    read_data = '0;
    waited = 0;

    // Raise the request
    #(REG_DRIVE_DELAY_PS * 1ps);
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    requesting = 1'b1;
    request_cycle = clk_cycles;

    // Wait for the acknowledge
    forever begin
      @(posedge reg_clk);
      if (domain_reset)
        break;
      if (reg_ack) begin
        read_data = reg_rdata;
        completed = 1'b1;
        break;
      end
      waited++;
      if (waited == ACK_LIMIT) begin
        fail($sformatf("no reg_ack within %0d reg_clk cycles for a %s of address %h",
                       ACK_LIMIT, write ? "write" : "read ", address));
        break;
      end
    end

    // Drop the request and wait for the acknowledge to fall
    #(REG_DRIVE_DELAY_PS * 1ps);
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 6'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    while (completed) begin
      @(posedge reg_clk);
      if (domain_reset || !reg_ack)
        break;
      waited++;
      if (waited == ACK_LIMIT) begin
        fail($sformatf("reg_ack still high %0d reg_clk cycles after reg_req fell", ACK_LIMIT));
        break;
      end
    end
    requesting = 1'b0;
    finish_cycle = clk_cycles;

    if (completed && write && read_data != 32'h0)
      fail($sformatf("reg_rdata %h after a write of address %h, expected zero", read_data, address));
  endtask

  // Access from the next reg_clk edge
  task automatic access(input bit write, input logic [5:0] address, input logic [31:0] value,
                        output logic [31:0] read_data, output bit completed);
    @(posedge reg_clk);
    access_now(write, address, value, read_data, completed);
  endtask

  // Raise a request at the next reg_clk edge and return while it waits
  task automatic raise(input bit write, input logic [5:0] address, input logic [31:0] value);
    @(posedge reg_clk);
    #(REG_DRIVE_DELAY_PS * 1ps);
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    reg_req = 1'b1;
    requesting = 1'b1;
    request_cycle = clk_cycles;
  endtask

  // Let go of the request at once, as a master reset with reg_rst_n does, and drive the next access's fields
  task automatic let_go(input bit write, input logic [5:0] address, input logic [31:0] value);
    reg_req = 1'b0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = value;
    requesting = 1'b0;
    finish_cycle = clk_cycles;
  endtask

  // Read that must complete
  task automatic read(input logic [5:0] address, output logic [31:0] read_data);
    bit completed;
    access(1'b0, address, 32'h0, read_data, completed);
    if (!completed)
      fail($sformatf("read of address %h cut by reset", address));
  endtask

  // Write that must complete
  task automatic write(input logic [5:0] address, input logic [31:0] value);
    logic [31:0] read_data;
    bit completed;
    access(1'b1, address, value, read_data, completed);
    if (!completed)
      fail($sformatf("write of address %h cut by reset", address));
  endtask

endmodule
