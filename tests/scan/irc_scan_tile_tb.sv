// Tile scan shift testbench

module irc_scan_tile_tb;

  logic       clk;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  irc_scan_checker #(.CHAINS(4)) shifter (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold every functional input low and the reset released
  irc_tile dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .tile_index     (3'd0),
    .feed_valid     (1'b0),
    .feed_tag       (19'd0),
    .feed_data      (64'd0),
    .feed_credit    (),
    .bank_ce        (),
    .bank_we        (),
    .bank_addr      (),
    .bank_wdata     (),
    .bank_rdata     (64'd0),
    .bank_yield     (1'b0),
    .sol_valid      (),
    .sol_output     (),
    .sol_slot       (),
    .sol_column     (),
    .sol_data       (),
    .sol_exponent   (),
    .sol_last       (),
    .sol_clamp      (),
    .sol_relay_credit (1'b0),
    .sol_grant      (1'b0),
    .sol_grant_slot (1'b0),
    .piv_in_valid   (1'b0),
    .piv_in_tag     (16'd0),
    .piv_in_data    (128'd0),
    .piv_in_credit  (),
    .piv_out_valid  (),
    .piv_out_tag    (),
    .piv_out_data   (),
    .piv_out_credit (2'b00)
  );

endmodule
