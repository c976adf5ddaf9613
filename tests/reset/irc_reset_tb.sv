// Four-state reset testbench

`timescale 1ns/1ps

module irc_reset_tb;

  localparam real CLK_PERIOD_NS = 0.941;
  localparam real REG_PERIOD_NS = 5.0;
  localparam int  CLK_RESET_CYCLES = 32;
  localparam int  REG_RESET_CYCLES = 8;
  localparam int  SETTLE_REG_CYCLES = 4;
  localparam int  CHECKED_CYCLES = 400;

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         res_last;
  logic [31:0]  res_noise;
  logic         chn_valid;
  logic         chn_ready;
  logic [127:0] chn_data;
  logic         chn_last;
  logic         wgt_valid;
  logic         wgt_ready;
  logic [127:0] wgt_data;
  logic         wgt_last;
  logic [7:0]   wgt_exponent;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         scan_en;
  logic         scan_mode;
  logic [35:0]  scan_in;
  logic [35:0]  scan_out;

  string        fault;
  string        undriven;
  bit           checking;
  int           checked;
  int           unknown_cycles [string];
  int           first_unknown [string];
  int           passed;
  int           failed;

  irc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_noise    (res_noise),
    .chn_valid    (chn_valid),
    .chn_ready    (chn_ready),
    .chn_data     (chn_data),
    .chn_last     (chn_last),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_data     (wgt_data),
    .wgt_last     (wgt_last),
    .wgt_exponent (wgt_exponent),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REG_PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // Count unknown values at the outputs
  task automatic watch(string name, logic [127:0] value, int width);
    logic [127:0] mask;
    mask = (width == 128) ? '1 : ((128'd1 << width) - 1);
    if (!unknown_cycles.exists(name)) begin
      unknown_cycles[name] = 0;
      first_unknown[name] = -1;
    end
    if ($isunknown(value & mask)) begin
      if (unknown_cycles[name] == 0) begin
        first_unknown[name] = checked;
        $display("reset: %s is unknown in checked cycle %0d (%h)", name, checked, value & mask);
      end
      unknown_cycles[name]++;
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      watch("res_ready", 128'(res_ready), 1);
      watch("chn_ready", 128'(chn_ready), 1);
      watch("wgt_valid", 128'(wgt_valid), 1);
      watch("wgt_last", 128'(wgt_last), 1);
      watch("reg_ack", 128'(reg_ack), 1);
      watch("wgt_data", wgt_data, 128);
      watch("wgt_exponent", 128'(wgt_exponent), 8);
      watch("reg_rdata", 128'(reg_rdata), 32);
      watch("scan_out", 128'(scan_out), 36);
      checked++;
    end
  end

  // Read one register over the four-phase handshake
  task automatic read_register(logic [5:0] address);
    int waited;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
    $display("reset: read of register %0d: reg_ack %b after %0d reg_clk cycles, reg_rdata %h", address, reg_ack, waited, reg_rdata);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 64) begin
      @(negedge reg_clk);
      waited++;
    end
  endtask

  initial begin
    checking = 1'b0;
    checked = 0;
    passed = 0;
    failed = 0;
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (!$value$plusargs("undriven=%s", undriven)) begin
      undriven = "none";
    end
    $timeformat(-9, 3, " ns", 0);
    if (fault != "none" || undriven != "none") begin
      $display("reset: fault planted: %s, undriven input %s", fault, undriven);
    end

    // Drive every input, the resets asserted
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    res_valid = 1'b0;
    res_data = '0;
    res_last = 1'b0;
    res_noise = '0;
    chn_valid = 1'b0;
    chn_data = '0;
    chn_last = 1'b0;
    wgt_ready = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Plant a fault
    if (fault == "no_reset") begin
      rst_n = 1'b1;
      reg_rst_n = 1'b1;
    end
    case (undriven)
      "rst_n": rst_n = 1'bz;
      "reg_req": reg_req = 1'bz;
      "wgt_ready": wgt_ready = 1'bz;
      "none": ;
      default: $display("reset: unknown input %s to leave undriven", undriven);
    endcase

    // Hold each reset for its minimum length
    repeat (REG_RESET_CYCLES) @(negedge reg_clk);
    if (fault != "no_reset") begin
      reg_rst_n = 1'b1;
    end
    repeat (CLK_RESET_CYCLES) @(negedge clk);
    if (fault != "no_reset" && undriven != "rst_n") begin
      rst_n = 1'b1;
    end
    $display("reset: both resets released at %0t", $time);

    // Check every output from a few register clock cycles on
    repeat (SETTLE_REG_CYCLES) @(negedge reg_clk);
    checking = 1'b1;
    $display("reset: checking the outputs from %0t for %0d cycles of clk", $time, CHECKED_CYCLES);
    if (undriven != "reg_req") begin
      read_register(6'h06);
    end
    while (checked < CHECKED_CYCLES) begin
      @(negedge clk);
    end
    checking = 1'b0;

    // Judge each output
    foreach (unknown_cycles[name]) begin
      if (unknown_cycles[name] == 0) begin
        $display("PASS %s known in all %0d checked cycles", name, checked);
        passed++;
      end else begin
        $display("FAIL %s unknown in %0d of %0d checked cycles, first in cycle %0d", name, unknown_cycles[name],
                 checked, first_unknown[name]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
