// Operand path latency

// Waypoints of the operand paths
// Every RTL signal that the paths are tracked through is named here and nowhere else. J is the
// tile and its bank, and the paths run from irc_top. Each register a word enters is one stage:
// fixed-delay hops count their measured cycles, and the register that takes a word from a buffer
// where it waited counts one. The feed input register's word heads an empty feed buffer, so a
// residual that the engine does not take at once has begun its wait there. Its push into the
// buffer adds no stage, and the choice register that ends the wait counts one.
//
//   Path       Waypoints, in order
//   all bank   macro read, wrapper's read register
//   bank pair  tile input register, pair buffer (waits), choice register, operand register
//   bank row   tile input register, pair buffer (waits), row registers (wait), operand register
//   residual   sequencer's root register, tile feed input register, choice register (at once,
//              or after a wait in the feed buffer), operand register
//   column     as the residual to the feed input register, then column store (waits),
//              operand register

// Bank wrapper J: a tile read is bank_ce & !bank_we into u_ram, a feeder read a served request
`define WAY_MACRO_READ(J)      (u_bank``J.ram_ce && !u_bank``J.ram_we)
`define WAY_MACRO_TILE(J)      u_bank``J.bank_ce
`define WAY_MACRO_WORD(J)      u_bank``J.u_ram.memory[u_bank``J.ram_addr]
`define WAY_WRAPPER_LOAD(J)    u_bank``J.read_issued
`define WAY_WRAPPER_WORD(J)    u_bank``J.ram_rdata

// Tile J's bank input register, which loads at every edge, and its pair buffer
`define WAY_INPUT_WORD(J)      u_tile``J.bank_rdata
`define WAY_PAIR_PUSH(J)       (|u_tile``J.u_bank_port.buffer_enable)
`define WAY_PAIR_WORD(J)       u_tile``J.u_bank_port.read_data
`define WAY_PAIR_POP(J)        u_tile``J.u_bank_port.pair_pop
`define WAY_PAIR_HEAD(J)       u_tile``J.u_bank_port.pair_data

// Pair words taken into the choice register for a product, entry at the product's low bits
`define WAY_ENGINE(J)          u_tile``J.u_engine
`define WAY_PAIR_TAKE(J)       (`WAY_ENGINE(J).issue_valid && operand_pair_product(`WAY_ENGINE(J).ctx_kind[`WAY_ENGINE(J).issue_context], \
                                `WAY_ENGINE(J).ctx_offset[`WAY_ENGINE(J).issue_context], `WAY_ENGINE(J).ctx_product[`WAY_ENGINE(J).issue_context]))
`define WAY_PAIR_ENTRY(J)      `WAY_ENGINE(J).ctx_product[`WAY_ENGINE(J).issue_context][1:0]

// Row words: a fetching context takes the head pair into its row registers, a result overwrites them
`define WAY_ROW_FETCH(J, C)    (`WAY_ENGINE(J).ctx_state[C] == `WAY_ENGINE(J).CTX_FETCH && `WAY_ENGINE(J).pair_valid \
                                && `WAY_ENGINE(J).serving_ticket == `WAY_ENGINE(J).ctx_ticket[C])
`define WAY_ROW_CLEAR(J, C)    (`WAY_ENGINE(J).result_valid && `WAY_ENGINE(J).result_context == 3'(C) \
                                && `WAY_ENGINE(J).ctx_kind[C] != `WAY_ENGINE(J).OP_RUPD)

// Residual words: the sequencer's root register, which drives every tile's feed inputs, the
// tile's feed input register and its feed buffers
`define WAY_SEQUENCER_LOAD     (u_sequencer.residual_word_valid && !u_sequencer.noise_issue)
`define WAY_SEQUENCER_BANK     u_residual_feeder.response_bank
`define WAY_SEQUENCER_PORT     u_sequencer.residual_word_port
`define WAY_SEQUENCER_WORD     u_sequencer.word_data
`define WAY_FEED_INPUT_LOAD(J) u_tile``J.feed_valid
`define WAY_FEED_INPUT_TAG(J)  u_tile``J.feed_tag
`define WAY_FEED_INPUT_WORD(J) u_tile``J.feed_data
`define WAY_FEED_HELD(J)       (u_tile``J.feed_valid_register && u_tile``J.feed_addressed)
`define WAY_FEED_HELD_TAG(J)   u_tile``J.feed_tag_register
`define WAY_FEED_HELD_WORD(J)  u_tile``J.feed_data_register
`define WAY_FEED_EMPTY(J)      u_tile``J.feed_empty
`define WAY_FEED_PUSH(J)       u_tile``J.feed_push
`define WAY_FEED_POP(J)        u_tile``J.feed_removed

// The choice register takes the feed head of a covariance product's slot, the feed input
// register's word when the slot's buffer is empty
`define WAY_HEAD_TAKE(J)       (`WAY_ENGINE(J).issue_valid && `WAY_ENGINE(J).ctx_kind[`WAY_ENGINE(J).issue_context] == `WAY_ENGINE(J).OP_COV)
`define WAY_HEAD_SLOT(J)       `WAY_ENGINE(J).ctx_slot[`WAY_ENGINE(J).issue_context]
`define WAY_HEAD_WORD(J)       `WAY_ENGINE(J).feed_data[`WAY_HEAD_SLOT(J)]

// Column words: the column store takes a diagonal port's SNAP word from the feed input register
`define WAY_STORE_WRITE(J)     `WAY_ENGINE(J).column_arrive
`define WAY_STORE_PORT(J)      `WAY_ENGINE(J).column_arrive_port
`define WAY_STORE_INDEX(J)     `WAY_ENGINE(J).column_word
`define WAY_STORE_WORD(J)      `WAY_ENGINE(J).column_arrive_data

// The MAC cell's operand registers, and the context whose row registers feed them
`define WAY_OPERAND_LOAD(J)    `WAY_ENGINE(J).u_cell.issue_valid
`define WAY_OPERAND_A(J)       `WAY_ENGINE(J).u_cell.operand_a
`define WAY_OPERAND_B(J)       `WAY_ENGINE(J).u_cell.operand_b
`define WAY_OPERAND_BASE(J)    `WAY_ENGINE(J).u_cell.operand_base
`define WAY_OPERAND_CONTEXT(J) `WAY_ENGINE(J).held_context

`define WAY_RESET              (u_reset_clk.reset | u_tile0.reset)

module irc_bench_operand_probe (
  input logic clk
);

  import irc_bench_pkg::*;

  localparam int PAIR = 0;
  localparam int ROW = 1;
  localparam int RESIDUAL = 2;
  localparam int COLUMN = 3;
  localparam string PATH_NAMES [4] = '{"bank_pair", "bank_row", "residual", "column"};

  // A word that stays longer than this in a register of fixed delay is lost to the tracking
  localparam int LOST_CYCLES = 64;

  typedef struct {
    logic [63:0] data;
    longint      read_edge;
    longint      last_edge;
    int          stages;
    bit          feeder;
    bit          tracked;
    bit          taken;
  } word_t;

  // Events of one edge at one tile and its bank
  typedef struct {
    bit          macro_read;
    bit          macro_tile;
    logic [63:0] macro_word;
    bit          wrapper_load;
    logic [63:0] wrapper_word;
    logic [63:0] input_word;
    bit          pair_push;
    logic [63:0] pair_word;
    bit          pair_pop;
    logic [127:0] pair_head;
    bit          pair_take;
    logic [1:0]  pair_entry;
    bit          row_fetch;
    logic [2:0]  row_context;
    logic [7:0]  row_clear;
    bit          feed_input_load;
    logic [18:0] feed_input_tag;
    logic [63:0] feed_input_word;
    bit          feed_held;
    logic [18:0] feed_held_tag;
    logic [63:0] feed_held_word;
    logic [1:0]  feed_empty;
    logic [1:0]  feed_push;
    logic [1:0]  feed_pop;
    bit          head_take;
    bit          head_slot;
    logic [63:0] head_word;
    bit          store_write;
    logic [1:0]  store_port;
    logic [2:0]  store_index;
    logic [63:0] store_word;
    bit          operand_load;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_base;
    logic [2:0]  operand_context;
  } events_t;

  events_t events [8];

  // Words at each waypoint
  word_t macro_words [8][$];
  word_t wrapper_tile [8][$];
  word_t wrapper_feeder [8][$];
  word_t input_words [8][$];
  word_t pair_buffer [8][$];
  word_t choice_pair [8][$];
  word_t row_words [8][8][$];
  word_t sequencer_words [8][$];
  word_t feed_input_words [8][$];
  word_t feed_buffer [8][2][$];
  word_t choice_residual [8][$];
  word_t column_store [8][4][6];

  // Worst stages and cycles of each path and tile
  int worst_stages [4][8];
  longint worst_cycles [4][8];
  int measured [4][8];
  int residual_at_once [8];
  int residual_waited [8];
  int tracking_errors = 0;
  longint edge_count = 0;
  bit reset_seen = 1'b0;

  // Products that take their second operand from the pair buffer's head
  function automatic bit operand_pair_product(logic [2:0] kind, logic [4:0] offset, logic [3:0] product);
    case (kind)
      3'd1: return !((offset < 5'd4) && (product[3:2] == offset[1:0]));
      3'd3, 3'd4: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit half_of(logic [31:0] value, logic [63:0] word);
    return value === word[31:0] || value === word[63:32];
  endfunction

  function automatic void lose(int tile, string text);
    tracking_errors++;
    if (tracking_errors <= 3)
      fail($sformatf("tile ports: operand tracking at tile %0d: %s", tile, text));
  endfunction

  // Move a word on by a hop of fixed delay, or into the register that takes it after a wait
  function automatic word_t fixed_hop(word_t word);
    word.stages += int'(edge_count - word.last_edge);
    word.last_edge = edge_count;
    return word;
  endfunction

  function automatic word_t taken_hop(word_t word);
    word.stages += 1;
    word.last_edge = edge_count;
    word.taken = 1'b0;
    return word;
  endfunction

  // Move a word that the engine left at a buffer's head into the buffer, with no stage
  function automatic word_t wait_hop(word_t word);
    word.last_edge = edge_count;
    return word;
  endfunction

  function automatic void finish(int path, int tile, word_t word);
    longint cycles;
    cycles = edge_count - word.read_edge;
    measured[path][tile]++;
    if (word.stages > worst_stages[path][tile])
      worst_stages[path][tile] = word.stages;
    if (cycles > worst_cycles[path][tile])
      worst_cycles[path][tile] = cycles;
  endfunction

  // Check that no word stays in a register of fixed delay
  function automatic void check_stale(int tile, ref word_t words [$], input string where);
    if (words.size() > 0 && edge_count - words[0].last_edge > LOST_CYCLES) begin
      lose(tile, $sformatf("a word %h stayed in the %s for %0d cycles", words[0].data, where,
                           edge_count - words[0].last_edge));
      words.delete(0);
    end
  endfunction

  function automatic void clear_all();
    for (int tile = 0; tile < 8; tile++) begin
      macro_words[tile].delete();
      wrapper_tile[tile].delete();
      wrapper_feeder[tile].delete();
      input_words[tile].delete();
      pair_buffer[tile].delete();
      choice_pair[tile].delete();
      sequencer_words[tile].delete();
      feed_input_words[tile].delete();
      choice_residual[tile].delete();
      for (int context_index = 0; context_index < 8; context_index++)
        row_words[tile][context_index].delete();
      for (int slot = 0; slot < 2; slot++)
        feed_buffer[tile][slot].delete();
      for (int port = 0; port < 4; port++)
        for (int index = 0; index < 6; index++)
          column_store[tile][port][index].tracked = 1'b0;
    end
  endfunction

  initial begin
    for (int path = 0; path < 4; path++)
      for (int tile = 0; tile < 8; tile++) begin
        worst_stages[path][tile] = 0;
        worst_cycles[path][tile] = 0;
        measured[path][tile] = 0;
      end
    for (int tile = 0; tile < 8; tile++) begin
      residual_at_once[tile] = 0;
      residual_waited[tile] = 0;
    end
    clear_all();
  end

  // Sample every waypoint of one tile and its bank as it stands before the edge
  `define OPERAND_SAMPLE(J) \
    events[J].macro_read      = `WAY_MACRO_READ(J); \
    events[J].macro_tile      = `WAY_MACRO_TILE(J); \
    events[J].macro_word      = `WAY_MACRO_WORD(J); \
    events[J].wrapper_load    = `WAY_WRAPPER_LOAD(J); \
    events[J].wrapper_word    = `WAY_WRAPPER_WORD(J); \
    events[J].input_word      = `WAY_INPUT_WORD(J); \
    events[J].pair_push       = `WAY_PAIR_PUSH(J); \
    events[J].pair_word       = `WAY_PAIR_WORD(J); \
    events[J].pair_pop        = `WAY_PAIR_POP(J); \
    events[J].pair_head       = `WAY_PAIR_HEAD(J); \
    events[J].pair_take       = `WAY_PAIR_TAKE(J); \
    events[J].pair_entry      = `WAY_PAIR_ENTRY(J); \
    events[J].row_fetch       = 1'b0; \
    for (int c = 2; c < 8; c++) begin \
      if (`WAY_ROW_FETCH(J, c)) begin \
        events[J].row_fetch   = 1'b1; \
        events[J].row_context = 3'(c); \
      end \
      events[J].row_clear[c]  = `WAY_ROW_CLEAR(J, c); \
    end \
    events[J].row_clear[1:0]  = 2'b00; \
    events[J].feed_input_load = `WAY_FEED_INPUT_LOAD(J); \
    events[J].feed_input_tag  = `WAY_FEED_INPUT_TAG(J); \
    events[J].feed_input_word = `WAY_FEED_INPUT_WORD(J); \
    events[J].feed_held       = `WAY_FEED_HELD(J); \
    events[J].feed_held_tag   = `WAY_FEED_HELD_TAG(J); \
    events[J].feed_held_word  = `WAY_FEED_HELD_WORD(J); \
    events[J].feed_empty      = `WAY_FEED_EMPTY(J); \
    events[J].feed_push       = `WAY_FEED_PUSH(J); \
    events[J].feed_pop        = `WAY_FEED_POP(J); \
    events[J].head_take       = `WAY_HEAD_TAKE(J); \
    events[J].head_slot       = `WAY_HEAD_SLOT(J); \
    events[J].head_word       = `WAY_HEAD_WORD(J); \
    events[J].store_write     = `WAY_STORE_WRITE(J); \
    events[J].store_port      = `WAY_STORE_PORT(J); \
    events[J].store_index     = `WAY_STORE_INDEX(J); \
    events[J].store_word      = `WAY_STORE_WORD(J); \
    events[J].operand_load    = `WAY_OPERAND_LOAD(J); \
    events[J].operand_a       = `WAY_OPERAND_A(J); \
    events[J].operand_b       = `WAY_OPERAND_B(J); \
    events[J].operand_base    = `WAY_OPERAND_BASE(J); \
    events[J].operand_context = `WAY_OPERAND_CONTEXT(J);

  // Whether a SNAP word of the feed bus is for the tile
  function automatic bit residual_for(int tile, logic [18:0] tag);
    return tag[17:15] == 3'd2 && int'(tag[12:10]) >= tile;
  endfunction

  // Move the words of one tile, from the operand registers back to the bank, so that no word
  // takes two hops at one edge
  function automatic void advance_tile(int tile);
    events_t e;
    word_t word;
    bit found;
    e = events[tile];

    // Operand registers
    if (e.operand_load) begin
      for (int index = 0; index < choice_pair[tile].size(); index++) begin
        if (choice_pair[tile][index].last_edge < edge_count && half_of(e.operand_b, choice_pair[tile][index].data)) begin
          finish(PAIR, tile, fixed_hop(choice_pair[tile][index]));
          choice_pair[tile].delete(index);
          break;
        end
      end
      for (int index = 0; index < choice_residual[tile].size(); index++) begin
        if (choice_residual[tile][index].last_edge < edge_count && half_of(e.operand_a, choice_residual[tile][index].data)) begin
          finish(RESIDUAL, tile, fixed_hop(choice_residual[tile][index]));
          choice_residual[tile].delete(index);
          break;
        end
      end
      found = 1'b0;
      for (int port = 0; port < 4 && !found; port++) begin
        for (int index = 0; index < 6 && !found; index++) begin
          word = column_store[tile][port][index];
          if (word.tracked && !word.taken && word.last_edge < edge_count && half_of(e.operand_b, word.data)) begin
            finish(COLUMN, tile, taken_hop(word));
            column_store[tile][port][index].taken = 1'b1;
            found = 1'b1;
          end
        end
      end
      for (int index = 0; index < row_words[tile][e.operand_context].size(); index++) begin
        word = row_words[tile][e.operand_context][index];
        if (word.last_edge < edge_count && (half_of(e.operand_a, word.data) || half_of(e.operand_base, word.data))) begin
          finish(ROW, tile, taken_hop(word));
          row_words[tile][e.operand_context].delete(index);
          break;
        end
      end
    end
    check_stale(tile, choice_pair[tile], "choice register");
    check_stale(tile, choice_residual[tile], "choice register");
    for (int c = 0; c < 8; c++)
      if (e.row_clear[c])
        row_words[tile][c].delete();

    // Column store, from the feed input register as a diagonal port's word arrives
    if (e.store_write) begin
      if (feed_input_words[tile].size() == 0 || feed_input_words[tile][0].data !== e.store_word)
        lose(tile, $sformatf("column store took %h, not the tracked word of the feed input register", e.store_word));
      else begin
        word = fixed_hop(feed_input_words[tile][0]);
        word.taken = 1'b0;
        column_store[tile][e.store_port][e.store_index] = word;
      end
    end

    // Choice register: the feed head of a covariance product, and pair entries
    if (e.head_take && e.feed_empty[e.head_slot]) begin
      if (feed_buffer[tile][e.head_slot].size() > 0)
        lose(tile, $sformatf("feed buffer %0d passed its input register with %0d tracked words in it", e.head_slot,
                             feed_buffer[tile][e.head_slot].size()));
      else if (feed_input_words[tile].size() > 0 && e.feed_held && e.feed_held_tag[18] == e.head_slot) begin
        word = feed_input_words[tile][0];
        if (word.data !== e.head_word)
          lose(tile, $sformatf("feed head %h from the input register, tracked word %h", e.head_word, word.data));
        else begin
          if (!word.taken) begin
            choice_residual[tile].push_back(fixed_hop(word));
            residual_at_once[tile]++;
          end
          feed_input_words[tile][0].taken = 1'b1;
        end
      end
    end else if (e.head_take && feed_buffer[tile][e.head_slot].size() > 0 && feed_buffer[tile][e.head_slot][0].tracked) begin
      word = feed_buffer[tile][e.head_slot][0];
      if (word.data !== e.head_word)
        lose(tile, $sformatf("feed head %h, tracked word %h", e.head_word, word.data));
      else begin
        if (!word.taken) begin
          choice_residual[tile].push_back(taken_hop(word));
          residual_waited[tile]++;
        end
        feed_buffer[tile][e.head_slot][0].taken = 1'b1;
      end
    end
    if (e.pair_take && pair_buffer[tile].size() > int'(e.pair_entry[1])) begin
      word = pair_buffer[tile][e.pair_entry[1]];
      if (word.data !== e.pair_head[64 * e.pair_entry[1] +: 64])
        lose(tile, $sformatf("pair head %h, tracked word %h", e.pair_head[64 * e.pair_entry[1] +: 64], word.data));
      else if (!word.taken) begin
        choice_pair[tile].push_back(taken_hop(word));
        pair_buffer[tile][e.pair_entry[1]].taken = 1'b1;
      end
    end

    // Row registers take the head pair of a fetching context
    if (e.row_fetch) begin
      row_words[tile][e.row_context].delete();
      for (int index = 0; index < 2 && index < pair_buffer[tile].size(); index++)
        row_words[tile][e.row_context].push_back(taken_hop(pair_buffer[tile][index]));
    end

    // Buffers: pops, then pushes
    if (e.pair_pop) begin
      for (int index = 0; index < 2; index++)
        if (pair_buffer[tile].size() > 0)
          void'(pair_buffer[tile].pop_front());
    end
    for (int slot = 0; slot < 2; slot++)
      if (e.feed_pop[slot] && !e.feed_empty[slot] && feed_buffer[tile][slot].size() > 0)
        void'(feed_buffer[tile][slot].pop_front());
    if (e.pair_push) begin
      if (input_words[tile].size() == 0 || input_words[tile][0].data !== e.pair_word)
        lose(tile, $sformatf("pair buffer took %h, not a tracked bank word", e.pair_word));
      else
        pair_buffer[tile].push_back(fixed_hop(input_words[tile].pop_front()));
    end

    // Feed input register: its word enters the slot's buffer unless the engine took it at once
    for (int slot = 0; slot < 2; slot++) begin
      if (!e.feed_push[slot])
        continue;
      word.tracked = 1'b0;
      word.taken = 1'b0;
      word.data = e.feed_held_word;
      if (e.feed_held_tag[17:15] == 3'd2) begin
        if (feed_input_words[tile].size() == 0 || feed_input_words[tile][0].data !== e.feed_held_word)
          lose(tile, $sformatf("feed buffer took SNAP word %h, not a tracked residual", e.feed_held_word));
        else
          word = wait_hop(feed_input_words[tile].pop_front());
      end
      feed_buffer[tile][slot].push_back(word);
    end
    if (feed_input_words[tile].size() > 0) begin
      if (!e.feed_held || e.feed_held_word !== feed_input_words[tile][0].data)
        lose(tile, $sformatf("tracked residual %h left the feed input register unseen", feed_input_words[tile][0].data));
      void'(feed_input_words[tile].pop_front());
    end

    // Registers ahead of the buffers
    if (wrapper_tile[tile].size() > 0 && wrapper_tile[tile][0].last_edge < edge_count
        && wrapper_tile[tile][0].data === e.input_word)
      input_words[tile].push_back(fixed_hop(wrapper_tile[tile].pop_front()));
    if (e.feed_input_load && residual_for(tile, e.feed_input_tag)) begin
      if (sequencer_words[tile].size() == 0 || sequencer_words[tile][0].data !== e.feed_input_word)
        lose(tile, $sformatf("feed input register took SNAP word %h, not a tracked residual", e.feed_input_word));
      else
        feed_input_words[tile].push_back(fixed_hop(sequencer_words[tile].pop_front()));
    end
    check_stale(tile, input_words[tile], "tile input register");
    check_stale(tile, wrapper_tile[tile], "wrapper register");
    check_stale(tile, sequencer_words[tile], "root register");
  endfunction

  // Move the words at the top: the sequencer, the wrappers and the macros
  function automatic void advance_top(bit sequencer_load, int bank, logic [4:0] port, logic [63:0] data);
    word_t word;
    if (sequencer_load) begin
      if (wrapper_feeder[bank].size() == 0)
        lose(bank, "sequencer took a residual word that no bank read was tracked for");
      else begin
        word = fixed_hop(wrapper_feeder[bank].pop_front());
        word.data = data;
        for (int tile = 0; tile <= int'(port[4:2]); tile++)
          sequencer_words[tile].push_back(word);
      end
    end
    for (int tile = 0; tile < 8; tile++) begin
      check_stale(tile, wrapper_feeder[tile], "wrapper register");
      if (events[tile].wrapper_load) begin
        if (macro_words[tile].size() == 0 || macro_words[tile][0].data !== events[tile].wrapper_word)
          lose(tile, $sformatf("wrapper register took %h, not a tracked read", events[tile].wrapper_word));
        else begin
          word = fixed_hop(macro_words[tile].pop_front());
          if (word.feeder)
            wrapper_feeder[tile].push_back(word);
          else
            wrapper_tile[tile].push_back(word);
        end
      end
      if (events[tile].macro_read) begin
        word.data = events[tile].macro_word;
        word.read_edge = edge_count;
        word.last_edge = edge_count;
        word.stages = 0;
        word.feeder = !events[tile].macro_tile;
        word.tracked = 1'b1;
        word.taken = 1'b0;
        macro_words[tile].push_back(word);
      end
      check_stale(tile, macro_words[tile], "macro");
    end
  endfunction

  // Track every word at every edge, from the first reset on
  always @(posedge clk) begin
    bit sequencer_load;
    int bank;
    logic [4:0] port;
    logic [63:0] data;
    edge_count++;
    if (`WAY_RESET !== 1'b0) begin
      reset_seen = `WAY_RESET === 1'b1;
      clear_all();
    end else if (reset_seen) begin
      `OPERAND_SAMPLE(0)
      `OPERAND_SAMPLE(1)
      `OPERAND_SAMPLE(2)
      `OPERAND_SAMPLE(3)
      `OPERAND_SAMPLE(4)
      `OPERAND_SAMPLE(5)
      `OPERAND_SAMPLE(6)
      `OPERAND_SAMPLE(7)
      sequencer_load = `WAY_SEQUENCER_LOAD;
      bank = int'(`WAY_SEQUENCER_BANK);
      port = `WAY_SEQUENCER_PORT;
      data = `WAY_SEQUENCER_WORD;
      for (int tile = 0; tile < 8; tile++)
        advance_tile(tile);
      advance_top(sequencer_load, bank, port, data);
    end
  end

  // Print the worst of each path over every tile and word
  always @(tile_report) begin
    int stages;
    longint cycles;
    int words;
    for (int path = 0; path < 4; path++) begin
      stages = 0;
      cycles = 0;
      words = 0;
      for (int tile = 0; tile < 8; tile++) begin
        words += measured[path][tile];
        if (worst_stages[path][tile] > stages)
          stages = worst_stages[path][tile];
        if (worst_cycles[path][tile] > cycles)
          cycles = worst_cycles[path][tile];
        if (measured[path][tile] > 0)
          note($sformatf("operand paths: tile %0d %s: %0d words, %0d stages, %0d cycles with waiting", tile,
                         PATH_NAMES[path], measured[path][tile], worst_stages[path][tile], worst_cycles[path][tile]));
        if (path == RESIDUAL && measured[path][tile] > 0)
          note($sformatf("operand paths: tile %0d residual: %0d taken from the feed input register, %0d after a wait in the feed buffer",
                         tile, residual_at_once[tile], residual_waited[tile]));
      end
      if (words == 0)
        $display("FIGURE operand_stages_%s unmeasured", PATH_NAMES[path]);
      else begin
        $display("FIGURE operand_stages_%s %0d", PATH_NAMES[path], stages);
        $display("FIGURE operand_cycles_%s_waiting %0d", PATH_NAMES[path], cycles);
      end
    end
    $display("FIGURE operand_tracking_errors %0d", tracking_errors);
  end

endmodule
