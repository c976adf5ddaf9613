// Channel buffer wrapper

module irc_channel_buffer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] ram_rdata;
  logic        read_issued;
  logic        rdata_clock;
  logic        ram_clock;

  // Clock the macro only in cycles that use it
  // The macro draws its clock energy on every edge, enabled or not.
  irc_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (ram_clock)
  );

  fakeram7_128x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (ram_clock),
    .ce_in   (ce)
  );

  // Track reads towards the data register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= ce & ~we;
    end
  end

  // Register read data before any logic
  irc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (rdata_clock)
  );

  always_ff @(posedge rdata_clock) begin
    if (reset) begin
      rdata <= 64'd0;
    end else begin
      rdata <= ram_rdata;
    end
  end

endmodule
