// Tile port check wiring

// Sample every tile's ports from inside it
bind irc_tile irc_bench_tile_probe u_bench_probe (
  .clk              (clk),
  .rst_n            (rst_n),
  .tile_index       (tile_index),
  .feed_valid       (feed_valid),
  .feed_tag         (feed_tag),
  .feed_data        (feed_data),
  .feed_credit      (feed_credit),
  .bank_ce          (bank_ce),
  .bank_we          (bank_we),
  .bank_addr        (bank_addr),
  .sol_valid        (sol_valid),
  .sol_output       (sol_output),
  .sol_slot         (sol_slot),
  .sol_column       (sol_column),
  .sol_data         (sol_data),
  .sol_exponent     (sol_exponent),
  .sol_last         (sol_last),
  .sol_clamp        (sol_clamp),
  .sol_relay_credit (sol_relay_credit),
  .sol_grant        (sol_grant),
  .sol_grant_slot   (sol_grant_slot),
  .piv_in_valid     (piv_in_valid),
  .piv_in_tag       (piv_in_tag),
  .piv_in_credit    (piv_in_credit),
  .piv_out_valid    (piv_out_valid),
  .piv_out_tag      (piv_out_tag),
  .piv_out_credit   (piv_out_credit),
  .piv_in_data      (piv_in_data),
  .piv_out_data     (piv_out_data),

  // Beats that the engine takes from the receive buffers, and the bank reads of the operations it starts
  .beat_pop            (beat_pop),
  .beat_tag            (beat_tag),
  .read_push           (read_push),
  .read_slot           (read_slot),
  .read_first_address  (read_first_address),
  .read_first_words    (read_first_words),
  .read_second_address (read_second_address),
  .read_second_words   (read_second_words),
  .pair_pop            (pair_pop),
  .pair_data           (pair_data),

  // Products issued and accumulator sets held
  // Sets 0 and 1 hold covariance rows only, which wait in the issue state for their next SNAP word.
  .engine_issue      (u_engine.issue_valid),
  .engine_issue_slot (u_engine.ctx_slot[u_engine.issue_context]),
  .engine_held       ({u_engine.ctx_state[7] != u_engine.CTX_IDLE, u_engine.ctx_state[6] != u_engine.CTX_IDLE,
                       u_engine.ctx_state[5] != u_engine.CTX_IDLE, u_engine.ctx_state[4] != u_engine.CTX_IDLE,
                       u_engine.ctx_state[3] != u_engine.CTX_IDLE, u_engine.ctx_state[2] != u_engine.CTX_IDLE,
                       u_engine.ctx_state[1] != u_engine.CTX_IDLE, u_engine.ctx_state[0] != u_engine.CTX_IDLE}),
  .engine_word_wait  ({6'd0, u_engine.ctx_state[1] == u_engine.CTX_ISSUE, u_engine.ctx_state[0] == u_engine.CTX_ISSUE}),
  .engine_slot       ({u_engine.ctx_slot[7], u_engine.ctx_slot[6], u_engine.ctx_slot[5], u_engine.ctx_slot[4],
                       u_engine.ctx_slot[3], u_engine.ctx_slot[2], u_engine.ctx_slot[1], u_engine.ctx_slot[0]})
);

// Check them beside the bench
bind irc_bench irc_bench_tile_monitor u_tiles (
  .clk          (clk),
  .armed        (clk_armed),
  .domain_reset (clk_domain_reset),
  .wgt_valid    (wgt_valid),
  .wgt_ready    (wgt_ready),
  .wgt_last     (wgt_last)
);

// Track operand words from the banks to every tile's MAC cell
bind irc_top irc_bench_operand_probe u_operand_paths (
  .clk (clk)
);
