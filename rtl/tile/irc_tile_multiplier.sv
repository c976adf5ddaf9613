// Two-stage signed 16x16 multiplier

module irc_tile_multiplier (
  input  logic               clk,
  input  logic               reset,
  input  logic signed [15:0] multiplicand,
  input  logic signed [15:0] multiplier,
  output logic signed [31:0] product
);

  logic signed [24:0] low_partial;
  logic signed [23:0] high_partial;

  // Multiply by each half of the multiplier
  always_ff @(posedge clk) begin
    if (reset) begin
      low_partial  <= '0;
      high_partial <= '0;
    end else begin
      low_partial  <= multiplicand * signed'({1'b0, multiplier[7:0]});
      high_partial <= multiplicand * signed'(multiplier[15:8]);
    end
  end

  // Add the shifted halves
  always_ff @(posedge clk) begin
    if (reset)
      product <= '0;
    else
      product <= signed'({high_partial, 8'b0}) + 32'(low_partial);
  end

endmodule
