// Bank access: row reads, write queue and yield slots

module irc_tile_bank_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         yield,
  input  logic         stream_start,
  input  logic [7:0]   stream_address,
  input  logic [6:0]   stream_words,
  input  logic         stream_stride,
  input  logic         read_hold,
  input  logic [7:0]   read_limit,
  output logic         row_valid,
  output logic [127:0] row_data,
  input  logic         row_pop,
  input  logic         row_single,
  input  logic         write_push,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,
  input  logic         write_last,
  output logic         row_written,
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
  logic                    write_empty;
  logic [72:0]             write_head;
  logic                    issue_write;
  logic                    issue_read;
  logic [7:0]              read_address;
  logic [6:0]              read_remaining;
  logic [READ_LATENCY-1:0] read_pending;
  logic [2:0]              in_flight;
  logic [2:0]              buffered;
  logic [1:0]              fill_pointer;
  logic                    drain_row;
  logic [1:0]              drain_pointer;
  logic [1:0]              drain_next;
  logic                    stride;
  logic [3:0]              buffer_enable;
  logic [4*64-1:0]         buffer;

  // Leave one cycle in four idle while the feeder waits
  always_ff @(posedge clk) begin
    if (reset)
      slot_count <= '0;
    else
      slot_count <= slot_count + 2'd1;
  end

  assign blocked = yield && (slot_count == 2'd3);

  // Queue the writes
  irc_tile_fifo #(
    .DEPTH         (8),
    .POINTER_WIDTH (3),
    .WIDTH         (73)
  ) u_write_queue (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (write_push),
    .push_data   ({write_last, write_address, write_data}),
    .pop         (issue_write),
    .empty       (write_empty),
    .head        (write_head)
  );

  // Give writes the bank first, then reads while the row buffer has room. While the
  // engine holds reads, only addresses below the limit are read, because the words
  // above it still wait for the previous pass's writes.
  assign issue_write = !blocked && !write_empty;
  assign issue_read  = !blocked && write_empty && (read_remaining != '0) && ((in_flight + buffered) < 3'd4)
                       && (!read_hold || (read_address < read_limit));
  assign row_written = issue_write && write_head[72];

  assign bank_ce    = issue_write || issue_read;
  assign bank_we    = issue_write;
  assign bank_addr  = issue_write ? write_head[71:64] : read_address;
  assign bank_wdata = write_head[63:0];

  // Walk the stream addresses, every word or every other word
  always_ff @(posedge clk) begin
    if (reset) begin
      read_address   <= '0;
      read_remaining <= '0;
      stride         <= 1'b0;
    end else if (stream_start) begin
      read_address   <= stream_address;
      read_remaining <= stream_words;
      stride         <= stream_stride;
    end else if (issue_read) begin
      read_address   <= read_address + {6'd0, stride, !stride};
      read_remaining <= read_remaining - 7'd1;
    end
  end

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= '0;
      in_flight    <= '0;
    end else begin
      read_pending <= {read_pending[READ_LATENCY-2:0], issue_read};
      in_flight    <= in_flight + {2'b0, issue_read} - {2'b0, read_pending[READ_LATENCY-1]};
    end
  end

  // Collect returned words, two to a row or one where a pass needs a single word
  assign drain_row = row_pop && row_valid;

  always_comb begin
    buffer_enable = '0;
    buffer_enable[fill_pointer] = read_pending[READ_LATENCY-1];
  end

  irc_tile_gated_array #(
    .ENTRIES (4),
    .WIDTH   (64)
  ) u_row_buffer (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (buffer_enable),
    .write_data   ({4{read_data}}),
    .read_data    (buffer)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_pointer <= '0;
      buffered     <= '0;
    end else begin
      if (read_pending[READ_LATENCY-1])
        fill_pointer <= fill_pointer + 2'd1;
      buffered <= buffered + {2'b0, read_pending[READ_LATENCY-1]} - (drain_row ? (row_single ? 3'd1 : 3'd2) : 3'd0);
    end
  end

  // Present the oldest row
  always_ff @(posedge clk) begin
    if (reset)
      drain_pointer <= '0;
    else if (drain_row)
      drain_pointer <= drain_pointer + (row_single ? 2'd1 : 2'd2);
  end

  assign row_valid = row_single ? (buffered != 3'd0) : (buffered >= 3'd2);
  assign drain_next = drain_pointer + 2'd1;
  assign row_data   = {buffer[drain_next*64 +: 64], buffer[drain_pointer*64 +: 64]};

endmodule
