// Tile port sampler

package irc_bench_tile_pkg;

  // Tile ports as each tile's sampler saw them at the last rising edge
  typedef struct packed {
    logic         rst_n;
    logic         feed_valid;
    logic [18:0]  feed_tag;
    logic [63:0]  feed_data;
    logic [1:0]   feed_credit;
    logic         bank_ce;
    logic         bank_we;
    logic [7:0]   bank_addr;
    logic         sol_valid;
    logic         sol_output;
    logic         sol_slot;
    logic [2:0]   sol_column;
    logic [127:0] sol_data;
    logic [7:0]   sol_exponent;
    logic         sol_last;
    logic         sol_clamp;
    logic         sol_relay_credit;
    logic         sol_grant;
    logic         sol_grant_slot;
    logic         piv_in_valid;
    logic [15:0]  piv_in_tag;
    logic [1:0]   piv_in_credit;
    logic         piv_out_valid;
    logic [15:0]  piv_out_tag;
    logic [1:0]   piv_out_credit;
    logic [127:0] piv_in_data;
    logic [127:0] piv_out_data;
    logic [1:0]   beat_pop;
    logic [1:0][15:0] beat_tag;
    logic         read_push;
    logic         read_slot;
    logic [7:0]   read_first_address;
    logic [3:0]   read_first_words;
    logic [7:0]   read_second_address;
    logic [3:0]   read_second_words;
    logic         pair_pop;
    logic [127:0] pair_data;
    logic         engine_issue;
    logic         engine_issue_slot;
    logic [7:0]   engine_held;
    logic [7:0]   engine_word_wait;
    logic [7:0]   engine_slot;
  } tile_sample_t;

  tile_sample_t tile_samples [8];
  int tile_sample_count [8] = '{default: 0};

  // Latency rules each tile's sampler checked: the closest spacing of two products into one
  // accumulator that added correctly (0 for none), and the sends and starts held to their rules
  int accumulate_spacing [8] = '{default: 0};
  int accumulate_checked [8] = '{default: 0};
  int send_direct_checked [8] = '{default: 0};
  int triangle_starts_checked [8] = '{default: 0};

endpackage

module irc_bench_tile_probe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   tile_index,
  input  logic         feed_valid,
  input  logic [18:0]  feed_tag,
  input  logic [63:0]  feed_data,
  input  logic [1:0]   feed_credit,
  input  logic         bank_ce,
  input  logic         bank_we,
  input  logic [7:0]   bank_addr,
  input  logic         sol_valid,
  input  logic         sol_output,
  input  logic         sol_slot,
  input  logic [2:0]   sol_column,
  input  logic [127:0] sol_data,
  input  logic [7:0]   sol_exponent,
  input  logic         sol_last,
  input  logic         sol_clamp,
  input  logic         sol_relay_credit,
  input  logic         sol_grant,
  input  logic         sol_grant_slot,
  input  logic         piv_in_valid,
  input  logic [15:0]  piv_in_tag,
  input  logic [1:0]   piv_in_credit,
  input  logic         piv_out_valid,
  input  logic [15:0]  piv_out_tag,
  input  logic [1:0]   piv_out_credit,
  input  logic [127:0] piv_in_data,
  input  logic [127:0] piv_out_data,
  input  logic [1:0]   beat_pop,
  input  logic [1:0][15:0] beat_tag,
  input  logic         read_push,
  input  logic         read_slot,
  input  logic [7:0]   read_first_address,
  input  logic [3:0]   read_first_words,
  input  logic [7:0]   read_second_address,
  input  logic [3:0]   read_second_words,
  input  logic         pair_pop,
  input  logic [127:0] pair_data,
  input  logic         engine_issue,
  input  logic         engine_issue_slot,
  input  logic [7:0]   engine_held,
  input  logic [7:0]   engine_word_wait,
  input  logic [7:0]   engine_slot
);

  import irc_bench_tile_pkg::*;

  // Planted faults: tile 2 reports its first feed credit of slot 0 a second time, in the next free cycle, or
  // tile 0 hides every write of its row 31, so that no covariance there seems to end, or tile 3 reports that
  // it applied its first y beat of column 1 in slot 0 with the stored block of column 0
  bit extra_credit = 1'b0;
  bit extra_due = 1'b0;
  bit hidden_row = 1'b0;
  bit hidden_seen = 1'b0;
  bit wrong_block = 1'b0;
  logic [1:0] credit;
  logic write;
  logic [7:0] second_address;
  logic [127:0] pair;

  // Words of the faulted read still to come, behind the words already requested
  int words_requested = 0;
  int fault_skip = 0;
  int fault_words = 0;
  logic [127:0] column_zero [4];

  initial begin
    extra_credit = $test$plusargs("tile_fault=extra_credit");
    hidden_row = $test$plusargs("tile_fault=hidden_row");
    wrong_block = $test$plusargs("tile_fault=wrong_block");
  end

  // Copy the ports as they stood before the edge, for the tile monitor to read at the falling edge
  always @(posedge clk) begin
    credit = feed_credit;
    if (extra_credit && tile_index == 3'd2) begin
      if (extra_due && !credit[0]) begin
        credit[0] = 1'b1;
        extra_credit = 1'b0;
        $display("tile ports: fault planted: tile 2 reports one extra feed credit of slot 0");
      end
      extra_due = extra_due || credit[0] === 1'b1;
    end
    write = bank_we;
    if (hidden_row && tile_index == 3'd0 && bank_ce && bank_we === 1'b1 && bank_addr % 8'd104 >= 8'd62
        && bank_addr % 8'd104 <= 8'd63) begin
      write = 1'b0;
      if (!hidden_seen)
        $display("tile ports: fault planted: tile 0 hides its writes of row 31");
      hidden_seen = 1'b1;
    end

    // Keep tile 3's rows of L(3,0) in slot 0, and swap them in for the block of column 1
    second_address = read_second_address;
    pair = pair_data;
    if (wrong_block && tile_index == 3'd3) begin
      if (!rst_n)
        words_requested = 0;
      if (piv_in_valid && piv_in_tag[15:11] == 5'b00000 && piv_in_tag[4:2] == 3'd3)
        column_zero[piv_in_tag[1:0]] = piv_in_data;
      if (pair_pop) begin
        if (fault_skip > 0)
          fault_skip -= 2;
        else if (fault_words > 0) begin
          pair = column_zero[(8 - fault_words) / 2];
          fault_words -= 2;
          if (fault_words == 0)
            wrong_block = 1'b0;
        end
      end
      if (read_push && beat_pop[0] && !read_slot && beat_tag[0][15:11] == 5'b10001 && fault_words == 0) begin
        second_address = read_second_address - 8'd8;
        fault_skip = words_requested - (pair_pop ? 2 : 0) + int'(read_first_words);
        fault_words = int'(read_second_words);
        $display("tile ports: fault planted: tile 3 applies y column %0d of block 1 with the block of column 0",
                 beat_tag[0][10:8]);
      end
      words_requested += (read_push ? int'(read_first_words) + int'(read_second_words) : 0) - (pair_pop ? 2 : 0);
    end

    tile_samples[tile_index] = '{
      rst_n: rst_n,
      feed_valid: feed_valid,
      feed_tag: feed_tag,
      feed_data: feed_data,
      feed_credit: credit,
      bank_ce: bank_ce,
      bank_we: write,
      bank_addr: bank_addr,
      sol_valid: sol_valid,
      sol_output: sol_output,
      sol_slot: sol_slot,
      sol_column: sol_column,
      sol_data: sol_data,
      sol_exponent: sol_exponent,
      sol_last: sol_last,
      sol_clamp: sol_clamp,
      sol_relay_credit: sol_relay_credit,
      sol_grant: sol_grant,
      sol_grant_slot: sol_grant_slot,
      piv_in_valid: piv_in_valid,
      piv_in_tag: piv_in_tag,
      piv_in_credit: piv_in_credit,
      piv_out_valid: piv_out_valid,
      piv_out_tag: piv_out_tag,
      piv_out_credit: piv_out_credit,
      piv_in_data: piv_in_data,
      piv_out_data: piv_out_data,
      beat_pop: beat_pop,
      beat_tag: beat_tag,
      read_push: read_push,
      read_slot: read_slot,
      read_first_address: read_first_address,
      read_first_words: read_first_words,
      read_second_address: second_address,
      read_second_words: read_second_words,
      pair_pop: pair_pop,
      pair_data: pair,
      engine_issue: engine_issue,
      engine_issue_slot: engine_issue_slot,
      engine_held: engine_held,
      engine_word_wait: engine_word_wait,
      engine_slot: engine_slot
    };
    tile_sample_count[tile_index]++;
  end

  // Latency rules inside the tile, checked from the first reset on
  // Planted faults: tile 2 shows its first direct send a cycle late, or tile 0 shows its first
  // column triangle started on the next column up
  bit late_send = 1'b0;
  bit wrong_triangle = 1'b0;
  bit rules_reset_seen = 1'b0;

  initial begin
    late_send = $test$plusargs("tile_fault=late_send");
    wrong_triangle = $test$plusargs("tile_fault=wrong_triangle");
  end

  function automatic void rule_broken(string text);
    irc_bench_pkg::fail($sformatf("tile ports: tile %0d: %s", tile_index, text));
  endfunction

  // Accumulate: the entry after the write is the base plus the combined product
  localparam int ACCUMULATORS = 32;
  bit accumulate_due = 1'b0;
  logic [4:0] accumulate_index;
  logic [79:0] accumulate_expected;
  int accumulate_gap;
  longint written_edge [ACCUMULATORS];
  longint rule_edge = 0;

  function automatic logic [79:0] accumulate_sum(logic load, logic preset, logic base, logic [31:0] base_operand,
                                                 logic [79:0] previous, logic signed [33:0] real_part,
                                                 logic signed [33:0] imaginary_part);
    logic [39:0] base_real;
    logic [39:0] base_imaginary;
    if (load && preset) begin
      base_real = {8'd0, base_operand};
      base_imaginary = 40'd0;
    end else if (load && base) begin
      base_real = 40'(signed'(base_operand[15:0])) <<< 15;
      base_imaginary = 40'(signed'(base_operand[31:16])) <<< 15;
    end else if (load) begin
      base_real = 40'd0;
      base_imaginary = 40'd0;
    end else begin
      base_real = previous[39:0];
      base_imaginary = previous[79:40];
    end
    return {base_imaginary + 40'(imaginary_part), base_real + 40'(real_part)};
  endfunction

  function automatic void check_accumulate();
    logic [79:0] entry;
    logic [4:0] index;
    if (accumulate_due) begin
      entry = u_engine.u_cell.accumulators[accumulate_index * 80 +: 80];
      accumulate_checked[tile_index]++;
      if (entry !== accumulate_expected)
        rule_broken($sformatf("accumulator %0d holds %h after a product %0d cycles after the one before, expected %h",
                              accumulate_index, entry, accumulate_gap, accumulate_expected));
      else if (accumulate_gap > 0 && (accumulate_spacing[tile_index] == 0 || accumulate_gap < accumulate_spacing[tile_index]))
        accumulate_spacing[tile_index] = accumulate_gap;
    end
    accumulate_due = u_engine.u_cell.combine_control.valid;
    if (!accumulate_due)
      return;
    index = u_engine.u_cell.combine_control.index;
    accumulate_index = index;
    accumulate_expected = accumulate_sum(u_engine.u_cell.combine_control.load, u_engine.u_cell.combine_control.preset,
                                         u_engine.u_cell.combine_control.base, u_engine.u_cell.combine_control.base_operand,
                                         u_engine.u_cell.accumulators[index * 80 +: 80], u_engine.u_cell.combined_real,
                                         u_engine.u_cell.combined_imaginary);
    accumulate_gap = !u_engine.u_cell.combine_control.load && written_edge[index] > 0 ? int'(rule_edge - written_edge[index]) : 0;
    written_edge[index] = rule_edge;
  endfunction

  // Sends: a finished row of L (offset 4 or more) or y column leaving the lanes, which is the slot's
  // next send, with the send register empty and no read-back of the slot in progress or starting,
  // is in the send register at the next edge
  bit [1:0] send_due = 2'b00;
  logic [1:0][127:0] send_values;
  logic [1:0][15:0] send_tag_expected;

  function automatic void check_sends();
    bit finished_row;
    bit finished_column;
    bit turn;
    bit reading;
    for (int slot = 0; slot < 2; slot++) begin
      if (send_due[slot]) begin
        send_direct_checked[tile_index]++;
        if (late_send && tile_index == 3'd2) begin
          late_send = 1'b0;
          $display("tile ports: fault planted: tile 2 shows its first direct send a cycle late");
          rule_broken($sformatf("finished send %h of slot %0d not in the send register at the next edge",
                                send_tag_expected[slot], slot));
        end else if (u_engine.send_full[slot] !== 1'b1 || u_engine.send_data[slot] !== send_values[slot]
                     || u_engine.send_tag[slot] !== send_tag_expected[slot])
          rule_broken($sformatf("finished send %h of slot %0d not in the send register at the next edge (full %b, tag %h)",
                                send_tag_expected[slot], slot, u_engine.send_full[slot], u_engine.send_tag[slot]));
      end
      send_due[slot] = 1'b0;
      if (!(u_engine.result_valid && u_engine.result_pair && u_engine.result_final && u_engine.result_slot == slot[0])
          || tile_index == 3'd7)
        continue;
      finished_row = u_engine.result_kind == u_engine.OP_ELIM && u_engine.result_offset >= 5'd4;
      finished_column = u_engine.result_kind == u_engine.OP_FTRI;
      turn = finished_row ? u_engine.next_send[slot] == {1'b0, u_engine.result_row} : u_engine.next_send[slot][5];
      reading = u_engine.send_reading[slot] || (u_engine.start_valid && u_engine.start_send && u_engine.start_slot == slot[0]
                && (u_engine.start_read_kind == u_engine.READ_ROW || u_engine.start_read_kind == u_engine.READ_Y));
      if ((finished_row || finished_column) && turn && !u_engine.send_full[slot] && !reading) begin
        send_due[slot] = 1'b1;
        send_values[slot] = u_engine.result_values;
        send_tag_expected[slot] = finished_row ? {1'b0, slot[0], tile_index, 6'd0, u_engine.result_row}
                                               : {1'b1, slot[0], tile_index, u_engine.ctx_column[u_engine.result_context],
                                                  u_engine.ctx_next_exponent[u_engine.result_context]};
      end
    end
  endfunction

  // Starts: a read-back start keeps the kind of an earlier choice, so only starts that are no read-back
  // count. A column triangle takes the lowest-numbered due column of its slot and its due triangle.
  // A triangle is due when the column is not busy, the CHAN words and the diagonal block are in, and
  // the forward triangle is not done with every forward chain update applied, or it is done, the back
  // triangle is not, and every back chain update is applied.
  logic [1:0][7:0] forward_due = '0;
  logic [1:0][7:0] back_due = '0;

  function automatic void check_starts();
    bit slot;
    bit back;
    int column;
    int lowest;
    bit ready;
    if (u_engine.start_valid && !u_engine.start_send && (u_engine.start_kind == u_engine.OP_FTRI || u_engine.start_kind == u_engine.OP_BTRI)) begin
      slot = u_engine.start_slot;
      back = u_engine.start_kind == u_engine.OP_BTRI;
      column = int'(u_engine.start_column);
      if (wrong_triangle && tile_index == 3'd0) begin
        wrong_triangle = 1'b0;
        column = (column + 1) % 8;
        $display("tile ports: fault planted: tile 0 shows its first column triangle started on the next column up");
      end
      lowest = -1;
      for (int index = 7; index >= 0; index--)
        if (forward_due[slot][index] || back_due[slot][index])
          lowest = index;
      triangle_starts_checked[tile_index]++;
      if (lowest < 0)
        rule_broken($sformatf("%s triangle of column %0d slot %0d started with no triangle due", back ? "back" : "forward",
                              column, slot));
      else if (column != lowest || back != back_due[slot][lowest])
        rule_broken($sformatf("%s triangle of column %0d slot %0d started, column %0d is due first with its %s triangle",
                              back ? "back" : "forward", column, slot, lowest, back_due[slot][lowest] ? "back" : "forward"));
    end
    for (int s = 0; s < 2; s++) begin
      ready = u_engine.chan_count[s] == 5'd16 && u_engine.diagonal_count[s] == 3'd4;
      for (int index = 0; index < 8; index++) begin
        forward_due[s][index] = ready && !u_engine.column_busy[s][index] && !u_engine.y_done[s][index]
                                && u_engine.forward_applied[s][index] == tile_index;
        back_due[s][index] = ready && !u_engine.column_busy[s][index] && u_engine.y_done[s][index]
                             && !u_engine.w_done[s][index] && u_engine.back_applied[s][index] == 3'd7 - tile_index;
      end
    end
  endfunction

  always @(posedge clk) begin
    rule_edge++;
    if (u_engine.reset !== 1'b0) begin
      rules_reset_seen = rules_reset_seen || u_engine.reset === 1'b1;
      accumulate_due = 1'b0;
      send_due = 2'b00;
      forward_due = '0;
      back_due = '0;
      for (int index = 0; index < ACCUMULATORS; index++)
        written_edge[index] = 0;
    end else if (rules_reset_seen) begin
      check_accumulate();
      check_sends();
      check_starts();
    end
  end

endmodule
