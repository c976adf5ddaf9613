// Bank access: store, write and read queues and yield slots

module irc_tile_bank_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         yield,
  input  logic         store_push,
  input  logic [7:0]   store_address,
  input  logic [127:0] store_data,
  output logic         store_free,
  input  logic         write_push,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,
  output logic [4:0]   write_count,
  input  logic         read_push,
  input  logic [7:0]   read_first_address,
  input  logic [3:0]   read_first_words,
  input  logic [7:0]   read_second_address,
  input  logic [3:0]   read_second_words,
  input  logic         read_slot,
  output logic         read_room,
  output logic [1:0]   read_finish,
  output logic         pair_valid,
  output logic [127:0] pair_data,
  input  logic         pair_pop,
  input  logic [63:0]  read_data,
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [63:0]  bank_wdata
);

  // Reads in flight reach the input register four cycles after issue
  localparam int READ_LATENCY = 4;

  logic [1:0]              slot_count;
  logic                    blocked;
  logic [1:0]              store_words;
  logic [7:0]              store_next_address;
  logic [127:0]            store_value;
  logic                    issue_store;
  logic                    write_empty;
  logic [71:0]             write_head;
  logic                    issue_write;
  logic                    read_empty;
  logic [24:0]             read_head;
  logic [3:0]              read_queued;
  logic                    read_active;
  logic                    read_second;
  logic [7:0]              read_address;
  logic [3:0]              read_remaining;
  logic [7:0]              second_address;
  logic [3:0]              second_words;
  logic                    issue_read;
  logic                    read_done;
  logic [READ_LATENCY-1:0] read_pending;
  logic [3:0]              in_flight;
  logic [3:0]              buffered;
  logic [2:0]              fill_pointer;
  logic [2:0]              drain_pointer;
  logic [2:0]              drain_next;
  logic [7:0]              buffer_enable;
  logic [8*64-1:0]         buffer;

  // Leave one cycle in four idle while the feeder waits
  always_ff @(posedge clk) begin
    if (reset)
      slot_count <= '0;
    else
      slot_count <= slot_count + 2'd1;
  end

  assign blocked = yield && (slot_count == 2'd3);

  // Hold the two words of a stored pivot row; they go first, ahead of every read
  always_ff @(posedge clk) begin
    if (reset) begin
      store_words        <= '0;
      store_next_address <= '0;
      store_value        <= '0;
    end else if (store_push) begin
      store_words        <= 2'd2;
      store_next_address <= store_address;
      store_value        <= store_data;
    end else if (issue_store) begin
      store_words        <= store_words - 2'd1;
      store_next_address <= store_next_address + 8'd1;
      store_value        <= {64'd0, store_value[127:64]};
    end
  end

  assign store_free  = (store_words == 2'd0);
  assign issue_store = !blocked && !store_free;

  // Queue the writes of narrowed results
  irc_tile_fifo #(
    .DEPTH         (4),
    .POINTER_WIDTH (2),
    .WIDTH         (72)
  ) u_write_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (write_push),
    .push_data   ({write_address, write_data}),
    .pop         (issue_write),
    .empty       (write_empty),
    .head        (write_head)
  );

  always_ff @(posedge clk) begin
    if (reset)
      write_count <= '0;
    else
      write_count <= write_count + {4'd0, write_push} - {4'd0, issue_write};
  end

  assign issue_write = !blocked && store_free && !write_empty;

  // Queue the reads of each operation, at most two runs of words each
  irc_tile_fifo #(
    .DEPTH         (8),
    .POINTER_WIDTH (3),
    .WIDTH         (25)
  ) u_read_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (read_push),
    .push_data   ({read_slot, read_second_words, read_second_address, read_first_words, read_first_address}),
    .pop         (read_done),
    .empty       (read_empty),
    .head        (read_head)
  );

  always_ff @(posedge clk) begin
    if (reset)
      read_queued <= '0;
    else
      read_queued <= read_queued + {3'd0, read_push} - {3'd0, read_done};
  end

  assign read_room = (read_queued < 4'd7);

  // Tell the engine when a slot's entry has issued its last read
  assign read_finish[0] = read_done && !read_head[24];
  assign read_finish[1] = read_done && read_head[24];

  // Walk the head entry's runs. Writes go first, so a read never passes a queued write.
  assign issue_read = !blocked && store_free && write_empty && read_active && ((in_flight + buffered) < 4'd8);
  assign read_done  = issue_read && (read_remaining == 4'd1) && (read_second || (second_words == 4'd0));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active    <= 1'b0;
      read_second    <= 1'b0;
      read_address   <= '0;
      read_remaining <= '0;
      second_address <= '0;
      second_words   <= '0;
    end else if (!read_active) begin
      if (!read_empty) begin
        read_active    <= 1'b1;
        read_second    <= 1'b0;
        read_address   <= read_head[7:0];
        read_remaining <= read_head[11:8];
        second_address <= read_head[19:12];
        second_words   <= read_head[23:20];
      end
    end else if (issue_read) begin
      if (read_done) begin
        read_active <= 1'b0;
      end else if (read_remaining == 4'd1) begin
        read_second    <= 1'b1;
        read_address   <= second_address;
        read_remaining <= second_words;
      end else begin
        read_address   <= read_address + 8'd1;
        read_remaining <= read_remaining - 4'd1;
      end
    end
  end

  // Drive the bank
  always_comb begin
    bank_ce    = 1'b0;
    bank_we    = 1'b0;
    bank_addr  = read_address;
    bank_wdata = store_value[63:0];
    if (issue_store) begin
      bank_ce   = 1'b1;
      bank_we   = 1'b1;
      bank_addr = store_next_address;
    end else if (issue_write) begin
      bank_ce    = 1'b1;
      bank_we    = 1'b1;
      bank_addr  = write_head[71:64];
      bank_wdata = write_head[63:0];
    end else if (issue_read) begin
      bank_ce = 1'b1;
    end
  end

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= '0;
      in_flight    <= '0;
    end else begin
      read_pending <= {read_pending[READ_LATENCY-2:0], issue_read};
      in_flight    <= in_flight + {3'b0, issue_read} - {3'b0, read_pending[READ_LATENCY-1]};
    end
  end

  // Collect returned words, two to a pair
  always_comb begin
    buffer_enable = '0;
    buffer_enable[fill_pointer] = read_pending[READ_LATENCY-1];
  end

  irc_tile_gated_array #(
    .ENTRIES (8),
    .WIDTH   (64)
  ) u_pair_buffer (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (buffer_enable),
    .write_data   ({8{read_data}}),
    .read_data    (buffer)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer  <= '0;
      drain_pointer <= '0;
      buffered      <= '0;
    end else begin
      if (read_pending[READ_LATENCY-1])
        fill_pointer <= fill_pointer + 3'd1;
      if (pair_pop)
        drain_pointer <= drain_pointer + 3'd2;
      buffered <= buffered + {3'b0, read_pending[READ_LATENCY-1]} - (pair_pop ? 4'd2 : 4'd0);
    end
  end

  assign pair_valid = (buffered >= 4'd2);
  assign drain_next = drain_pointer + 3'd1;
  assign pair_data  = {buffer[drain_next*64 +: 64], buffer[drain_pointer*64 +: 64]};

endmodule
