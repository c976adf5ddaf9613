// Port protocol and reset checks

module irc_bench_port_monitor (
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_mode,
  input  logic         res_valid,
  input  logic         res_ready,
  input  logic         chn_valid,
  input  logic         chn_ready,
  input  logic         wgt_valid,
  input  logic         wgt_ready,
  input  logic [127:0] wgt_data,
  input  logic         wgt_last,
  input  logic [7:0]   wgt_exponent,
  input  logic         reg_req,
  input  logic         reg_ack,
  input  logic [31:0]  reg_rdata,
  output logic         clk_domain_reset,
  output logic         reg_domain_reset,
  output logic         clk_armed,
  output logic         reg_armed
);

  import irc_bench_pkg::*;

  // Two-flop model of each reset synchronizer
  logic clk_first = 1'b1;
  logic clk_second = 1'b1;
  logic reg_first = 1'b1;
  logic reg_second = 1'b1;

  // Previous samples
  logic weight_waiting = 1'b0;
  logic [136:0] weight_offered = '0;
  logic ack_previous = 1'b0;
  logic req_previous = 1'b0;
  logic reg_reset_previous = 1'b0;
  logic channel_taken_previous = 1'b0;

  // Checks start once each domain has been seen in reset
  logic clk_seen_reset = 1'b0;
  logic reg_seen_reset = 1'b0;

  // scan_mode holds both domains released
  assign clk_domain_reset = !clk_second && !scan_mode;
  assign reg_domain_reset = !reg_second && !scan_mode;
  assign clk_armed = clk_seen_reset;
  assign reg_armed = reg_seen_reset;

  // Track the clk domain reset as the interface defines it
  always @(posedge clk) begin
    clk_first <= rst_n;
    clk_second <= clk_first;
    if (clk_domain_reset)
      clk_seen_reset <= 1'b1;
  end

  // Track the reg_clk domain reset
  always @(posedge reg_clk) begin
    reg_first <= reg_rst_n;
    reg_second <= reg_first;
    if (reg_domain_reset)
      reg_seen_reset <= 1'b1;
  end

  // Check that no stream transfer completes in reset
  always @(posedge clk) begin
    if (clk_armed && clk_domain_reset) begin
      if (res_valid && res_ready)
        fail("residual beat taken while the clk domain is in reset");
      if (chn_valid && chn_ready)
        fail("channel beat taken while the clk domain is in reset");
      if (wgt_valid && wgt_ready)
        fail("weight beat taken while the clk domain is in reset");
    end
  end

  // Check that the clk handshake outputs stay low in reset
  always @(posedge clk) begin
    if (clk_armed && clk_domain_reset) begin
      if (res_ready)
        fail("res_ready high while the clk domain is in reset");
      if (chn_ready)
        fail("chn_ready high while the clk domain is in reset");
      if (wgt_valid)
        fail("wgt_valid high while the clk domain is in reset");
    end
  end

  // Check that channel beats are taken at most every other cycle, since each is written as two words
  // While no beat is offered chn_ready stays high, so only taken beats are judged.
  always @(posedge clk) begin
    if (clk_armed && !clk_domain_reset && chn_valid && chn_ready && channel_taken_previous)
      fail("channel beats taken in two cycles in a row");
    channel_taken_previous <= chn_valid && chn_ready && !clk_domain_reset;
  end

  // Check that an offered weight beat holds until taken
  always @(posedge clk) begin
    if (clk_armed && weight_waiting && rst_n && !clk_domain_reset) begin
      if (!wgt_valid)
        fail("wgt_valid fell before the beat was taken");
      else if ({wgt_data, wgt_last, wgt_exponent} != weight_offered)
        fail($sformatf("weight beat changed while stalled: %h last %b exponent %h, offered %h last %b exponent %h",
                       wgt_data, wgt_last, wgt_exponent, weight_offered[136:9], weight_offered[8],
                       weight_offered[7:0]));
    end
    weight_waiting <= wgt_valid && !wgt_ready;
    weight_offered <= {wgt_data, wgt_last, wgt_exponent};
  end

  // Check the register port handshake
  always @(posedge reg_clk) begin
    if (reg_armed) begin
      if (reg_domain_reset && reg_ack)
        fail("reg_ack high while the reg_clk domain is in reset");
      if (!ack_previous && reg_ack && !reg_req)
        fail("reg_ack rose without reg_req");
      if (ack_previous && req_previous && !reg_ack && reg_rst_n && !reg_domain_reset)
        fail("reg_ack fell before reg_req fell");
    end

    // Check that reg_rdata reads zero from the second cycle of reset on
    if (reg_armed && reg_domain_reset && reg_reset_previous && reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata %h while the reg_clk domain is in reset, expected zero", reg_rdata));
    ack_previous <= reg_ack;
    req_previous <= reg_req;
    reg_reset_previous <= reg_domain_reset;
  end

endmodule
