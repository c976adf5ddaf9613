// Residual and channel stream driver

module irc_bench_stream_driver #(
  parameter bit RESIDUAL = 1'b1
) (
  input  logic         clk,
  input  logic         domain_reset,
  input  logic         ready,
  output logic         valid,
  output logic [127:0] data,
  output logic         last,
  output logic [31:0]  noise
);

  import irc_bench_pkg::*;

  localparam int BEATS = RESIDUAL ? RESIDUAL_BEATS : CHANNEL_BEATS;
  localparam string NAME = RESIDUAL ? "residual" : "channel";

  // Settings
  int gap_percent = 0;
  bit junk_in_reset = 1'b0;
  int framing_group = -1;
  int framing_beat = -1;

  // Send state
  int groups [$];
  int beat = 0;
  int gap_left = 0;
  int beats_taken = 0;
  bit offering_junk = 1'b0;
  bit reset_seen = 1'b0;

  // Stall watchdog
  int stall_limit = 40000;
  int stalled = 0;

  function automatic void queue_group(int group);
    groups.push_back(group);
  endfunction

  function automatic int groups_queued();
    return groups.size();
  endfunction

  function automatic void configure(int gaps, bit junk);
    gap_percent = gaps;
    junk_in_reset = junk;
  endfunction

  // Place the last flag on another beat of one group, or on none (beat -1)
  function automatic void misplace_last(int group, int at_beat);
    framing_group = group;
    framing_beat = at_beat;
  endfunction

  // Offer beat index of the group at the head of the queue
  function automatic void offer(int group, int index);
    valid = 1'b1;
    if (RESIDUAL)
      data = residual_beats[group * BEATS + index];
    else
      data = channel_beats[group * BEATS + index];
    if (group == framing_group)
      last = index == framing_beat;
    else
      last = index == BEATS - 1;
    if (RESIDUAL && index == 0)
      noise = noise_terms[group];
    offering_junk = 1'b0;
  endfunction

  // Offer random data while the domain is in reset
  function automatic void offer_junk();
    valid = junk_in_reset;
    data = {$urandom, $urandom, $urandom, $urandom};
    last = 1'(($urandom));
    if (RESIDUAL)
      noise = $urandom;
    offering_junk = 1'b1;
  endfunction

  // Drive one beat per cycle
  initial begin
    bit taken;
    valid = 1'b0;
    data = '0;
    last = 1'b0;
    noise = '0;
    forever begin
      @(posedge clk);
      taken = valid && ready && !domain_reset;

      // Drop the queue when the domain enters reset
      if (domain_reset && !reset_seen) begin
        if (groups.size() > 0)
          note($sformatf("%s driver: reset dropped %0d groups, at beat %0d of group %0d",
                         NAME, groups.size(), beat, groups[0]));
        groups.delete();
        beat = 0;
        gap_left = 0;
      end
      reset_seen = domain_reset;

      // Fail a beat that is never taken
      if (valid && !taken && !domain_reset && !offering_junk)
        stalled++;
      else
        stalled = 0;
      if (stalled == stall_limit)
        fail($sformatf("%s beat %0d offered for %0d cycles without being taken", NAME, beat, stall_limit));

      // Count a taken beat
      if (taken && !offering_junk) begin
        beat++;
        beats_taken++;
        if (random_percent(gap_percent))
          gap_left = random_range(1, 4);
        if (beat == BEATS) begin
          beat = 0;
          void'(groups.pop_front());
        end
      end

      #(CLK_DRIVE_DELAY_PS * 1ps);

      // Choose what to offer in the next cycle
      if (domain_reset)
        offer_junk();
      else if (valid && !taken && !offering_junk)
        valid = 1'b1;
      else if (gap_left > 0) begin
        gap_left--;
        valid = 1'b0;
        offering_junk = 1'b0;
      end else if (groups.size() > 0)
        offer(groups[0], beat);
      else begin
        valid = 1'b0;
        offering_junk = 1'b0;
      end
    end
  end

endmodule
