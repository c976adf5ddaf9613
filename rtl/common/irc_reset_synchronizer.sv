// Reset synchronizer

module irc_reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset
);

  logic released;

  // Synchronize assertion and release
  // The two flops are never reset themselves, so that assertion also takes two edges.
  irc_synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_synchronizer (
    .clk      (clk),
    .reset    (1'b0),
    .data_in  (reset_n_in),
    .data_out (released)
  );

  // Hold the reset released in test mode
  assign reset = ~released & ~scan_mode;

endmodule
