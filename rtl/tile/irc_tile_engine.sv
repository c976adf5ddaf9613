// Row-streamed tile engine with two groups in flight

module irc_tile_engine (
  input  logic               clk,
  input  logic               reset,
  input  logic               test_enable,
  input  logic [2:0]         tile_index,
  input  logic [1:0]         feed_waiting,
  input  logic               column_arrive,
  input  logic               column_arrive_slot,
  input  logic [1:0]         column_arrive_port,
  input  logic [63:0]        column_arrive_data,
  input  logic [1:0][17:0]   feed_tag,
  input  logic [1:0][63:0]   feed_data,
  output logic [1:0]         feed_pop,
  input  logic [1:0]         beat_available,
  input  logic [1:0][15:0]   beat_tag,
  input  logic [1:0][127:0]  beat_data,
  output logic [1:0]         beat_pop,
  output logic               own_valid,
  output logic [15:0]        own_tag,
  output logic [127:0]       own_data,
  input  logic               own_ready,
  input  logic [1:0]         own_credit,
  output logic [1:0]         group_start,
  output logic               store_push,
  output logic [7:0]         store_address,
  output logic [127:0]       store_data,
  input  logic               store_free,
  output logic               write_push,
  output logic [7:0]         write_address,
  output logic [63:0]        write_data,
  input  logic [4:0]         write_count,
  output logic               read_push,
  output logic [7:0]         read_first_address,
  output logic [3:0]         read_first_words,
  output logic [7:0]         read_second_address,
  output logic [3:0]         read_second_words,
  output logic               read_slot,
  input  logic               read_room,
  input  logic [1:0]         read_finish,
  input  logic               pair_valid,
  input  logic [127:0]       pair_data,
  output logic               pair_pop,
  output logic               sol_valid,
  output logic               sol_output,
  output logic               sol_slot,
  output logic [2:0]         sol_column,
  output logic [127:0]       sol_data,
  output logic [7:0]         sol_exponent,
  output logic               sol_last,
  output logic               sol_clamp,
  input  logic               relay_credit,
  input  logic               grant,
  input  logic               grant_slot
);

  // Feed word kinds
  localparam logic [2:0] KIND_NOISE = 3'd1;
  localparam logic [2:0] KIND_SNAP  = 3'd2;
  localparam logic [2:0] KIND_CHAN  = 3'd3;
  localparam logic [2:0] KIND_WBLK  = 3'd5;

  // Operation kinds
  localparam logic [2:0] OP_COV  = 3'd0;
  localparam logic [2:0] OP_RUPD = 3'd1;
  localparam logic [2:0] OP_ELIM = 3'd2;
  localparam logic [2:0] OP_FUPD = 3'd3;
  localparam logic [2:0] OP_BUPD = 3'd4;
  localparam logic [2:0] OP_FTRI = 3'd5;
  localparam logic [2:0] OP_BTRI = 3'd6;

  // Steps of a row elimination
  localparam logic [1:0] STEP_SCALE  = 2'd0;
  localparam logic [1:0] STEP_UPDATE = 2'd1;
  localparam logic [1:0] STEP_PIVOT  = 2'd2;

  // Read-backs that are not operations: a row or y column to send, an offer, an output block
  localparam logic [1:0] READ_ROW    = 2'd0;
  localparam logic [1:0] READ_Y      = 2'd1;
  localparam logic [1:0] READ_OFFER  = 2'd2;
  localparam logic [1:0] READ_OUTPUT = 2'd3;

  // Write queue depth, from the bank port
  localparam logic [5:0] WRITE_DEPTH = 6'd4;

  typedef enum logic [3:0] {
    CTX_IDLE,
    CTX_FETCH,
    CTX_ISSUE,
    CTX_DRAIN,
    CTX_LANE,
    CTX_SCAN,
    CTX_GAIN,
    CTX_RESULT,
    CTX_ROOT,
    CTX_ROOT_WAIT,
    CTX_FINISH
  } context_state_t;

  // Lane result tag: valid, scan, context, pair of entries
  typedef struct packed {
    logic       valid;
    logic       scan;
    logic [2:0] context_index;
    logic       pair;
  } tag_t;

  // Operation contexts, one for each accumulator set: 0 and 1 covariance rows, 2 and 3
  // solve columns, 4 to 7 any operation but a covariance row
  context_state_t   ctx_state [8];
  logic [2:0]       ctx_kind [8];
  logic             ctx_slot [8];
  logic [4:0]       ctx_row [8];
  logic [4:0]       ctx_offset [8];
  logic [2:0]       ctx_column [8];
  logic [2:0]       ctx_step [8];
  logic [1:0]       ctx_entry [8];
  logic [1:0]       ctx_phase [8];
  logic [3:0]       ctx_product [8];
  logic [2:0]       ctx_timer [8];
  logic [3:0]       ctx_ticket [8];
  logic [2:0]       ctx_pairs [8];
  logic             ctx_scan [8];
  logic [7:0]       ctx_operand_exponent [8];
  logic [4:0]       ctx_shift [8];
  logic [7:0]       ctx_next_exponent [8];
  logic [9:0]       ctx_target [8];
  logic             ctx_accumulator [8];
  logic [5:0]       ctx_fixup_shift [8];
  logic [2:7][3:0][31:0] row_values;
  logic [2:7][3:0][31:0] beat_values;
  logic [3:0]       context_last [8];

  // Group state of each slot
  logic [1:0]                 active;
  logic                       younger;
  logic [1:0][31:0]           noise;
  logic [1:0][4:0]            covariance_shift;
  logic [1:0]                 clamp;
  logic [1:0][2:0]            snap_word;
  logic [1:0][4:0]            chan_count;
  logic [1:0]                 covariance_finished;
  logic [1:0][31:0]           covariance_done;
  logic [1:0][31:0]           row_busy;
  logic [1:0][31:0]           eliminated;
  logic [1:0][31:0]           updated;
  logic [1:0][5:0]            next_elimination;
  logic [1:0][2:0]            diagonal_count;
  logic [1:0][7:0]            column_busy;
  logic [1:0][7:0][2:0]       forward_applied;
  logic [1:0][7:0][2:0]       back_applied;
  logic [1:0][7:0]            y_done;
  logic [1:0][7:0]            y_sent;
  logic [1:0][7:0]            w_done;
  logic [1:0][7:0]            offered;
  logic [1:0][3:0]            output_column;
  logic [1:0]                 grant_pending;
  logic [1:0][5:0]            next_send;
  logic [1:0]                 wblk_held;
  logic [1:0][63:0]           wblk_word;
  logic [1:0][3:0]            readers;
  logic [1:0][7:0][7:0]       solve_exponent;
  logic [1:0][5:0][31:0]      lower;
  logic [1:0][5:0]            lower_valid;
  logic [1:0][3:0]            root_valid;
  logic [1:0][3:0][15:0]      root_mantissa;
  logic [1:0][3:0][2:0]       root_shift;
  logic [3:0][5:0][63:0]      column_store;
  logic [2:0]                 column_word;

  // Sends on the chain
  logic [1:0]        send_full;
  logic [1:0]        send_reading;
  logic [1:0][3:0]   send_ticket;
  logic [1:0][15:0]  send_tag;
  logic [1:0][127:0] send_data;
  logic [1:0]        send_is_row;
  logic [1:0]        send_read_y;
  logic [1:0][2:0]   send_read_column;
  logic [1:0]        send_direct;

  // Offers and output beats read back from the solve columns
  logic              offer_reading;
  logic [3:0]        offer_ticket;
  logic              offer_hold_slot;
  logic [2:0]        offer_hold_column;
  logic              offer_direct;
  logic              offer_present;
  logic              output_reading;
  logic [3:0]        output_ticket;
  logic              output_hold_slot;
  logic              output_present;
  logic              relay_held;

  // Bank read order
  logic [3:0] next_ticket;
  logic [3:0] serving_ticket;

  // Reciprocal square root
  logic       root_busy;
  logic [2:0] root_owner;
  logic       root_low;
  logic       root_start;
  logic [14:0] root_pivot;
  logic       root_done;
  logic [15:0] root_result_mantissa;
  logic [2:0] root_result_shift;

  // Lanes
  logic [5:0] writes_in_flight;
  tag_t       tag_line [6];
  tag_t       tag_in;

  logic [4:0]  base_row;
  logic        first_slot;

  assign base_row   = {tile_index, 2'b00};
  // Follow the older group a cycle late; the order of service needs no more
  always_ff @(posedge clk) begin
    if (reset)
      first_slot <= 1'b0;
    else
      first_slot <= (active[0] && active[1]) ? !younger : !active[0];
  end

  // Bank word of a row of the panel, of row r of L(J,K), and the slot's region
  function automatic logic [7:0] region_base(input logic slot);
    region_base = slot ? 8'd104 : 8'd0;
  endfunction

  function automatic logic [7:0] panel_address(input logic slot, input logic [4:0] row, input logic [4:0] base);
    panel_address = region_base(slot) + {2'b0, row - base, 1'b0};
  endfunction

  function automatic logic [7:0] store_base(input logic slot, input logic [2:0] block, input logic [2:0] tile);
    store_base = region_base(slot) + 8'd64 - {2'd0, tile, 3'd0} + {2'd0, block, 3'd0};
  endfunction

  // Bank word of a solve column, laid out as its CHAN words
  function automatic logic [7:0] column_address(input logic slot, input logic [2:0] column);
    column_address = region_base(slot) + 8'd64 + {4'd0, column, 1'b0};
  endfunction

  // Entries of a row within the block column
  function automatic logic [2:0] row_width(input logic [4:0] offset);
    row_width = (offset < 5'd3) ? 3'(offset + 5'd1) : 3'd4;
  endfunction

  // Read one complex entry of a pair of words
  function automatic logic [31:0] pair_entry(input logic [127:0] pair, input logic [1:0] position);
    pair_entry = pair[position*32 +: 32];
  endfunction

  // Read L(4J+r, 4J+c) of the slot, c < r. The six entries below the diagonal are kept; the
  // diagonal itself is never an operand, since a row scale takes the reciprocal square root.
  function automatic logic [2:0] lower_index(input logic [1:0] row, input logic [1:0] column);
    case (row)
      2'd2:    lower_index = 3'd1 + {1'b0, column};
      2'd3:    lower_index = 3'd3 + {1'b0, column};
      default: lower_index = 3'd0;
    endcase
  endfunction

  function automatic logic [31:0] lower_entry(input logic slot, input logic [1:0] row, input logic [1:0] column);
    lower_entry = lower[slot][lower_index(row, column)];
  endfunction

  // Sign-extend an exponent to ten bits
  function automatic logic [9:0] widen(input logic [7:0] exponent);
    widen = {{2{exponent[7]}}, exponent};
  endfunction

  // Saturate an exponent to eight bits
  function automatic logic [7:0] saturate_exponent(input logic [9:0] wide);
    if (!wide[9] && (wide[8:7] != 2'b00))
      saturate_exponent = 8'h7f;
    else if (wide[9] && (wide[8:7] != 2'b11))
      saturate_exponent = 8'h80;
    else
      saturate_exponent = wide[7:0];
  endfunction

  // Limit a fix-up shift where every operand rounds to zero
  function automatic logic [5:0] clamp_shift(input logic [9:0] amount);
    clamp_shift = (amount > 10'd41) ? 6'd41 : amount[5:0];
  endfunction

  // Classify the operations
  function automatic logic column_kind(input logic [2:0] kind);
    column_kind = (kind == OP_FUPD) || (kind == OP_BUPD) || (kind == OP_FTRI) || (kind == OP_BTRI);
  endfunction

  function automatic logic triangle_kind(input logic [2:0] kind);
    triangle_kind = (kind == OP_FTRI) || (kind == OP_BTRI);
  endfunction

  function automatic logic scan_kind(input logic [2:0] kind);
    scan_kind = (kind == OP_FUPD) || (kind == OP_BUPD);
  endfunction

  function automatic logic [2:0] kind_rank(input logic [2:0] kind);
    case (kind)
      OP_ELIM: kind_rank = 3'd0;
      OP_RUPD: kind_rank = 3'd1;
      OP_FTRI: kind_rank = 3'd2;
      OP_BTRI: kind_rank = 3'd2;
      OP_FUPD: kind_rank = 3'd3;
      OP_BUPD: kind_rank = 3'd3;
      default: kind_rank = 3'd4;
    endcase
  endfunction

  // Row of the triangle step and whether it is a row scale
  function automatic logic [1:0] triangle_row(input logic [2:0] kind, input logic [2:0] step);
    triangle_row = (kind == OP_BTRI) ? 2'(3 - step[2:1]) : step[2:1];
  endfunction

  // Rows of a triangle step that take a product
  function automatic logic [3:0] triangle_mask(input logic [2:0] kind, input logic [2:0] step);
    logic [1:0] row;
    row = triangle_row(kind, step);
    triangle_mask = '0;
    for (int entry = 0; entry < 4; entry++) begin
      if (!step[0])
        triangle_mask[entry] = (entry == int'(row));
      else if (kind == OP_BTRI)
        triangle_mask[entry] = (entry < int'(row));
      else
        triangle_mask[entry] = (entry > int'(row));
    end
  endfunction

  // Entries that a row elimination step changes
  function automatic logic [3:0] elimination_mask(input logic [1:0] phase, input logic [1:0] column, input logic [4:0] offset);
    logic [2:0] width;
    width = row_width(offset);
    elimination_mask = '0;
    for (int entry = 0; entry < 4; entry++) begin
      case (phase)
        STEP_SCALE:  elimination_mask[entry] = (entry == int'(column));
        STEP_UPDATE: elimination_mask[entry] = (entry > int'(column)) && (entry < int'(width));
        default:     elimination_mask[entry] = (entry == int'(offset[1:0]));
      endcase
    end
  endfunction

  // Last product index of the current step
  function automatic logic [3:0] last_product(input logic [2:0] kind, input logic [4:0] offset, input logic [1:0] phase,
                                              input logic [1:0] column, input logic [2:0] step);
    logic [2:0] width;
    logic [1:0] row;
    width = row_width(offset);
    row   = triangle_row(kind, step);
    case (kind)
      OP_COV:  last_product = {width, 1'b0} - 4'd1;
      OP_RUPD: last_product = 4'({width, 2'b00} - 5'd1);
      OP_ELIM: last_product = (phase == STEP_UPDATE) ? 4'(width - 3'd2 - {1'b0, column}) : 4'd0;
      OP_FUPD: last_product = 4'd15;
      OP_BUPD: last_product = 4'd15;
      default: begin
        if (!step[0])
          last_product = 4'd0;
        else if (kind == OP_BTRI)
          last_product = 4'(row) - 4'd1;
        else
          last_product = 4'd2 - 4'(row);
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------
  // Issue of products

  logic       issue_valid;
  logic [2:0] issue_context;
  logic       issue_last;
  logic       issue_pop_pair;
  logic       issue_pop_feed;
  logic       mac_load;
  logic       mac_subtract;
  logic       mac_conjugate;
  logic       mac_preset;
  logic       mac_base;
  logic       mac_measure;
  logic       mac_restart;
  logic [4:0] mac_index;
  logic [31:0] mac_a;
  logic [31:0] mac_b;
  logic [31:0] mac_base_operand;
  logic [7:0] context_ready;

  // Find the contexts with a product ready
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      logic       slot;
      logic [4:0] offset;
      logic [1:0] entry;
      slot   = ctx_slot[index];
      offset = ctx_offset[index];
      entry  = ctx_product[index][3:2];
      context_ready[index] = 1'b0;
      if (ctx_state[index] == CTX_ISSUE) begin
        case (ctx_kind[index])
          OP_COV: context_ready[index] = feed_waiting[slot] && (feed_tag[slot][17:15] == KIND_SNAP)
                                         && (feed_tag[slot][12:8] == ctx_row[index]);
          OP_RUPD: begin
            if ((offset < 5'd4) && (entry == offset[1:0]))
              context_ready[index] = 1'b1;
            else
              context_ready[index] = pair_valid && (serving_ticket == ctx_ticket[index]);
          end
          OP_FUPD,
          OP_BUPD: context_ready[index] = pair_valid && (serving_ticket == ctx_ticket[index]);
          OP_ELIM: begin
            // A diagonal row waits for the roots and the entries of L(J,J) that the earlier rows make
            case (ctx_phase[index])
              STEP_SCALE:  context_ready[index] = root_valid[slot][ctx_entry[index]];
              STEP_UPDATE: begin
                context_ready[index] = 1'b1;
                for (int target = 1; target < 4; target++) begin
                  if ((target > int'(ctx_entry[index])) && (target < int'(offset))
                      && !lower_valid[slot][lower_index(2'(target), ctx_entry[index])])
                    context_ready[index] = 1'b0;
                end
              end
              default:     context_ready[index] = 1'b1;
            endcase
          end
          default: context_ready[index] = 1'b1;
        endcase
      end
    end
  end

  // Last product of each context's step
  always_comb begin
    for (int index = 0; index < 8; index++)
      context_last[index] = last_product(ctx_kind[index], ctx_offset[index], ctx_phase[index], ctx_entry[index], ctx_step[index]);
  end

  // Take the older group first, then the operation nearest the chain, then the lowest context
  always_comb begin
    logic [9:0][7:0] class_ready;
    logic [7:0]      chosen;
    for (int order = 0; order < 2; order++) begin
      for (int rank = 0; rank < 5; rank++) begin
        for (int index = 0; index < 8; index++) begin
          class_ready[order*5+rank][index] = context_ready[index] && ((ctx_slot[index] != first_slot) == order[0])
                                             && (kind_rank(ctx_kind[index]) == 3'(rank));
        end
      end
    end
    chosen = '0;
    for (int class_index = 9; class_index >= 0; class_index--) begin
      if (class_ready[class_index] != '0)
        chosen = class_ready[class_index];
    end
    issue_valid   = (chosen != '0);
    issue_context = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (chosen[index])
        issue_context = 3'(index);
    end
  end

  // Settle, for every context, what its next product takes from the buffers: pops, and
  // whether it is the last product of a step; the choice then only selects
  logic [7:0] context_at_last;
  logic [7:0] context_pop_pair;
  logic [7:0] context_pop_feed;

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      logic [2:0] kind;
      logic [3:0] product;
      logic [4:0] offset;
      kind    = ctx_kind[index];
      product = ctx_product[index];
      offset  = ctx_offset[index];
      context_at_last[index]  = (product == context_last[index]);
      context_pop_pair[index] = 1'b0;
      context_pop_feed[index] = 1'b0;
      case (kind)
        OP_COV:  context_pop_feed[index] = context_at_last[index];
        OP_RUPD: context_pop_pair[index] = (product[1:0] == 2'd3) && !((offset < 5'd4) && (product[3:2] == offset[1:0]));
        OP_FUPD: context_pop_pair[index] = (product[1:0] == 2'd3);
        OP_BUPD: context_pop_pair[index] = (product[1:0] == 2'd3);
        default: context_pop_pair[index] = 1'b0;
      endcase
    end
  end

  assign issue_last     = context_at_last[issue_context];
  assign issue_pop_pair = context_pop_pair[issue_context];
  assign issue_pop_feed = context_pop_feed[issue_context];

  // Count the diagonal ports' SNAP words as they arrive, six a port
  always_ff @(posedge clk) begin
    if (reset)
      column_word <= '0;
    else if (column_arrive)
      column_word <= (column_word == 3'd5) ? 3'd0 : column_word + 3'd1;
  end

  // Register the choice with the words it takes from the feed and read buffers; the operands
  // are formed in the next cycle. A product that reads a pair of words takes its entry at
  // the product's two low bits, whatever the operation.
  logic        held_valid;
  logic [2:0]  held_context;
  logic [3:0]  held_product;
  logic [2:0]  held_step;
  logic        held_last;
  logic [63:0] held_head;
  logic [31:0] held_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid   <= 1'b0;
      held_context <= '0;
      held_product <= '0;
      held_step    <= '0;
      held_last    <= 1'b0;
      held_head    <= '0;
      held_entry   <= '0;
    end else begin
      held_valid   <= issue_valid;
      held_context <= issue_context;
      held_product <= ctx_product[issue_context];
      held_step    <= ctx_step[issue_context];
      held_last    <= issue_last;
      held_head    <= feed_data[ctx_slot[issue_context]];
      held_entry   <= pair_entry(pair_data, ctx_product[issue_context][1:0]);
    end
  end

  // Form the held product's operands
  always_comb begin
    logic        slot;
    logic [2:0]  kind;
    logic [4:0]  offset;
    logic [3:0]  product;
    logic [1:0]  entry;
    logic [1:0]  term;
    logic [1:0]  column;
    logic [1:0]  target;
    logic [2:0]  step;
    logic [3:0][31:0] values;
    logic [3:0][31:0] beat;
    slot    = ctx_slot[held_context];
    kind    = ctx_kind[held_context];
    offset  = ctx_offset[held_context];
    product = held_product;
    column  = ctx_entry[held_context];
    step    = held_step;
    values  = row_values[held_context];
    beat    = beat_values[held_context];
    entry   = 2'd0;
    term    = 2'd0;
    target  = 2'd0;

    mac_load         = 1'b0;
    mac_subtract     = 1'b0;
    mac_conjugate    = 1'b0;
    mac_preset       = 1'b0;
    mac_base         = 1'b0;
    mac_measure      = 1'b0;
    mac_restart      = 1'b0;
    mac_a            = 32'd0;
    mac_b            = 32'd0;
    mac_base_operand = 32'd0;

    case (kind)
      OP_COV: begin
        // Two snapshots of the word for each column of the row
        entry = product[2:1];
        mac_a = product[0] ? held_head[63:32] : held_head[31:0];
        if ((offset < 5'd4) && (entry == offset[1:0]))
          mac_b = mac_a;
        else
          mac_b = product[0] ? column_store[entry][step][63:32] : column_store[entry][step][31:0];
        mac_load         = (step == 3'd0) && !product[0];
        mac_preset       = mac_load && (offset == {3'd0, entry});
        mac_conjugate    = 1'b1;
        mac_base_operand = noise[slot];
      end
      OP_RUPD: begin
        // A(i,c) 2^15 - L(i,m) conj(L(c,m)), row c of L(J,K) from the bank or the beat itself
        entry = product[3:2];
        term  = product[1:0];
        mac_a = beat[term];
        if ((offset < 5'd4) && (entry == offset[1:0]))
          mac_b = beat[term];
        else
          mac_b = held_entry;
        mac_base_operand = values[entry];
        mac_load         = (term == 2'd0);
        mac_base         = 1'b1;
        mac_subtract     = 1'b1;
        mac_conjugate    = 1'b1;
      end
      OP_ELIM: begin
        case (ctx_phase[held_context])
          STEP_SCALE: begin
            entry    = column;
            mac_a    = values[column];
            mac_b    = {16'd0, root_mantissa[slot][column]};
            mac_load = 1'b1;
          end
          STEP_UPDATE: begin
            // A(i,c') 2^15 - L(i,c) conj(L(c',c))
            target = column + 2'd1 + product[1:0];
            entry  = target;
            mac_a  = values[column];
            if ((offset < 5'd4) && (target == offset[1:0]))
              mac_b = values[column];
            else
              mac_b = lower_entry(slot, target, column);
            mac_base_operand = values[target];
            mac_load         = 1'b1;
            mac_base         = 1'b1;
            mac_subtract     = 1'b1;
            mac_conjugate    = 1'b1;
          end
          default: begin
            entry    = offset[1:0];
            mac_a    = values[offset[1:0]];
            mac_b    = {16'd0, root_mantissa[slot][offset[1:0]]};
            mac_load = 1'b1;
          end
        endcase
      end
      OP_FUPD: begin
        // P(r,m) y(m) with P = L(J,K)
        entry    = product[3:2];
        term     = product[1:0];
        mac_a    = beat[term];
        mac_b    = held_entry;
        mac_load = (term == 2'd0);
      end
      OP_BUPD: begin
        // conj(L(4I+m, 4J+r)) w(m), row 4I+m of the panel
        term          = product[3:2];
        entry         = product[1:0];
        mac_a         = beat[term];
        mac_b         = held_entry;
        mac_conjugate = 1'b1;
        mac_load      = (term == 2'd0);
      end
      default: begin
        // Column triangle: row scale, or row elimination M(r) 2^15 - f(r) M(c). Each row takes
        // one product, and the cell keeps the magnitude of the step's results.
        mac_measure = 1'b1;
        mac_restart = (product == 4'd0);
        column = triangle_row(kind, step);
        mac_a  = values[column];
        if (!step[0]) begin
          entry    = column;
          mac_b    = {16'd0, root_mantissa[slot][column]};
          mac_load = 1'b1;
        end else begin
          if (kind == OP_BTRI) begin
            target        = product[1:0];
            mac_b         = lower_entry(slot, column, target);
            mac_conjugate = 1'b1;
          end else begin
            target = column + 2'd1 + product[1:0];
            mac_b  = lower_entry(slot, target, column);
          end
          entry            = target;
          mac_base_operand = values[target];
          mac_load         = 1'b1;
          mac_base         = 1'b1;
          mac_subtract     = 1'b1;
        end
      end
    endcase
    mac_index = {held_context, entry};
  end

  // Multiply-accumulate cell
  logic [1:0][4:0]  lane_read_index;
  logic [7:0][39:0] cell_magnitude;
  logic [1:0][79:0] lane_read_value;

  irc_tile_mac_cell #(
    .ENTRIES     (32),
    .INDEX_WIDTH (5)
  ) u_cell (
    .clk             (clk),
    .reset           (reset),
    .test_enable     (test_enable),
    .issue_valid     (held_valid),
    .issue_index     (mac_index),
    .issue_load      (mac_load),
    .issue_subtract  (mac_subtract),
    .issue_conjugate (mac_conjugate),
    .issue_preset    (mac_preset),
    .issue_base      (mac_base),
    .issue_measure   (mac_measure),
    .issue_restart   (mac_restart),
    .operand_a       (mac_a),
    .operand_b       (mac_b),
    .operand_base    (mac_base_operand),
    .read_index      (lane_read_index),
    .read_value      (lane_read_value),
    .magnitude       (cell_magnitude)
  );

  // ---------------------------------------------------------------------------------------
  // Narrowing lanes

  logic       lane_grant;
  logic [2:0] lane_context;
  logic [7:0] lane_request;
  logic [7:0] lane_writes;
  logic       job_valid;
  logic [2:0] job_context;
  logic       job_pair;
  logic       job_scan;

  // Jobs that write two bank words need room in the write queue
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      logic [4:0] offset;
      offset = ctx_offset[index];
      lane_writes[index] = (!ctx_scan[index] || (ctx_state[index] == CTX_GAIN))
                           && ((ctx_kind[index] == OP_COV) || (ctx_kind[index] == OP_RUPD)
                               || (ctx_kind[index] == OP_FUPD) || (ctx_kind[index] == OP_BUPD)
                               || (((ctx_kind[index] == OP_FTRI) || (ctx_kind[index] == OP_BTRI)) && (ctx_step[index] == 3'd6))
                               || ((ctx_kind[index] == OP_ELIM) && (offset >= 5'd4)
                                   && (ctx_phase[index] == STEP_SCALE) && (ctx_entry[index] == 2'd3)));
      lane_request[index] = ((ctx_state[index] == CTX_LANE) || (ctx_state[index] == CTX_GAIN))
                            && (!lane_writes[index] || ({1'b0, write_count} + writes_in_flight + 6'd2 <= WRITE_DEPTH));
    end
  end

  always_comb begin
    logic [7:0] older;
    logic [7:0] other;
    logic [7:0] chosen;
    for (int index = 0; index < 8; index++) begin
      older[index] = lane_request[index] && (ctx_slot[index] == first_slot);
      other[index] = lane_request[index] && (ctx_slot[index] != first_slot);
    end
    chosen       = (older != '0) ? older : other;
    lane_grant   = !(job_valid && !job_pair) && (chosen != '0);
    lane_context = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (chosen[index])
        lane_context = 3'(index);
    end
  end

  // A granted job takes the lanes in the next two cycles, entries 0 and 1, then 2 and 3
  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid   <= 1'b0;
      job_context <= '0;
      job_pair    <= 1'b0;
      job_scan    <= 1'b0;
    end else if (lane_grant) begin
      job_valid   <= 1'b1;
      job_context <= lane_context;
      job_pair    <= 1'b0;
      job_scan    <= ctx_scan[lane_context] && (ctx_state[lane_context] != CTX_GAIN);
    end else if (job_valid && !job_pair) begin
      job_pair <= 1'b1;
    end else begin
      job_valid <= 1'b0;
    end
  end

  // Drive each lane
  logic [79:0] lane_value [2];
  logic [31:0] lane_entry [2];
  logic        lane_fixup [2];
  logic        lane_accumulator [2];
  logic [5:0]  lane_fixup_shift [2];
  logic [4:0]  lane_shift [2];
  logic [39:0] lane_magnitude [2];
  logic [31:0] lane_result [2];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [1:0] entry;
    assign entry = {job_pair, lane[0]};
    assign lane_read_index[lane] = {job_context, entry};

    always_comb begin
      logic        slot;
      logic [2:0]  kind;
      logic [4:0]  offset;
      logic [1:0]  row;
      logic [3:0]  mask;
      slot   = ctx_slot[job_context];
      kind   = ctx_kind[job_context];
      offset = ctx_offset[job_context];
      row    = triangle_row(kind, ctx_step[job_context]);
      mask   = triangle_mask(kind, ctx_step[job_context]);
      lane_value[lane]       = lane_read_value[lane];
      lane_entry[lane]       = row_values[job_context][entry];
      lane_fixup[lane]       = 1'b0;
      lane_accumulator[lane] = 1'b0;
      lane_fixup_shift[lane] = 6'd0;
      lane_shift[lane]       = ctx_shift[job_context];
      case (kind)
        OP_COV:  lane_shift[lane] = covariance_shift[slot];
        OP_RUPD: lane_shift[lane] = 5'd15;
        OP_ELIM: begin
          case (ctx_phase[job_context])
            STEP_SCALE:  lane_shift[lane] = 5'd14 - {2'd0, root_shift[slot][ctx_entry[job_context]]};
            STEP_UPDATE: lane_shift[lane] = 5'd15;
            default:     lane_shift[lane] = 5'd14 - {2'd0, root_shift[slot][offset[1:0]]};
          endcase
        end
        OP_FUPD,
        OP_BUPD: begin
          lane_fixup[lane]       = 1'b1;
          lane_accumulator[lane] = ctx_accumulator[job_context];
          lane_fixup_shift[lane] = ctx_fixup_shift[job_context];
        end
        default: begin
          // Rows without a product are shifted here: by rs + 1 in a row scale, not at all in
          // an elimination
          if (!mask[entry]) begin
            lane_value[lane]       = 80'd0;
            lane_fixup[lane]       = 1'b1;
            lane_fixup_shift[lane] = ctx_step[job_context][0] ? 6'd0 : {3'd0, root_shift[slot][row]} + 6'd1;
          end
        end
      endcase
    end

    irc_tile_post_lane u_lane (
      .clk               (clk),
      .reset             (reset),
      .value             (lane_value[lane]),
      .solve_entry       (lane_entry[lane]),
      .fixup             (lane_fixup[lane]),
      .fixup_accumulator (lane_accumulator[lane]),
      .fixup_shift       (lane_fixup_shift[lane]),
      .narrow_shift      (lane_shift[lane]),
      .magnitude         (lane_magnitude[lane]),
      .result            (lane_result[lane])
    );
  end

  // Follow the lane jobs
  always_comb begin
    tag_in               = '0;
    tag_in.valid         = job_valid;
    tag_in.scan          = job_scan;
    tag_in.context_index = job_context;
    tag_in.pair          = job_pair;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 6; stage++)
        tag_line[stage] <= '0;
    end else begin
      tag_line[0] <= tag_in;
      for (int stage = 1; stage < 6; stage++)
        tag_line[stage] <= tag_line[stage-1];
    end
  end

  // Results of narrowing jobs
  logic        result_valid;
  logic [2:0]  result_context;
  logic        result_pair;
  logic        result_slot;
  logic [2:0]  result_kind;
  logic [4:0]  result_row;
  logic [4:0]  result_offset;
  logic [3:0]  result_mask;
  logic [3:0][31:0] result_values;
  logic        result_final;
  logic        result_write;
  logic [1:0][31:0] result_word;

  assign result_valid   = tag_line[5].valid && !tag_line[5].scan;
  assign result_context = tag_line[5].context_index;
  assign result_pair    = tag_line[5].pair;
  assign result_slot    = ctx_slot[result_context];
  assign result_kind    = ctx_kind[result_context];
  assign result_row     = ctx_row[result_context];
  assign result_offset  = ctx_offset[result_context];
  assign result_mask    = elimination_mask(ctx_phase[result_context], ctx_entry[result_context], result_offset);

  // A column's last chain update goes on into its triangle in the same context, with the
  // column still in place, and so does tile 7's forward triangle into its back triangle
  logic       result_chain;
  logic [2:0] result_chain_kind;

  always_comb begin
    logic [2:0] layer;
    layer             = ctx_column[result_context];
    result_chain      = 1'b0;
    result_chain_kind = OP_BTRI;
    if (result_valid && result_pair) begin
      if ((result_kind == OP_BUPD) && (back_applied[result_slot][layer] + 3'd1 == 3'd7 - tile_index)) begin
        result_chain = 1'b1;
      end else if ((result_kind == OP_FUPD) && (forward_applied[result_slot][layer] + 3'd1 == tile_index)
                   && (diagonal_count[result_slot] == 3'd4)) begin
        result_chain      = 1'b1;
        result_chain_kind = OP_FTRI;
      end else if ((result_kind == OP_FTRI) && result_final && (tile_index == 3'd7)) begin
        result_chain = 1'b1;
      end
    end
  end

  // Merge a row elimination's changed entries into its row
  always_comb begin
    result_values = row_values[result_context];
    for (int lane = 0; lane < 2; lane++) begin
      if ((result_kind != OP_ELIM) || result_mask[{result_pair, lane[0]}])
        result_values[{result_pair, lane[0]}] = lane_result[lane];
    end
    result_word[0] = result_values[{result_pair, 1'b0}];
    result_word[1] = result_values[{result_pair, 1'b1}];
  end

  // A row elimination finishes with the row scale of column 3, or with its pivot
  always_comb begin
    if (result_kind == OP_ELIM) begin
      if (result_offset >= 5'd4)
        result_final = (ctx_phase[result_context] == STEP_SCALE) && (ctx_entry[result_context] == 2'd3);
      else
        result_final = (ctx_phase[result_context] == STEP_PIVOT);
    end else if ((result_kind == OP_FTRI) || (result_kind == OP_BTRI)) begin
      result_final = (ctx_step[result_context] == 3'd6);
    end else begin
      result_final = 1'b1;
    end
  end

  // Write finished rows to the panel and finished columns to the solve columns
  assign result_write  = result_valid && ((result_kind == OP_COV) || (result_kind == OP_RUPD)
                                          || (column_kind(result_kind) && result_final)
                                          || ((result_kind == OP_ELIM) && result_final && (result_offset >= 5'd4)));
  assign write_push    = result_write;
  assign write_address = (column_kind(result_kind) ? column_address(result_slot, ctx_column[result_context])
                                                   : panel_address(result_slot, result_row, base_row)) + {7'd0, result_pair};
  assign write_data    = {result_word[1], result_word[0]};

  always_ff @(posedge clk) begin
    if (reset)
      writes_in_flight <= '0;
    else
      writes_in_flight <= writes_in_flight + ((lane_grant && lane_writes[lane_context]) ? 6'd2 : 6'd0)
                          - {5'd0, result_write};
  end

  // Gain of a column from its largest magnitude
  logic [39:0] scan_magnitude;
  logic [9:0]  scan_gain;
  logic        scan_zero;

  // Gather the magnitudes of a scan; the scans of two jobs never overlap here
  always_ff @(posedge clk) begin
    if (reset)
      scan_magnitude <= '0;
    else if (tag_line[2].valid && tag_line[2].scan)
      scan_magnitude <= (tag_line[2].pair ? scan_magnitude : 40'd0) | lane_magnitude[0] | lane_magnitude[1];
  end

  always_comb begin
    logic [5:0] bit_length;
    bit_length = 6'd0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (scan_magnitude[bit_index])
        bit_length = 6'(bit_index + 1);
    end
    scan_zero = (scan_magnitude == '0);
    if (scan_zero)
      scan_gain = 10'd0;
    else if (bit_length < 6'd15)
      scan_gain = -10'd15;
    else
      scan_gain = {4'd0, bit_length} - 10'd30;
  end

  // Gain of a triangle step: the cell's magnitude of the rows with a product, and the rows
  // that the lanes shift, whose magnitude follows from their value, mag(M 2^k) being
  // mag(M) 2^k with k ones below it when M is negative. Triangle steps reach this state in
  // distinct cycles, a fixed time after their last product.
  logic [39:0] measure_magnitude;
  logic [39:0] shifted_magnitude;
  logic [39:0] shifted_held;
  logic [9:0]  measure_gain;
  logic        measure_zero;

  // Find the shifted rows' magnitude in the cycle before the gain
  always_comb begin
    logic [2:0]  context_index;
    logic [2:0]  kind;
    logic [2:0]  step;
    logic [3:0]  mask;
    logic [1:0]  row;
    logic [3:0]  power;
    logic [15:0] gathered;
    logic        negative;
    context_index = 3'd2;
    for (int index = 7; index >= 2; index--) begin
      if ((ctx_state[index] == CTX_DRAIN) && (ctx_timer[index] == 3'd0) && triangle_kind(ctx_kind[index]))
        context_index = 3'(index);
    end
    kind  = ctx_kind[context_index];
    step  = ctx_step[context_index];
    mask  = triangle_mask(kind, step);
    row   = triangle_row(kind, step);
    power = step[0] ? 4'd15 : (4'd14 - {1'b0, root_shift[ctx_slot[context_index]][row]});
    // Every shifted row of a step has the same k, so the rows' magnitudes are gathered first
    gathered = '0;
    negative = 1'b0;
    for (int entry = 0; entry < 4; entry++) begin
      for (int part = 0; part < 2; part++) begin
        logic [15:0] value;
        value = row_values[context_index][entry][16*part +: 16];
        if (!mask[entry]) begin
          gathered = gathered | (value ^ {16{value[15]}});
          negative = negative | value[15];
        end
      end
    end
    shifted_magnitude = ({24'd0, gathered} << power) | (negative ? ((40'd1 << power) - 40'd1) : 40'd0);
  end

  always_ff @(posedge clk) begin
    if (reset)
      shifted_held <= '0;
    else
      shifted_held <= shifted_magnitude;
  end

  always_comb begin
    logic [2:0]  context_index;
    logic [5:0]  bit_length;
    context_index = 3'd2;
    for (int index = 7; index >= 2; index--) begin
      if ((ctx_state[index] == CTX_GAIN) && triangle_kind(ctx_kind[index]))
        context_index = 3'(index);
    end
    measure_magnitude = cell_magnitude[context_index] | shifted_held;
    bit_length = 6'd0;
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      if (measure_magnitude[bit_index])
        bit_length = 6'(bit_index + 1);
    end
    measure_zero = (measure_magnitude == '0);
    if (measure_zero)
      measure_gain = 10'd0;
    else if (bit_length < 6'd15)
      measure_gain = -10'd15;
    else
      measure_gain = {4'd0, bit_length} - 10'd30;
  end

  // Shift and exponent of the step in each gain path; each path has at most one step a cycle
  logic [4:0] scan_shift;
  logic [7:0] scan_exponent;
  logic [4:0] measure_shift;
  logic [7:0] measure_exponent;

  always_comb begin
    logic [2:0] scan_context;
    logic [2:0] measure_context;
    scan_context    = 3'd2;
    measure_context = 3'd2;
    for (int index = 7; index >= 2; index--) begin
      if ((ctx_state[index] == CTX_GAIN) && scan_kind(ctx_kind[index]))
        scan_context = 3'(index);
      if ((ctx_state[index] == CTX_GAIN) && triangle_kind(ctx_kind[index]))
        measure_context = 3'(index);
    end
    scan_shift       = 5'(10'd15 + scan_gain);
    scan_exponent    = scan_zero ? 8'h80 : saturate_exponent(ctx_target[scan_context] + scan_gain);
    measure_shift    = 5'(10'd15 + measure_gain);
    measure_exponent = measure_zero ? 8'h80 : saturate_exponent(ctx_target[measure_context] + measure_gain);
  end

  // Target exponent and fix-up of the column operation whose step's last product is held
  logic [9:0] drain_target;
  logic       drain_accumulator;
  logic [5:0] drain_fixup_shift;

  always_comb begin
    logic       slot;
    logic [2:0] kind;
    logic [9:0] exponent;
    logic [9:0] operand;
    logic [9:0] larger;
    slot     = ctx_slot[held_context];
    kind     = ctx_kind[held_context];
    exponent = widen(solve_exponent[slot][ctx_column[held_context]]);
    operand  = widen(ctx_operand_exponent[held_context]);
    larger   = (signed'(exponent) > signed'(operand)) ? exponent : operand;
    drain_accumulator = 1'b0;
    drain_fixup_shift = 6'd0;
    if (scan_kind(kind)) begin
      drain_target      = larger;
      drain_accumulator = (larger != operand);
      drain_fixup_shift = (larger != operand) ? clamp_shift(larger - operand) : clamp_shift(larger - exponent);
    end else if (ctx_step[held_context][0]) begin
      drain_target = exponent;
    end else begin
      drain_target = exponent + {7'd0, root_shift[slot][triangle_row(kind, ctx_step[held_context])]} + 10'd1;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Starting operations

  logic       choice_valid;
  logic [2:0] choice_kind;
  logic       choice_slot;
  logic [2:0] choice_context;
  logic [4:0] choice_row;
  logic [2:0] choice_column;
  logic [2:0] choice_block;
  logic [7:0] choice_exponent;
  logic [2:0] choice_pairs;
  logic       choice_reads;
  logic       choice_send;
  logic [7:0] choice_read_first_address;
  logic [3:0] choice_read_first_words;
  logic [7:0] choice_read_second_address;
  logic [3:0] choice_read_second_words;
  logic [7:0] choice_store_address;
  logic       start_turn;
  logic [1:0] choice_read_kind;
  logic [1:0] start_read_kind;
  logic       start_store;
  logic [7:0] start_store_address;
  logic [1:0] chan_store;
  logic       start_valid;
  logic [2:0] start_kind;
  logic       start_slot;
  logic [2:0] start_context;
  logic [4:0] start_row;
  logic [2:0] start_column;
  logic [2:0] start_block;
  logic [7:0] start_exponent;
  logic [127:0] start_beat;
  logic [127:0] start_store_data;
  logic [2:0] start_pairs;
  logic       start_reads;
  logic       start_send;
  logic [1:0] beat_drop;
  logic [1:0] reader_ok;
  logic       shared_free;
  logic [2:0] shared_context;
  logic       column_free;
  logic [2:0] column_context;
  logic       covariance_free;
  logic [2:0] covariance_context;
  logic [1:0] covariance_issuing;

  // Write a CHAN column's two words to the solve columns once the store buffer is free
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      chan_store[slot] = feed_waiting[slot] && (feed_tag[slot][17:15] == KIND_CHAN) && active[slot]
                         && chan_count[slot][0] && store_free && !start_store;
    end
    if (chan_store[0])
      chan_store[1] = 1'b0;
  end

  // Free contexts of each pool
  always_comb begin
    shared_free        = 1'b0;
    shared_context     = 3'd4;
    column_free        = 1'b0;
    column_context     = 3'd2;
    covariance_free    = 1'b0;
    covariance_context = 3'd0;
    for (int index = 7; index >= 4; index--) begin
      if (ctx_state[index] == CTX_IDLE) begin
        shared_free    = 1'b1;
        shared_context = 3'(index);
      end
    end
    for (int index = 7; index >= 2; index--) begin
      if (ctx_state[index] == CTX_IDLE) begin
        column_free    = 1'b1;
        column_context = 3'(index);
      end
    end
    for (int index = 1; index >= 0; index--) begin
      if (ctx_state[index] == CTX_IDLE) begin
        covariance_free    = 1'b1;
        covariance_context = 3'(index);
      end
    end
    covariance_issuing = '0;
    for (int index = 0; index < 2; index++) begin
      if (ctx_state[index] == CTX_ISSUE)
        covariance_issuing[ctx_slot[index]] = 1'b1;
    end
  end

  // The younger group starts an operation that reads the bank only when none of its reads
  // are still waiting for the bank, so the older group waits for at most one operation's reads
  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      reader_ok[slot] = read_room && (!(active[!slot[0]] && (slot[0] == younger)) || (readers[slot] == 4'd0));
    end
  end

  always_comb begin
    choice_valid    = 1'b0;
    choice_kind     = OP_COV;
    choice_slot     = 1'b0;
    choice_context  = 3'd0;
    choice_row      = 5'd0;
    choice_column   = 3'd0;
    choice_block    = 3'd0;
    choice_exponent = 8'd0;
    choice_pairs    = 3'd0;
    choice_reads    = 1'b0;
    choice_send     = 1'b0;
    choice_read_kind = READ_ROW;
    beat_drop      = '0;
    choice_read_first_address  = 8'd0;
    choice_read_first_words    = 4'd0;
    choice_read_second_address = 8'd0;
    choice_read_second_words   = 4'd0;
    choice_store_address       = 8'd0;

    for (int order = 1; order >= 0; order--) begin
      logic       slot;
      logic [5:0] row;
      logic [4:0] offset;
      logic [4:0] beat_row;
      logic [2:0] block;
      logic [2:0] layer;
      logic       found;
      logic [2:0] found_column;
      logic       found_back;
      slot     = order[0] ? !first_slot : first_slot;
      row      = next_elimination[slot];
      offset   = row[4:0] - base_row;
      beat_row = beat_tag[slot][4:0];
      block    = beat_tag[slot][13:11];
      layer    = beat_tag[slot][10:8];

      // Drop rows above the tile's panel
      if (beat_available[slot] && !beat_tag[slot][15] && (beat_row < base_row))
        beat_drop[slot] = 1'b1;

      // Read back the next finished row or y column to send
      found        = 1'b0;
      found_column = 3'd0;
      for (int column = 7; column >= 0; column--) begin
        if (y_done[slot][column] && !y_sent[slot][column]) begin
          found        = 1'b1;
          found_column = 3'(column);
        end
      end
      if ((tile_index != 3'd7) && !send_full[slot] && !send_reading[slot] && !send_direct[slot] && reader_ok[slot]
          && (next_send[slot][5] ? found : eliminated[slot][next_send[slot][4:0]])) begin
        choice_valid               = 1'b1;
        choice_send                = 1'b1;
        choice_read_kind           = next_send[slot][5] ? READ_Y : READ_ROW;
        choice_slot                = slot;
        choice_column              = found_column;
        choice_reads               = 1'b1;
        choice_pairs               = 3'd1;
        choice_read_first_address  = next_send[slot][5] ? column_address(slot, found_column)
                                                        : panel_address(slot, next_send[slot][4:0], base_row);
        choice_read_first_words    = 4'd2;
        choice_read_second_words   = 4'd0;
      end

      // Read back a finished w column to offer
      found        = 1'b0;
      found_column = 3'd0;
      for (int column = 7; column >= 0; column--) begin
        if (w_done[slot][column] && !offered[slot][column]) begin
          found        = 1'b1;
          found_column = 3'(column);
        end
      end
      if ((tile_index != 3'd0) && active[slot] && found && relay_held && !offer_reading && !offer_direct && reader_ok[slot]) begin
        choice_valid               = 1'b1;
        choice_send                = 1'b1;
        choice_read_kind           = READ_OFFER;
        choice_slot                = slot;
        choice_column              = found_column;
        choice_reads               = 1'b1;
        choice_pairs               = 3'd1;
        choice_read_first_address  = column_address(slot, found_column);
        choice_read_first_words    = 4'd2;
        choice_read_second_words   = 4'd0;
      end

      // Read back the granted block, all eight columns in order
      if (active[slot] && grant_pending[slot] && (w_done[slot] == 8'hff) && (output_column[slot] == 4'd0)
          && !output_reading && reader_ok[slot]) begin
        choice_valid               = 1'b1;
        choice_send                = 1'b1;
        choice_read_kind           = READ_OUTPUT;
        choice_slot                = slot;
        choice_reads               = 1'b1;
        choice_pairs               = 3'd0;
        choice_read_first_address  = column_address(slot, 3'd0);
        choice_read_first_words    = 4'd8;
        choice_read_second_address = column_address(slot, 3'd4);
        choice_read_second_words   = 4'd8;
      end

      // Covariance row at the first word of its port
      if (active[slot] && feed_waiting[slot] && (feed_tag[slot][17:15] == KIND_SNAP) && (snap_word[slot] == 3'd0)
          && !covariance_issuing[slot] && covariance_free
          && ((slot == first_slot) || !active[!slot] || covariance_finished[!slot])) begin
        choice_valid   = 1'b1;
        choice_send    = 1'b0;
        choice_reads   = 1'b0;
        choice_kind    = OP_COV;
        choice_slot    = slot;
        choice_context = covariance_context;
        choice_row     = feed_tag[slot][12:8];
      end

      // Back chain update once both words of a column are here
      if (active[slot] && wblk_held[slot] && feed_waiting[slot] && (feed_tag[slot][17:15] == KIND_WBLK)
          && feed_tag[slot][8] && column_free && reader_ok[slot]
          && y_done[slot][feed_tag[slot][11:9]] && !column_busy[slot][feed_tag[slot][11:9]]
          && (back_applied[slot][feed_tag[slot][11:9]] == 3'd7 - feed_tag[slot][14:12])) begin
        choice_valid         = 1'b1;
        choice_send          = 1'b0;
        choice_reads         = 1'b1;
        choice_kind          = OP_BUPD;
        choice_slot          = slot;
        choice_context       = column_context;
        choice_column        = feed_tag[slot][11:9];
        choice_block         = feed_tag[slot][14:12];
        choice_exponent      = feed_tag[slot][7:0];
        choice_pairs         = 3'd5;
        choice_read_first_address  = column_address(slot, feed_tag[slot][11:9]);
        choice_read_first_words    = 4'd2;
        choice_read_second_address = region_base(slot) + {2'd0, feed_tag[slot][14:12], 3'd0} - {2'd0, tile_index, 3'd0};
        choice_read_second_words   = 4'd8;
      end

      // Forward chain update from a y beat
      if (active[slot] && beat_available[slot] && beat_tag[slot][15] && (chan_count[slot] == 5'd16)
          && !column_busy[slot][layer] && (forward_applied[slot][layer] == block) && column_free && reader_ok[slot]) begin
        choice_valid         = 1'b1;
        choice_send          = 1'b0;
        choice_reads         = 1'b1;
        choice_kind          = OP_FUPD;
        choice_slot          = slot;
        choice_context       = column_context;
        choice_column        = layer;
        choice_block         = block;
        choice_exponent      = beat_tag[slot][7:0];
        choice_pairs         = 3'd5;
        choice_read_first_address  = column_address(slot, layer);
        choice_read_first_words    = 4'd2;
        choice_read_second_address = store_base(slot, block, tile_index);
        choice_read_second_words   = 4'd8;
      end

      // Column triangles
      found        = 1'b0;
      found_column = 3'd0;
      found_back   = 1'b0;
      for (int column = 7; column >= 0; column--) begin
        if (!column_busy[slot][column] && (chan_count[slot] == 5'd16) && (diagonal_count[slot] == 3'd4)) begin
          if (!y_done[slot][column] && (forward_applied[slot][column] == tile_index)) begin
            found        = 1'b1;
            found_column = 3'(column);
            found_back   = 1'b0;
          end else if (y_done[slot][column] && !w_done[slot][column]
                       && (back_applied[slot][column] == 3'd7 - tile_index)) begin
            found        = 1'b1;
            found_column = 3'(column);
            found_back   = 1'b1;
          end
        end
      end
      if (active[slot] && found && column_free && reader_ok[slot]) begin
        choice_valid               = 1'b1;
        choice_send                = 1'b0;
        choice_reads               = 1'b1;
        choice_kind                = found_back ? OP_BTRI : OP_FTRI;
        choice_slot                = slot;
        choice_context             = column_context;
        choice_column              = found_column;
        choice_pairs               = 3'd1;
        choice_read_first_address  = column_address(slot, found_column);
        choice_read_first_words    = 4'd2;
        choice_read_second_words   = 4'd0;
      end

      // Row update from a row beat of the panel; a row of L(J,K) goes to its store first
      if (active[slot] && beat_available[slot] && !beat_tag[slot][15] && (beat_row >= base_row)
          && covariance_done[slot][beat_row] && !row_busy[slot][beat_row] && !updated[slot][beat_row]
          && shared_free && reader_ok[slot] && ((beat_row - base_row >= 5'd4) || (store_free && (chan_store == '0)))) begin
        choice_valid         = 1'b1;
        choice_send          = 1'b0;
        choice_reads         = 1'b1;
        choice_kind          = OP_RUPD;
        choice_slot          = slot;
        choice_context       = shared_context;
        choice_row           = beat_row;
        choice_column        = block;
        choice_block         = block;
        choice_pairs         = 3'd1 + ((beat_row - base_row < 5'd4) ? 3'(beat_row - base_row) : 3'd4);
        choice_read_first_address  = panel_address(slot, beat_row, base_row);
        choice_read_first_words    = 4'd2;
        choice_read_second_address = store_base(slot, block, tile_index);
        choice_read_second_words   = (beat_row - base_row < 5'd4) ? {1'b0, beat_row[1:0], 1'b0} : 4'd8;
        choice_store_address       = store_base(slot, block, tile_index) + {5'd0, beat_row[1:0], 1'b0};
      end

      // Row elimination of the next row, the diagonal rows first
      if (active[slot] && !row[5] && covariance_done[slot][row[4:0]] && !row_busy[slot][row[4:0]]
          && updated[slot][row[4:0]]
          && ((offset < 5'd4) || (diagonal_count[slot] == 3'd4))
          && shared_free && reader_ok[slot]) begin
        choice_valid         = 1'b1;
        choice_send          = 1'b0;
        choice_reads         = 1'b1;
        choice_kind          = OP_ELIM;
        choice_slot          = slot;
        choice_context       = shared_context;
        choice_row           = row[4:0];
        choice_pairs         = 3'd1;
        choice_read_first_address  = panel_address(slot, row[4:0], base_row);
        choice_read_first_words    = 4'd2;
        choice_read_second_words   = 4'd0;
      end
    end
  end

  // The heads that a start takes its beat or words from stay in place until it is applied
  assign start_beat       = (start_kind == OP_BUPD) ? {feed_data[start_slot], wblk_word[start_slot]} : beat_data[start_slot];
  assign start_store_data = beat_data[start_slot];

  // Apply the choice in the next cycle, and choose only every other cycle, so that a choice
  // always sees the state that the one before has set
  always_ff @(posedge clk) begin
    if (reset) begin
      start_turn          <= 1'b0;
      start_valid         <= 1'b0;
      start_kind          <= OP_COV;
      start_slot          <= 1'b0;
      start_context       <= '0;
      start_row           <= '0;
      start_column        <= '0;
      start_block         <= '0;
      start_exponent      <= '0;
      start_pairs         <= '0;
      start_reads         <= 1'b0;
      start_send          <= 1'b0;
      start_read_kind     <= READ_ROW;
      read_first_address  <= '0;
      read_first_words    <= '0;
      read_second_address <= '0;
      read_second_words   <= '0;
      start_store_address <= '0;
    end else begin
      start_turn          <= !(start_turn && choice_valid);
      start_valid         <= start_turn && choice_valid;
      start_kind          <= choice_kind;
      start_slot          <= choice_slot;
      start_context       <= choice_context;
      start_row           <= choice_row;
      start_column        <= choice_column;
      start_block         <= choice_block;
      start_exponent      <= choice_exponent;
      start_pairs         <= choice_pairs;
      start_reads         <= choice_reads;
      start_send          <= choice_send;
      start_read_kind     <= choice_read_kind;
      read_first_address  <= choice_read_first_address;
      read_first_words    <= choice_read_first_words;
      read_second_address <= choice_read_second_address;
      read_second_words   <= choice_read_second_words;
      start_store_address <= choice_store_address;
    end
  end

  assign read_push  = start_valid && start_reads;
  assign read_slot  = start_slot;
  // The store buffer takes a row of L(J,K) at a row update's start, or a CHAN column's two
  // words, the row first
  assign start_store = start_valid && (start_kind == OP_RUPD) && !start_send && (start_row - base_row < 5'd4);
  assign store_push  = start_store || (chan_store != '0);

  always_comb begin
    store_address = start_store_address;
    store_data    = start_store_data;
    if (!start_store) begin
      for (int slot = 1; slot >= 0; slot--) begin
        if (chan_store[slot]) begin
          store_address = region_base(slot[0]) + 8'd64 + {3'd0, chan_count[slot][3:1], 1'b0};
          store_data    = {feed_data[slot], wblk_word[slot]};
        end
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Reciprocal square root of the pivots

  logic       root_request;
  logic [2:0] root_context;

  always_comb begin
    logic [7:0] older;
    logic [7:0] other;
    logic [7:0] chosen;
    for (int index = 0; index < 8; index++) begin
      older[index] = (index >= 4) && (ctx_state[index] == CTX_ROOT) && (ctx_slot[index] == first_slot);
      other[index] = (index >= 4) && (ctx_state[index] == CTX_ROOT) && (ctx_slot[index] != first_slot);
    end
    chosen       = (older != '0) ? older : other;
    root_request = !root_busy && (chosen != '0);
    root_context = 3'd4;
    for (int index = 7; index >= 4; index--) begin
      if (chosen[index])
        root_context = 3'(index);
    end
  end

  // Clamp the pivot
  always_comb begin
    logic [4:0]  offset;
    logic [31:0] value;
    offset     = ctx_offset[root_context];
    value      = row_values[root_context][offset[1:0]];
    root_low   = value[15] || (value[15:0] < 16'd16);
    root_pivot = root_low ? 15'd16 : value[14:0];
  end

  assign root_start = root_request;

  irc_tile_rsqrt u_rsqrt (
    .clk      (clk),
    .reset    (reset),
    .start    (root_start),
    .pivot    (root_pivot),
    .done     (root_done),
    .mantissa (root_result_mantissa),
    .shift    (root_result_shift)
  );

  // ---------------------------------------------------------------------------------------
  // Context sequencing

  logic [1:0] ticket_finish;
  logic [1:0] ticket_start;
  logic       send_capture;
  logic       send_capture_slot;

  // Reads of the serving ticket are done when its last pair is taken
  always_comb begin
    ticket_finish = '0;
    if (issue_valid && issue_pop_pair && (ctx_pairs[issue_context] == 3'd1))
      ticket_finish[ctx_slot[issue_context]] = 1'b1;
    for (int index = 2; index < 8; index++) begin
      if ((ctx_state[index] == CTX_FETCH) && pair_valid && (serving_ticket == ctx_ticket[index]) && (ctx_pairs[index] == 3'd1))
        ticket_finish[ctx_slot[index]] = 1'b1;
    end
    if (send_capture)
      ticket_finish[send_capture_slot] = 1'b1;
    if (offer_present)
      ticket_finish[offer_hold_slot] = 1'b1;
    if (output_present && (output_column[output_hold_slot][2:0] == 3'd7))
      ticket_finish[output_hold_slot] = 1'b1;
    ticket_start = '0;
    if (read_push)
      ticket_start[start_slot] = 1'b1;
  end

  // Take a send's read-back when its ticket is served
  always_comb begin
    send_capture      = 1'b0;
    send_capture_slot = 1'b0;
    for (int slot = 0; slot < 2; slot++) begin
      if (send_reading[slot] && pair_valid && (serving_ticket == send_ticket[slot])) begin
        send_capture      = 1'b1;
        send_capture_slot = slot[0];
      end
    end
  end

  logic fetch_pop;

  always_comb begin
    fetch_pop = 1'b0;
    for (int index = 2; index < 8; index++) begin
      if ((ctx_state[index] == CTX_FETCH) && pair_valid && (serving_ticket == ctx_ticket[index]))
        fetch_pop = 1'b1;
    end
  end

  assign pair_pop = (issue_valid && issue_pop_pair) || fetch_pop || send_capture || offer_present || output_present;

  always_ff @(posedge clk) begin
    if (reset) begin
      next_ticket    <= '0;
      serving_ticket <= '0;
    end else begin
      if (read_push)
        next_ticket <= next_ticket + 4'd1;
      if (|ticket_finish)
        serving_ticket <= serving_ticket + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int index = 0; index < 8; index++) begin
        ctx_state[index]            <= CTX_IDLE;
        ctx_kind[index]             <= OP_COV;
        ctx_slot[index]             <= 1'b0;
        ctx_row[index]              <= '0;
        ctx_offset[index]           <= '0;
        ctx_column[index]           <= '0;
        ctx_step[index]             <= '0;
        ctx_entry[index]            <= '0;
        ctx_phase[index]            <= '0;
        ctx_product[index]          <= '0;
        ctx_timer[index]            <= '0;
        ctx_ticket[index]           <= '0;
        ctx_pairs[index]            <= '0;
        ctx_scan[index]             <= 1'b0;
        ctx_operand_exponent[index] <= '0;
        ctx_shift[index]            <= '0;
        ctx_next_exponent[index]    <= '0;
        ctx_target[index]           <= '0;
        ctx_accumulator[index]      <= 1'b0;
        ctx_fixup_shift[index]      <= '0;
      end
    end else begin
      for (int index = 0; index < 8; index++) begin
        logic [2:0]  kind;
        logic [4:0]  offset;
        kind     = ctx_kind[index];
        offset   = ctx_offset[index];

        // Open a new operation
        if (start_valid && !start_send && (start_context == 3'(index))) begin
          ctx_kind[index]             <= start_kind;
          ctx_slot[index]             <= start_slot;
          ctx_row[index]              <= start_row;
          ctx_offset[index]           <= start_row - base_row;
          ctx_column[index]           <= start_column;
          ctx_step[index]             <= '0;
          ctx_entry[index]            <= '0;
          ctx_phase[index]            <= ((start_row - base_row) == 5'd0) ? STEP_PIVOT : STEP_SCALE;
          ctx_product[index]          <= '0;
          ctx_ticket[index]           <= next_ticket;
          ctx_pairs[index]            <= start_pairs;
          ctx_scan[index]             <= scan_kind(start_kind);
          ctx_operand_exponent[index] <= start_exponent;
          if (start_kind == OP_COV)
            ctx_state[index] <= CTX_ISSUE;
          else
            ctx_state[index] <= CTX_FETCH;
        end

        case (ctx_state[index])
          CTX_FETCH: begin
            // Take the row's two words
            if (pair_valid && (serving_ticket == ctx_ticket[index])) begin
              ctx_pairs[index]  <= ctx_pairs[index] - 3'd1;
              if ((kind == OP_ELIM) && (ctx_phase[index] == STEP_PIVOT))
                ctx_state[index] <= CTX_ROOT;
              else
                ctx_state[index] <= CTX_ISSUE;
            end
          end

          CTX_ISSUE: begin
            if (issue_valid && (issue_context == 3'(index))) begin
              if (context_pop_pair[index])
                ctx_pairs[index] <= ctx_pairs[index] - 3'd1;
              if (context_at_last[index]) begin
                ctx_product[index] <= '0;
                if ((kind == OP_COV) && (ctx_step[index] != 3'd5)) begin
                  ctx_step[index] <= ctx_step[index] + 3'd1;
                end else begin
                  ctx_timer[index] <= triangle_kind(kind) ? 3'd4 : 3'd3;
                  ctx_state[index] <= CTX_DRAIN;
                end
              end else begin
                ctx_product[index] <= ctx_product[index] + 4'd1;
              end
            end
          end

          CTX_DRAIN: begin
            // Wait until the last product has reached its accumulator, and a triangle step
            // until the cell has its magnitude
            if (ctx_timer[index] == 3'd0)
              ctx_state[index] <= triangle_kind(kind) ? CTX_GAIN : CTX_LANE;
            else
              ctx_timer[index] <= ctx_timer[index] - 3'd1;

            // Set the target exponent and the fix-up of a column operation as its last product is formed
            if (held_valid && held_last && (held_context == 3'(index))) begin
              ctx_target[index]      <= drain_target;
              ctx_accumulator[index] <= drain_accumulator;
              ctx_fixup_shift[index] <= drain_fixup_shift;
            end
          end

          CTX_LANE: begin
            if (lane_grant && (lane_context == 3'(index))) begin
              if (ctx_scan[index]) begin
                ctx_timer[index] <= 3'd4;
                ctx_state[index] <= CTX_SCAN;
              end else begin
                ctx_state[index] <= CTX_RESULT;
              end
            end
          end

          CTX_SCAN: begin
            if (ctx_timer[index] == 3'd0)
              ctx_state[index] <= CTX_GAIN;
            else
              ctx_timer[index] <= ctx_timer[index] - 3'd1;
          end

          CTX_GAIN: begin
            if (triangle_kind(kind)) begin
              ctx_shift[index]         <= measure_shift;
              ctx_next_exponent[index] <= measure_exponent;
            end else begin
              ctx_shift[index]         <= scan_shift;
              ctx_next_exponent[index] <= scan_exponent;
            end
            ctx_scan[index]  <= 1'b0;
            if (lane_grant && (lane_context == 3'(index)))
              ctx_state[index] <= CTX_RESULT;
            else
              ctx_state[index] <= CTX_LANE;
          end

          CTX_ROOT: begin
            // Keep the clamped pivot in place of A(c,c), as the operand of L(c,c)
            if (root_request && (root_context == 3'(index))) begin
              ctx_state[index] <= CTX_ROOT_WAIT;
            end
          end

          CTX_ROOT_WAIT: begin
            if (root_done)
              ctx_state[index] <= CTX_ISSUE;
          end

          CTX_FINISH: begin
            ctx_state[index] <= CTX_IDLE;
          end

          default: begin
          end
        endcase

        // Take the narrowed results
        if (result_valid && (result_context == 3'(index))) begin
          if (result_pair) begin
            ctx_product[index] <= '0;
            ctx_scan[index]    <= scan_kind(result_chain ? result_chain_kind : kind);
            if (result_chain) begin
              ctx_kind[index]  <= result_chain_kind;
              ctx_step[index]  <= '0;
              ctx_state[index] <= CTX_ISSUE;
            end else if (result_final) begin
              ctx_state[index] <= ((kind == OP_ELIM) && (offset < 5'd4)) ? CTX_FINISH : CTX_IDLE;
            end else if (kind == OP_ELIM) begin
              if (ctx_phase[index] == STEP_SCALE) begin
                ctx_phase[index] <= STEP_UPDATE;
                ctx_state[index] <= CTX_ISSUE;
              end else if ((offset < 5'd4) && (ctx_entry[index] + 2'd1 == offset[1:0])) begin
                ctx_phase[index] <= STEP_PIVOT;
                ctx_state[index] <= CTX_ROOT;
              end else begin
                ctx_phase[index] <= STEP_SCALE;
                ctx_entry[index] <= ctx_entry[index] + 2'd1;
                ctx_state[index] <= CTX_ISSUE;
              end
            end else begin
              ctx_step[index]  <= ctx_step[index] + 3'd1;
              ctx_state[index] <= CTX_ISSUE;
            end
          end
        end
      end
    end
  end

  // Rows of the row operations, and the beats or words of the chain updates, one gate each a context
  for (genvar index = 2; index < 8; index++) begin : g_context_values
    logic row_fetch;
    logic row_root;
    logic row_result;
    logic row_clock;
    logic beat_write;
    logic beat_clock;

    // Find the writes of the row and the beat
    assign row_fetch  = (ctx_state[index] == CTX_FETCH) && pair_valid && (serving_ticket == ctx_ticket[index]);
    assign row_root   = (ctx_state[index] == CTX_ROOT) && root_request && (root_context == 3'(index));
    assign row_result = result_valid && (result_context == 3'(index)) && (ctx_kind[index] != OP_RUPD);
    assign beat_write = start_valid && !start_send && (start_context == 3'(index));

    // Gate the row on its writes
    irc_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_fetch || row_root || row_result),
      .test_enable (test_enable),
      .reset       (reset),
      .gated_clk   (row_clock)
    );

    // Take the fetched row, the clamped pivot or the narrowed result, the result last
    always_ff @(posedge row_clock) begin
      if (reset) begin
        row_values[index] <= '0;
      end else if (row_result) begin
        row_values[index] <= result_values;
      end else if (row_root) begin
        for (int entry = 0; entry < 4; entry++) begin
          if (ctx_offset[index][1:0] == 2'(entry))
            row_values[index][entry] <= {17'd0, root_pivot};
        end
      end else begin
        row_values[index] <= pair_data;
      end
    end

    // Gate the beat on the start of the context's operation
    irc_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (beat_write),
      .test_enable (test_enable),
      .reset       (reset),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      if (reset)
        beat_values[index] <= '0;
      else
        beat_values[index] <= start_beat;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Feed words of each slot

  logic [1:0] feed_noise;
  logic [1:0] feed_chan;
  logic [1:0] feed_hold;
  logic [1:0] slot_finish;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      feed_noise[slot] = feed_waiting[slot] && (feed_tag[slot][17:15] == KIND_NOISE) && !active[slot];
      feed_chan[slot]  = feed_waiting[slot] && (feed_tag[slot][17:15] == KIND_CHAN) && active[slot]
                         && (!chan_count[slot][0] || chan_store[slot]);
      feed_hold[slot]  = feed_waiting[slot] && (feed_tag[slot][17:15] == KIND_WBLK) && !feed_tag[slot][8]
                         && !wblk_held[slot] && active[slot];
      feed_pop[slot]   = feed_noise[slot] || feed_chan[slot] || feed_hold[slot]
                         || (issue_valid && issue_pop_feed && (ctx_slot[issue_context] == slot[0]))
                         || (start_valid && (start_kind == OP_BUPD) && !start_send && (start_slot == slot[0]));
      beat_pop[slot]   = beat_drop[slot]
                         || (start_valid && !start_send && (start_slot == slot[0])
                             && ((start_kind == OP_RUPD) || (start_kind == OP_FUPD)));
    end
  end

  assign group_start = feed_noise;

  // ---------------------------------------------------------------------------------------
  // Group state

  logic [1:0] send_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      active              <= '0;
      younger             <= 1'b1;
      noise               <= '0;
      covariance_shift    <= '0;
      clamp               <= '0;
      snap_word           <= '0;
      chan_count          <= '0;
      covariance_finished <= '0;
      covariance_done     <= '0;
      row_busy            <= '0;
      eliminated          <= '0;
      updated             <= '0;
      next_elimination    <= '0;
      diagonal_count      <= '0;
      column_busy         <= '0;
      forward_applied     <= '0;
      back_applied        <= '0;
      y_done              <= '0;
      y_sent              <= '0;
      w_done              <= '0;
      offered             <= '0;
      output_column       <= '0;
      next_send           <= '0;
      wblk_held           <= '0;
      readers             <= '0;
      lower_valid         <= '0;
      root_valid          <= '0;
      root_busy           <= 1'b0;
      root_owner          <= '0;
    end else begin
      // Reciprocal square root owner
      if (root_request) begin
        root_busy  <= 1'b1;
        root_owner <= root_context;
      end else if (root_done) begin
        root_busy <= 1'b0;
      end

      for (int slot = 0; slot < 2; slot++) begin
        // Open the slot for a new group
        if (feed_noise[slot]) begin
          active[slot]              <= 1'b1;
          younger                   <= slot[0];
          noise[slot]               <= feed_data[slot][31:0];
          covariance_shift[slot]    <= feed_data[slot][36:32];
          clamp[slot]               <= 1'b0;
          snap_word[slot]           <= '0;
          chan_count[slot]          <= '0;
          covariance_finished[slot] <= 1'b0;
          covariance_done[slot]     <= '0;
          row_busy[slot]            <= '0;
          eliminated[slot]          <= '0;
          updated[slot]             <= (tile_index == 3'd0) ? '1 : '0;
          next_elimination[slot]    <= {1'b0, base_row};
          diagonal_count[slot]      <= '0;
          lower_valid[slot]         <= '0;
          root_valid[slot]          <= '0;
          column_busy[slot]         <= '0;
          forward_applied[slot]     <= '0;
          back_applied[slot]        <= '0;
          y_done[slot]              <= '0;
          y_sent[slot]              <= '0;
          w_done[slot]              <= '0;
          offered[slot]             <= '0;
          output_column[slot]       <= '0;
          next_send[slot]           <= {1'b0, base_row} + 6'd4;
          wblk_held[slot]           <= 1'b0;
        end

        // Flag a clamped pivot
        if (root_request && root_low && (ctx_slot[root_context] == slot[0]))
          clamp[slot] <= 1'b1;

        // Close it once its block has left and every column has been offered
        if (slot_finish[slot])
          active[slot] <= 1'b0;

        // Count the channel rows
        if (feed_chan[slot])
          chan_count[slot] <= chan_count[slot] + 5'd1;

        // Hold a WBLK column until its second word
        if (feed_hold[slot])
          wblk_held[slot] <= 1'b1;
        if (start_valid && !start_send && (start_kind == OP_BUPD) && (start_slot == slot[0]))
          wblk_held[slot] <= 1'b0;

        // Count SNAP words
        if (issue_valid && issue_pop_feed && (ctx_slot[issue_context] == slot[0]))
          snap_word[slot] <= (snap_word[slot] == 3'd5) ? 3'd0 : snap_word[slot] + 3'd1;

        // Count the slot's operations with queued reads
        readers[slot] <= readers[slot] + {3'd0, ticket_start[slot]} - {3'd0, read_finish[slot]};

        // Rows and columns taken by a starting operation
        if (start_valid && !start_send && (start_slot == slot[0])) begin
          for (int row = 0; row < 32; row++) begin
            if (((start_kind == OP_RUPD) || (start_kind == OP_ELIM)) && (start_row == 5'(row)))
              row_busy[slot][row] <= 1'b1;
          end
          for (int layer = 0; layer < 8; layer++) begin
            if (column_kind(start_kind) && (start_column == 3'(layer)))
              column_busy[slot][layer] <= 1'b1;
          end
          if (start_kind == OP_ELIM)
            next_elimination[slot] <= next_elimination[slot] + 6'd1;
        end

        // Sends
        if (send_taken[slot] && send_is_row[slot])
          next_send[slot] <= next_send[slot] + 6'd1;
        for (int layer = 0; layer < 8; layer++) begin
          if (start_valid && start_send && (start_read_kind == READ_Y) && (start_slot == slot[0]) && (start_column == 3'(layer)))
            y_sent[slot][layer] <= 1'b1;
          if (send_direct[slot] && (result_kind == OP_FTRI) && (ctx_column[result_context] == 3'(layer)))
            y_sent[slot][layer] <= 1'b1;
        end

        // Offers and output beats
        for (int layer = 0; layer < 8; layer++) begin
          if (offer_direct && (result_slot == slot[0]) && (ctx_column[result_context] == 3'(layer)))
            offered[slot][layer] <= 1'b1;
          if (start_valid && start_send && (start_read_kind == READ_OFFER) && (start_slot == slot[0]) && (start_column == 3'(layer)))
            offered[slot][layer] <= 1'b1;
        end
        if (output_present && (output_hold_slot == slot[0]))
          output_column[slot] <= output_column[slot] + 4'd1;
      end

      // Rows of the diagonal block are kept in registers
      for (int index = 4; index < 8; index++) begin
        if (ctx_state[index] == CTX_FINISH) begin
          for (int slot = 0; slot < 2; slot++) begin
            for (int row = 0; row < 4; row++) begin
              if ((ctx_slot[index] == slot[0]) && ((ctx_offset[index]) == 5'(row))) begin
                diagonal_count[slot]      <= diagonal_count[slot] + 3'd1;
                for (int entry = 0; entry < 32; entry++) begin
                  if (ctx_row[index] == 5'(entry))
                    row_busy[slot][entry] <= 1'b0;
                end
              end
            end
          end
        end
      end

      // Mark each entry of L(J,J) as its diagonal row makes it
      if (result_valid && result_pair && (result_kind == OP_ELIM) && (result_offset < 5'd4)
          && (ctx_phase[result_context] == STEP_SCALE)) begin
        for (int slot = 0; slot < 2; slot++) begin
          for (int row = 1; row < 4; row++) begin
            for (int column = 0; column < row; column++) begin
              if ((result_slot == slot[0]) && (result_offset == 5'(row)) && (ctx_entry[result_context] == 2'(column))) begin
                lower_valid[slot][row * (row - 1) / 2 + column] <= 1'b1;
              end
            end
          end
        end
      end

      // Mark the reciprocal square roots of each pivot
      if (root_done) begin
        for (int slot = 0; slot < 2; slot++) begin
          for (int row = 0; row < 4; row++) begin
            if ((ctx_slot[root_owner] == slot[0]) && ((ctx_offset[root_owner]) == 5'(row))) begin
              root_valid[slot][row] <= 1'b1;
            end
          end
        end
      end

      // Narrowed results
      if (result_valid) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (result_slot == slot[0]) begin
            if (column_kind(result_kind)) begin
              for (int layer = 0; layer < 8; layer++) begin
                if (ctx_column[result_context] == 3'(layer)) begin
                  if (result_pair) begin
                    if (result_final && !result_chain)
                      column_busy[slot][layer] <= 1'b0;
                    if (result_kind == OP_FUPD)
                      forward_applied[slot][layer] <= forward_applied[slot][layer] + 3'd1;
                    if (result_kind == OP_BUPD)
                      back_applied[slot][layer] <= back_applied[slot][layer] + 3'd1;
                    if ((result_kind == OP_FTRI) && result_final)
                      y_done[slot][layer] <= 1'b1;
                    if ((result_kind == OP_BTRI) && result_final)
                      w_done[slot][layer] <= 1'b1;
                  end
                end
              end
            end else if (result_pair) begin
              for (int row = 0; row < 32; row++) begin
                if (result_row == 5'(row)) begin
                  if (result_kind == OP_COV)
                    covariance_done[slot][row] <= 1'b1;
                  if (result_kind == OP_RUPD) begin
                    row_busy[slot][row] <= 1'b0;
                    if (ctx_column[result_context] == tile_index - 3'd1)
                      updated[slot][row] <= 1'b1;
                  end
                  if ((result_kind == OP_ELIM) && result_final && (result_offset >= 5'd4)) begin
                    eliminated[slot][row] <= 1'b1;
                    row_busy[slot][row]   <= 1'b0;
                  end
                end
              end
              if ((result_kind == OP_COV) && (result_row == 5'd31))
                covariance_finished[slot] <= 1'b1;
            end
          end
        end
      end
    end
  end

  // Keep the SNAP words of the diagonal ports for the later rows, as they arrive, one gate a word
  for (genvar port = 0; port < 4; port++) begin : g_store_port
    for (genvar word = 0; word < 6; word++) begin : g_store_word
      logic store_clock;

      irc_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (column_arrive && (column_arrive_port == 2'(port)) && (column_word == 3'(word))),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (store_clock)
      );

      always_ff @(posedge store_clock) begin
        if (reset)
          column_store[port][word] <= '0;
        else
          column_store[port][word] <= column_arrive_data;
      end
    end
  end

  // Keep each entry of L(J,J) as its diagonal row makes it, one gate an entry
  logic lower_write;

  assign lower_write = result_valid && result_pair && (result_kind == OP_ELIM) && (result_offset < 5'd4)
                       && (ctx_phase[result_context] == STEP_SCALE);

  for (genvar slot = 0; slot < 2; slot++) begin : g_lower_slot
    for (genvar row = 1; row < 4; row++) begin : g_lower_row
      for (genvar column = 0; column < row; column++) begin : g_lower_column
        logic lower_clock;

        irc_clock_gate u_lower_gate (
          .clk         (clk),
          .enable      (lower_write && (result_slot == slot[0]) && (result_offset == 5'(row))
                        && (ctx_entry[result_context] == 2'(column))),
          .test_enable (test_enable),
          .reset       (reset),
          .gated_clk   (lower_clock)
        );

        always_ff @(posedge lower_clock) begin
          if (reset)
            lower[slot][row * (row - 1) / 2 + column] <= '0;
          else
            lower[slot][row * (row - 1) / 2 + column] <= result_values[column];
        end
      end
    end
  end

  // Keep the reciprocal square root of each pivot, one gate a pivot
  for (genvar slot = 0; slot < 2; slot++) begin : g_root_slot
    for (genvar row = 0; row < 4; row++) begin : g_root_row
      logic root_clock;

      irc_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_done && (ctx_slot[root_owner] == slot[0]) && (ctx_offset[root_owner] == 5'(row))),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (root_clock)
      );

      always_ff @(posedge root_clock) begin
        if (reset) begin
          root_mantissa[slot][row] <= '0;
          root_shift[slot][row]    <= '0;
        end else begin
          root_mantissa[slot][row] <= root_result_mantissa;
          root_shift[slot][row]    <= root_result_shift;
        end
      end
    end
  end

  // Hold the first word of a CHAN or WBLK column, one gate a slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_column_slot
    logic wblk_clock;
    logic chan_zero;

    irc_clock_gate u_wblk_gate (
      .clk         (clk),
      .enable      ((feed_chan[slot] && !chan_count[slot][0]) || feed_hold[slot]),
      .test_enable (test_enable),
      .reset       (reset),
      .gated_clk   (wblk_clock)
    );

    always_ff @(posedge wblk_clock) begin
      if (reset)
        wblk_word[slot] <= '0;
      else
        wblk_word[slot] <= feed_data[slot];
    end

    // Set the exponent of each solve column, -128 for a CHAN column whose four rows are zero
    assign chan_zero = (feed_data[slot] == 64'd0) && (wblk_word[slot] == 64'd0);

    for (genvar layer = 0; layer < 8; layer++) begin : g_exponent_layer
      logic exponent_chan;
      logic exponent_result;
      logic exponent_clock;

      assign exponent_chan   = feed_chan[slot] && chan_count[slot][0] && (chan_count[slot][3:1] == 3'(layer));
      assign exponent_result = result_valid && result_pair && (result_slot == slot[0]) && column_kind(result_kind)
                               && (ctx_column[result_context] == 3'(layer));

      irc_clock_gate u_exponent_gate (
        .clk         (clk),
        .enable      (exponent_chan || exponent_result),
        .test_enable (test_enable),
        .reset       (reset),
        .gated_clk   (exponent_clock)
      );

      always_ff @(posedge exponent_clock) begin
        if (reset)
          solve_exponent[slot][layer] <= '0;
        else if (exponent_result)
          solve_exponent[slot][layer] <= ctx_next_exponent[result_context];
        else
          solve_exponent[slot][layer] <= chan_zero ? 8'h80 : 8'h00;
      end
    end
  end

  // ---------------------------------------------------------------------------------------
  // Chain sends: rows in index order, then the columns of y. A row or column that is not
  // sent as it leaves the lanes is read back from the bank.

  logic send_choice;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      send_direct[slot] = result_valid && result_pair && result_final && (result_slot == slot[0]) && (tile_index != 3'd7)
                          && !send_full[slot] && !send_reading[slot]
                          && !(start_valid && start_send && (start_slot == slot[0])
                               && ((start_read_kind == READ_ROW) || (start_read_kind == READ_Y)))
                          && (((result_kind == OP_ELIM) && (result_offset >= 5'd4) && (next_send[slot] == {1'b0, result_row}))
                              || ((result_kind == OP_FTRI) && next_send[slot][5]));
    end
    if (send_full[first_slot] && own_credit[first_slot])
      send_choice = first_slot;
    else if (send_full[!first_slot] && own_credit[!first_slot])
      send_choice = !first_slot;
    else
      send_choice = first_slot;
    own_valid = send_full[send_choice];
    own_tag   = send_tag[send_choice];
    own_data  = send_data[send_choice];
    send_taken = '0;
    send_taken[send_choice] = own_ready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_full        <= '0;
      send_reading     <= '0;
      send_ticket      <= '0;
      send_tag         <= '0;
      send_is_row      <= '0;
      send_read_y      <= '0;
      send_read_column <= '0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (start_valid && start_send && (start_slot == slot[0])
            && ((start_read_kind == READ_ROW) || (start_read_kind == READ_Y))) begin
          send_reading[slot]     <= 1'b1;
          send_ticket[slot]      <= next_ticket;
          send_read_y[slot]      <= (start_read_kind == READ_Y);
          send_read_column[slot] <= start_column;
        end
        if (send_capture && (send_capture_slot == slot[0])) begin
          send_reading[slot] <= 1'b0;
          send_full[slot]    <= 1'b1;
          send_is_row[slot]  <= !send_read_y[slot];
          if (send_read_y[slot])
            send_tag[slot] <= {1'b1, slot[0], tile_index, send_read_column[slot],
                               solve_exponent[slot][send_read_column[slot]]};
          else
            send_tag[slot] <= {1'b0, slot[0], tile_index, 3'd0, 3'd0, next_send[slot][4:0]};
        end
        if (send_direct[slot]) begin
          send_full[slot] <= 1'b1;
          if (result_kind == OP_FTRI) begin
            send_is_row[slot] <= 1'b0;
            send_tag[slot]    <= {1'b1, slot[0], tile_index, ctx_column[result_context], ctx_next_exponent[result_context]};
          end else begin
            send_is_row[slot] <= 1'b1;
            send_tag[slot]    <= {1'b0, slot[0], tile_index, 3'd0, 3'd0, result_row};
          end
        end
        if (send_taken[slot])
          send_full[slot] <= 1'b0;
      end
    end
  end

  // Take a send's values from the read-back or straight from the lanes, one gate a slot
  for (genvar slot = 0; slot < 2; slot++) begin : g_send_slot
    logic send_clock;

    irc_clock_gate u_send_gate (
      .clk         (clk),
      .enable      ((send_capture && (send_capture_slot == slot[0])) || send_direct[slot]),
      .test_enable (test_enable),
      .reset       (reset),
      .gated_clk   (send_clock)
    );

    always_ff @(posedge send_clock) begin
      if (reset)
        send_data[slot] <= '0;
      else if (send_direct[slot])
        send_data[slot] <= result_values;
      else
        send_data[slot] <= pair_data;
    end
  end

  // ---------------------------------------------------------------------------------------
  // Result port: offers for relay ahead of the granted block. A column is offered as it
  // leaves the lanes when the relay credit is here, else read back and offered from the read
  // buffer; such a read is chosen only when no direct offer can take the credit first.

  assign offer_direct   = result_valid && result_pair && result_final && (result_kind == OP_BTRI) && (tile_index != 3'd0)
                          && relay_held && !offer_reading
                          && !(start_valid && start_send && (start_read_kind == READ_OFFER));
  assign offer_present  = offer_reading && pair_valid && (serving_ticket == offer_ticket);
  assign output_present = output_reading && pair_valid && (serving_ticket == output_ticket) && !offer_direct && !offer_present;

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_reading     <= 1'b0;
      offer_ticket      <= '0;
      offer_hold_slot   <= 1'b0;
      offer_hold_column <= '0;
      output_reading    <= 1'b0;
      output_ticket     <= '0;
      output_hold_slot  <= 1'b0;
    end else begin
      if (start_valid && start_send && (start_read_kind == READ_OFFER)) begin
        offer_reading     <= 1'b1;
        offer_ticket      <= next_ticket;
        offer_hold_slot   <= start_slot;
        offer_hold_column <= start_column;
      end
      if (offer_present)
        offer_reading <= 1'b0;
      if (start_valid && start_send && (start_read_kind == READ_OUTPUT)) begin
        output_reading   <= 1'b1;
        output_ticket    <= next_ticket;
        output_hold_slot <= start_slot;
      end
      if (output_present && (output_column[output_hold_slot][2:0] == 3'd7))
        output_reading <= 1'b0;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_finish[slot] = active[slot] && output_column[slot][3] && ((tile_index == 3'd0) || (offered[slot] == 8'hff))
                          && !(offer_reading && (offer_hold_slot == slot[0])) && !feed_noise[slot];
    end
  end

  always_comb begin
    sol_valid    = offer_direct || offer_present || output_present;
    sol_output   = !offer_direct && !offer_present;
    sol_slot     = output_hold_slot;
    sol_column   = output_column[output_hold_slot][2:0];
    sol_data     = pair_data;
    sol_exponent = solve_exponent[output_hold_slot][output_column[output_hold_slot][2:0]];
    sol_last     = !offer_direct && !offer_present && (output_column[output_hold_slot][2:0] == 3'd7);
    if (offer_direct) begin
      sol_slot     = result_slot;
      sol_column   = ctx_column[result_context];
      sol_data     = result_values;
      sol_exponent = ctx_next_exponent[result_context];
    end else if (offer_present) begin
      sol_slot     = offer_hold_slot;
      sol_column   = offer_hold_column;
      sol_data     = pair_data;
      sol_exponent = solve_exponent[offer_hold_slot][offer_hold_column];
    end
    sol_clamp = clamp[sol_slot];
  end

  // Hold the single relay credit until the weight output has relayed the offer
  always_ff @(posedge clk) begin
    if (reset)
      relay_held <= 1'b1;
    else if (offer_direct || offer_present)
      relay_held <= 1'b0;
    else if (relay_credit)
      relay_held <= 1'b1;
  end

  // Keep a grant for each slot until the granted block has left. A grant may come before
  // the group's NOISE word, so it is kept apart from the group's own state.
  for (genvar grant_index = 0; grant_index < 2; grant_index++) begin : g_grant
    logic grant_set;
    logic grant_clear;

    assign grant_set   = grant && (grant_slot == grant_index[0]);
    assign grant_clear = output_present && (output_hold_slot == grant_index[0])
                         && (output_column[grant_index][2:0] == 3'd7);

    always_ff @(posedge clk) begin
      if (reset)
        grant_pending[grant_index] <= 1'b0;
      else if (grant_set)
        grant_pending[grant_index] <= 1'b1;
      else if (grant_clear)
        grant_pending[grant_index] <= 1'b0;
    end
  end

  // Judge nothing before the first full reset, since the state is unknown until then
  // Count a reset only after four cycles in a row. With the pin released at power-up, the unreset
  // synchronizer and retime flops can give up to three reset cycles, which clear this block and
  // not its neighbours. Reset cycles are counted in the actions of checks that fail in every cycle
  // of one kind, so that synthesis, which reads no assertion, builds nothing for them.
  int reset_cycles = 0;
  bit reset_seen = 1'b0;
  reset_count: assert property (@(posedge clk) reset === 1'b1) else reset_cycles = 0;
  reset_watch: assert property (@(posedge clk) reset !== 1'b1) else begin
    reset_cycles++;
    if (reset_cycles >= 4)
      reset_seen = 1'b1;
  end

  // Check the relay credit and the grants
  relay_single: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(relay_credit && relay_held));
  grant_single: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(grant && grant_pending[grant_slot]));

  // Check that no row update comes after a row's update from block column J-1
  beat_in_order: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
    (start_valid && !start_send && (start_kind == OP_RUPD)) |-> !updated[start_slot][start_row]);

  // Check that no send or offer register is loaded while it still holds a beat
  send_single: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
    !((send_capture && send_full[send_capture_slot]) || (send_direct[0] && send_full[0]) || (send_direct[1] && send_full[1])));
  offer_credit: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) (offer_direct || offer_present) |-> relay_held);

  // Check that no two triangle steps take the measured gain in one cycle
  logic [7:0] triangle_gain;

  always_comb begin
    for (int index = 0; index < 8; index++)
      triangle_gain[index] = (ctx_state[index] == CTX_GAIN) && triangle_kind(ctx_kind[index]);
  end

  // Check that no covariance row of the other slot still reads the column store when a word arrives
  logic column_in_use;

  always_comb begin
    column_in_use = 1'b0;
    for (int index = 0; index < 8; index++) begin
      if ((ctx_state[index] == CTX_ISSUE) && (ctx_kind[index] == OP_COV) && (ctx_slot[index] != column_arrive_slot))
        column_in_use = 1'b1;
    end
  end

  column_free_at_arrival: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
    !(column_arrive && column_in_use));

  gain_single: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) $onehot0(triangle_gain));

  // Check that the write queue never overflows
  write_room: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
    ({1'b0, write_count} + writes_in_flight <= WRITE_DEPTH));

  // Check the send rule of the specification's Latency fixes section in both directions. A finished
  // row of L (offset 4 or more) or column of y that is its slot's next send, with the send register
  // empty and no read-back of the slot in progress or starting, is in the send register at the next
  // edge. The register is loaded from the lanes at no other time. Assertion functions take every
  // value as an argument, since a function reads the current value of a signal that it names.
  function automatic logic send_due(input logic valid, input logic [2:0] kind, input logic [4:0] offset,
                                    input logic [4:0] row, input logic [5:0] next, input logic full,
                                    input logic reading, input logic read_start);
    logic row_due;
    logic column_due;
    row_due    = (kind == OP_ELIM) && (offset >= 5'd4) && (next == {1'b0, row});
    column_due = (kind == OP_FTRI) && next[5];
    return valid && (row_due || column_due) && !full && !reading && !read_start;
  endfunction

  for (genvar slot = 0; slot < 2; slot++) begin : g_send_rule
    send_at_once: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
      send_due(result_valid && result_pair && result_final && (result_slot == 1'(slot)) && (tile_index != 3'd7),
               result_kind, result_offset, result_row, next_send[slot], send_full[slot], send_reading[slot],
               start_valid && start_send && (start_slot == 1'(slot))
               && ((start_read_kind == READ_ROW) || (start_read_kind == READ_Y)))
      |=> (send_full[slot] && (send_data[slot] == $past(result_values))
           && (send_tag[slot] == $past((result_kind == OP_FTRI)
                                       ? {1'b1, 1'(slot), tile_index, ctx_column[result_context], ctx_next_exponent[result_context]}
                                       : {1'b0, 1'(slot), tile_index, 3'd0, 3'd0, result_row}))));

    send_only_when_due: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
      (send_full[slot] && !$past(send_full[slot]) && !$past(send_reading[slot]))
      |-> $past(send_due(result_valid && result_pair && result_final && (result_slot == 1'(slot)) && (tile_index != 3'd7),
                         result_kind, result_offset, result_row, next_send[slot], send_full[slot], send_reading[slot],
                         start_valid && start_send && (start_slot == 1'(slot))
                         && ((start_read_kind == READ_ROW) || (start_read_kind == READ_Y)))));
  end

  // Check the start rule of the specification's Latency fixes section. A triangle is due on a column
  // that is not busy once every CHAN word and the diagonal block are in, and every chain update
  // before it is applied. A start turn with a due triangle, a free column context and room for the
  // slot's reads starts an operation, and a triangle start takes its slot's lowest-numbered due
  // column and the triangle due on it.
  function automatic logic [7:0] forward_triangles(input logic open, input logic [4:0] chan, input logic [2:0] diagonal,
                                                   input logic [7:0] busy, input logic [7:0] forward_done,
                                                   input logic [7:0][2:0] applied, input logic [2:0] tile);
    logic [7:0] due;
    for (int column = 0; column < 8; column++)
      due[column] = open && (chan == 5'd16) && (diagonal == 3'd4) && !busy[column] && !forward_done[column]
                    && (applied[column] == tile);
    return due;
  endfunction

  function automatic logic [7:0] back_triangles(input logic open, input logic [4:0] chan, input logic [2:0] diagonal,
                                                input logic [7:0] busy, input logic [7:0] forward_done,
                                                input logic [7:0] back_done, input logic [7:0][2:0] applied,
                                                input logic [2:0] tile);
    logic [7:0] due;
    for (int column = 0; column < 8; column++)
      due[column] = open && (chan == 5'd16) && (diagonal == 3'd4) && !busy[column] && forward_done[column]
                    && !back_done[column] && (applied[column] == 3'd7 - tile);
    return due;
  endfunction

  function automatic logic triangle_as_due(input logic [7:0] forward, input logic [7:0] back, input logic [2:0] column,
                                           input logic back_started);
    logic [3:0] lowest;
    lowest = 4'd8;
    for (int index = 7; index >= 0; index--)
      if (forward[index] || back[index])
        lowest = 4'(index);
    return (lowest == {1'b0, column}) && (back_started == back[column]);
  endfunction

  for (genvar slot = 0; slot < 2; slot++) begin : g_start_rule
    triangle_due_served: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
      (start_turn && column_free && reader_ok[slot]
       && ((forward_triangles(active[slot], chan_count[slot], diagonal_count[slot], column_busy[slot], y_done[slot],
                              forward_applied[slot], tile_index)
            | back_triangles(active[slot], chan_count[slot], diagonal_count[slot], column_busy[slot], y_done[slot],
                             w_done[slot], back_applied[slot], tile_index)) != '0))
      |=> start_valid);

    triangle_lowest_due: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
      (start_valid && !start_send && triangle_kind(start_kind) && (start_slot == 1'(slot)))
      |-> triangle_as_due($past(forward_triangles(active[slot], chan_count[slot], diagonal_count[slot], column_busy[slot],
                                                  y_done[slot], forward_applied[slot], tile_index)),
                          $past(back_triangles(active[slot], chan_count[slot], diagonal_count[slot], column_busy[slot],
                                               y_done[slot], w_done[slot], back_applied[slot], tile_index)),
                          start_column, start_kind == OP_BTRI));
  end

endmodule
