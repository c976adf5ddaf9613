// Tile port checks

module irc_bench_tile_monitor (
  input  logic clk,
  input  logic armed,
  input  logic domain_reset,
  input  logic wgt_valid,
  input  logic wgt_ready,
  input  logic wgt_last
);

  import irc_bench_pkg::*;
  import irc_bench_tile_pkg::*;

  // Tile ports of the cycle being checked
  logic              tile_rst_n;
  logic [7:0]        feed_valid;
  logic [7:0][18:0]  feed_tag;
  logic [7:0][63:0]  feed_data;
  logic [7:0][1:0]   feed_credit;
  logic [7:0]        bank_ce;
  logic [7:0]        bank_we;
  logic [7:0][7:0]   bank_addr;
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
  logic [7:0]        piv_in_valid;
  logic [7:0][15:0]  piv_in_tag;
  logic [7:0][1:0]   piv_in_credit;
  logic [7:0]        piv_out_valid;
  logic [7:0][15:0]  piv_out_tag;
  logic [7:0][1:0]   piv_out_credit;
  logic [7:0][127:0] piv_in_data;
  logic [7:0][127:0] piv_out_data;

  // Engine of each tile in the same cycle
  logic [7:0][1:0]       beat_pop;
  logic [7:0][1:0][15:0] beat_tag;
  logic [7:0]            read_push;
  logic [7:0]            read_slot;
  logic [7:0][7:0]       read_first_address;
  logic [7:0][3:0]       read_first_words;
  logic [7:0][7:0]       read_second_address;
  logic [7:0][3:0]       read_second_words;
  logic [7:0]            pair_pop;
  logic [7:0][127:0]     pair_data;
  logic [7:0]            engine_issue;
  logic [7:0]            engine_issue_slot;
  logic [7:0][7:0]       engine_held;
  logic [7:0][7:0]       engine_word_wait;
  logic [7:0][7:0]       engine_slot;

  // Bench signals of the same cycle
  logic armed_sample;
  logic domain_reset_sample;
  logic wgt_taken_last;
  int samples_seen [8] = '{default: 0};
  bit rising_seen = 1'b0;

  // Feed word kinds
  localparam logic [2:0] KIND_NOISE = 3'd1;
  localparam logic [2:0] KIND_SNAP = 3'd2;
  localparam logic [2:0] KIND_CHAN = 3'd3;
  localparam logic [2:0] KIND_WBLK = 3'd5;

  localparam int FEED_BUFFER_WORDS = 16;
  localparam int SLOT_REGION_WORDS = 104;

  // A held column must be relayed within this many cycles; the specification gives no bound, so this one
  // is about one group interval, far above a relay that waits only for feed credits
  longint relay_bound = 4000;

  // Feed words and credits of each tile and slot
  int feed_held [8][2];
  int noise_words [8][2];
  int snap_words [8][2];
  int chan_words [8][2];
  int wblk_words [8][2];

  // Chain credits: held by a sender, open at a receiver, and counted over a group
  int chain_held [8][2];
  int chain_open [8][2];
  int chain_returned [8][2];
  int chain_arrived [8][2];
  int next_row [8][2];
  logic [7:0] y_columns [8][2];

  // Relay offers, one register a tile
  int offers_in_flight [8];
  bit offer_pending [8];
  bit offer_slot [8];
  logic [2:0] offer_column [8];
  logic [127:0] offer_data [8];
  logic [7:0] offer_exponent [8];
  longint offer_cycle [8];
  bit offer_late [8];
  logic [63:0] relayed [2];
  bit relay_open;
  logic [18:0] relay_tag;

  // Grants and output beats
  int grant_left [8][2];
  int next_grant_tile;
  int output_tile;
  int output_column;

  // Slots of the groups in admission order; the groups themselves are in tile_groups, as the bench offers them
  bit output_slots [$];
  bit leaving_slots [$];
  bit occupied [2];
  int admitted = 0;
  int admission [2];

  // Covariance rows of each tile and slot that have been written to the row panel
  logic [31:0] panel_rows [8][2];

  // Rows of L(J,K) as each tile received them, by slot and column K, and the bank words that each tile's
  // engine has asked for, in order: a store word as slot, column and word (64 s + 8 K + w), any other as -1
  logic [127:0] block_rows [8][2][8][4];
  logic [3:0] block_seen [8][2][8];
  int read_words [8][$];
  int beats_applied [8][2];
  int block_words_checked = 0;

  // Occupancy of each tile by group: cycles with a product issued, cycles in which a set is held by an
  // operation that is not a covariance row waiting for its SNAP word, and cycles of such waits alone
  localparam int COUNTED_GROUPS = 64;
  real occupancy [8][COUNTED_GROUPS];
  real waiting [8][COUNTED_GROUPS];
  int issued [8][COUNTED_GROUPS];

  // Figures that the directed runs read
  int busy_passes = 0;
  int full_passes = 0;
  int full_buffers [2];
  int store_overlaps = 0;

  // Beats in each tile's output register, waiting to reach the next tile's, and the worst hop
  typedef struct {
    logic [15:0]  tag;
    logic [127:0] data;
    longint       cycle;
  } hop_beat_t;
  hop_beat_t hop_beats [7][$];
  longint hop_worst [7] = '{default: 0};
  int hop_count [7] = '{default: 0};

  bit reset_seen = 1'b0;
  bit tile_reset_before = 1'b1;

  // Report a broken rule
  function automatic void violation(string text);
    fail({"tile ports: ", text});
  endfunction

  // Clear the state of one slot when its group leaves or the tiles are reset
  function automatic void clear_slot(int slot);
    for (int tile = 0; tile < 8; tile++) begin
      noise_words[tile][slot] = 0;
      snap_words[tile][slot] = 0;
      chan_words[tile][slot] = 0;
      wblk_words[tile][slot] = 0;
      chain_returned[tile][slot] = 0;
      chain_arrived[tile][slot] = 0;
      next_row[tile][slot] = 4 * tile + 4;
      y_columns[tile][slot] = 8'h00;
      panel_rows[tile][slot] = 32'h0;
      beats_applied[tile][slot] = 0;
      for (int column = 0; column < 8; column++)
        block_seen[tile][slot][column] = 4'h0;
    end
    relayed[slot] = 64'h0;
    occupied[slot] = 1'b0;
  endfunction

  function automatic void clear_all();
    for (int tile = 0; tile < 8; tile++) begin
      for (int slot = 0; slot < 2; slot++) begin
        feed_held[tile][slot] = 0;
        chain_held[tile][slot] = 0;
        chain_open[tile][slot] = 0;
        grant_left[tile][slot] = 0;
      end
      offers_in_flight[tile] = 0;
      offer_pending[tile] = 1'b0;
      offer_late[tile] = 1'b0;
      read_words[tile].delete();
      if (tile < 7)
        hop_beats[tile].delete();
      for (int group = 0; group < COUNTED_GROUPS; group++) begin
        occupancy[tile][group] = 0.0;
        waiting[tile][group] = 0.0;
        issued[tile][group] = 0;
      end
    end
    clear_slot(0);
    clear_slot(1);
    relay_open = 1'b0;
    next_grant_tile = 7;
    output_tile = 7;
    output_column = 0;
    output_slots.delete();
    leaving_slots.delete();
    admitted = 0;
  endfunction

  // Tiles that a feed word addresses
  function automatic logic [7:0] addressed(logic [18:0] tag);
    logic [2:0] kind;
    logic [6:0] index;
    logic [7:0] tiles;
    kind = tag[17:15];
    index = tag[14:8];
    tiles = 8'h00;
    for (int tile = 0; tile < 8; tile++) begin
      case (kind)
        KIND_NOISE: tiles[tile] = 1'b1;
        KIND_SNAP: tiles[tile] = tile <= int'(index[4:2]);
        KIND_CHAN: tiles[tile] = tile == int'(index);
        KIND_WBLK: tiles[tile] = tile < int'(index[6:4]);
        default: tiles[tile] = 1'b0;
      endcase
    end
    return tiles;
  endfunction

  // Hold a feed word to the table of kinds
  function automatic void check_feed_tag(logic [18:0] tag);
    logic [2:0] kind;
    logic [6:0] index;
    kind = tag[17:15];
    index = tag[14:8];
    if (kind == KIND_NOISE && index != 7'd0)
      violation($sformatf("NOISE word with index %0d", index));
    else if (kind == KIND_SNAP && index > 7'd31)
      violation($sformatf("SNAP word for port %0d", index));
    else if (kind == KIND_CHAN && index > 7'd7)
      violation($sformatf("CHAN word for tile %0d", index));
    else if (kind == KIND_WBLK && index[6:4] == 3'd0)
      violation("WBLK word of block 0");
    else if (kind != KIND_NOISE && kind != KIND_SNAP && kind != KIND_CHAN && kind != KIND_WBLK)
      violation($sformatf("feed word of kind %0d", kind));
    if (kind != KIND_WBLK && tag[7:0] != 8'h00)
      violation($sformatf("feed word of kind %0d with exponent field %h", kind, tag[7:0]));
  endfunction

  // Admit a group at its NOISE word
  function automatic void admit(bit slot);
    if (occupied[slot])
      violation($sformatf("NOISE word of slot %0d while the slot holds a group", slot));
    if (admitted == 0 && slot != 1'b0)
      violation("first group after reset took slot 1");
    occupied[slot] = 1'b1;
    admission[slot] = admitted;
    output_slots.push_back(slot);
    leaving_slots.push_back(slot);
    admitted++;
  endfunction

  // Feed port of every tile
  function automatic void watch_feed();
    logic [7:0] tiles;
    bit slot;
    logic [2:0] kind;
    logic [6:0] index;

    for (int tile = 0; tile < 8; tile++) begin
      for (int s = 0; s < 2; s++) begin
        if (feed_credit[tile][s]) begin
          feed_held[tile][s]--;
          if (feed_held[tile][s] < 0)
            violation($sformatf("tile %0d returned a feed credit of slot %0d with no word held", tile, s));
        end
      end
    end

    // Words on the bus, as tile 0 sees them
    if (feed_valid[0]) begin
      check_feed_tag(feed_tag[0]);
      slot = feed_tag[0][18];
      kind = feed_tag[0][17:15];
      index = feed_tag[0][14:8];
      if (kind == KIND_NOISE)
        admit(slot);
      else if (!occupied[slot])
        violation($sformatf("feed word of kind %0d for slot %0d, which holds no group", kind, slot));

      // Count other tiles' CHAN words that pass a full tile 0
      // Tile 0 takes the first word of each CHAN column at once, so after its own CHAN words it holds at most
      // 15 words of the slot. The count is reported, not required.
      if (kind == KIND_CHAN && index != 7'd0 && feed_held[0][slot] == FEED_BUFFER_WORDS)
        busy_passes++;

      // Relay words go back to back, word 0 first
      if (kind == KIND_WBLK) begin
        if (index[0] == 1'b0) begin
          if (relay_open)
            violation("relay word 0 while word 1 of the column before is due");
          relay_open = 1'b1;
          relay_tag = feed_tag[0];
        end else if (!relay_open || feed_tag[0] != {relay_tag[18:9], 1'b1, relay_tag[7:0]})
          violation($sformatf("relay word 1 %h does not follow its word 0 %h", feed_tag[0], relay_tag));
        else
          relay_open = 1'b0;
        check_relay(feed_tag[0], feed_data[0]);
      end else if (relay_open)
        violation("relay word 1 is not in the cycle after word 0");
    end else if (relay_open)
      violation("relay word 1 is not in the cycle after word 0");

    // Addressed words at each tile's port
    for (int tile = 0; tile < 8; tile++) begin
      if (feed_valid[tile]) begin
        tiles = addressed(feed_tag[tile]);
        slot = feed_tag[tile][18];
        kind = feed_tag[tile][17:15];

        // Count words that pass a tile they do not address while its buffer of their slot is full
        if (!tiles[tile] && feed_held[tile][slot] == FEED_BUFFER_WORDS)
          full_passes++;

        if (tiles[tile]) begin

          // Count the younger group's first SNAP words that reach a tile before the older group's covariance there is written
          if (kind == KIND_SNAP && snap_words[tile][slot] == 0 && older_open(tile, slot))
            store_overlaps++;

          feed_held[tile][slot]++;
          if (feed_held[tile][slot] > FEED_BUFFER_WORDS)
            violation($sformatf("feed buffer overflow: %0d words of slot %0d held at tile %0d",
                                feed_held[tile][slot], slot, tile));
          if (feed_held[tile][slot] == FEED_BUFFER_WORDS)
            full_buffers[slot]++;
          case (kind)
            KIND_NOISE: noise_words[tile][slot]++;
            KIND_SNAP: snap_words[tile][slot]++;
            KIND_CHAN: chan_words[tile][slot]++;
            KIND_WBLK: wblk_words[tile][slot]++;
            default: ;
          endcase
        end
      end
    end
  endfunction

  // Match a relay word with the offer that it carries
  function automatic void check_relay(logic [18:0] tag, logic [63:0] data);
    int tile;
    bit slot;
    bit half;
    logic [2:0] column;
    tile = int'(tag[14:12]);
    column = tag[11:9];
    half = tag[8];
    slot = tag[18];
    if (!offer_pending[tile] || offer_slot[tile] != slot || offer_column[tile] != column) begin
      violation($sformatf("relay of block %0d column %0d slot %0d, which tile %0d has not offered",
                          tile, column, slot, tile));
      return;
    end
    if (data != offer_data[tile][64 * half +: 64] || tag[7:0] != offer_exponent[tile])
      violation($sformatf("relay word %0d of block %0d column %0d carries %h exponent %h, offered %h exponent %h",
                          half, tile, column, data, tag[7:0], offer_data[tile][64 * half +: 64],
                          offer_exponent[tile]));
    if (half) begin
      if (relayed[slot][8 * tile + int'(column)])
        violation($sformatf("block %0d column %0d of slot %0d relayed twice", tile, column, slot));
      relayed[slot][8 * tile + int'(column)] = 1'b1;
      offer_pending[tile] = 1'b0;
    end
  endfunction

  // Result port of every tile
  function automatic void watch_results();
    bit slot;
    int group;
    for (int tile = 0; tile < 8; tile++) begin

      // Relay credit back to the tile
      if (sol_relay_credit[tile]) begin
        offers_in_flight[tile]--;
        if (offers_in_flight[tile] < 0)
          violation($sformatf("tile %0d got a relay credit with no offer in flight", tile));
      end

      // Grant of the next block
      if (sol_grant[tile]) begin
        slot = sol_grant_slot[tile];
        if (tile != next_grant_tile)
          violation($sformatf("grant to tile %0d while block %0d is next to leave", tile, next_grant_tile));
        if (grant_left[tile][slot] != 0)
          violation($sformatf("second grant to tile %0d slot %0d before its block left", tile, slot));
        grant_left[tile][slot] = WEIGHT_COLUMNS;
        next_grant_tile = tile == 0 ? 7 : tile - 1;
      end

      if (!sol_valid[tile])
        continue;
      slot = sol_slot[tile];

      // Relay offer: one in flight, none from tile 0
      if (!sol_output[tile]) begin
        if (tile == 0)
          violation("tile 0 made a relay offer");
        if (offers_in_flight[tile] != 0)
          violation($sformatf("tile %0d offered a column with its relay credit spent", tile));
        if (!occupied[slot])
          violation($sformatf("tile %0d offered a column of slot %0d, which holds no group", tile, slot));
        offers_in_flight[tile]++;
        offer_pending[tile] = 1'b1;
        offer_slot[tile] = slot;
        offer_column[tile] = sol_column[tile];
        offer_data[tile] = sol_data[tile];
        offer_exponent[tile] = sol_exponent[tile];
        offer_cycle[tile] = clk_cycles;
        offer_late[tile] = 1'b0;
        continue;
      end

      // Output beat: granted, in column order, in group order
      if (grant_left[tile][slot] == 0) begin
        violation($sformatf("tile %0d sent an output beat of slot %0d without a grant", tile, slot));
        continue;
      end
      if (int'(sol_column[tile]) != WEIGHT_COLUMNS - grant_left[tile][slot] || sol_last[tile] != (grant_left[tile][slot] == 1))
        violation($sformatf("tile %0d output beat column %0d last %b, expected column %0d", tile, sol_column[tile],
                            sol_last[tile], WEIGHT_COLUMNS - grant_left[tile][slot]));
      grant_left[tile][slot]--;
      if (output_slots.size() == 0) begin
        violation($sformatf("tile %0d sent an output beat before its group's NOISE word", tile));
        continue;
      end
      if (tile != output_tile || slot != output_slots[0] || int'(sol_column[tile]) != output_column)
        violation($sformatf("output beat of tile %0d slot %0d column %0d, expected block %0d slot %0d column %0d",
                            tile, slot, sol_column[tile], output_tile, output_slots[0], output_column));
      if (tile_groups.size() > 0) begin
        group = tile_groups[0];
        if (sol_clamp[tile] != block_clamp(group, tile))
          violation($sformatf("block %0d of group %0d has clamp flag %b, the model gives %b", tile, group,
                              sol_clamp[tile], block_clamp(group, tile)));
      end
      output_column++;
      if (output_column == WEIGHT_COLUMNS) begin
        output_column = 0;
        if (output_tile == 0) begin
          output_tile = 7;
          void'(output_slots.pop_front());
          if (tile_groups.size() > 0)
            void'(tile_groups.pop_front());
        end else
          output_tile--;
      end
    end

    // Held columns wait only for credits
    for (int tile = 1; tile < 8; tile++) begin
      if (offer_pending[tile] && !offer_late[tile] && clk_cycles - offer_cycle[tile] > relay_bound) begin
        violation($sformatf("column %0d of tile %0d held for %0d cycles without a relay", offer_column[tile],
                            tile, relay_bound));
        offer_late[tile] = 1'b1;
      end
    end
  endfunction

  // Pivot chain of every tile
  function automatic void watch_chain();
    bit slot;
    int source;
    int row;
    logic [15:0] tag;
    for (int tile = 0; tile < 8; tile++) begin
      for (int s = 0; s < 2; s++) begin
        if (piv_out_credit[tile][s])
          chain_held[tile][s]++;
        if (piv_in_credit[tile][s]) begin
          chain_open[tile][s]++;
          chain_returned[tile][s]++;
          if (chain_returned[tile][s] > CHAIN_ALLOWANCE[tile])
            violation($sformatf("tile %0d returned %0d chain credits of slot %0d, above its allowance of %0d",
                                tile, chain_returned[tile][s], s, CHAIN_ALLOWANCE[tile]));
        end
      end

      // Beats leave only on a credit from downstream; tile 7's output goes nowhere and needs none
      if (piv_out_valid[tile] && tile < 7) begin
        slot = piv_out_tag[tile][14];
        chain_held[tile][slot]--;
        if (chain_held[tile][slot] < 0)
          violation($sformatf("tile %0d sent a chain beat of slot %0d without a credit", tile, slot));
      end

      // Beats arrive only into places that the receiver opened
      if (!piv_in_valid[tile])
        continue;
      tag = piv_in_tag[tile];
      slot = tag[14];
      source = int'(tag[13:11]);
      chain_open[tile][slot]--;
      chain_arrived[tile][slot]++;
      if (chain_open[tile][slot] < 0)
        violation($sformatf("receive buffer overflow: beat of slot %0d reached tile %0d without a returned credit",
                            slot, tile));
      if (!occupied[slot])
        violation($sformatf("pivot beat %h at tile %0d names slot %0d, which holds no group", tag, tile, slot));
      if (source >= tile)
        violation($sformatf("pivot beat %h at tile %0d comes from block %0d", tag, tile, source));

      // A source's own beats: rows in index order, then each y column once
      if (source != tile - 1)
        continue;
      if (!tag[15]) begin
        row = int'(tag[4:0]);
        if (tag[10:8] != 3'd0 || row != next_row[source][slot])
          violation($sformatf("row beat %h from tile %0d, expected row %0d", tag, source, next_row[source][slot]));
        next_row[source][slot] = row + 1;
      end else begin
        if (next_row[source][slot] != 32)
          violation($sformatf("y column beat %h from tile %0d before its last row", tag, source));
        if (y_columns[source][slot][tag[10:8]])
          violation($sformatf("y column %0d of tile %0d slot %0d sent twice", tag[10:8], source, slot));
        y_columns[source][slot][tag[10:8]] = 1'b1;
      end
    end
  endfunction

  // Rows 4J to 31 of the row panel, all written once the covariance of the slot's group is done there
  function automatic logic [31:0] panel_mask(int tile);
    return 32'hFFFF_FFFF << (4 * tile);
  endfunction

  // Whether the other slot holds an older group whose covariance rows at the tile are not all written
  function automatic bit older_open(int tile, bit slot);
    bit other;
    other = !slot;
    return occupied[other] && admission[other] < admission[slot]
           && (panel_rows[tile][other] & panel_mask(tile)) != panel_mask(tile);
  endfunction

  // A slot's first write of a covariance row must wait for every covariance row of the older group, since the
  // two slots share the column store
  function automatic void watch_banks();
    int word;
    int row;
    bit slot;
    for (int tile = 0; tile < 8; tile++) begin
      if (!(bank_ce[tile] && bank_we[tile]) || int'(bank_addr[tile]) >= 2 * SLOT_REGION_WORDS)
        continue;
      slot = int'(bank_addr[tile]) >= SLOT_REGION_WORDS;
      word = int'(bank_addr[tile]) - int'(slot) * SLOT_REGION_WORDS;
      if (!occupied[slot] || word >= 2 * (32 - 4 * tile))
        continue;
      row = 4 * tile + word / 2;
      if (panel_rows[tile][slot][row])
        continue;
      if (older_open(tile, slot))
        violation($sformatf("tile %0d wrote covariance row %0d of slot %0d while rows %h of the older group in slot %0d were unwritten",
                            tile, row, slot, panel_mask(tile) & ~panel_rows[tile][!slot], !slot));
      panel_rows[tile][slot][row] = 1'b1;
    end
  endfunction

  // Bank word of a row of the panel, of row r of L(J,K), and of a solve column, in a slot's region
  function automatic int panel_word(bit slot, int tile, int row);
    return int'(slot) * SLOT_REGION_WORDS + 2 * (row - 4 * tile);
  endfunction

  function automatic int store_word(bit slot, int tile, int column);
    return int'(slot) * SLOT_REGION_WORDS + 2 * (32 - 4 * tile) + 8 * column;
  endfunction

  function automatic int solve_word(bit slot, int layer);
    return int'(slot) * SLOT_REGION_WORDS + 64 + 2 * layer;
  endfunction

  // Hold a beat that the engine applies to the bank reads it starts with: first the row of the beat's own
  // index or the solve column of its layer, then L(J,K) of the beat's own column K and slot, from the
  // block's first word. A diagonal row 4J+r needs rows 0 to r-1 of the block, and its own row is the beat.
  function automatic void apply_beat(int tile, logic [15:0] tag);
    bit slot;
    int column;
    int row;
    int first;
    int needed;
    int words;
    string beat;
    slot = tag[14];
    column = int'(tag[13:11]);
    row = int'(tag[4:0]);
    beat = tag[15] ? $sformatf("y column %0d of block %0d, slot %0d", tag[10:8], column, slot)
                   : $sformatf("row %0d of block %0d, slot %0d", row, column, slot);
    first = tag[15] ? solve_word(slot, int'(tag[10:8])) : panel_word(slot, tile, row);
    needed = (tag[15] || row >= 4 * tile + 4) ? 8 : 2 * (row - 4 * tile);
    words = int'(read_second_words[tile]);
    beats_applied[tile][slot]++;
    if (read_slot[tile] != slot)
      violation($sformatf("tile %0d applied %s with reads of slot %0d", tile, beat, read_slot[tile]));
    if (int'(read_first_address[tile]) != first || read_first_words[tile] != 4'd2)
      violation($sformatf("tile %0d applied %s to %0d words from word %0d, expected 2 from word %0d", tile, beat,
                          read_first_words[tile], read_first_address[tile], first));
    if (words % 2 != 0 || words < needed || words > 8
        || (words > 0 && int'(read_second_address[tile]) != store_word(slot, tile, column)))
      violation($sformatf("tile %0d applied %s with %0d words from word %0d, expected L(%0d,%0d) of the slot, %0d words from word %0d",
                          tile, beat, words, read_second_address[tile], tile, column, needed,
                          store_word(slot, tile, column)));

    // Label the words that the engine will take, in the order it takes them
    for (int word = 0; word < int'(read_first_words[tile]); word++)
      read_words[tile].push_back(-1);
    for (int word = 0; word < words; word++)
      read_words[tile].push_back(64 * int'(slot) + 8 * column + word);
  endfunction

  // Compare each word of L(J,K) that an engine takes with the row that the tile received for it
  function automatic void check_block_word(int tile, int label, logic [63:0] data);
    bit slot;
    int column;
    int row;
    bit half;
    logic [63:0] expected;
    slot = label / 64;
    column = (label / 8) % 8;
    row = (label % 8) / 2;
    half = label % 2;
    block_words_checked++;
    if (!block_seen[tile][slot][column][row]) begin
      violation($sformatf("tile %0d took word %0d of L(%0d,%0d) in slot %0d before row %0d of block %0d reached it",
                          tile, label % 8, tile, column, slot, 4 * tile + row, column));
      return;
    end
    expected = block_rows[tile][slot][column][row][64 * half +: 64];
    if (data !== expected)
      violation($sformatf("tile %0d took word %0d of L(%0d,%0d) in slot %0d as %h, row %0d of block %0d carried %h",
                          tile, label % 8, tile, column, slot, data, 4 * tile + row, column, expected));
  endfunction

  // Every pivot beat must be applied with the stored block of its own column and slot
  function automatic void watch_blocks();
    logic [15:0] tag;
    int label;
    bit applied;
    for (int tile = 0; tile < 8; tile++) begin

      // Keep the rows of L(J,K) that reach the tile
      tag = piv_in_tag[tile];
      if (piv_in_valid[tile] && !tag[15] && int'(tag[4:2]) == tile) begin
        block_rows[tile][tag[14]][tag[13:11]][tag[1:0]] = piv_in_data[tile];
        block_seen[tile][tag[14]][tag[13:11]][tag[1:0]] = 1'b1;
      end

      // Words taken by the engine, two a pair
      if (pair_pop[tile]) begin
        for (int half = 0; half < 2; half++) begin
          if (read_words[tile].size() == 0) begin
            violation($sformatf("tile %0d took a pair of bank words with none requested", tile));
            break;
          end
          label = read_words[tile].pop_front();
          if (label >= 0)
            check_block_word(tile, label, pair_data[tile][64 * half +: 64]);
        end
      end

      // Beats taken from the receive buffers, where rows above the tile's panel are dropped
      applied = 1'b0;
      for (int s = 0; s < 2; s++) begin
        if (!beat_pop[tile][s])
          continue;
        tag = beat_tag[tile][s];
        if (!tag[15] && int'(tag[4:0]) < 4 * tile)
          continue;
        if (tag[14] != s[0])
          violation($sformatf("tile %0d took beat %h from its receive buffer of slot %0d", tile, tag, s));
        if (!read_push[tile] || applied) begin
          violation($sformatf("tile %0d took beat %h from its receive buffer without the reads of its update", tile, tag));
          continue;
        end
        apply_beat(tile, tag);
        applied = 1'b1;
      end
      if (read_push[tile] && !applied) begin
        for (int word = 0; word < int'(read_first_words[tile]) + int'(read_second_words[tile]); word++)
          read_words[tile].push_back(-1);
      end
    end
  endfunction

  // Match each beat in tile J+1's output register with the same beat in tile J's, by tag and data
  // Tile J+1's own beats match none, and tile 7's output register is not read.
  function automatic void watch_hops();
    hop_beat_t beat;
    for (int tile = 1; tile < 8; tile++) begin
      if (!piv_out_valid[tile])
        continue;
      for (int index = 0; index < hop_beats[tile - 1].size(); index++) begin
        beat = hop_beats[tile - 1][index];
        if (beat.tag == piv_out_tag[tile] && beat.data == piv_out_data[tile]) begin
          hop_count[tile - 1]++;
          if (clk_cycles - beat.cycle > hop_worst[tile - 1])
            hop_worst[tile - 1] = clk_cycles - beat.cycle;
          hop_beats[tile - 1].delete(index);
          break;
        end
      end
    end
    for (int tile = 0; tile < 7; tile++) begin
      if (hop_beats[tile].size() > 0 && clk_cycles - hop_beats[tile][0].cycle > 64) begin
        violation($sformatf("beat %h of tile %0d's output register did not reach tile %0d's within 64 cycles",
                            hop_beats[tile][0].tag, tile, tile + 1));
        hop_beats[tile].delete(0);
      end
      if (piv_out_valid[tile])
        hop_beats[tile].push_back('{tag: piv_out_tag[tile], data: piv_out_data[tile], cycle: clk_cycles});
    end
  endfunction

  // Print the latency figures: the worst hop, the closest spacing of products into one accumulator,
  // and the counts of sends and starts held to their rules
  function automatic void report_latency();
    longint hops;
    int spacing;
    int accumulates;
    int sends;
    int starts;
    hops = 0;
    for (int tile = 0; tile < 7; tile++) begin
      note($sformatf("tile ports: hop from tile %0d to tile %0d: %0d beats, at most %0d cycles", tile, tile + 1,
                     hop_count[tile], hop_worst[tile]));
      if (tile != 3 && hop_worst[tile] > hops)
        hops = hop_worst[tile];
    end
    if (hop_count[3] == 0)
      $display("FIGURE hop_cycles_spine unmeasured");
    else
      $display("FIGURE hop_cycles_spine %0d", hop_worst[3]);
    if (hops == 0)
      $display("FIGURE hop_cycles unmeasured");
    else
      $display("FIGURE hop_cycles %0d", hops);
    spacing = 0;
    accumulates = 0;
    sends = 0;
    starts = 0;
    for (int tile = 0; tile < 8; tile++) begin
      note($sformatf("tile ports: tile %0d: %0d accumulates checked, closest spacing %0d; %0d direct sends, %0d triangle starts checked",
                     tile, accumulate_checked[tile], accumulate_spacing[tile], send_direct_checked[tile],
                     triangle_starts_checked[tile]));
      accumulates += accumulate_checked[tile];
      sends += send_direct_checked[tile];
      starts += triangle_starts_checked[tile];
      if (accumulate_spacing[tile] > 0 && (spacing == 0 || accumulate_spacing[tile] < spacing))
        spacing = accumulate_spacing[tile];
    end
    if (spacing == 0)
      $display("FIGURE accumulate_cycles unmeasured");
    else
      $display("FIGURE accumulate_cycles %0d", spacing);
    $display("FIGURE send_direct_count %0d", sends);
    $display("FIGURE triangle_starts_checked %0d", starts);
  endfunction

  // Group that a slot holds, or -1
  function automatic int slot_group(bit slot);
    return occupied[slot] && admission[slot] < COUNTED_GROUPS ? admission[slot] : -1;
  endfunction

  // Share each cycle of a tile out as the schedule model does: to the group of an issued product, else
  // among the operations holding sets, leaving out covariance rows waiting for a SNAP word, else to waits
  function automatic void watch_occupancy();
    logic [7:0] stalled;
    logic [7:0] sharing;
    int group;
    real share;
    for (int tile = 0; tile < 8; tile++) begin
      if (engine_issue[tile]) begin
        group = slot_group(engine_issue_slot[tile]);
        if (group >= 0) begin
          occupancy[tile][group] += 1.0;
          issued[tile][group]++;
        end
        continue;
      end
      stalled = engine_held[tile] & ~engine_word_wait[tile];
      sharing = stalled != 8'h00 ? stalled : engine_held[tile];
      if (sharing == 8'h00)
        continue;
      share = 1.0 / real'($countones(sharing));
      for (int set = 0; set < 8; set++) begin
        group = slot_group(engine_slot[tile][set]);
        if (!sharing[set] || group < 0)
          continue;
        if (stalled != 8'h00)
          occupancy[tile][group] += share;
        else
          waiting[tile][group] += share;
      end
    end
  endfunction

  // Tile 7 may already hold the grant of the next group's block, which waits for that group's NOISE word
  function automatic bit early_grant(int tile, int slot);
    return tile == 7 && grant_left[tile][slot] == WEIGHT_COLUMNS && next_grant_tile == 6;
  endfunction

  // Hold a leaving group's traffic to its fixed counts
  function automatic void check_group_end(bit slot);
    for (int tile = 0; tile < 8; tile++) begin
      if (noise_words[tile][slot] != 1 || snap_words[tile][slot] != 6 * (32 - 4 * tile)
          || chan_words[tile][slot] != 16 || wblk_words[tile][slot] != 16 * (7 - tile))
        violation($sformatf("tile %0d slot %0d took NOISE %0d, SNAP %0d, CHAN %0d, WBLK %0d words, expected 1, %0d, 16, %0d",
                            tile, slot, noise_words[tile][slot], snap_words[tile][slot], chan_words[tile][slot],
                            wblk_words[tile][slot], 6 * (32 - 4 * tile), 16 * (7 - tile)));
      if (feed_held[tile][slot] != 0)
        violation($sformatf("tile %0d holds %0d feed words of slot %0d after its group left", tile,
                            feed_held[tile][slot], slot));
      if (chain_returned[tile][slot] != CHAIN_ALLOWANCE[tile] || chain_arrived[tile][slot] != CHAIN_ALLOWANCE[tile])
        violation($sformatf("tile %0d slot %0d returned %0d chain credits and took %0d beats, expected %0d each",
                            tile, slot, chain_returned[tile][slot], chain_arrived[tile][slot], CHAIN_ALLOWANCE[tile]));
      if (chain_held[tile][slot] != 0)
        violation($sformatf("tile %0d holds %0d chain credits of slot %0d after its group left", tile,
                            chain_held[tile][slot], slot));
      if (tile < 7 && (next_row[tile][slot] != 32 || y_columns[tile][slot] != 8'hFF))
        violation($sformatf("tile %0d sent rows up to %0d and y columns %b of slot %0d", tile,
                            next_row[tile][slot] - 1, y_columns[tile][slot], slot));
      if (grant_left[tile][slot] != 0 && !early_grant(tile, slot))
        violation($sformatf("grant to tile %0d slot %0d dropped with %0d beats left", tile, slot,
                            grant_left[tile][slot]));
      if (beats_applied[tile][slot] != tile * (40 - 4 * tile))
        violation($sformatf("tile %0d applied %0d pivot beats of slot %0d, expected %0d", tile,
                            beats_applied[tile][slot], slot, tile * (40 - 4 * tile)));
    end
    if (relayed[slot] != RELAYED_COLUMNS)
      violation($sformatf("columns relayed for slot %0d: %h, expected every column of blocks 1 to 7",
                          slot, relayed[slot]));
    clear_slot(slot);
  endfunction

  // Print what the directed runs reached
  function automatic void report();
    note($sformatf("tile ports: %0d groups admitted, %0d CHAN words passed a full tile 0, %0d words passed a full tile that they do not address, %0d younger first ports met an open covariance, feed buffers full %0d and %0d times in slots 0 and 1, %0d words of L(J,K) compared",
                   admitted, busy_passes, full_passes, store_overlaps, full_buffers[0], full_buffers[1],
                   block_words_checked));
    report_latency();
    if (test_name == "workload")
      report_occupancy();
  endfunction

  // Average each tile's occupancy over the steady groups, leaving out the first third, which fill the
  // slots, and the last group, which runs alone, as the schedule model does
  function automatic void report_occupancy();
    int first;
    int last;
    real total;
    real waits;
    real products;
    first = admitted / 3 > 1 ? admitted / 3 : 1;
    last = admitted - 2;
    if (last < first || last >= COUNTED_GROUPS) begin
      violation($sformatf("no steady groups to measure occupancy over, %0d admitted", admitted));
      return;
    end
    for (int tile = 0; tile < 8; tile++) begin
      total = 0.0;
      waits = 0.0;
      products = 0.0;
      for (int group = first; group <= last; group++) begin
        total += occupancy[tile][group];
        waits += waiting[tile][group];
        products += real'(issued[tile][group]);
      end
      total /= real'(last - first + 1);
      waits /= real'(last - first + 1);
      products /= real'(last - first + 1);
      note($sformatf("tile ports: tile %0d occupied %0.1f cycles a group over groups %0d to %0d: %0.1f issue, %0.1f held, %0.1f waits",
                     tile, total, first, last, products, total - products, waits));
      $display("FIGURE occupancy_tile%0d %0d", tile, int'(total));
    end
  endfunction

  // Check that nothing is left in flight once every group has left
  function automatic void check_idle();
    for (int tile = 0; tile < 8; tile++) begin
      for (int s = 0; s < 2; s++) begin
        if (feed_held[tile][s] != 0 || chain_held[tile][s] != 0 || chain_open[tile][s] != 0
            || (grant_left[tile][s] != 0 && !early_grant(tile, s)))
          violation($sformatf("idle tile %0d slot %0d: feed words %0d, chain credits held %0d and open %0d, grant %0d",
                              tile, s, feed_held[tile][s], chain_held[tile][s], chain_open[tile][s],
                              grant_left[tile][s]));
      end
      if (offers_in_flight[tile] != 0 || offer_pending[tile])
        violation($sformatf("idle tile %0d has an offer in flight", tile));
    end
    if (occupied[0] || occupied[1])
      violation($sformatf("slots %b still hold groups with none expected", {occupied[1], occupied[0]}));
    note($sformatf("tile ports idle: %0d groups admitted since reset", admitted));
  endfunction

  // Watch every tile port, and answer the bench's requests
  initial begin
    clear_all();
    full_buffers = '{0, 0};
    tile_ports_watched = 1'b1;
  end

  always @(tile_idle_check)
    check_idle();

  always @(tile_report)
    report();

  // Give the bench the figures that its runs read
  function automatic void publish();
    tile_occupied = occupied;
    tile_leaving_slot = leaving_slots.size() > 0 ? leaving_slots[0] : 1'b0;
    tile_relayed = relayed;
    tile_full_buffers = full_buffers;
    tile_admitted = admitted;
    tile_busy_passes = busy_passes;
    tile_full_passes = full_passes;
    tile_store_overlaps = store_overlaps;
  endfunction

  // Take the bench's own signals with the tiles' samples
  always @(posedge clk) begin
    armed_sample = armed;
    domain_reset_sample = domain_reset;
    wgt_taken_last = wgt_valid && wgt_ready && wgt_last && !domain_reset;
    rising_seen = 1'b1;
  end

  // Gather every tile's ports from its bound sampler
  function automatic void gather();
    for (int tile = 0; tile < 8; tile++) begin
      if (tile_sample_count[tile] != samples_seen[tile] + 1)
        violation($sformatf("tile %0d was sampled %0d times in one cycle", tile, tile_sample_count[tile] - samples_seen[tile]));
      samples_seen[tile] = tile_sample_count[tile];
      feed_valid[tile] = tile_samples[tile].feed_valid;
      feed_tag[tile] = tile_samples[tile].feed_tag;
      feed_data[tile] = tile_samples[tile].feed_data;
      feed_credit[tile] = tile_samples[tile].feed_credit;
      bank_ce[tile] = tile_samples[tile].bank_ce;
      bank_we[tile] = tile_samples[tile].bank_we;
      bank_addr[tile] = tile_samples[tile].bank_addr;
      sol_valid[tile] = tile_samples[tile].sol_valid;
      sol_output[tile] = tile_samples[tile].sol_output;
      sol_slot[tile] = tile_samples[tile].sol_slot;
      sol_column[tile] = tile_samples[tile].sol_column;
      sol_data[tile] = tile_samples[tile].sol_data;
      sol_exponent[tile] = tile_samples[tile].sol_exponent;
      sol_last[tile] = tile_samples[tile].sol_last;
      sol_clamp[tile] = tile_samples[tile].sol_clamp;
      sol_relay_credit[tile] = tile_samples[tile].sol_relay_credit;
      sol_grant[tile] = tile_samples[tile].sol_grant;
      sol_grant_slot[tile] = tile_samples[tile].sol_grant_slot;
      piv_in_valid[tile] = tile_samples[tile].piv_in_valid;
      piv_in_tag[tile] = tile_samples[tile].piv_in_tag;
      piv_in_credit[tile] = tile_samples[tile].piv_in_credit;
      piv_out_valid[tile] = tile_samples[tile].piv_out_valid;
      piv_out_tag[tile] = tile_samples[tile].piv_out_tag;
      piv_out_credit[tile] = tile_samples[tile].piv_out_credit;
      piv_in_data[tile] = tile_samples[tile].piv_in_data;
      piv_out_data[tile] = tile_samples[tile].piv_out_data;
      beat_pop[tile] = tile_samples[tile].beat_pop;
      beat_tag[tile] = tile_samples[tile].beat_tag;
      read_push[tile] = tile_samples[tile].read_push;
      read_slot[tile] = tile_samples[tile].read_slot;
      read_first_address[tile] = tile_samples[tile].read_first_address;
      read_first_words[tile] = tile_samples[tile].read_first_words;
      read_second_address[tile] = tile_samples[tile].read_second_address;
      read_second_words[tile] = tile_samples[tile].read_second_words;
      pair_pop[tile] = tile_samples[tile].pair_pop;
      pair_data[tile] = tile_samples[tile].pair_data;
      engine_issue[tile] = tile_samples[tile].engine_issue;
      engine_issue_slot[tile] = tile_samples[tile].engine_issue_slot;
      engine_held[tile] = tile_samples[tile].engine_held;
      engine_word_wait[tile] = tile_samples[tile].engine_word_wait;
      engine_slot[tile] = tile_samples[tile].engine_slot;
    end
    tile_rst_n = tile_samples[0].rst_n;
  endfunction

  // Check one cycle
  function automatic void check_cycle();
    if (domain_reset_sample && !reset_seen)
      tile_groups.delete();
    reset_seen = domain_reset_sample;
    gather();

    // Tiles ignore their ports from their own reset to one cycle after it
    if (!armed_sample || tile_rst_n !== 1'b1 || tile_reset_before)
      clear_all();
    else begin
      watch_feed();
      watch_banks();
      watch_results();
      watch_blocks();
      watch_occupancy();
      watch_chain();
      watch_hops();
      if (wgt_taken_last) begin
        if (leaving_slots.size() == 0)
          violation("last weight beat of a group that was never admitted");
        else
          check_group_end(leaving_slots.pop_front());
      end
    end
    tile_reset_before = tile_rst_n !== 1'b1;
    publish();
  endfunction

  // Check at the falling edge, once every sampler has run
  always @(negedge clk) begin
    if (rising_seen)
      check_cycle();
  end

endmodule
