// Weight output

module irc_weight_output (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [7:0]        sol_valid,
  input  logic [7:0][127:0] sol_data,
  input  logic [7:0][7:0]   sol_exponent,
  input  logic [7:0]        sol_last,
  input  logic [7:0]        sol_clamp,
  output logic [7:0]        sol_credit,

  output logic              wgt_valid,
  input  logic              wgt_ready,
  output logic [127:0]      wgt_data,
  output logic              wgt_last,
  output logic [7:0]        wgt_exponent,

  input  logic [1:0][7:0]   offset,

  output logic              relay_valid,
  output logic [63:0]       relay_data,
  output logic [2:0]        relay_block,
  output logic              relay_last,
  input  logic              relay_take,

  output logic              idle,
  output logic              clamp_seen,
  output logic              group_done,
  output logic              group_clamp
);

  logic [2:0]        expected_tile;
  logic              slot;
  logic [3:0]        received;
  logic [3:0]        emitted;
  logic [4:0]        relayed;
  logic [7:0][127:0] beat_data;
  logic [7:0]        block_exponent;
  logic              clamp_flag;
  logic              accept;
  logic              block_done;
  logic              emit;
  logic [127:0]      emit_data;
  logic [8:0]        exponent_sum;
  logic [7:0]        emit_exponent;
  logic              emit_last;
  logic              skid_valid;
  logic [127:0]      skid_data;
  logic [7:0]        skid_exponent;
  logic              skid_last;
  logic              skid_clamp;
  logic              output_valid;
  logic              output_clamp;
  logic              output_take;
  logic              output_load;
  logic              skid_load;
  logic [3:0]        relay_word;
  logic [2:0]        relay_beat;
  logic              relay_ready;
  logic              exponent_clock;
  logic              output_clock;
  logic              skid_clock;

  // Take beats from the expected tile only, block 7 first
  assign accept = sol_valid[expected_tile] & (received != 4'd8) & ~block_done;

  for (genvar entry = 0; entry < 8; entry++) begin : g_beat
    logic         beat_clock;
    logic [127:0] beat_value;

    irc_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (accept & (received[2:0] == entry[2:0])),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      if (reset) begin
        beat_value <= 128'd0;
      end else begin
        beat_value <= sol_data[expected_tile];
      end
    end

    assign beat_data[entry] = beat_value;
  end

  // Keep the block exponent from its first beat
  irc_clock_gate u_exponent_gate (
    .clk         (clk),
    .enable      (accept & (received == 4'd0)),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (exponent_clock)
  );

  always_ff @(posedge exponent_clock) begin
    if (reset) begin
      block_exponent <= 8'd0;
    end else begin
      block_exponent <= sol_exponent[expected_tile];
    end
  end

  // Emit beats in order into the skid buffer, the exponent saturated to 8 bits
  assign emit          = (emitted < received) & ~skid_valid;
  assign emit_data     = beat_data[emitted[2:0]];
  assign exponent_sum  = {block_exponent[7], block_exponent} + {offset[slot][7], offset[slot]};
  assign emit_exponent = (exponent_sum[8] != exponent_sum[7]) ? {exponent_sum[8], {7{~exponent_sum[8]}}} : exponent_sum[7:0];
  assign emit_last     = (expected_tile == 3'd0) & (emitted == 4'd7);

  // Relay blocks 7 to 1 on the feed bus, exponent word first
  // The last word waits until the block has left for the skid buffer, so the next tile's block finds the buffer empty.
  assign relay_word  = relayed[3:0] - 4'd1;
  assign relay_beat  = relay_word[3:1];
  assign relay_block = expected_tile;
  assign relay_last  = (relayed == 5'd16);
  assign relay_data  = (relayed == 5'd0) ? {56'd0, block_exponent} : beat_data[relay_beat][64 * relay_word[0] +: 64];
  assign relay_ready = (relayed == 5'd0) ? (received != 4'd0) : ({1'b0, relay_beat} < received);
  assign relay_valid = (expected_tile != 3'd0) & (relayed != 5'd17) & relay_ready & (~relay_last | (emitted == 4'd8));

  // Finish a block once emitted and relayed
  assign block_done = (emitted == 4'd8) & ((expected_tile == 3'd0) | (relayed == 5'd17));

  assign idle = (expected_tile == 3'd7) & (received == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_tile <= 3'd7;
      slot          <= 1'b0;
      received      <= 4'd0;
      emitted       <= 4'd0;
      relayed       <= 5'd0;
      clamp_flag    <= 1'b0;
      clamp_seen    <= 1'b0;
      sol_credit    <= 8'd0;
    end else begin
      clamp_seen <= accept & sol_clamp[expected_tile];
      sol_credit <= {7'd0, emit} << expected_tile;
      if (block_done) begin
        expected_tile <= expected_tile - 3'd1;
        received      <= 4'd0;
        emitted       <= 4'd0;
        relayed       <= 5'd0;
        if (expected_tile == 3'd0) begin
          slot       <= ~slot;
          clamp_flag <= 1'b0;
        end
      end else begin
        if (accept) begin
          received   <= received + 4'd1;
          clamp_flag <= clamp_flag | sol_clamp[expected_tile];
        end
        if (emit) begin
          emitted <= emitted + 4'd1;
        end
        if (relay_take) begin
          relayed <= relayed + 5'd1;
        end
      end
    end
  end

  // Register the port through a skid buffer
  assign output_take = wgt_valid & wgt_ready;
  assign output_load = (~output_valid | output_take) & (skid_valid | emit);
  assign skid_load   = emit & output_valid & ~output_take;

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      skid_valid   <= 1'b0;
      group_done   <= 1'b0;
      group_clamp  <= 1'b0;
    end else begin
      group_done  <= output_take & wgt_last;
      group_clamp <= output_take & wgt_last & output_clamp;
      if (~output_valid | output_take) begin
        output_valid <= skid_valid | emit;
        skid_valid   <= 1'b0;
      end else if (emit) begin
        skid_valid <= 1'b1;
      end
    end
  end

  irc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (reset) begin
      wgt_data     <= 128'd0;
      wgt_exponent <= 8'd0;
      wgt_last     <= 1'b0;
      output_clamp <= 1'b0;
    end else if (skid_valid) begin
      wgt_data     <= skid_data;
      wgt_exponent <= skid_exponent;
      wgt_last     <= skid_last;
      output_clamp <= skid_clamp;
    end else begin
      wgt_data     <= emit_data;
      wgt_exponent <= emit_exponent;
      wgt_last     <= emit_last;
      output_clamp <= clamp_flag;
    end
  end

  irc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (reset) begin
      skid_data     <= 128'd0;
      skid_exponent <= 8'd0;
      skid_last     <= 1'b0;
      skid_clamp    <= 1'b0;
    end else begin
      skid_data     <= emit_data;
      skid_exponent <= emit_exponent;
      skid_last     <= emit_last;
      skid_clamp    <= clamp_flag;
    end
  end

  assign wgt_valid = output_valid & ~reset;

  // Judge nothing before the first reset, since the state is unknown until then
  // The first reset is recorded in the action of a check that fails in every reset cycle, so that
  // synthesis, which reads no assertion, builds nothing for it.
  bit reset_seen = 1'b0;
  reset_watch: assert property (@(posedge clk) reset !== 1'b1) else reset_seen = 1'b1;

  // Check the block buffer, the skid buffer and the port
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) (sol_valid & ~(8'd1 << expected_tile)) == 8'd0);
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(sol_valid[expected_tile] && !accept));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(accept && sol_last[expected_tile] != (received == 4'd7)));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(emit && skid_valid));
  assert property (@(posedge clk) (reset !== 1'b1) || (output_take === 1'b0));

endmodule
