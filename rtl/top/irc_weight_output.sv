// Weight output

module irc_weight_output (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  input  logic [7:0]        sol_valid,
  input  logic [7:0]        sol_output,
  input  logic [7:0]        sol_slot,
  input  logic [7:0][2:0]   sol_column,
  input  logic [7:0][127:0] sol_data,
  input  logic [7:0][7:0]   sol_exponent,
  input  logic [7:0]        sol_last,
  input  logic [7:0]        sol_clamp,
  output logic [7:0]        sol_relay_credit,
  output logic [7:0]        sol_grant,
  output logic [7:0]        sol_grant_slot,

  output logic              wgt_valid,
  input  logic              wgt_ready,
  output logic [127:0]      wgt_data,
  output logic              wgt_last,
  output logic [7:0]        wgt_exponent,

  input  logic [1:0][7:0]   offset,

  output logic              relay_valid,
  output logic              relay_first,
  output logic              relay_slot,
  output logic [6:0]        relay_index,
  output logic [7:0]        relay_exponent,
  output logic [63:0]       relay_data,
  input  logic              relay_take,

  output logic              clamp_seen,
  output logic              group_done,
  output logic              group_clamp
);

  // Last relay word of a group: block 1, column 7, second half
  localparam logic [6:0] LAST_RELAY = 7'b001_111_1;

  logic [7:0]        offer_valid;
  logic [7:0]        offer_slot;
  logic [7:0][2:0]   offer_column;
  logic [7:0][127:0] offer_data;
  logic [7:0][7:0]   offer_exponent;
  logic [7:0]        offer_take;
  logic              older_slot;
  logic              relay_active;
  logic [2:0]        relay_tile;
  logic              relay_half;
  logic              relay_finish;
  logic [7:0]        candidate;
  logic [7:0]        older_candidate;
  logic              choose;
  logic              chosen_valid;
  logic [2:0]        chosen_tile;
  logic              chosen_slot;

  logic [2:0]        expected_tile;
  logic              slot;
  logic [1:0]        settle;
  logic              grant_due;
  logic              grant_fire;
  logic [3:0]        received;
  logic [3:0]        emitted;
  logic [7:0][127:0] beat_data;
  logic [7:0][7:0]   beat_exponent;
  logic              clamp_flag;
  logic              accept;
  logic              block_done;
  logic              emit;
  logic [127:0]      emit_data;
  logic [7:0]        emit_source;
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
  logic              output_clock;
  logic              skid_clock;

  // Take offers of tiles 1 to 7, one register each
  assign offer_take = sol_valid & ~sol_output & 8'hfe;

  assign offer_valid[0]    = 1'b0;
  assign offer_slot[0]     = 1'b0;
  assign offer_column[0]   = 3'd0;
  assign offer_data[0]     = 128'd0;
  assign offer_exponent[0] = 8'd0;

  for (genvar tile = 1; tile < 8; tile++) begin : g_offer
    logic         offer_clock;
    logic         held;
    logic         held_slot;
    logic [2:0]   held_column;
    logic [127:0] held_data;
    logic [7:0]   held_exponent;

    // Hold the column until its second relay word has left
    always_ff @(posedge clk) begin
      if (reset) begin
        held <= 1'b0;
      end else if (offer_take[tile]) begin
        held <= 1'b1;
      end else if (relay_finish && relay_tile == tile[2:0]) begin
        held <= 1'b0;
      end
    end

    irc_clock_gate u_offer_gate (
      .clk         (clk),
      .enable      (offer_take[tile]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (offer_clock)
    );

    always_ff @(posedge offer_clock) begin
      if (reset) begin
        held_slot     <= 1'b0;
        held_column   <= 3'd0;
        held_data     <= 128'd0;
        held_exponent <= 8'd0;
      end else begin
        held_slot     <= sol_slot[tile];
        held_column   <= sol_column[tile];
        held_data     <= sol_data[tile];
        held_exponent <= sol_exponent[tile];
      end
    end

    assign offer_valid[tile]    = held;
    assign offer_slot[tile]     = held_slot;
    assign offer_column[tile]   = held_column;
    assign offer_data[tile]     = held_data;
    assign offer_exponent[tile] = held_exponent;
  end

  // Choose the next column to relay, the older group first, then the highest block
  assign relay_finish = relay_take & relay_half;
  assign choose       = ~relay_active | relay_finish;

  always_comb begin
    candidate = offer_valid;
    if (relay_active) begin
      candidate[relay_tile] = 1'b0;
    end
    older_candidate = candidate & ~(offer_slot ^ {8{older_slot}});
    if (older_candidate != 8'd0) begin
      candidate = older_candidate;
    end
    chosen_valid = candidate != 8'd0;
    chosen_tile  = 3'd0;
    chosen_slot  = 1'b0;
    for (int tile = 1; tile < 8; tile++) begin
      if (candidate[tile]) begin
        chosen_tile = tile[2:0];
        chosen_slot = offer_slot[tile];
      end
    end
  end

  // Relay each held column as two words back to back
  // The relay's slot is kept apart from its offer register, since the sequencer's credit check starts from it.
  always_ff @(posedge clk) begin
    if (reset) begin
      relay_active     <= 1'b0;
      relay_tile       <= 3'd0;
      relay_slot       <= 1'b0;
      relay_half       <= 1'b0;
      older_slot       <= 1'b0;
      sol_relay_credit <= 8'd0;
    end else begin
      sol_relay_credit <= {7'd0, relay_finish} << relay_tile;
      if (relay_take && relay_index == LAST_RELAY) begin
        older_slot <= ~older_slot;
      end
      if (choose) begin
        relay_active <= chosen_valid;
        relay_tile   <= chosen_tile;
        relay_slot   <= chosen_slot;
        relay_half   <= 1'b0;
      end else if (relay_take) begin
        relay_half <= 1'b1;
      end
    end
  end

  assign relay_valid    = relay_active;
  assign relay_first    = ~relay_half;
  assign relay_index    = {relay_tile, offer_column[relay_tile], relay_half};
  assign relay_exponent = offer_exponent[relay_tile];
  assign relay_data     = offer_data[relay_tile][64 * relay_half +: 64];

  // Grant each block when it is the next to leave, block 7 first
  // The first grant after reset waits two cycles, since the tiles leave reset one cycle after the top.
  assign grant_fire = grant_due & settle[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      settle         <= 2'b00;
      sol_grant      <= 8'd0;
      sol_grant_slot <= 8'd0;
    end else begin
      settle         <= {settle[0], 1'b1};
      sol_grant      <= {7'd0, grant_fire} << expected_tile;
      sol_grant_slot <= {8{slot}};
    end
  end

  // Take the granted block's beats
  assign accept = sol_valid[expected_tile] & sol_output[expected_tile];

  for (genvar entry = 0; entry < 8; entry++) begin : g_beat
    logic         beat_clock;
    logic [127:0] beat_value;
    logic [7:0]   beat_scale;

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
        beat_scale <= 8'd0;
      end else begin
        beat_value <= sol_data[expected_tile];
        beat_scale <= sol_exponent[expected_tile];
      end
    end

    assign beat_data[entry]     = beat_value;
    assign beat_exponent[entry] = beat_scale;
  end

  // Emit beats in order into the skid buffer, each exponent offset by its slot and saturated to 8 bits
  assign emit          = (emitted < received) & ~skid_valid;
  assign emit_data     = beat_data[emitted[2:0]];
  assign emit_source   = beat_exponent[emitted[2:0]];
  assign exponent_sum  = {emit_source[7], emit_source} + {offset[slot][7], offset[slot]};
  assign emit_exponent = (exponent_sum[8] != exponent_sum[7]) ? {exponent_sum[8], {7{~exponent_sum[8]}}} : exponent_sum[7:0];
  assign emit_last     = (expected_tile == 3'd0) & (emitted == 4'd7);

  // Finish a block once its eighth beat has been emitted
  assign block_done = emitted == 4'd8;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_tile <= 3'd7;
      slot          <= 1'b0;
      grant_due     <= 1'b1;
      received      <= 4'd0;
      emitted       <= 4'd0;
      clamp_flag    <= 1'b0;
      clamp_seen    <= 1'b0;
    end else begin
      clamp_seen <= accept & sol_clamp[expected_tile];
      if (grant_fire) begin
        grant_due <= 1'b0;
      end
      if (block_done) begin
        expected_tile <= expected_tile - 3'd1;
        grant_due     <= 1'b1;
        received      <= 4'd0;
        emitted       <= 4'd0;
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

  // Check offers against the relay credit and beats against the grant
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(sol_valid[0] && !sol_output[0]));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) (offer_take & offer_valid) == 8'd0);
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) (sol_valid & sol_output & ~(8'd1 << expected_tile)) == 8'd0);
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(accept && (grant_due || received == 4'd8)));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(accept && sol_slot[expected_tile] != slot));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(accept && sol_column[expected_tile] != received[2:0]));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(accept && sol_last[expected_tile] != (received == 4'd7)));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(emit && skid_valid));
  assert property (@(posedge clk) (reset !== 1'b1) || (output_take === 1'b0));

endmodule
