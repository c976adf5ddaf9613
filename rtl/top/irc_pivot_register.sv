// Pivot chain spine register

module irc_pivot_register (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [15:0]  in_tag,
  input  logic [127:0] in_data,
  output logic [1:0]   in_credit,

  output logic         out_valid,
  output logic [15:0]  out_tag,
  output logic [127:0] out_data,
  input  logic [1:0]   out_credit
);

  logic beat_clock;

  // Register the valid bit and the returning credits
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      in_credit <= 2'd0;
    end else begin
      out_valid <= in_valid;
      in_credit <= out_credit;
    end
  end

  // Register the beat
  irc_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (reset) begin
      out_tag  <= 16'd0;
      out_data <= 128'd0;
    end else begin
      out_tag  <= in_tag;
      out_data <= in_data;
    end
  end

endmodule
