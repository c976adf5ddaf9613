// Landler-IRC top level

module irc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  input  logic         res_valid,
  output logic         res_ready,
  input  logic [127:0] res_data,
  input  logic         res_last,
  input  logic [31:0]  res_noise,

  input  logic         chn_valid,
  output logic         chn_ready,
  input  logic [127:0] chn_data,
  input  logic         chn_last,

  output logic         wgt_valid,
  input  logic         wgt_ready,
  output logic [127:0] wgt_data,
  output logic         wgt_last,
  output logic [7:0]   wgt_exponent,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic              clk_reset;
  logic              reg_reset;
  logic              tile_reset_n;

  logic [7:0]        feed_valid;
  logic [7:0][18:0]  feed_tag;
  logic [7:0][63:0]  feed_data;
  logic [7:0][1:0]   feed_credit;
  logic              root_valid;
  logic [18:0]       root_tag;
  logic [63:0]       root_data;
  logic [7:0]        west_credit;
  logic [7:0]        east_credit;
  logic [7:0][1:0]   returned_credit;

  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
  logic [7:0][63:0]  bank_wdata;
  logic [7:0][63:0]  bank_rdata;
  logic [7:0]        bank_yield;
  logic [7:0]        request_valid;
  logic [7:0]        request_write;
  logic [7:0][7:0]   request_addr;
  logic [7:0][63:0]  request_wdata;
  logic [7:0]        request_ready;
  logic [7:0]        response_valid;

  logic [1:0]        buffer_ce;
  logic [1:0]        buffer_we;
  logic [1:0][6:0]   buffer_addr;
  logic [1:0][63:0]  buffer_wdata;
  logic [1:0][63:0]  buffer_rdata;

  logic [7:0]        sol_valid;
  logic [7:0]        sol_output;
  logic [7:0]        sol_slot;
  logic [7:0][2:0]   sol_column;
  logic [7:0][127:0] sol_data;
  logic [7:0][7:0]   sol_exponent;
  logic [7:0]        sol_last;
  logic [7:0]        sol_clamp;
  logic [7:0]        sol_relay_credit;
  logic [7:0]        sol_grant;
  logic [7:0]        sol_grant_slot;

  logic [7:0]        piv_out_valid;
  logic [7:0][15:0]  piv_out_tag;
  logic [7:0][127:0] piv_out_data;
  logic [7:0][1:0]   piv_out_credit;
  logic [7:0]        piv_in_valid;
  logic [7:0][15:0]  piv_in_tag;
  logic [7:0][127:0] piv_in_data;
  logic [7:0][1:0]   piv_in_credit;

  logic [1:0]        residual_staged;
  logic [1:0][3:0]   residual_exponent;
  logic [1:0][31:0]  residual_noise;
  logic [1:0][4:0]   residual_shift;
  logic              residual_start;
  logic              residual_region;
  logic              residual_permit;
  logic [2:0]        residual_bank;
  logic              residual_issue;
  logic              residual_word_valid;
  logic [63:0]       residual_word_data;
  logic [4:0]        residual_word_port;
  logic              residual_done;
  logic              residual_framing;

  logic [1:0]        channel_filled;
  logic [1:0][3:0]   channel_exponent;
  logic              channel_start;
  logic              channel_buffer;
  logic              channel_permit;
  logic [2:0]        channel_tile;
  logic              channel_issue;
  logic              channel_word_valid;
  logic [63:0]       channel_word_data;
  logic [2:0]        channel_word_tile;
  logic              channel_done;
  logic              channel_framing;

  logic              relay_valid;
  logic              relay_first;
  logic              relay_slot;
  logic [6:0]        relay_index;
  logic [7:0]        relay_exponent;
  logic [63:0]       relay_data;
  logic              relay_take;
  logic [1:0][7:0]   offset;
  logic              clamp_seen;
  logic              group_done;
  logic              group_clamp;

  logic              pause;
  logic              admitted;
  logic [3:0]        admitted_residual_exponent;
  logic [3:0]        admitted_channel_exponent;
  logic [4:0]        admitted_shift;

  logic              cross_request;
  logic              cross_write;
  logic [5:0]        cross_addr;
  logic [31:0]       cross_wdata;
  logic              cross_acknowledge;
  logic [31:0]       cross_rdata;

  logic              unused_signals;

  // Synchronize the resets
  irc_reset_synchronizer u_reset_clk (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset      (clk_reset)
  );

  irc_reset_synchronizer u_reset_reg (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .scan_mode  (scan_mode),
    .reset      (reg_reset)
  );

  assign tile_reset_n = ~clk_reset;

  // Receive residual groups
  irc_residual_feeder u_residual_feeder (
    .clk            (clk),
    .reset          (clk_reset),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .res_noise      (res_noise),
    .request_valid  (request_valid),
    .request_write  (request_write),
    .request_addr   (request_addr),
    .request_wdata  (request_wdata),
    .request_ready  (request_ready),
    .response_valid (response_valid),
    .response_data  (bank_rdata),
    .staged         (residual_staged),
    .exponent       (residual_exponent),
    .shift          (residual_shift),
    .noise          (residual_noise),
    .send_start     (residual_start),
    .send_region    (residual_region),
    .send_permit    (residual_permit),
    .send_bank      (residual_bank),
    .send_issue     (residual_issue),
    .word_valid     (residual_word_valid),
    .word_data      (residual_word_data),
    .word_port      (residual_word_port),
    .send_done      (residual_done),
    .framing_error  (residual_framing)
  );

  // Receive channel groups
  irc_channel_feeder u_channel_feeder (
    .clk           (clk),
    .reset         (clk_reset),
    .scan_en       (scan_en),
    .chn_valid     (chn_valid),
    .chn_ready     (chn_ready),
    .chn_data      (chn_data),
    .chn_last      (chn_last),
    .buffer_ce     (buffer_ce),
    .buffer_we     (buffer_we),
    .buffer_addr   (buffer_addr),
    .buffer_wdata  (buffer_wdata),
    .buffer_rdata  (buffer_rdata),
    .filled        (channel_filled),
    .exponent      (channel_exponent),
    .send_start    (channel_start),
    .send_buffer   (channel_buffer),
    .send_permit   (channel_permit),
    .send_tile     (channel_tile),
    .send_issue    (channel_issue),
    .word_valid    (channel_word_valid),
    .word_data     (channel_word_data),
    .word_tile     (channel_word_tile),
    .send_done     (channel_done),
    .framing_error (channel_framing)
  );

  irc_channel_buffer u_chbuf0 (
    .clk     (clk),
    .reset   (clk_reset),
    .scan_en (scan_en),
    .ce      (buffer_ce[0]),
    .we      (buffer_we[0]),
    .addr    (buffer_addr[0]),
    .wdata   (buffer_wdata[0]),
    .rdata   (buffer_rdata[0])
  );

  irc_channel_buffer u_chbuf1 (
    .clk     (clk),
    .reset   (clk_reset),
    .scan_en (scan_en),
    .ce      (buffer_ce[1]),
    .we      (buffer_we[1]),
    .addr    (buffer_addr[1]),
    .wdata   (buffer_wdata[1]),
    .rdata   (buffer_rdata[1])
  );

  // Sequence groups onto the feed bus
  irc_group_sequencer u_sequencer (
    .clk                        (clk),
    .reset                      (clk_reset),
    .scan_en                    (scan_en),
    .pause                      (pause),
    .residual_staged            (residual_staged),
    .residual_exponent          (residual_exponent),
    .residual_noise             (residual_noise),
    .residual_shift             (residual_shift),
    .residual_start             (residual_start),
    .residual_region            (residual_region),
    .residual_permit            (residual_permit),
    .residual_bank              (residual_bank),
    .residual_issue             (residual_issue),
    .residual_word_valid        (residual_word_valid),
    .residual_word_data         (residual_word_data),
    .residual_word_port         (residual_word_port),
    .residual_done              (residual_done),
    .channel_filled             (channel_filled),
    .channel_exponent           (channel_exponent),
    .channel_start              (channel_start),
    .channel_buffer             (channel_buffer),
    .channel_permit             (channel_permit),
    .channel_tile               (channel_tile),
    .channel_issue              (channel_issue),
    .channel_word_valid         (channel_word_valid),
    .channel_word_data          (channel_word_data),
    .channel_word_tile          (channel_word_tile),
    .channel_done               (channel_done),
    .relay_valid                (relay_valid),
    .relay_first                (relay_first),
    .relay_slot                 (relay_slot),
    .relay_index                (relay_index),
    .relay_exponent             (relay_exponent),
    .relay_data                 (relay_data),
    .relay_take                 (relay_take),
    .group_done                 (group_done),
    .offset                     (offset),
    .admitted                   (admitted),
    .admitted_residual_exponent (admitted_residual_exponent),
    .admitted_channel_exponent  (admitted_channel_exponent),
    .admitted_shift             (admitted_shift),
    .feed_credit                (returned_credit),
    .feed_valid                 (root_valid),
    .feed_tag                   (root_tag),
    .feed_data                  (root_data)
  );

  // Repeat the credits of each half of the spine
  // The root register drives every tile's feed input itself, so that a staged residual is at the
  // multiplier five stages after its read. The credits keep their repeater register.
  irc_feed_repeater u_feed_west (
    .clk        (clk),
    .reset      (clk_reset),
    .credit_in  ({feed_credit[7], feed_credit[6], feed_credit[1], feed_credit[0]}),
    .credit_out (west_credit)
  );

  irc_feed_repeater u_feed_east (
    .clk        (clk),
    .reset      (clk_reset),
    .credit_in  (feed_credit[5:2]),
    .credit_out (east_credit)
  );

  assign returned_credit = {west_credit[7:4], east_credit, west_credit[3:0]};

  // Fan the root out to the tiles
  assign feed_valid = {8{root_valid}};
  assign feed_tag   = {8{root_tag}};
  assign feed_data  = {8{root_data}};

  // Collect weight blocks
  irc_weight_output u_weight_output (
    .clk          (clk),
    .reset        (clk_reset),
    .scan_en      (scan_en),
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
    .wgt_valid        (wgt_valid),
    .wgt_ready        (wgt_ready),
    .wgt_data         (wgt_data),
    .wgt_last         (wgt_last),
    .wgt_exponent     (wgt_exponent),
    .offset           (offset),
    .relay_valid      (relay_valid),
    .relay_first      (relay_first),
    .relay_slot       (relay_slot),
    .relay_index      (relay_index),
    .relay_exponent   (relay_exponent),
    .relay_data       (relay_data),
    .relay_take       (relay_take),
    .clamp_seen       (clamp_seen),
    .group_done       (group_done),
    .group_clamp      (group_clamp)
  );

  // Cross register accesses between the clocks
  irc_register_port u_register_port (
    .reg_clk           (reg_clk),
    .reg_reset         (reg_reset),
    .scan_en           (scan_en),
    .reg_req           (reg_req),
    .reg_ack           (reg_ack),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .clk_reset         (clk_reset),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_addr        (cross_addr),
    .cross_wdata       (cross_wdata),
    .cross_acknowledge (cross_acknowledge),
    .cross_rdata       (cross_rdata)
  );

  irc_register_file #(
    .CELLS (irc_config::MAC_CELLS)
  ) u_register_file (
    .clk               (clk),
    .reset             (clk_reset),
    .scan_en           (scan_en),
    .cross_request     (cross_request),
    .cross_write       (cross_write),
    .cross_addr        (cross_addr),
    .cross_wdata       (cross_wdata),
    .cross_acknowledge (cross_acknowledge),
    .cross_rdata       (cross_rdata),
    .pause             (pause),
    .clamp_seen        (clamp_seen),
    .residual_framing  (residual_framing),
    .channel_framing   (channel_framing),
    .group_done        (group_done),
    .group_clamp       (group_clamp),
    .admitted          (admitted),
    .residual_exponent (admitted_residual_exponent),
    .channel_exponent  (admitted_channel_exponent),
    .covariance_shift  (admitted_shift)
  );

  // Chain the pivot links, one spine register on the hop from tile 3 to tile 4
  assign piv_in_valid[0] = 1'b0;
  assign piv_in_tag[0]   = 16'd0;
  assign piv_in_data[0]  = 128'd0;

  assign piv_in_valid[1]  = piv_out_valid[0];
  assign piv_in_tag[1]    = piv_out_tag[0];
  assign piv_in_data[1]   = piv_out_data[0];
  assign piv_out_credit[0] = piv_in_credit[1];

  assign piv_in_valid[2]  = piv_out_valid[1];
  assign piv_in_tag[2]    = piv_out_tag[1];
  assign piv_in_data[2]   = piv_out_data[1];
  assign piv_out_credit[1] = piv_in_credit[2];

  assign piv_in_valid[3]  = piv_out_valid[2];
  assign piv_in_tag[3]    = piv_out_tag[2];
  assign piv_in_data[3]   = piv_out_data[2];
  assign piv_out_credit[2] = piv_in_credit[3];

  assign piv_in_valid[5]  = piv_out_valid[4];
  assign piv_in_tag[5]    = piv_out_tag[4];
  assign piv_in_data[5]   = piv_out_data[4];
  assign piv_out_credit[4] = piv_in_credit[5];

  assign piv_in_valid[6]  = piv_out_valid[5];
  assign piv_in_tag[6]    = piv_out_tag[5];
  assign piv_in_data[6]   = piv_out_data[5];
  assign piv_out_credit[5] = piv_in_credit[6];

  assign piv_in_valid[7]  = piv_out_valid[6];
  assign piv_in_tag[7]    = piv_out_tag[6];
  assign piv_in_data[7]   = piv_out_data[6];
  assign piv_out_credit[6] = piv_in_credit[7];

  irc_pivot_register u_pivot_spine (
    .clk        (clk),
    .reset      (clk_reset),
    .scan_en    (scan_en),
    .in_valid   (piv_out_valid[3]),
    .in_tag     (piv_out_tag[3]),
    .in_data    (piv_out_data[3]),
    .in_credit  (piv_out_credit[3]),
    .out_valid  (piv_in_valid[4]),
    .out_tag    (piv_in_tag[4]),
    .out_data   (piv_in_data[4]),
    .out_credit (piv_in_credit[4])
  );

  assign piv_out_credit[7] = 2'd0;

  // Place the banks and tiles
  irc_bank u_bank0 (
    .clk            (clk),
    .reset          (clk_reset),
    .scan_en        (scan_en),
    .bank_ce        (bank_ce[0]),
    .bank_we        (bank_we[0]),
    .bank_addr      (bank_addr[0]),
    .bank_wdata     (bank_wdata[0]),
    .bank_rdata     (bank_rdata[0]),
    .bank_yield     (bank_yield[0]),
    .request_valid  (request_valid[0]),
    .request_write  (request_write[0]),
    .request_addr   (request_addr[0]),
    .request_wdata  (request_wdata[0]),
    .request_ready  (request_ready[0]),
    .response_valid (response_valid[0])
  );

  irc_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .tile_index       (3'd0),
    .feed_valid       (feed_valid[0]),
    .feed_tag         (feed_tag[0]),
    .feed_data        (feed_data[0]),
    .feed_credit      (feed_credit[0]),
    .bank_ce          (bank_ce[0]),
    .bank_we          (bank_we[0]),
    .bank_addr        (bank_addr[0]),
    .bank_wdata       (bank_wdata[0]),
    .bank_rdata       (bank_rdata[0]),
    .bank_yield       (bank_yield[0]),
    .sol_valid        (sol_valid[0]),
    .sol_output       (sol_output[0]),
    .sol_slot         (sol_slot[0]),
    .sol_column       (sol_column[0]),
    .sol_data         (sol_data[0]),
    .sol_exponent     (sol_exponent[0]),
    .sol_last         (sol_last[0]),
    .sol_clamp        (sol_clamp[0]),
    .sol_relay_credit (sol_relay_credit[0]),
    .sol_grant        (sol_grant[0]),
    .sol_grant_slot   (sol_grant_slot[0]),
    .piv_in_valid     (piv_in_valid[0]),
    .piv_in_tag       (piv_in_tag[0]),
    .piv_in_data      (piv_in_data[0]),
    .piv_in_credit    (piv_in_credit[0]),
    .piv_out_valid    (piv_out_valid[0]),
    .piv_out_tag      (piv_out_tag[0]),
    .piv_out_data     (piv_out_data[0]),
    .piv_out_credit   (piv_out_credit[0])
  );

  irc_bank u_bank1 (
    .clk            (clk),
    .reset          (clk_reset),
    .scan_en        (scan_en),
    .bank_ce        (bank_ce[1]),
    .bank_we        (bank_we[1]),
    .bank_addr      (bank_addr[1]),
    .bank_wdata     (bank_wdata[1]),
    .bank_rdata     (bank_rdata[1]),
    .bank_yield     (bank_yield[1]),
    .request_valid  (request_valid[1]),
    .request_write  (request_write[1]),
    .request_addr   (request_addr[1]),
    .request_wdata  (request_wdata[1]),
    .request_ready  (request_ready[1]),
    .response_valid (response_valid[1])
  );

  irc_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .tile_index       (3'd1),
    .feed_valid       (feed_valid[1]),
    .feed_tag         (feed_tag[1]),
    .feed_data        (feed_data[1]),
    .feed_credit      (feed_credit[1]),
    .bank_ce          (bank_ce[1]),
    .bank_we          (bank_we[1]),
    .bank_addr        (bank_addr[1]),
    .bank_wdata       (bank_wdata[1]),
    .bank_rdata       (bank_rdata[1]),
    .bank_yield       (bank_yield[1]),
    .sol_valid        (sol_valid[1]),
    .sol_output       (sol_output[1]),
    .sol_slot         (sol_slot[1]),
    .sol_column       (sol_column[1]),
    .sol_data         (sol_data[1]),
    .sol_exponent     (sol_exponent[1]),
    .sol_last         (sol_last[1]),
    .sol_clamp        (sol_clamp[1]),
    .sol_relay_credit (sol_relay_credit[1]),
    .sol_grant        (sol_grant[1]),
    .sol_grant_slot   (sol_grant_slot[1]),
    .piv_in_valid     (piv_in_valid[1]),
    .piv_in_tag       (piv_in_tag[1]),
    .piv_in_data      (piv_in_data[1]),
    .piv_in_credit    (piv_in_credit[1]),
    .piv_out_valid    (piv_out_valid[1]),
    .piv_out_tag      (piv_out_tag[1]),
    .piv_out_data     (piv_out_data[1]),
    .piv_out_credit   (piv_out_credit[1])
  );

  irc_bank u_bank2 (
    .clk            (clk),
    .reset          (clk_reset),
    .scan_en        (scan_en),
    .bank_ce        (bank_ce[2]),
    .bank_we        (bank_we[2]),
    .bank_addr      (bank_addr[2]),
    .bank_wdata     (bank_wdata[2]),
    .bank_rdata     (bank_rdata[2]),
    .bank_yield     (bank_yield[2]),
    .request_valid  (request_valid[2]),
    .request_write  (request_write[2]),
    .request_addr   (request_addr[2]),
    .request_wdata  (request_wdata[2]),
    .request_ready  (request_ready[2]),
    .response_valid (response_valid[2])
  );

  irc_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .tile_index       (3'd2),
    .feed_valid       (feed_valid[2]),
    .feed_tag         (feed_tag[2]),
    .feed_data        (feed_data[2]),
    .feed_credit      (feed_credit[2]),
    .bank_ce          (bank_ce[2]),
    .bank_we          (bank_we[2]),
    .bank_addr        (bank_addr[2]),
    .bank_wdata       (bank_wdata[2]),
    .bank_rdata       (bank_rdata[2]),
    .bank_yield       (bank_yield[2]),
    .sol_valid        (sol_valid[2]),
    .sol_output       (sol_output[2]),
    .sol_slot         (sol_slot[2]),
    .sol_column       (sol_column[2]),
    .sol_data         (sol_data[2]),
    .sol_exponent     (sol_exponent[2]),
    .sol_last         (sol_last[2]),
    .sol_clamp        (sol_clamp[2]),
    .sol_relay_credit (sol_relay_credit[2]),
    .sol_grant        (sol_grant[2]),
    .sol_grant_slot   (sol_grant_slot[2]),
    .piv_in_valid     (piv_in_valid[2]),
    .piv_in_tag       (piv_in_tag[2]),
    .piv_in_data      (piv_in_data[2]),
    .piv_in_credit    (piv_in_credit[2]),
    .piv_out_valid    (piv_out_valid[2]),
    .piv_out_tag      (piv_out_tag[2]),
    .piv_out_data     (piv_out_data[2]),
    .piv_out_credit   (piv_out_credit[2])
  );

  irc_bank u_bank3 (
    .clk            (clk),
    .reset          (clk_reset),
    .scan_en        (scan_en),
    .bank_ce        (bank_ce[3]),
    .bank_we        (bank_we[3]),
    .bank_addr      (bank_addr[3]),
    .bank_wdata     (bank_wdata[3]),
    .bank_rdata     (bank_rdata[3]),
    .bank_yield     (bank_yield[3]),
    .request_valid  (request_valid[3]),
    .request_write  (request_write[3]),
    .request_addr   (request_addr[3]),
    .request_wdata  (request_wdata[3]),
    .request_ready  (request_ready[3]),
    .response_valid (response_valid[3])
  );

  irc_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .tile_index       (3'd3),
    .feed_valid       (feed_valid[3]),
    .feed_tag         (feed_tag[3]),
    .feed_data        (feed_data[3]),
    .feed_credit      (feed_credit[3]),
    .bank_ce          (bank_ce[3]),
    .bank_we          (bank_we[3]),
    .bank_addr        (bank_addr[3]),
    .bank_wdata       (bank_wdata[3]),
    .bank_rdata       (bank_rdata[3]),
    .bank_yield       (bank_yield[3]),
    .sol_valid        (sol_valid[3]),
    .sol_output       (sol_output[3]),
    .sol_slot         (sol_slot[3]),
    .sol_column       (sol_column[3]),
    .sol_data         (sol_data[3]),
    .sol_exponent     (sol_exponent[3]),
    .sol_last         (sol_last[3]),
    .sol_clamp        (sol_clamp[3]),
    .sol_relay_credit (sol_relay_credit[3]),
    .sol_grant        (sol_grant[3]),
    .sol_grant_slot   (sol_grant_slot[3]),
    .piv_in_valid     (piv_in_valid[3]),
    .piv_in_tag       (piv_in_tag[3]),
    .piv_in_data      (piv_in_data[3]),
    .piv_in_credit    (piv_in_credit[3]),
    .piv_out_valid    (piv_out_valid[3]),
    .piv_out_tag      (piv_out_tag[3]),
    .piv_out_data     (piv_out_data[3]),
    .piv_out_credit   (piv_out_credit[3])
  );

  irc_bank u_bank4 (
    .clk            (clk),
    .reset          (clk_reset),
    .scan_en        (scan_en),
    .bank_ce        (bank_ce[4]),
    .bank_we        (bank_we[4]),
    .bank_addr      (bank_addr[4]),
    .bank_wdata     (bank_wdata[4]),
    .bank_rdata     (bank_rdata[4]),
    .bank_yield     (bank_yield[4]),
    .request_valid  (request_valid[4]),
    .request_write  (request_write[4]),
    .request_addr   (request_addr[4]),
    .request_wdata  (request_wdata[4]),
    .request_ready  (request_ready[4]),
    .response_valid (response_valid[4])
  );

  irc_tile u_tile4 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .tile_index       (3'd4),
    .feed_valid       (feed_valid[4]),
    .feed_tag         (feed_tag[4]),
    .feed_data        (feed_data[4]),
    .feed_credit      (feed_credit[4]),
    .bank_ce          (bank_ce[4]),
    .bank_we          (bank_we[4]),
    .bank_addr        (bank_addr[4]),
    .bank_wdata       (bank_wdata[4]),
    .bank_rdata       (bank_rdata[4]),
    .bank_yield       (bank_yield[4]),
    .sol_valid        (sol_valid[4]),
    .sol_output       (sol_output[4]),
    .sol_slot         (sol_slot[4]),
    .sol_column       (sol_column[4]),
    .sol_data         (sol_data[4]),
    .sol_exponent     (sol_exponent[4]),
    .sol_last         (sol_last[4]),
    .sol_clamp        (sol_clamp[4]),
    .sol_relay_credit (sol_relay_credit[4]),
    .sol_grant        (sol_grant[4]),
    .sol_grant_slot   (sol_grant_slot[4]),
    .piv_in_valid     (piv_in_valid[4]),
    .piv_in_tag       (piv_in_tag[4]),
    .piv_in_data      (piv_in_data[4]),
    .piv_in_credit    (piv_in_credit[4]),
    .piv_out_valid    (piv_out_valid[4]),
    .piv_out_tag      (piv_out_tag[4]),
    .piv_out_data     (piv_out_data[4]),
    .piv_out_credit   (piv_out_credit[4])
  );

  irc_bank u_bank5 (
    .clk            (clk),
    .reset          (clk_reset),
    .scan_en        (scan_en),
    .bank_ce        (bank_ce[5]),
    .bank_we        (bank_we[5]),
    .bank_addr      (bank_addr[5]),
    .bank_wdata     (bank_wdata[5]),
    .bank_rdata     (bank_rdata[5]),
    .bank_yield     (bank_yield[5]),
    .request_valid  (request_valid[5]),
    .request_write  (request_write[5]),
    .request_addr   (request_addr[5]),
    .request_wdata  (request_wdata[5]),
    .request_ready  (request_ready[5]),
    .response_valid (response_valid[5])
  );

  irc_tile u_tile5 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .tile_index       (3'd5),
    .feed_valid       (feed_valid[5]),
    .feed_tag         (feed_tag[5]),
    .feed_data        (feed_data[5]),
    .feed_credit      (feed_credit[5]),
    .bank_ce          (bank_ce[5]),
    .bank_we          (bank_we[5]),
    .bank_addr        (bank_addr[5]),
    .bank_wdata       (bank_wdata[5]),
    .bank_rdata       (bank_rdata[5]),
    .bank_yield       (bank_yield[5]),
    .sol_valid        (sol_valid[5]),
    .sol_output       (sol_output[5]),
    .sol_slot         (sol_slot[5]),
    .sol_column       (sol_column[5]),
    .sol_data         (sol_data[5]),
    .sol_exponent     (sol_exponent[5]),
    .sol_last         (sol_last[5]),
    .sol_clamp        (sol_clamp[5]),
    .sol_relay_credit (sol_relay_credit[5]),
    .sol_grant        (sol_grant[5]),
    .sol_grant_slot   (sol_grant_slot[5]),
    .piv_in_valid     (piv_in_valid[5]),
    .piv_in_tag       (piv_in_tag[5]),
    .piv_in_data      (piv_in_data[5]),
    .piv_in_credit    (piv_in_credit[5]),
    .piv_out_valid    (piv_out_valid[5]),
    .piv_out_tag      (piv_out_tag[5]),
    .piv_out_data     (piv_out_data[5]),
    .piv_out_credit   (piv_out_credit[5])
  );

  irc_bank u_bank6 (
    .clk            (clk),
    .reset          (clk_reset),
    .scan_en        (scan_en),
    .bank_ce        (bank_ce[6]),
    .bank_we        (bank_we[6]),
    .bank_addr      (bank_addr[6]),
    .bank_wdata     (bank_wdata[6]),
    .bank_rdata     (bank_rdata[6]),
    .bank_yield     (bank_yield[6]),
    .request_valid  (request_valid[6]),
    .request_write  (request_write[6]),
    .request_addr   (request_addr[6]),
    .request_wdata  (request_wdata[6]),
    .request_ready  (request_ready[6]),
    .response_valid (response_valid[6])
  );

  irc_tile u_tile6 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .tile_index       (3'd6),
    .feed_valid       (feed_valid[6]),
    .feed_tag         (feed_tag[6]),
    .feed_data        (feed_data[6]),
    .feed_credit      (feed_credit[6]),
    .bank_ce          (bank_ce[6]),
    .bank_we          (bank_we[6]),
    .bank_addr        (bank_addr[6]),
    .bank_wdata       (bank_wdata[6]),
    .bank_rdata       (bank_rdata[6]),
    .bank_yield       (bank_yield[6]),
    .sol_valid        (sol_valid[6]),
    .sol_output       (sol_output[6]),
    .sol_slot         (sol_slot[6]),
    .sol_column       (sol_column[6]),
    .sol_data         (sol_data[6]),
    .sol_exponent     (sol_exponent[6]),
    .sol_last         (sol_last[6]),
    .sol_clamp        (sol_clamp[6]),
    .sol_relay_credit (sol_relay_credit[6]),
    .sol_grant        (sol_grant[6]),
    .sol_grant_slot   (sol_grant_slot[6]),
    .piv_in_valid     (piv_in_valid[6]),
    .piv_in_tag       (piv_in_tag[6]),
    .piv_in_data      (piv_in_data[6]),
    .piv_in_credit    (piv_in_credit[6]),
    .piv_out_valid    (piv_out_valid[6]),
    .piv_out_tag      (piv_out_tag[6]),
    .piv_out_data     (piv_out_data[6]),
    .piv_out_credit   (piv_out_credit[6])
  );

  irc_bank u_bank7 (
    .clk            (clk),
    .reset          (clk_reset),
    .scan_en        (scan_en),
    .bank_ce        (bank_ce[7]),
    .bank_we        (bank_we[7]),
    .bank_addr      (bank_addr[7]),
    .bank_wdata     (bank_wdata[7]),
    .bank_rdata     (bank_rdata[7]),
    .bank_yield     (bank_yield[7]),
    .request_valid  (request_valid[7]),
    .request_write  (request_write[7]),
    .request_addr   (request_addr[7]),
    .request_wdata  (request_wdata[7]),
    .request_ready  (request_ready[7]),
    .response_valid (response_valid[7])
  );

  irc_tile u_tile7 (
    .clk              (clk),
    .rst_n            (tile_reset_n),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .tile_index       (3'd7),
    .feed_valid       (feed_valid[7]),
    .feed_tag         (feed_tag[7]),
    .feed_data        (feed_data[7]),
    .feed_credit      (feed_credit[7]),
    .bank_ce          (bank_ce[7]),
    .bank_we          (bank_we[7]),
    .bank_addr        (bank_addr[7]),
    .bank_wdata       (bank_wdata[7]),
    .bank_rdata       (bank_rdata[7]),
    .bank_yield       (bank_yield[7]),
    .sol_valid        (sol_valid[7]),
    .sol_output       (sol_output[7]),
    .sol_slot         (sol_slot[7]),
    .sol_column       (sol_column[7]),
    .sol_data         (sol_data[7]),
    .sol_exponent     (sol_exponent[7]),
    .sol_last         (sol_last[7]),
    .sol_clamp        (sol_clamp[7]),
    .sol_relay_credit (sol_relay_credit[7]),
    .sol_grant        (sol_grant[7]),
    .sol_grant_slot   (sol_grant_slot[7]),
    .piv_in_valid     (piv_in_valid[7]),
    .piv_in_tag       (piv_in_tag[7]),
    .piv_in_data      (piv_in_data[7]),
    .piv_in_credit    (piv_in_credit[7]),
    .piv_out_valid    (piv_out_valid[7]),
    .piv_out_tag      (piv_out_tag[7]),
    .piv_out_data     (piv_out_data[7]),
    .piv_out_credit   (piv_out_credit[7])
  );

  // Leave the top's own chains to layout
  // Scan stitching connects these pins, so the RTL ties the outputs low.
  assign scan_out[35:32] = 4'd0;

  // Mark the ends of the chain and the top's scan inputs as unused
  assign unused_signals = ^{scan_in[35:32], piv_in_credit[0], piv_out_valid[7], piv_out_tag[7], piv_out_data[7]};

endmodule
