// Residual feeder

module irc_residual_feeder (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             res_valid,
  output logic             res_ready,
  input  logic [127:0]     res_data,
  input  logic             res_last,
  input  logic [31:0]      res_noise,

  output logic [7:0]       request_valid,
  output logic [7:0]       request_write,
  output logic [7:0][7:0]  request_addr,
  output logic [7:0][63:0] request_wdata,
  input  logic [7:0]       request_ready,
  input  logic [7:0]       response_valid,
  input  logic [7:0][63:0] response_data,

  output logic [1:0]       staged,
  output logic [1:0][3:0]  exponent,
  output logic [1:0][4:0]  shift,
  output logic [1:0][31:0] noise,

  input  logic             send_start,
  input  logic             send_region,
  input  logic             send_permit,
  output logic [2:0]       send_bank,
  output logic             send_issue,
  output logic             word_valid,
  output logic [63:0]      word_data,
  output logic [4:0]       word_port,
  output logic             send_done,

  output logic             framing_error
);

  logic               ready_register;
  logic               take;
  logic               receive_region;
  logic [2:0]         beat_bank;
  logic [3:0]         snapshot;
  logic               last_beat;
  logic               first_beat;
  logic [2:0]         next_bank;
  logic               next_region;
  logic               ready_next;
  logic [14:0]        beat_magnitude;
  logic [14:0]        group_magnitude;
  logic               finish;
  logic               finish_region;
  logic               square_valid;
  logic               square_region;
  logic [2:0]         square_bank;
  logic               square_first;
  logic               square_last;
  logic [127:0]       square_data;
  logic               product_valid;
  logic               product_region;
  logic [2:0]         product_bank;
  logic               product_first;
  logic               product_last;
  logic [7:0][14:0]   high_square;
  logic [7:0][16:0]   cross_product;
  logic [7:0][15:0]   low_square;
  logic               power_valid;
  logic               power_region;
  logic [2:0]         power_bank;
  logic               power_first;
  logic               power_last;
  logic [3:0][31:0]   power;
  logic [3:0][34:0]   diagonal_sum;
  logic [7:0][3:0][34:0] diagonal;
  logic [34:0]        diagonal_peak;
  logic               diagonal_finish;
  logic               diagonal_region;
  logic [4:0]         finish_shift;
  logic               square_clock;
  logic               product_clock;
  logic               power_clock;
  logic               peak_clock;
  logic [1:0]         full;
  logic [3:0]         finish_exponent;
  logic [7:0]         pending;
  logic [7:0]         pending_region;
  logic [7:0]         write_push;
  logic [7:0][7:0]    write_addr;
  logic [7:0][63:0]   write_data;
  logic               send_active;
  logic               send_slot;
  logic               issue_finished;
  logic [4:0]         issue_port;
  logic [2:0]         issue_word;
  logic [4:0]         response_port;
  logic [2:0]         response_word;
  logic [2:0]         issue_bank;
  logic [2:0]         response_bank;
  logic [7:0]         read_address;
  logic               response_last;
  logic               magnitude_clock;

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

  // Bit length of the 32-bit noise term
  function automatic logic [5:0] bit_length32(input logic [31:0] value);
    bit_length32 = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (value[bit_index]) begin
        bit_length32 = 6'(bit_index + 1);
      end
    end
  endfunction

  // Bit length of a diagonal sum
  function automatic logic [5:0] bit_length35(input logic [34:0] value);
    bit_length35 = 6'd0;
    for (int bit_index = 0; bit_index < 35; bit_index++) begin
      if (value[bit_index]) begin
        bit_length35 = 6'(bit_index + 1);
      end
    end
  endfunction

  // Staging address of one port word, regions at 208 and 232
  function automatic logic [7:0] staging_address(input logic region, input logic [1:0] port, input logic [2:0] pair);
    staging_address = (region ? 8'd232 : 8'd208) + {5'd0, port, 1'b0} + {4'd0, port, 2'b0} + {5'd0, pair};
  endfunction

  // Take beats
  assign res_ready = ready_register & ~reset;
  assign take      = res_valid & res_ready;

  assign last_beat  = (snapshot == 4'd11) & (beat_bank == 3'd7);
  assign first_beat = (snapshot == 4'd0) & (beat_bank == 3'd0);

  // Find the position of the next beat
  assign next_bank   = take ? beat_bank + 3'd1 : beat_bank;
  assign next_region = (take & last_beat) ? ~receive_region : receive_region;

  // Offer a beat only when its row buffer entry and region are free
  assign ready_next = ~pending[next_bank] & ~full[next_region];

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_register <= 1'b0;
      receive_region <= 1'b0;
      beat_bank      <= 3'd0;
      snapshot       <= 4'd0;
      finish         <= 1'b0;
      finish_region  <= 1'b0;
      framing_error  <= 1'b0;
    end else begin
      ready_register <= ready_next;
      receive_region <= next_region;
      beat_bank      <= next_bank;
      finish         <= take & last_beat;
      finish_region  <= receive_region;
      framing_error  <= take & (res_last != last_beat);
      if (take && beat_bank == 3'd7) begin
        snapshot <= last_beat ? 4'd0 : snapshot + 4'd1;
      end
    end
  end

  // Collect the magnitude bits of a beat
  always_comb begin
    beat_magnitude = 15'd0;
    for (int part = 0; part < 8; part++) begin
      beat_magnitude = beat_magnitude | magnitude(res_data[16 * part +: 16]);
    end
  end

  irc_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (magnitude_clock)
  );

  always_ff @(posedge magnitude_clock) begin
    if (reset) begin
      group_magnitude <= 15'd0;
    end else begin
      group_magnitude <= first_beat ? beat_magnitude : group_magnitude | beat_magnitude;
    end
  end

  // Capture the noise term with the first beat
  for (genvar region = 0; region < 2; region++) begin : g_noise
    logic        noise_clock;
    logic [31:0] noise_value;

    irc_clock_gate u_noise_gate (
      .clk         (clk),
      .enable      (take & first_beat & (receive_region == region[0])),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (noise_clock)
    );

    always_ff @(posedge noise_clock) begin
      if (reset) begin
        noise_value <= 32'd0;
      end else begin
        noise_value <= res_noise;
      end
    end

    assign noise[region] = noise_value;
  end

  // Pick the residual exponent of a finished group
  always_comb begin
    logic [3:0] peak;
    logic [5:0] noise_length;
    logic [4:0] noise_shift;
    peak         = 4'd15 - bit_length15(group_magnitude);
    noise_length = bit_length32(noise[finish_region]);
    noise_shift  = 5'((6'd32 - noise_length) >> 1);
    if (noise_shift > 5'd15) begin
      noise_shift = 5'd15;
    end
    finish_exponent = (noise_shift[3:0] < peak) ? noise_shift[3:0] : peak;
  end

  for (genvar region = 0; region < 2; region++) begin : g_exponent
    logic       exponent_clock;
    logic [3:0] exponent_value;

    irc_clock_gate u_exponent_gate (
      .clk         (clk),
      .enable      (finish & (finish_region == region[0])),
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

    assign exponent[region] = exponent_value;
  end

  // Register each beat for the diagonal sums
  irc_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (square_clock)
  );

  always_ff @(posedge square_clock) begin
    if (reset) begin
      square_region <= 1'b0;
      square_bank   <= 3'd0;
      square_first  <= 1'b0;
      square_last   <= 1'b0;
      square_data   <= 128'd0;
    end else begin
      square_region <= receive_region;
      square_bank   <= beat_bank;
      square_first  <= (snapshot == 4'd0);
      square_last   <= (snapshot == 4'd11);
      square_data   <= res_data;
    end
  end

  // Square every part as bytes, high byte signed
  // Splitting the 16x16 square into byte products keeps each stage within one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid    <= 1'b0;
      product_valid   <= 1'b0;
      power_valid     <= 1'b0;
      diagonal_finish <= 1'b0;
    end else begin
      square_valid    <= take;
      product_valid   <= square_valid;
      power_valid     <= product_valid;
      diagonal_finish <= power_valid & power_last & (power_bank == 3'd7);
    end
  end

  irc_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (square_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    if (reset) begin
      product_region <= 1'b0;
      product_bank   <= 3'd0;
      product_first  <= 1'b0;
      product_last   <= 1'b0;
      high_square    <= '0;
      cross_product  <= '0;
      low_square     <= '0;
    end else begin
      product_region <= square_region;
      product_bank   <= square_bank;
      product_first  <= square_first;
      product_last   <= square_last;
      for (int part = 0; part < 8; part++) begin
        high_square[part]   <= 15'($signed(square_data[16 * part + 8 +: 8]) * $signed(square_data[16 * part + 8 +: 8]));
        cross_product[part] <= 17'($signed(square_data[16 * part + 8 +: 8]) * $signed({1'b0, square_data[16 * part +: 8]}));
        low_square[part]    <= square_data[16 * part +: 8] * square_data[16 * part +: 8];
      end
    end
  end

  // Add the squares of the real and imaginary parts
  irc_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (power_clock)
  );

  always_ff @(posedge power_clock) begin
    if (reset) begin
      power_region <= 1'b0;
      power_bank   <= 3'd0;
      power_first  <= 1'b0;
      power_last   <= 1'b0;
      power        <= '0;
    end else begin
      power_region <= product_region;
      power_bank   <= product_bank;
      power_first  <= product_first;
      power_last   <= product_last;
      for (int sample = 0; sample < 4; sample++) begin
        power[sample] <= 32'({3'd0, high_square[2 * sample], 16'd0}
                             + {3'd0, high_square[2 * sample + 1], 16'd0}
                             + {{8{cross_product[2 * sample][16]}}, cross_product[2 * sample], 9'd0}
                             + {{8{cross_product[2 * sample + 1][16]}}, cross_product[2 * sample + 1], 9'd0}
                             + {18'd0, low_square[2 * sample]}
                             + {18'd0, low_square[2 * sample + 1]});
      end
    end
  end

  // Sum each port's power over the snapshots, the noise term included
  for (genvar sample = 0; sample < 4; sample++) begin : g_diagonal_sum
    assign diagonal_sum[sample] = (power_first ? {3'd0, noise[power_region]} : diagonal[power_bank][sample]) + {3'd0, power[sample]};
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_diagonal
    logic                  diagonal_clock;
    logic [3:0][34:0]      diagonal_value;

    irc_clock_gate u_diagonal_gate (
      .clk         (clk),
      .enable      (power_valid & (power_bank == bank[2:0])),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (diagonal_clock)
    );

    always_ff @(posedge diagonal_clock) begin
      if (reset) begin
        diagonal_value <= '0;
      end else begin
        diagonal_value <= diagonal_sum;
      end
    end

    assign diagonal[bank] = diagonal_value;
  end

  // Collect the bits of the finished diagonal sums
  irc_clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (power_valid & ((power_first & (power_bank == 3'd0)) | power_last)),
    .test_enable (scan_en),
    .reset       (reset),
    .gated_clk   (peak_clock)
  );

  always_ff @(posedge peak_clock) begin
    if (reset) begin
      diagonal_peak   <= 35'd0;
      diagonal_region <= 1'b0;
    end else begin
      diagonal_peak   <= power_last ? diagonal_peak | diagonal_sum[0] | diagonal_sum[1] | diagonal_sum[2] | diagonal_sum[3] : 35'd0;
      diagonal_region <= power_region;
    end
  end

  // Pick the covariance shift of a finished group
  always_comb begin
    logic [6:0] length;
    length = {1'b0, bit_length35(diagonal_peak)} + {2'd0, exponent[diagonal_region], 1'b0};
    if (diagonal_peak == 35'd0 || length < 7'd15) begin
      finish_shift = 5'd0;
    end else begin
      finish_shift = 5'(length - 7'd15);
    end
  end

  for (genvar region = 0; region < 2; region++) begin : g_shift
    logic       shift_clock;
    logic [4:0] shift_value;

    irc_clock_gate u_shift_gate (
      .clk         (clk),
      .enable      (diagonal_finish & (diagonal_region == region[0])),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (shift_clock)
    );

    always_ff @(posedge shift_clock) begin
      if (reset) begin
        shift_value <= 5'd0;
      end else begin
        shift_value <= finish_shift;
      end
    end

    assign shift[region] = shift_value;
  end

  // Mark regions full until their group has been sent
  always_ff @(posedge clk) begin
    if (reset) begin
      full <= 2'b00;
    end else begin
      for (int region = 0; region < 2; region++) begin
        if (diagonal_finish && diagonal_region == region[0]) begin
          full[region] <= 1'b1;
        end else if (send_done && send_slot == region[0]) begin
          full[region] <= 1'b0;
        end
      end
    end
  end

  // Report a region staged once its last pair has been queued
  always_comb begin
    for (int region = 0; region < 2; region++) begin
      staged[region] = full[region];
      for (int bank = 0; bank < 8; bank++) begin
        if (pending[bank] && pending_region[bank] == region[0]) begin
          staged[region] = 1'b0;
        end
      end
    end
  end

  // Keep the row buffer, even and odd snapshots
  for (genvar bank = 0; bank < 8; bank++) begin : g_row
    logic         even_clock;
    logic         odd_clock;
    logic         port_clock;
    logic [127:0] even_beat;
    logic [127:0] odd_beat;
    logic         pair_region;
    logic [2:0]   pair;
    logic [1:0]   port;
    logic         waiting;

    irc_clock_gate u_even_gate (
      .clk         (clk),
      .enable      (take & (beat_bank == bank[2:0]) & ~snapshot[0]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (even_clock)
    );

    irc_clock_gate u_odd_gate (
      .clk         (clk),
      .enable      (take & (beat_bank == bank[2:0]) & snapshot[0]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (odd_clock)
    );

    always_ff @(posedge even_clock) begin
      if (reset) begin
        even_beat <= 128'd0;
      end else begin
        even_beat <= res_data;
      end
    end

    always_ff @(posedge odd_clock) begin
      if (reset) begin
        odd_beat    <= 128'd0;
        pair_region <= 1'b0;
        pair        <= 3'd0;
      end else begin
        odd_beat    <= res_data;
        pair_region <= receive_region;
        pair        <= snapshot[3:1];
      end
    end

    // Write the four port words of a snapshot pair
    assign write_addr[bank]     = staging_address(pair_region, port, pair);
    assign write_data[bank]     = {odd_beat[32 * port +: 32], even_beat[32 * port +: 32]};
    assign write_push[bank]     = waiting & request_ready[bank];
    assign pending[bank]        = waiting;
    assign pending_region[bank] = pair_region;

    irc_clock_gate u_port_gate (
      .clk         (clk),
      .enable      (write_push[bank]),
      .test_enable (scan_en),
      .reset       (reset),
      .gated_clk   (port_clock)
    );

    always_ff @(posedge port_clock) begin
      if (reset) begin
        port <= 2'd0;
      end else begin
        port <= port + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        waiting <= 1'b0;
      end else if (take && beat_bank == bank[2:0] && snapshot[0]) begin
        waiting <= 1'b1;
      end else if (write_push[bank] && port == 2'd3) begin
        waiting <= 1'b0;
      end
    end
  end

  // Read the staged words back port by port
  // A bank is read only after every word of the bank before it has returned, so words leave in order.
  assign issue_bank    = issue_port[4:2];
  assign response_bank = response_port[4:2];
  assign read_address  = staging_address(send_slot, issue_port[1:0], issue_word);

  assign send_bank  = issue_bank;
  assign send_issue = send_active & ~issue_finished & send_permit & request_ready[issue_bank] & ~pending[issue_bank] & (issue_bank == response_bank);

  // Drive bank requests, staging writes first
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      request_valid[bank] = pending[bank] | (send_issue & (issue_bank == bank[2:0]));
      request_write[bank] = pending[bank];
      request_addr[bank]  = pending[bank] ? write_addr[bank] : read_address;
      request_wdata[bank] = write_data[bank];
    end
  end

  // Pass returned words on
  assign word_valid    = send_active & response_valid[response_bank];
  assign word_data     = response_data[response_bank];
  assign word_port     = response_port;
  assign response_last = (response_port == 5'd31) & (response_word == 3'd5);

  always_ff @(posedge clk) begin
    if (reset) begin
      send_active    <= 1'b0;
      send_slot      <= 1'b0;
      issue_finished <= 1'b0;
      issue_port     <= 5'd0;
      issue_word     <= 3'd0;
      response_port  <= 5'd0;
      response_word  <= 3'd0;
      send_done      <= 1'b0;
    end else begin
      send_done <= word_valid & response_last;
      if (send_start) begin
        send_active    <= 1'b1;
        send_slot      <= send_region;
        issue_finished <= 1'b0;
        issue_port     <= 5'd0;
        issue_word     <= 3'd0;
        response_port  <= 5'd0;
        response_word  <= 3'd0;
      end else begin
        if (send_issue) begin
          issue_word <= (issue_word == 3'd5) ? 3'd0 : issue_word + 3'd1;
          if (issue_word == 3'd5) begin
            issue_port     <= issue_port + 5'd1;
            issue_finished <= (issue_port == 5'd31);
          end
        end
        if (word_valid) begin
          response_word <= (response_word == 3'd5) ? 3'd0 : response_word + 3'd1;
          if (response_word == 3'd5) begin
            response_port <= response_port + 5'd1;
          end
          if (response_last) begin
            send_active <= 1'b0;
          end
        end
      end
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

  // Check that words return only from the bank being read
  assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) (response_valid & ~(8'd1 << response_bank)) == 8'd0);

  // Check that no beat is taken in reset
  assert property (@(posedge clk) (reset !== 1'b1) || (take === 1'b0));

endmodule
