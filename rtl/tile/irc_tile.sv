// Block-column tile

module irc_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic [2:0]   tile_index,
  input  logic         feed_valid,
  input  logic [18:0]  feed_tag,
  input  logic [63:0]  feed_data,
  output logic [1:0]   feed_credit,
  output logic         bank_ce,
  output logic         bank_we,
  output logic [7:0]   bank_addr,
  output logic [63:0]  bank_wdata,
  input  logic [63:0]  bank_rdata,
  input  logic         bank_yield,
  output logic         sol_valid,
  output logic         sol_output,
  output logic         sol_slot,
  output logic [2:0]   sol_column,
  output logic [127:0] sol_data,
  output logic [7:0]   sol_exponent,
  output logic         sol_last,
  output logic         sol_clamp,
  input  logic         sol_relay_credit,
  input  logic         sol_grant,
  input  logic         sol_grant_slot,
  input  logic         piv_in_valid,
  input  logic [15:0]  piv_in_tag,
  input  logic [127:0] piv_in_data,
  output logic [1:0]   piv_in_credit,
  output logic         piv_out_valid,
  output logic [15:0]  piv_out_tag,
  output logic [127:0] piv_out_data,
  input  logic [1:0]   piv_out_credit
);

  // Feed word kinds
  localparam logic [2:0] KIND_NOISE = 3'd1;
  localparam logic [2:0] KIND_SNAP  = 3'd2;
  localparam logic [2:0] KIND_CHAN  = 3'd3;
  localparam logic [2:0] KIND_WBLK  = 3'd5;

  logic         reset_n_retimed;
  logic         reset;
  logic [2:0]   index_register;
  logic         feed_valid_register;
  logic [18:0]  feed_tag_register;
  logic [63:0]  feed_data_register;
  logic [63:0]  bank_rdata_register;
  logic         bank_yield_register;
  logic         relay_credit_register;
  logic         grant_register;
  logic         grant_slot_register;
  logic         piv_in_valid_register;
  logic [15:0]  piv_in_tag_register;
  logic [127:0] piv_in_data_register;
  logic [1:0]   piv_out_credit_register;

  logic [2:0]   feed_kind;
  logic [6:0]   feed_index;
  logic         feed_addressed;
  logic         column_arrive;
  logic [1:0]   feed_waiting;
  logic [1:0]   feed_push;
  logic [1:0]   feed_empty;
  logic [1:0][81:0] feed_head;
  logic [1:0][17:0] feed_head_tag;
  logic [1:0][63:0] feed_head_data;
  logic [1:0]   feed_removed;
  logic [1:0]         beat_available;
  logic [1:0][15:0]   beat_tag;
  logic [1:0][127:0]  beat_data;
  logic [1:0]         beat_pop;
  logic         own_valid;
  logic [15:0]  own_tag;
  logic [127:0] own_data;
  logic         own_ready;
  logic [1:0]   own_credit;
  logic [1:0]   group_start;
  logic [1:0]   chain_credit;
  logic         chain_valid;
  logic [15:0]  chain_tag;
  logic [127:0] chain_data;
  logic         store_push;
  logic [7:0]   store_address;
  logic [127:0] store_data;
  logic         store_free;
  logic         write_push;
  logic [7:0]   write_address;
  logic [63:0]  write_data;
  logic [4:0]   write_count;
  logic         read_push;
  logic [7:0]   read_first_address;
  logic [3:0]   read_first_words;
  logic [7:0]   read_second_address;
  logic [3:0]   read_second_words;
  logic         read_slot;
  logic         read_room;
  logic [1:0]   read_finish;
  logic         pair_valid;
  logic [127:0] pair_data;
  logic         pair_pop;
  logic         port_ce;
  logic         port_we;
  logic [7:0]   port_addr;
  logic [63:0]  port_wdata;
  logic         result_valid;
  logic         result_output;
  logic         result_slot;
  logic [2:0]   result_column;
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
      relay_credit_register   <= 1'b0;
      grant_register          <= 1'b0;
      grant_slot_register     <= 1'b0;
      piv_in_valid_register   <= 1'b0;
      piv_in_tag_register     <= '0;
      piv_in_data_register    <= '0;
      piv_out_credit_register <= '0;
    end else begin
      index_register          <= tile_index;
      feed_valid_register     <= feed_valid;
      feed_tag_register       <= feed_tag;
      feed_data_register      <= feed_data;
      bank_rdata_register     <= bank_rdata;
      bank_yield_register     <= bank_yield;
      relay_credit_register   <= sol_relay_credit;
      grant_register          <= sol_grant;
      grant_slot_register     <= sol_grant_slot;
      piv_in_valid_register   <= piv_in_valid;
      piv_in_tag_register     <= piv_in_tag;
      piv_in_data_register    <= piv_in_data;
      piv_out_credit_register <= piv_out_credit;
    end
  end

  // Keep only the words that address this tile
  assign feed_kind  = feed_tag_register[17:15];
  assign feed_index = feed_tag_register[14:8];

  always_comb begin
    case (feed_kind)
      KIND_NOISE: feed_addressed = 1'b1;
      KIND_SNAP:  feed_addressed = (feed_index[4:2] >= index_register);
      KIND_CHAN:  feed_addressed = (feed_index == {4'd0, index_register});
      KIND_WBLK:  feed_addressed = (feed_index[6:4] > index_register);
      default:    feed_addressed = 1'b0;
    endcase
  end

  // Pass the diagonal ports' SNAP words to the column store
  assign column_arrive = feed_valid_register && (feed_kind == KIND_SNAP) && (feed_index[4:2] == index_register);

  // Feed buffer of each slot
  // A word in the input register is the head at once when its slot's buffer is empty, and enters the
  // buffer only if the engine does not take it in that cycle, so that a staged residual is at the
  // multiplier five stages after its read.
  for (genvar slot = 0; slot < 2; slot++) begin : g_feed
    logic arriving;
    logic bypass;

    assign arriving             = feed_valid_register && feed_addressed && (feed_tag_register[18] == slot[0]);
    assign bypass               = feed_empty[slot];
    assign feed_waiting[slot]   = !feed_empty[slot] || arriving;
    assign feed_push[slot]      = arriving && !(bypass && feed_removed[slot]);
    assign feed_head_tag[slot]  = bypass ? feed_tag_register[17:0] : feed_head[slot][81:64];
    assign feed_head_data[slot] = bypass ? feed_data_register : feed_head[slot][63:0];

    irc_tile_fifo #(
      .DEPTH         (16),
      .POINTER_WIDTH (4),
      .WIDTH         (82)
    ) u_feed_buffer (
      .clk         (clk),
      .reset       (reset),
      .test_enable (scan_en),
      .push        (feed_push[slot]),
      .push_data   ({feed_tag_register[17:0], feed_data_register}),
      .pop         (feed_removed[slot] && !bypass),
      .empty       (feed_empty[slot]),
      .head        (feed_head[slot])
    );
  end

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
    .own_credit     (own_credit),
    .beat_available (beat_available),
    .beat_tag       (beat_tag),
    .beat_data      (beat_data),
    .beat_pop       (beat_pop)
  );

  // Bank access
  irc_tile_bank_port u_bank_port (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .yield               (bank_yield_register),
    .store_push          (store_push),
    .store_address       (store_address),
    .store_data          (store_data),
    .store_free          (store_free),
    .write_push          (write_push),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_count         (write_count),
    .read_push           (read_push),
    .read_first_address  (read_first_address),
    .read_first_words    (read_first_words),
    .read_second_address (read_second_address),
    .read_second_words   (read_second_words),
    .read_slot           (read_slot),
    .read_room           (read_room),
    .read_finish         (read_finish),
    .pair_valid          (pair_valid),
    .pair_data           (pair_data),
    .pair_pop            (pair_pop),
    .read_data           (bank_rdata_register),
    .bank_ce             (port_ce),
    .bank_we             (port_we),
    .bank_addr           (port_addr),
    .bank_wdata          (port_wdata)
  );

  // Engine
  irc_tile_engine u_engine (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (scan_en),
    .tile_index          (index_register),
    .feed_waiting        (feed_waiting),
    .column_arrive       (column_arrive),
    .column_arrive_slot  (feed_tag_register[18]),
    .column_arrive_port  (feed_index[1:0]),
    .column_arrive_data  (feed_data_register),
    .feed_tag            (feed_head_tag),
    .feed_data           (feed_head_data),
    .feed_pop            (feed_removed),
    .beat_available      (beat_available),
    .beat_tag            (beat_tag),
    .beat_data           (beat_data),
    .beat_pop            (beat_pop),
    .own_valid           (own_valid),
    .own_tag             (own_tag),
    .own_data            (own_data),
    .own_ready           (own_ready),
    .own_credit          (own_credit),
    .group_start         (group_start),
    .store_push          (store_push),
    .store_address       (store_address),
    .store_data          (store_data),
    .store_free          (store_free),
    .write_push          (write_push),
    .write_address       (write_address),
    .write_data          (write_data),
    .write_count         (write_count),
    .read_push           (read_push),
    .read_first_address  (read_first_address),
    .read_first_words    (read_first_words),
    .read_second_address (read_second_address),
    .read_second_words   (read_second_words),
    .read_slot           (read_slot),
    .read_room           (read_room),
    .read_finish         (read_finish),
    .pair_valid          (pair_valid),
    .pair_data           (pair_data),
    .pair_pop            (pair_pop),
    .sol_valid           (result_valid),
    .sol_output          (result_output),
    .sol_slot            (result_slot),
    .sol_column          (result_column),
    .sol_data            (result_data),
    .sol_exponent        (result_exponent),
    .sol_last            (result_last),
    .sol_clamp           (result_clamp),
    .relay_credit        (relay_credit_register),
    .grant               (grant_register),
    .grant_slot          (grant_slot_register)
  );

  // Register the outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      feed_credit   <= '0;
      bank_ce       <= 1'b0;
      bank_we       <= 1'b0;
      bank_addr     <= '0;
      bank_wdata    <= '0;
      sol_valid     <= 1'b0;
      sol_output    <= 1'b0;
      sol_slot      <= 1'b0;
      sol_column    <= '0;
      sol_data      <= '0;
      sol_exponent  <= '0;
      sol_last      <= 1'b0;
      sol_clamp     <= 1'b0;
      piv_in_credit <= '0;
      piv_out_valid <= 1'b0;
      piv_out_tag   <= '0;
      piv_out_data  <= '0;
    end else begin
      feed_credit   <= feed_removed;
      bank_ce       <= port_ce;
      bank_we       <= port_we;
      bank_addr     <= port_addr;
      bank_wdata    <= port_wdata;
      sol_valid     <= result_valid;
      sol_output    <= result_output;
      sol_slot      <= result_slot;
      sol_column    <= result_column;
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
