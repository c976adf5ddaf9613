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

endmodule
