// Gated first-in first-out buffer

module irc_tile_fifo #(
  parameter int DEPTH         = 8,
  parameter int POINTER_WIDTH = 3,
  parameter int WIDTH         = 73
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             empty,
  output logic [WIDTH-1:0] head
);

  localparam logic [POINTER_WIDTH:0] CAPACITY = (POINTER_WIDTH + 1)'(DEPTH);

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [DEPTH-1:0]         write_enable;
  logic [DEPTH*WIDTH-1:0]   storage;
  logic                     full;

  // Decode the write slot
  always_comb begin
    write_enable = '0;
    write_enable[write_pointer] = push;
  end

  irc_tile_gated_array #(
    .ENTRIES (DEPTH),
    .WIDTH   (WIDTH)
  ) u_storage (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (write_enable),
    .write_data   ({DEPTH{push_data}}),
    .read_data    (storage)
  );

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      count <= count + {{POINTER_WIDTH{1'b0}}, push} - {{POINTER_WIDTH{1'b0}}, pop};
    end
  end

  assign empty = (count == '0);
  assign full  = (count == CAPACITY);
  assign head  = storage[read_pointer*WIDTH +: WIDTH];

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

  // Check flow control
  no_overflow: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(push && full));
  no_underflow: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(pop && empty));

endmodule
