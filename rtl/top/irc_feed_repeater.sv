// Feed-credit repeater

module irc_feed_repeater (
  input  logic        clk,
  input  logic        reset,

  input  logic [7:0]  credit_in,
  output logic [7:0]  credit_out
);

  // Repeat the credits
  always_ff @(posedge clk) begin
    if (reset)
      credit_out <= 8'd0;
    else
      credit_out <= credit_in;
  end

endmodule
