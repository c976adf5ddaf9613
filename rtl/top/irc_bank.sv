// Bank wrapper

module irc_bank (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        bank_ce,
  input  logic        bank_we,
  input  logic [7:0]  bank_addr,
  input  logic [63:0] bank_wdata,
  output logic [63:0] bank_rdata,
  output logic        bank_yield,

  input  logic        request_valid,
  input  logic        request_write,
  input  logic [7:0]  request_addr,
  input  logic [63:0] request_wdata,
  output logic        request_ready,
  output logic        response_valid
);

  logic        queue_write [2];
  logic [7:0]  queue_addr [2];
  logic [63:0] queue_wdata [2];
  logic [1:0]  queue_count;
  logic        queue_head;
  logic        queue_tail;
  logic        push;
  logic        serve;
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;
  logic        read_issued;
  logic        feeder_read_issued;
  logic        feeder_read_done;
  logic        rdata_clock;
  logic        ram_clock;

  // Accept feeder requests into the queue
  assign request_ready = (queue_count != 2'd2);
  assign push          = request_valid & request_ready;

  // Serve the queue head only in cycles the tile leaves idle
  assign serve = ~bank_ce & (queue_count != 2'd0);

  // Select the macro inputs, the tile first
  assign ram_ce    = bank_ce | serve;
  assign ram_we    = bank_ce ? bank_we : queue_write[queue_head];
  assign ram_addr  = bank_ce ? bank_addr : queue_addr[queue_head];
  assign ram_wdata = bank_ce ? bank_wdata : queue_wdata[queue_head];

  // Signal a waiting feeder request
  assign bank_yield = (queue_count != 2'd0);

  // Track queue pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, serve};
      queue_head  <= queue_head ^ serve;
      queue_tail  <= queue_tail ^ push;
    end
  end

  // Store queue entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic        entry_clock;
    logic        entry_write;
    logic [7:0]  entry_addr;
    logic [63:0] entry_wdata;

    irc_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push & (queue_tail == entry[0])),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      if (reset) begin
        entry_write <= 1'b0;
        entry_addr  <= 8'd0;
        entry_wdata <= 64'd0;
      end else begin
        entry_write <= request_write;
        entry_addr  <= request_addr;
        entry_wdata <= request_wdata;
      end
    end

    assign queue_write[entry] = entry_write;
    assign queue_addr[entry]  = entry_addr;
    assign queue_wdata[entry] = entry_wdata;
  end

  // Clock the macro only in cycles that use it
  // The macro draws its clock energy on every edge, enabled or not.
  irc_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (ram_ce),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (ram_clock)
  );

  fakeram_256x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (ram_addr),
    .we_in   (ram_we),
    .wd_in   (ram_wdata),
    .clk     (ram_clock),
    .ce_in   (ram_ce)
  );

  // Track reads towards the data register
  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued        <= 1'b0;
      feeder_read_issued <= 1'b0;
      feeder_read_done   <= 1'b0;
    end else begin
      read_issued        <= ram_ce & ~ram_we;
      feeder_read_issued <= serve & ~queue_write[queue_head];
      feeder_read_done   <= feeder_read_issued;
    end
  end

  assign response_valid = feeder_read_done;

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
      bank_rdata <= 64'd0;
    end else begin
      bank_rdata <= ram_rdata;
    end
  end

  // Judge nothing before the first full reset, since the state is unknown until then
  // Count a reset only after four cycles in a row. With the pin released at power-up, the unreset
  // synchronizer and retime flops can give up to three reset cycles, which clear this block and
  // not its neighbours. Reset cycles are counted in the actions of checks that fail in every cycle
  // of one kind, so that synthesis, which reads no assertion, builds nothing for them.
  int reset_cycles = 0;
  bit reset_seen = 1'b0;
  reset_count: assert property (@(posedge clk) reset === 1'b1) else reset_cycles = 0;
  reset_watch: assert property (@(posedge clk) reset !== 1'b1) else begin
    reset_cycles++;
    if (reset_cycles >= 4)
      reset_seen = 1'b1;
  end

  // Check that the queue never overflows
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(push && queue_count == 2'd2));

  // Check that a waiting feeder request is served within eight cycles
  // The tile sees bank_yield one cycle late and then leaves one cycle in four idle, so a request
  // that waits longer means the tile took its bank in every cycle and starved the feeder.
  logic feeder_waiting;

  assign feeder_waiting = (queue_count != 2'd0) & ~serve;

  feeder_served: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
    !(feeder_waiting && $past(feeder_waiting, 1) && $past(feeder_waiting, 2) && $past(feeder_waiting, 3)
      && $past(feeder_waiting, 4) && $past(feeder_waiting, 5) && $past(feeder_waiting, 6)
      && $past(feeder_waiting, 7)));

endmodule
