// Weight stream sink

module irc_bench_weight_sink (
  input  logic clk,
  output logic wgt_ready
);

  import irc_bench_pkg::*;

  // Settings
  int stall_percent = 0;
  int stall_longest = 1;
  bit hold_off = 1'b0;

  int stall_left = 0;

  function automatic void configure(int percent, int longest);
    stall_percent = percent;
    stall_longest = longest;
  endfunction

  // Keep wgt_ready low until released
  function automatic void hold(bit enable);
    hold_off = enable;
  endfunction

  // Drive wgt_ready with random stalls
  initial begin
    wgt_ready = 1'b0;
    forever begin
      @(posedge clk);
      #(CLK_DRIVE_DELAY_PS * 1ps);
      if (stall_left > 0)
        stall_left--;
      else if (random_percent(stall_percent))
        stall_left = random_range(1, stall_longest);
      wgt_ready = !hold_off && stall_left == 0;
    end
  end

endmodule
