// Feed-bus repeater

module irc_feed_repeater (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        in_valid,
  input  logic [18:0] in_tag,
  input  logic [63:0] in_data,
  output logic        out_valid,
  output logic [18:0] out_tag,
  output logic [63:0] out_data,

  input  logic [7:0]  credit_in,
  output logic [7:0]  credit_out
);

  logic word_clock;

  // Repeat the valid bit and the credits
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      credit_out <= 8'd0;
    end else begin
      out_valid  <= in_valid;
      credit_out <= credit_in;
    end
  end

  // Repeat the word
  irc_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    if (reset) begin
      out_tag  <= 19'd0;
      out_data <= 64'd0;
    end else begin
      out_tag  <= in_tag;
      out_data <= in_data;
    end
  end

endmodule
