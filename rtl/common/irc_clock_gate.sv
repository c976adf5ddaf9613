// Clock-gate wrapper

module irc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic reset,
  output logic gated_clk
);

  logic open;

  // Open the gate during reset so that gated registers see it
  assign open = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
