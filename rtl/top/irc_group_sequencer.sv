// Group sequencer and feed-bus root

module irc_group_sequencer (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             pause,

  input  logic [1:0]       residual_staged,
  input  logic [1:0][3:0]  residual_exponent,
  input  logic [1:0][31:0] residual_noise,
  input  logic [1:0][4:0]  residual_shift,
  output logic             residual_start,
  output logic             residual_region,
  output logic             residual_permit,
  input  logic [2:0]       residual_bank,
  input  logic             residual_issue,
  input  logic             residual_word_valid,
  input  logic [63:0]      residual_word_data,
  input  logic [4:0]       residual_word_port,
  input  logic             residual_done,

  input  logic [1:0]       channel_filled,
  input  logic [1:0][3:0]  channel_exponent,
  output logic             channel_start,
  output logic             channel_buffer,
  output logic             channel_permit,
  input  logic [2:0]       channel_tile,
  input  logic             channel_issue,
  input  logic             channel_word_valid,
  input  logic [63:0]      channel_word_data,
  input  logic [2:0]       channel_word_tile,
  input  logic             channel_done,

  input  logic             relay_valid,
  input  logic             relay_first,
  input  logic             relay_slot,
  input  logic [6:0]       relay_index,
  input  logic [7:0]       relay_exponent,
  input  logic [63:0]      relay_data,
  output logic             relay_take,
  input  logic             group_done,
  output logic [1:0][7:0]  offset,

  output logic             admitted,
  output logic [3:0]       admitted_residual_exponent,
  output logic [3:0]       admitted_channel_exponent,
  output logic [4:0]       admitted_shift,

  input  logic [7:0][1:0]  feed_credit,
  output logic             feed_valid,
  output logic [18:0]      feed_tag,
  output logic [63:0]      feed_data
);

  localparam logic [2:0] KIND_NOISE = 3'd1;
  localparam logic [2:0] KIND_SNAP  = 3'd2;
  localparam logic [2:0] KIND_CHAN  = 3'd3;
  localparam logic [2:0] KIND_WBLK  = 3'd5;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_NOISE,
    PHASE_SNAP,
    PHASE_CHAN
  } phase_t;

  phase_t               phase;
  logic                 next_parity;
  logic                 slot;
  logic [1:0]           slot_busy;
  logic                 leave_slot;
  logic [3:0]           group_residual_exponent;
  logic [3:0]           group_channel_exponent;
  logic [4:0]           group_shift;
  logic [7:0][1:0][4:0] credits;
  logic [7:0][1:0]      spend;
  logic [7:0]           admission_room;
  logic [7:0]           relay_room;
  logic                 noise_ok;
  logic                 residual_ok;
  logic                 channel_ok;
  logic                 relay_ok;
  logic                 relay_ready;
  logic [3:0]           in_flight;
  logic                 admit;
  logic                 noise_issue;
  logic                 word_valid;
  logic [18:0]          word_tag;
  logic [63:0]          word_data;
  logic [31:0]          noise_word;
  logic                 group_clock;
  logic                 root_clock;

  // Shift the four 16-bit lanes of each sample pair left
  // Both exponents are chosen so that the shifted value fits, so no bit is lost.
  function automatic logic [63:0] lane_shift(input logic [63:0] value, input logic [3:0] amount);
    for (int lane = 0; lane < 4; lane++) begin
      lane_shift[16 * lane +: 16] = value[16 * lane +: 16] << amount;
    end
  endfunction

  // Find room at each tile in the slot of each source
  // A relay's first word needs two credits, so that its second word follows in the next cycle.
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      admission_room[tile] = credits[tile][slot] != 5'd0;
      if (relay_first) begin
        relay_room[tile] = credits[tile][relay_slot][4:1] != 4'd0;
      end else begin
        relay_room[tile] = credits[tile][relay_slot] != 5'd0;
      end
    end
  end

  // Check only the tiles that each word addresses
  always_comb begin
    noise_ok    = &admission_room;
    residual_ok = 1'b1;
    relay_ok    = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      if (tile <= int'(residual_bank) && !admission_room[tile]) begin
        residual_ok = 1'b0;
      end
      if (tile < int'(relay_index[6:4]) && !relay_room[tile]) begin
        relay_ok = 1'b0;
      end
    end
    channel_ok = admission_room[channel_tile];
  end

  // Give relay words the bus first
  // A relay word waits until no admitted word is still on its way from a feeder, so the two never meet.
  assign relay_ready = relay_valid & relay_ok;
  assign relay_take  = relay_ready & (in_flight == 4'd0);

  assign admit       = (phase == PHASE_IDLE) & residual_staged[next_parity] & channel_filled[next_parity] & ~slot_busy[next_parity] & ~pause;
  assign noise_issue = (phase == PHASE_NOISE) & noise_ok & ~relay_ready;

  assign residual_start  = noise_issue;
  assign residual_region = slot;
  assign residual_permit = (phase == PHASE_SNAP) & residual_ok & ~relay_ready;
  assign channel_start   = (phase == PHASE_SNAP) & residual_done;
  assign channel_buffer  = slot;
  assign channel_permit  = (phase == PHASE_CHAN) & channel_ok & ~relay_ready;

  // Spend one credit at every addressed tile
  always_comb begin
    for (int tile = 0; tile < 8; tile++) begin
      for (int region = 0; region < 2; region++) begin
        spend[tile][region] = 1'b0;
        if (region[0] == slot) begin
          if (noise_issue) begin
            spend[tile][region] = 1'b1;
          end
          if (residual_issue && tile <= int'(residual_bank)) begin
            spend[tile][region] = 1'b1;
          end
          if (channel_issue && tile == int'(channel_tile)) begin
            spend[tile][region] = 1'b1;
          end
        end
        if (region[0] == relay_slot && relay_take && tile < int'(relay_index[6:4])) begin
          spend[tile][region] = 1'b1;
        end
      end
    end
  end

  // Count credits per tile and slot
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= {16{5'd16}};
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        for (int region = 0; region < 2; region++) begin
          credits[tile][region] <= credits[tile][region] - {4'd0, spend[tile][region]} + {4'd0, feed_credit[tile][region]};
        end
      end
    end
  end

  // Count feeder words issued but not yet at the root
  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight <= 4'd0;
    end else begin
      in_flight <= in_flight + {3'd0, residual_issue | channel_issue} - {3'd0, residual_word_valid | channel_word_valid};
    end
  end

  // Hold a slot from admission until its last weight beat has left
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy  <= 2'b00;
      leave_slot <= 1'b0;
    end else begin
      if (group_done) begin
        leave_slot <= ~leave_slot;
      end
      for (int region = 0; region < 2; region++) begin
        if (admit && next_parity == region[0]) begin
          slot_busy[region] <= 1'b1;
        end else if (group_done && leave_slot == region[0]) begin
          slot_busy[region] <= 1'b0;
        end
      end
    end
  end

  // Run the admission phases of one group
  // The next group is admitted into the other slot as soon as this one's words are sent, so two groups are in
  // the tiles at once; relay words of either group take the bus ahead of them.
  always_ff @(posedge clk) begin
    if (reset) begin
      phase       <= PHASE_IDLE;
      next_parity <= 1'b0;
      admitted    <= 1'b0;
    end else begin
      admitted <= admit;
      case (phase)
        PHASE_IDLE: begin
          if (admit) begin
            phase       <= PHASE_NOISE;
            next_parity <= ~next_parity;
          end
        end
        PHASE_NOISE: begin
          if (noise_issue) begin
            phase <= PHASE_SNAP;
          end
        end
        PHASE_SNAP: begin
          if (residual_done) begin
            phase <= PHASE_CHAN;
          end
        end
        PHASE_CHAN: begin
          if (channel_done) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // Keep the admitted group's slot and exponents
  irc_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (admit),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (group_clock)
  );

  always_ff @(posedge group_clock) begin
    if (reset) begin
      slot                    <= 1'b0;
      group_residual_exponent <= 4'd0;
      group_channel_exponent  <= 4'd0;
      group_shift             <= 5'd0;
    end else begin
      slot                    <= next_parity;
      group_residual_exponent <= residual_exponent[next_parity];
      group_channel_exponent  <= channel_exponent[next_parity];
      group_shift             <= residual_shift[next_parity];
    end
  end

  assign admitted_residual_exponent = group_residual_exponent;
  assign admitted_channel_exponent  = group_channel_exponent;
  assign admitted_shift             = group_shift;

  // Keep the output exponent offset of each slot
  for (genvar region = 0; region < 2; region++) begin : g_offset
    logic       offset_clock;
    logic [7:0] offset_value;

    irc_clock_gate u_offset_gate (
      .clk         (clk),
      .enable      (admit & (next_parity == region[0])),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (offset_clock)
    );

    always_ff @(posedge offset_clock) begin
      if (reset) begin
        offset_value <= 8'd0;
      end else begin
        offset_value <= {3'd0, residual_exponent[region], 1'b0} - {4'd0, channel_exponent[region]} - {3'd0, residual_shift[region]} + 8'd15;
      end
    end

    assign offset[region] = offset_value;
  end

  // Scale the noise term by the square of the residual shift
  assign noise_word = residual_noise[slot] << {group_residual_exponent, 1'b0};

  // Pick the word for the feed-bus root
  always_comb begin
    word_valid = 1'b1;
    word_tag   = {relay_slot, KIND_WBLK, relay_index, relay_exponent};
    word_data  = relay_data;
    if (noise_issue) begin
      word_tag  = {slot, KIND_NOISE, 7'd0, 8'd0};
      word_data = {27'd0, group_shift, noise_word};
    end else if (residual_word_valid) begin
      word_tag  = {slot, KIND_SNAP, 2'd0, residual_word_port, 8'd0};
      word_data = lane_shift(residual_word_data, group_residual_exponent);
    end else if (channel_word_valid) begin
      word_tag  = {slot, KIND_CHAN, 4'd0, channel_word_tile, 8'd0};
      word_data = lane_shift(channel_word_data, group_channel_exponent);
    end else if (!relay_take) begin
      word_valid = 1'b0;
    end
  end

  // Register the root of the feed bus
  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= word_valid;
    end
  end

  irc_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (word_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (root_clock)
  );

  always_ff @(posedge root_clock) begin
    if (reset) begin
      feed_tag  <= 19'd0;
      feed_data <= 64'd0;
    end else begin
      feed_tag  <= word_tag;
      feed_data <= word_data;
    end
  end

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

  // Check that words never meet at the root and that credits never run out
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) $onehot0({noise_issue, residual_word_valid, channel_word_valid, relay_take}));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) $onehot0({noise_issue, residual_issue, channel_issue, relay_take}));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) relay_valid && !relay_first |-> relay_take);

  for (genvar tile = 0; tile < 8; tile++) begin : g_credit_check
    for (genvar region = 0; region < 2; region++) begin : g_slot
      assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) credits[tile][region] <= 5'd16);
      assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(spend[tile][region] && credits[tile][region] == 5'd0));
    end
  end

endmodule
