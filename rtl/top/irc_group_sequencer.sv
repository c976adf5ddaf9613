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
  input  logic             channel_issue,
  input  logic             channel_word_valid,
  input  logic [63:0]      channel_word_data,
  input  logic [2:0]       channel_word_tile,
  input  logic             channel_done,

  input  logic             relay_valid,
  input  logic [63:0]      relay_data,
  input  logic [2:0]       relay_block,
  input  logic             relay_last,
  output logic             relay_take,
  input  logic             output_idle,
  output logic [1:0][7:0]  offset,

  output logic             admitted,
  output logic [3:0]       admitted_residual_exponent,
  output logic [3:0]       admitted_channel_exponent,
  output logic [4:0]       admitted_shift,

  input  logic [7:0]       feed_credit,
  output logic             feed_valid,
  output logic [8:0]       feed_tag,
  output logic [63:0]      feed_data
);

  localparam logic [2:0] KIND_NOISE = 3'd1;
  localparam logic [2:0] KIND_SNAP  = 3'd2;
  localparam logic [2:0] KIND_CHAN  = 3'd3;
  localparam logic [2:0] KIND_START = 3'd4;
  localparam logic [2:0] KIND_WBLK  = 3'd5;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_NOISE,
    PHASE_SNAP,
    PHASE_CHAN,
    PHASE_START,
    PHASE_WBLK
  } phase_t;

  phase_t          phase;
  logic            next_parity;
  logic            slot;
  logic [3:0]      group_residual_exponent;
  logic [3:0]      group_channel_exponent;
  logic [4:0]      group_shift;
  logic [7:0][3:0] credits;
  logic            credit_ok;
  logic            spend;
  logic            admit;
  logic            noise_issue;
  logic            start_issue;
  logic            word_valid;
  logic [8:0]      word_tag;
  logic [63:0]     word_data;
  logic [31:0]     noise_word;
  logic            group_clock;
  logic            root_clock;

  // Shift the four 16-bit lanes of each sample pair left
  // Both exponents are chosen so that the shifted value fits, so no bit is lost.
  function automatic logic [63:0] lane_shift(input logic [63:0] value, input logic [3:0] amount);
    for (int lane = 0; lane < 4; lane++) begin
      lane_shift[16 * lane +: 16] = value[16 * lane +: 16] << amount;
    end
  endfunction

  // Hold a broadcast until every tile has room
  always_comb begin
    credit_ok = 1'b1;
    for (int tile = 0; tile < 8; tile++) begin
      if (credits[tile] == 4'd0) begin
        credit_ok = 1'b0;
      end
    end
  end

  assign admit       = (phase == PHASE_IDLE) & residual_staged[next_parity] & channel_filled[next_parity] & ~pause;
  assign noise_issue = (phase == PHASE_NOISE) & credit_ok;
  assign start_issue = (phase == PHASE_START) & credit_ok & output_idle;

  assign residual_start  = noise_issue;
  assign residual_region = slot;
  assign residual_permit = (phase == PHASE_SNAP) & credit_ok;
  assign channel_start   = (phase == PHASE_SNAP) & residual_done;
  assign channel_buffer  = slot;
  assign channel_permit  = (phase == PHASE_CHAN) & credit_ok;
  assign relay_take      = (phase == PHASE_WBLK) & credit_ok & relay_valid;

  assign spend = noise_issue | residual_issue | channel_issue | start_issue | relay_take;

  // Count credits per tile
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= {8{4'd8}};
    end else begin
      for (int tile = 0; tile < 8; tile++) begin
        credits[tile] <= credits[tile] - {3'd0, spend} + {3'd0, feed_credit[tile]};
      end
    end
  end

  // Run the phases of one group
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
            phase <= PHASE_START;
          end
        end
        PHASE_START: begin
          if (start_issue) begin
            phase <= PHASE_WBLK;
          end
        end
        PHASE_WBLK: begin
          if (relay_take && relay_last && relay_block == 3'd1) begin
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
    word_tag   = {slot, KIND_START, 5'd0};
    word_data  = 64'd0;
    if (noise_issue) begin
      word_tag  = {slot, KIND_NOISE, 5'd0};
      word_data = {27'd0, group_shift, noise_word};
    end else if (residual_word_valid) begin
      word_tag  = {slot, KIND_SNAP, residual_word_port};
      word_data = lane_shift(residual_word_data, group_residual_exponent);
    end else if (channel_word_valid) begin
      word_tag  = {slot, KIND_CHAN, 2'd0, channel_word_tile};
      word_data = lane_shift(channel_word_data, group_channel_exponent);
    end else if (relay_take) begin
      word_tag  = {slot, KIND_WBLK, 2'd0, relay_block};
      word_data = relay_data;
    end else if (!start_issue) begin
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
      feed_tag  <= 9'd0;
      feed_data <= 64'd0;
    end else begin
      feed_tag  <= word_tag;
      feed_data <= word_data;
    end
  end

  // Judge nothing before the first reset, since the state is unknown until then
  // The first reset is recorded in the action of a check that fails in every reset cycle, so that
  // synthesis, which reads no assertion, builds nothing for it.
  bit reset_seen = 1'b0;
  reset_watch: assert property (@(posedge clk) reset !== 1'b1) else reset_seen = 1'b1;

  // Check that words never meet at the root
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) $onehot0({noise_issue, residual_word_valid, channel_word_valid, relay_take, start_issue}));
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) $onehot0({noise_issue, residual_issue, channel_issue, relay_take, start_issue}));

endmodule
