// Block-column tile

module irc_tile #(
  parameter int CELLS = irc_config::MAC_CELLS
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   tile_index,
  input  logic         feed_valid,
  input  logic [8:0]   feed_tag,
  input  logic [63:0]  feed_data,
  output logic         feed_credit,
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [63:0]  bank_wdata,
  input  logic [63:0]  bank_rdata,
  input  logic         bank_yield,
  output logic         sol_valid,
  output logic [127:0] sol_data,
  output logic [7:0]   sol_exponent,
  output logic         sol_last,
  output logic         sol_clamp,
  input  logic         sol_credit,
  input  logic         piv_in_valid,
  input  logic [15:0]  piv_in_tag,
  input  logic [127:0] piv_in_data,
  output logic         piv_in_credit,
  output logic         piv_out_valid,
  output logic [15:0]  piv_out_tag,
  output logic [127:0] piv_out_data,
  input  logic         piv_out_credit
);

  logic         reset_n_retimed;
  logic         reset;
  logic [2:0]   index_register;
  logic         feed_valid_register;
  logic [8:0]   feed_tag_register;
  logic [63:0]  feed_data_register;
  logic [63:0]  bank_rdata_register;
  logic         bank_yield_register;
  logic         sol_credit_register;
  logic         piv_in_valid_register;
  logic [15:0]  piv_in_tag_register;
  logic [127:0] piv_in_data_register;
  logic         piv_out_credit_register;

  logic         feed_empty;
  logic [72:0]  feed_head;
  logic         feed_pop;
  logic         beat_available;
  logic [15:0]  beat_tag;
  logic [127:0] beat_data;
  logic         beat_pop;
  logic         own_valid;
  logic [15:0]  own_tag;
  logic [127:0] own_data;
  logic         own_ready;
  logic         group_start;
  logic         chain_credit;
  logic         chain_valid;
  logic [15:0]  chain_tag;
  logic [127:0] chain_data;
  logic         stream_start;
  logic [7:0]   stream_address;
  logic [6:0]   stream_words;
  logic         stream_stride;
  logic         read_hold;
  logic [7:0]   read_limit;
  logic         row_single;
  logic         row_valid;
  logic [127:0] row_data;
  logic         row_pop;
  logic         write_push;
  logic [7:0]   write_address;
  logic [63:0]  write_data;
  logic         write_last;
  logic         row_written;
  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [63:0]  port_wdata;
  logic         result_valid;
  logic [127:0] result_data;
  logic [7:0]   result_exponent;
  logic         result_last;
  logic         result_clamp;

  // Retime the synchronized reset; this flop is the reset pipeline itself
  always_ff @(posedge clk) begin
    reset_n_retimed <= rst_n;
  end

  assign reset = !reset_n_retimed;

  // Scan chains are stitched in layout
  assign scan_out = 4'b0000;

  // Register the inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      index_register          <= '0;
      feed_valid_register     <= 1'b0;
      feed_tag_register       <= '0;
      feed_data_register      <= '0;
      bank_rdata_register     <= '0;
      bank_yield_register     <= 1'b0;
      sol_credit_register     <= 1'b0;
      piv_in_valid_register   <= 1'b0;
      piv_in_tag_register     <= '0;
      piv_in_data_register    <= '0;
      piv_out_credit_register <= 1'b0;
    end else begin
      index_register          <= tile_index;
      feed_valid_register     <= feed_valid;
      feed_tag_register       <= feed_tag;
      feed_data_register      <= feed_data;
      bank_rdata_register     <= bank_rdata;
      bank_yield_register     <= bank_yield;
      sol_credit_register     <= sol_credit;
      piv_in_valid_register   <= piv_in_valid;
      piv_in_tag_register     <= piv_in_tag;
      piv_in_data_register    <= piv_in_data;
      piv_out_credit_register <= piv_out_credit;
    end
  end

  // Feed input buffer
  irc_tile_fifo #(
    .DEPTH         (8),
    .POINTER_WIDTH (3),
    .WIDTH         (73)
  ) u_feed_buffer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (scan_en),
    .push        (feed_valid_register),
    .push_data   ({feed_tag_register, feed_data_register}),
    .pop         (feed_pop),
    .empty       (feed_empty),
    .head        (feed_head)
  );

  // Pivot chain
  irc_tile_chain u_chain (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .tile_index     (index_register),
    .group_start    (group_start),
    .in_valid       (piv_in_valid_register),
    .in_tag         (piv_in_tag_register),
    .in_data        (piv_in_data_register),
    .in_credit      (chain_credit),
    .out_valid      (chain_valid),
    .out_tag        (chain_tag),
    .out_data       (chain_data),
    .out_credit     (piv_out_credit_register),
    .own_valid      (own_valid),
    .own_tag        (own_tag),
    .own_data       (own_data),
    .own_ready      (own_ready),
    .beat_available (beat_available),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .beat_pop       (beat_pop)
  );

  // Bank access
  irc_tile_bank_port u_bank_port (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .yield          (bank_yield_register),
    .stream_start   (stream_start),
    .stream_address (stream_address),
    .stream_words   (stream_words),
    .stream_stride  (stream_stride),
    .read_hold      (read_hold),
    .read_limit     (read_limit),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_pop        (row_pop),
    .row_single     (row_single),
    .write_push     (write_push),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_last     (write_last),
    .row_written    (row_written),
    .read_data      (bank_rdata_register),
    .bank_ce        (port_ce),
    .bank_we        (port_we),
    .bank_addr      (port_addr),
    .bank_wdata     (port_wdata)
  );

  // Engine
  irc_tile_engine #(
    .CELLS (CELLS)
  ) u_engine (
    .clk            (clk),
    .reset          (reset),
    .test_enable    (scan_en),
    .tile_index     (index_register),
    .feed_available (!feed_empty),
    .feed_tag       (feed_head[72:64]),
    .feed_data      (feed_head[63:0]),
    .feed_pop       (feed_pop),
    .beat_available (beat_available),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .beat_pop       (beat_pop),
    .own_valid      (own_valid),
    .own_tag        (own_tag),
    .own_data       (own_data),
    .own_ready      (own_ready),
    .group_start    (group_start),
    .stream_start   (stream_start),
    .stream_address (stream_address),
    .stream_words   (stream_words),
    .stream_stride  (stream_stride),
    .read_hold      (read_hold),
    .read_limit     (read_limit),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .row_pop        (row_pop),
    .row_single     (row_single),
    .write_push     (write_push),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_last     (write_last),
    .row_written    (row_written),
    .sol_valid      (result_valid),
    .sol_data       (result_data),
    .sol_exponent   (result_exponent),
    .sol_last       (result_last),
    .sol_clamp      (result_clamp),
    .sol_credit     (sol_credit_register)
  );

  // Register the outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      feed_credit   <= 1'b0;
      bank_ce       <= 1'b0;
      bank_we       <= 1'b0;
      bank_addr     <= '0;
      bank_wdata    <= '0;
      sol_valid     <= 1'b0;
      sol_data      <= '0;
      sol_exponent  <= '0;
      sol_last      <= 1'b0;
      sol_clamp     <= 1'b0;
      piv_in_credit <= 1'b0;
      piv_out_valid <= 1'b0;
      piv_out_tag   <= '0;
      piv_out_data  <= '0;
    end else begin
      feed_credit   <= feed_pop;
      bank_ce       <= port_ce;
      bank_we       <= port_we;
      bank_addr     <= port_addr;
      bank_wdata    <= port_wdata;
      sol_valid     <= result_valid;
      sol_data      <= result_data;
      sol_exponent  <= result_exponent;
      sol_last      <= result_last;
      sol_clamp     <= result_clamp;
      piv_in_credit <= chain_credit;
      piv_out_valid <= chain_valid;
      piv_out_tag   <= chain_tag;
      piv_out_data  <= chain_data;
    end
  end

endmodule
