// Top scan shift testbench

module irc_scan_top_tb;

  logic        clk;
  logic        scan_en;
  logic [35:0] scan_in;
  logic [35:0] scan_out;

  irc_scan_checker #(.CHAINS(36)) shifter (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Clock both domains from the shift clock
  // scan_mode holds the synchronized resets released, and every functional input stays low.
  irc_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .reg_clk      (clk),
    .reg_rst_n    (1'b1),
    .res_valid    (1'b0),
    .res_ready    (),
    .res_data     (128'd0),
    .res_last     (1'b0),
    .res_noise    (32'd0),
    .chn_valid    (1'b0),
    .chn_ready    (),
    .chn_data     (128'd0),
    .chn_last     (1'b0),
    .wgt_valid    (),
    .wgt_ready    (1'b0),
    .wgt_data     (),
    .wgt_last     (),
    .wgt_exponent (),
    .reg_req      (1'b0),
    .reg_ack      (),
    .reg_write    (1'b0),
    .reg_addr     (6'd0),
    .reg_wdata    (32'd0),
    .reg_rdata    (),
    .scan_en      (scan_en),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
