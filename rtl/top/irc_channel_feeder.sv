// Channel feeder

module irc_channel_feeder (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             chn_valid,
  output logic             chn_ready,
  input  logic [127:0]     chn_data,
  input  logic             chn_last,

  output logic [1:0]       buffer_ce,
  output logic [1:0]       buffer_we,
  output logic [1:0][6:0]  buffer_addr,
  output logic [1:0][63:0] buffer_wdata,
  input  logic [1:0][63:0] buffer_rdata,

  output logic [1:0]       filled,
  output logic [1:0][3:0]  exponent,

  input  logic             send_start,
  input  logic             send_buffer,
  input  logic             send_permit,
  output logic [2:0]       send_tile,
  output logic             send_issue,
  output logic             word_valid,
  output logic [63:0]      word_data,
  output logic [2:0]       word_tile,
  output logic             send_done,

  output logic             framing_error
);

  logic          ready_register;
  logic          take;
  logic          receive_buffer;
  logic [5:0]    beat;
  logic          last_beat;
  logic          next_buffer;
  logic [127:0]  input_data;
  logic [5:0]    input_beat;
  logic          input_buffer;
  logic          write_low;
  logic          write_high;
  logic [14:0]   beat_magnitude;
  logic [14:0]   group_magnitude;
  logic          finish;
  logic [3:0]    finish_exponent;
  logic          send_active;
  logic          send_slot;
  logic          issue_finished;
  logic [2:0]    issue_tile;
  logic [3:0]    issue_word;
  logic [1:0]    response_valid;
  logic [1:0][2:0] response_tile;
  logic [1:0]    response_last;
  logic          input_clock;
  logic          magnitude_clock;

  // One's complement magnitude of a 16-bit part
  function automatic logic [14:0] magnitude(input logic [15:0] value);
    magnitude = value[14:0] ^ {15{value[15]}};
  endfunction

  // Bit length of a 15-bit magnitude
  function automatic logic [3:0] bit_length15(input logic [14:0] value);
    bit_length15 = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (value[bit_index]) begin
        bit_length15 = 4'(bit_index + 1);
      end
    end
  endfunction

  // Take a beat every other cycle
  // Each beat is two buffer words, written in the two cycles after it is taken.
  assign chn_ready = ready_register & ~reset;
  assign take      = chn_valid & chn_ready;
  assign last_beat = (beat == 6'd63);

  assign next_buffer = (take & last_beat) ? ~receive_buffer : receive_buffer;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      receive_buffer <= 1'b0;
      beat           <= 6'd0;
      write_low      <= 1'b0;
      write_high     <= 1'b0;
      finish         <= 1'b0;
      framing_error  <= 1'b0;
    end else begin
      ready_register <= ~take & ~filled[next_buffer];
      receive_buffer <= next_buffer;
      write_low      <= take;
      write_high     <= write_low;
      finish         <= write_low & (input_beat == 6'd63);
      framing_error  <= take & (chn_last != last_beat);
      if (take) begin
        beat <= beat + 6'd1;
      end
    end
  end

  // Hold the beat for its two writes
  irc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (reset) begin
      input_data   <= 128'd0;
      input_beat   <= 6'd0;
      input_buffer <= 1'b0;
    end else begin
      input_data   <= chn_data;
      input_beat   <= beat;
      input_buffer <= receive_buffer;
    end
  end

  // Collect the magnitude bits of the held beat
  always_comb begin
    beat_magnitude = 15'd0;
    for (int part = 0; part < 8; part++) begin
      beat_magnitude = beat_magnitude | magnitude(input_data[16 * part +: 16]);
    end
  end

  irc_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (write_low),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    if (reset) begin
      group_magnitude <= 15'd0;
    end else begin
      group_magnitude <= (input_beat == 6'd0) ? beat_magnitude : group_magnitude | beat_magnitude;
    end
  end

  // Pick the channel exponent of a finished group
  assign finish_exponent = 4'd15 - bit_length15(group_magnitude);

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_exponent
    logic       exponent_clock;
    logic [3:0] exponent_value;

    irc_clock_gate u_exponent_gate (
      .clk         (clk),
      .enable      (finish & (input_buffer == buffer[0])),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (exponent_clock)
    );

    always_ff @(posedge exponent_clock) begin
      if (reset) begin
        exponent_value <= 4'd0;
      end else begin
        exponent_value <= finish_exponent;
      end
    end

    assign exponent[buffer] = exponent_value;
  end

  // Mark buffers filled until their group has been sent
  always_ff @(posedge clk) begin
    if (reset) begin
      filled <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (finish && input_buffer == buffer[0]) begin
          filled[buffer] <= 1'b1;
        end else if (send_done && send_slot == buffer[0]) begin
          filled[buffer] <= 1'b0;
        end
      end
    end
  end

  // Read the rows of tiles 0 to 7 in order
  assign send_tile  = issue_tile;
  assign send_issue = send_active & ~issue_finished & send_permit;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_active    <= 1'b0;
      send_slot      <= 1'b0;
      issue_finished <= 1'b0;
      issue_tile     <= 3'd0;
      issue_word     <= 4'd0;
      response_valid <= 2'b00;
      response_tile  <= '0;
      response_last  <= 2'b00;
      send_done      <= 1'b0;
    end else begin
      response_valid <= {response_valid[0], send_issue};
      response_tile  <= {response_tile[0], issue_tile};
      response_last  <= {response_last[0], send_issue & (issue_tile == 3'd7) & (issue_word == 4'd15)};
      send_done      <= response_valid[1] & response_last[1];
      if (send_start) begin
        send_active    <= 1'b1;
        send_slot      <= send_buffer;
        issue_finished <= 1'b0;
        issue_tile     <= 3'd0;
        issue_word     <= 4'd0;
      end else begin
        if (send_issue) begin
          issue_word <= issue_word + 4'd1;
          if (issue_word == 4'd15) begin
            issue_tile     <= issue_tile + 3'd1;
            issue_finished <= (issue_tile == 3'd7);
          end
        end
        if (response_valid[1] && response_last[1]) begin
          send_active <= 1'b0;
        end
      end
    end
  end

  // Drive the two buffers, writes to the receiving one and reads from the sending one
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      if ((write_low || write_high) && input_buffer == buffer[0]) begin
        buffer_ce[buffer]    = 1'b1;
        buffer_we[buffer]    = 1'b1;
        buffer_addr[buffer]  = {input_beat, write_high};
        buffer_wdata[buffer] = write_high ? input_data[127:64] : input_data[63:0];
      end else begin
        buffer_ce[buffer]    = send_issue & (send_slot == buffer[0]);
        buffer_we[buffer]    = 1'b0;
        buffer_addr[buffer]  = {issue_word[3:1], issue_tile, issue_word[0]};
        buffer_wdata[buffer] = input_data[63:0];
      end
    end
  end

  // Pass returned words on
  assign word_valid = response_valid[1];
  assign word_data  = buffer_rdata[send_slot];
  assign word_tile  = response_tile[1];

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

  // Check that no buffer is written and read at once
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(send_issue && (write_low || write_high) && input_buffer == send_slot));

  // Check that no beat is taken in reset
  assert property (@(posedge clk) (reset !== 1'b1) || (take === 1'b0));

endmodule
