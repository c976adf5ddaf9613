// Weight stream scoreboard

module irc_bench_scoreboard (
  input  logic         clk,
  input  logic         domain_reset,
  input  logic         armed,
  input  logic         wgt_valid,
  input  logic         wgt_ready,
  input  logic [127:0] wgt_data,
  input  logic         wgt_last,
  input  logic [7:0]   wgt_exponent
);

  import irc_bench_pkg::*;

  // Report at most this many wrong beats of a group before stopping
  localparam int MISMATCH_LINES = 8;

  // Expected groups, by case index, in output order
  int expected [$];
  int beat = 0;
  int mismatches = 0;

  // Counts since the last reset
  int groups_done = 0;
  int clamps_done = 0;
  int beats_done = 0;
  longint completion_cycles [$];

  // Progress watchdog
  longint progress_limit = 40000;
  longint last_progress = 0;
  bit reset_seen = 1'b0;

  function automatic void expect_group(int group);
    expected.push_back(group);
    last_progress = clk_cycles;
  endfunction

  function automatic int groups_pending();
    return expected.size();
  endfunction

  task automatic wait_groups(int count);
    while (groups_done < count)
      @(posedge clk);
  endtask

  // Compare one taken beat with the case
  function automatic void check_beat();
    int group;
    logic [127:0] data_expected;
    logic [7:0] exponent_expected;
    logic last_expected;

    if (expected.size() == 0) begin
      fail($sformatf("weight beat %h taken with no group expected", wgt_data));
      return;
    end
    group = expected[0];
    data_expected = weight_beats[group * WEIGHT_BEATS + beat];
    exponent_expected = weight_exponents[group * WEIGHT_BEATS + beat];
    last_expected = beat == WEIGHT_BEATS - 1;

    if (wgt_data !== data_expected || wgt_exponent !== exponent_expected || wgt_last !== last_expected) begin
      mismatches++;
      $display("BENCH FAIL %s cycle %0d: group %0d beat %0d (block %0d column %0d): wgt_data %h expected %h, wgt_exponent %h expected %h, wgt_last %b expected %b",
               test_name, clk_cycles, group, beat, 7 - beat / WEIGHT_COLUMNS, beat % WEIGHT_COLUMNS, wgt_data, data_expected,
               wgt_exponent, exponent_expected, wgt_last, last_expected);
      if (mismatches >= MISMATCH_LINES || last_expected)
        fail($sformatf("%0d weight beats differ from the case", mismatches));
    end

    beat++;
    beats_done++;
    last_progress = clk_cycles;
    if (beat == WEIGHT_BEATS) begin
      beat = 0;
      void'(expected.pop_front());
      groups_done++;
      clamps_done += int'(group_clamp(group));
      completion_cycles.push_back(clk_cycles);
      note($sformatf("group %0d complete, %0d since reset", group, groups_done));
    end
  endfunction

  // Watch the weight stream
  always @(posedge clk) begin
    if (armed) begin

      // Drop the expected groups when the domain enters reset
      if (domain_reset && !reset_seen) begin
        if (expected.size() > 0)
          note($sformatf("weight stream cleared by reset: %0d groups dropped, %0d beats of group %0d taken",
                         expected.size(), beat, expected[0]));
        expected.delete();
        beat = 0;
        groups_done = 0;
        clamps_done = 0;
        beats_done = 0;
        completion_cycles.delete();
      end
      reset_seen = domain_reset;

      if (!domain_reset && wgt_valid && wgt_ready)
        check_beat();

      if (expected.size() > 0 && clk_cycles - last_progress > progress_limit)
        fail($sformatf("no weight beat for %0d cycles with %0d groups expected", progress_limit, expected.size()));
    end
  end

endmodule
