// Gated register array

module irc_tile_gated_array #(
  parameter int ENTRIES = 8,
  parameter int WIDTH   = 32
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,
  input  logic [ENTRIES-1:0]       write_enable,
  input  logic [ENTRIES*WIDTH-1:0] write_data,
  output logic [ENTRIES*WIDTH-1:0] read_data
);

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    // Gate each entry on its own write
    irc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[entry]),
      .test_enable (test_enable),
      .reset       (reset),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (reset)
        value <= '0;
      else
        value <= write_data[entry*WIDTH +: WIDTH];
    end

    assign read_data[entry*WIDTH +: WIDTH] = value;
  end

endmodule
