// Block-column engine: sequencing, operand stores and narrowing

module irc_tile_engine #(
  parameter int CELLS = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [2:0]   tile_index,
  input  logic [1:0]   feed_waiting,
  output logic         feed_select,
  input  logic [17:0]  feed_tag,
  input  logic [63:0]  feed_data,
  output logic         feed_pop,
  output logic         beat_select,
  input  logic         beat_available,
  input  logic [15:0]  beat_tag,
  input  logic [127:0] beat_data,
  output logic         beat_pop,
  output logic         own_valid,
  output logic [15:0]  own_tag,
  output logic [127:0] own_data,
  input  logic         own_ready,
  output logic [1:0]   group_start,
  output logic         stream_start,
  output logic [7:0]   stream_address,
  output logic [6:0]   stream_words,
  output logic         stream_stride,
  output logic         read_hold,
  output logic [7:0]   read_limit,
  input  logic         row_valid,
  input  logic [127:0] row_data,
  output logic         row_pop,
  output logic         row_single,
  output logic         write_push,
  output logic [7:0]   write_address,
  output logic [63:0]  write_data,
  output logic         write_last,
  input  logic         row_written,
  output logic         sol_valid,
  output logic         sol_output,
  output logic         sol_slot,
  output logic [2:0]   sol_column,
  output logic [127:0] sol_data,
  output logic [7:0]   sol_exponent,
  output logic         sol_last,
  output logic         sol_clamp,
  input  logic         relay_credit,
  input  logic         grant,
  input  logic         grant_slot
);

  // Feed word kinds
  localparam logic [2:0] KIND_NOISE = 3'd1;
  localparam logic [2:0] KIND_SNAP  = 3'd2;
  localparam logic [2:0] KIND_CHAN  = 3'd3;
  localparam logic [2:0] KIND_WBLK  = 3'd5;

  // Rows of a job in flight before a new row waits
  localparam logic [3:0] ROW_LIMIT = 4'd8;

  // Entry e of the 32 accumulators lives in cell e mod CELLS at index e / CELLS
  localparam int ENTRIES     = (32 + CELLS - 1) / CELLS;
  localparam int INDEX_WIDTH = (CELLS == 1) ? 5 : 4;

  // Steps of each operation: four entries take GROUPS steps per term, and two entries
  // take PAIR_STEPS
  localparam int GROUPS     = (4 + CELLS - 1) / CELLS;
  localparam int PAIR_STEPS = (CELLS == 1) ? 2 : 1;

  localparam logic [5:0] GROUP_LAST      = 6'(GROUPS - 1);
  localparam logic [5:0] PAIR_LAST       = 6'(PAIR_STEPS - 1);
  localparam logic [5:0] COVARIANCE_LAST = 6'(2 * GROUPS - 1);
  localparam logic [5:0] ROW_LAST        = 6'(4 * GROUPS - 1);
  localparam logic [5:0] BACK_LAST       = 6'(2 * GROUPS - 1);
  localparam logic [5:0] SOLVE_LAST      = 6'(16 * PAIR_STEPS - 1);

  typedef enum logic [4:0] {
    FEED,
    COVARIANCE,
    START_DRAIN,
    CHAIN,
    ROW_UPDATE,
    CHAIN_UPDATE,
    PIVOT_WAIT,
    COLUMN_SCALE,
    COLUMN_UPDATE,
    PASS_DRAIN,
    ROW_SCALE,
    ROW_ELIMINATE,
    RENORM_DRAIN,
    RENORM_RUN,
    SEND_WAIT,
    BLOCK_LOAD,
    BACK_UPDATE,
    RESULT
  } state_t;

  typedef enum logic [1:0] {
    AFTER_CHAIN,
    AFTER_SOLVE,
    AFTER_BACK
  } context_t;

  typedef enum logic [2:0] {
    POST_IDLE,
    POST_SCAN,
    POST_SCAN_WAIT,
    POST_NARROW,
    POST_NARROW_WAIT
  } post_state_t;

  typedef enum logic [1:0] {
    SEND_IDLE,
    SEND_ROWS,
    SEND_WAIT_Y,
    SEND_Y
  } send_state_t;

  // Lane output kinds
  localparam logic [1:0] TAG_NONE   = 2'd0;
  localparam logic [1:0] TAG_FIRST  = 2'd1;
  localparam logic [1:0] TAG_SECOND = 2'd2;
  localparam logic [1:0] TAG_NARROW = 2'd3;

  // Narrowing job of one row: valid, row, shift, capture into the resident block,
  // for a job of one bank word the word, and whether the row holds the next pivot
  typedef struct packed {
    logic       valid;
    logic [4:0] row;
    logic [4:0] shift;
    logic       capture;
    logic       single;
    logic       word;
    logic       pivot;
    logic [1:0] pivot_entry;
  } job_t;

  // Lane result tag: kind, accumulator index, row, capture, single word, word, pivot
  typedef struct packed {
    logic [1:0] kind;
    logic [3:0] index;
    logic [4:0] row;
    logic       capture;
    logic       single;
    logic       word;
    logic       pivot;
    logic [1:0] pivot_entry;
  } tag_t;

  state_t      state;
  context_t    renorm_context;
  post_state_t post_state;
  send_state_t send_state;

  // Group and sequencing registers
  logic        slot;
  logic        busy;
  logic [4:0]  covariance_shift;
  logic        clamp;
  logic [5:0]  count;
  logic [2:0]  snap_word;
  logic [3:0]  chan_word;
  logic [2:0]  wblk_block;
  logic [4:0]  current_row;
  logic [2:0]  current_word_index;
  logic [2:0]  current_column;
  logic        current_half;
  logic [7:0][7:0] operand_exponent;
  logic [2:0]  beat_column;
  logic [2:0]  pivot_block;
  logic [1:0]  factor_column;
  logic        from_resident;
  logic        pass_update;
  logic [14:0] pivot;
  logic [7:0][7:0] column_exponent;
  logic [2:0]  solve_step;
  logic        solve_back;
  logic        stream_issued;
  logic [1:0]  load_count;
  logic        load_back;
  logic [3:0]  pending_rows;
  logic [3:0]  older_rows;
  logic        pass_switch;
  logic        older_clear;
  logic [5:0]  older_first;
  logic        relay_held;
  logic [1:0]  grant_pending;
  logic [3:0]  offer_column;
  logic [3:0]  output_column;
  logic        offer_ready;
  logic        output_ready;
  logic        result_done;
  logic [4:0]  send_row;
  logic [2:0]  send_column;
  logic        send_done;

  // Renormalization parameters
  logic        renorm_fixup;
  logic [7:0]       renorm_accumulator;
  logic [7:0][5:0]  renorm_shift;
  logic [7:0][9:0]  renorm_target;
  logic        renorm_chain;
  logic [2:0]  renorm_offset;
  logic        renorm_order;
  logic        renorm_lead;
  logic [4:0]  post_count;
  logic [7:0][39:0] magnitude_or;
  logic [7:0][4:0]  column_shift;
  logic [7:0][7:0]  next_exponent;
  logic [2:0]       scan_column [3];
  logic [2:0]  scan_pipe;
  logic        renorm_start;
  logic        renorm_done;

  // Stores
  logic [24*64-1:0] column_store;
  logic [23:0]      column_enable;
  logic [32*32-1:0] staging;
  logic [31:0]      staging_enable;
  logic [31:0][31:0] staging_next;
  logic [16*32-1:0] resident;
  logic [3:0][3:0]  resident_enable;
  logic [3:0][3:0][31:0] resident_next;
  logic [4*19-1:0]  roots;
  logic [3:0]       root_enable;
  logic [31:0]      noise;
  logic [63:0]      current_word;
  logic [127:0]     current_beat;
  logic             noise_enable;
  logic             word_enable;
  logic             beat_enable;

  // Issue slots and cells
  logic [CELLS-1:0]       slot_valid;
  logic [4:0]             slot_entry [CELLS];
  logic [CELLS-1:0]       slot_load;
  logic [CELLS-1:0]       slot_subtract;
  logic [CELLS-1:0]       slot_conjugate;
  logic [CELLS-1:0]       slot_preset;
  logic [CELLS-1:0]       slot_scaled;
  logic [CELLS-1:0]       slot_final;
  logic [31:0]            slot_a [CELLS];
  logic [31:0]            slot_b [CELLS];
  logic [31:0]            slot_operand [CELLS];
  logic [CELLS-1:0]       issue_valid;
  logic [INDEX_WIDTH-1:0] issue_index [CELLS];
  logic [CELLS-1:0]       issue_load;
  logic [CELLS-1:0]       issue_subtract;
  logic [CELLS-1:0]       issue_conjugate;
  logic [CELLS-1:0]       issue_preset;
  logic [CELLS-1:0]       issue_base;
  logic [CELLS-1:0]       issue_final;
  logic [2:0]             issue_column [CELLS];
  logic [31:0]            operand_a [CELLS];
  logic [31:0]            operand_b [CELLS];
  logic [31:0]            operand_base [CELLS];
  logic [7:0][39:0]       cell_magnitude [CELLS];
  logic [7:0][39:0]       cells_magnitude;
  logic                   clear_magnitude;
  logic [CELLS-1:0]       cell_busy;
  logic                   cells_busy;
  logic [1:0][79:0]       cell_value [CELLS];
  logic [3:0]             read_index;
  logic                   read_block;
  logic [4:0]             lane_entry_index [2];
  logic [1:0][INDEX_WIDTH-1:0] lane_index;
  logic [79:0]            lane_value [2];
  logic             issuing;
  logic             row_ready;
  logic             drained;
  logic             job_push;
  logic [4:0]       job_shift;
  logic             job_capture;
  logic             job_single;
  logic             job_word;
  logic             job_pivot;
  logic [1:0]       job_pivot_entry;
  logic             single_pass;
  logic             row_pop_engine;
  logic             row_pop_send;
  logic             feed_dispatch;

  // Narrowing lanes
  job_t             job_line [5];
  job_t             job_second;
  tag_t             tag_line [6];
  tag_t             tag_in;
  logic             lane_fixup;
  logic [4:0]       lane_shift;
  logic [31:0]      lane_entry [2];
  logic [39:0]      lane_magnitude [2];
  logic [31:0]      lane_result [2];

  // Rsqrt unit
  logic             root_start;
  logic             root_done;
  logic [15:0]      root_mantissa;
  logic [2:0]       root_shift;
  logic [14:0]      pivot_clamped;
  logic             pivot_low;
  logic             pivot_capture;
  logic [15:0]      pivot_value;
  logic [1:0]       root_column;
  logic             root_ready;

  // Derived values
  logic [4:0]  base_row;
  logic [7:0]  slot_base;
  logic [4:0]  row_offset;
  logic [1:0]  solve_column;
  logic [1:0]  next_column;
  logic [15:0] column_mantissa;
  logic [2:0]  column_root_shift;
  logic [15:0] column_power;
  logic [15:0] solve_mantissa;
  logic [2:0]  solve_root_shift;
  logic [15:0] solve_power;
  logic        feed_kind_snap;
  logic [2:0]  feed_kind;
  logic [6:0]  feed_index;
  logic [7:0]  feed_exponent;
  logic        feed_available;
  logic [7:0][9:0] exponent_wide;
  logic [7:0][9:0] operand_exponent_wide;
  logic [7:0][9:0] chain_target;
  logic [7:0][9:0] chain_operand_shift;
  logic [7:0][9:0] chain_solve_shift;
  logic [7:0][9:0] column_gain;
  logic [2:0]      lane_column;
  logic            lane_accumulator;
  logic [5:0]      lane_fixup_shift;
  logic [4:0]  pivot_row;

  assign base_row       = {tile_index, 2'b00};
  assign slot_base      = slot ? 8'd104 : 8'd0;
  assign row_offset     = current_row - base_row;
  assign feed_kind      = feed_tag[17:15];
  assign feed_index     = feed_tag[14:8];
  assign feed_exponent  = feed_tag[7:0];
  assign feed_kind_snap = (feed_kind == KIND_SNAP);
  assign pivot_row      = base_row + {3'b0, factor_column};

  // Read one complex entry of a store
  function automatic logic [31:0] entry128(input logic [127:0] vector, input logic [1:0] position);
    entry128 = vector[position*32 +: 32];
  endfunction

  function automatic logic [31:0] resident_entry(input logic [16*32-1:0] block, input logic [1:0] row, input logic [1:0] column);
    resident_entry = block[{row, column}*32 +: 32];
  endfunction

  function automatic logic [31:0] staging_entry(input logic [32*32-1:0] block, input logic [1:0] row, input logic [2:0] column);
    staging_entry = block[{row, column}*32 +: 32];
  endfunction

  // Locate an accumulator entry
  function automatic int entry_cell(input logic [4:0] entry);
    entry_cell = int'(entry) % CELLS;
  endfunction

  function automatic logic [INDEX_WIDTH-1:0] entry_index(input logic [4:0] entry);
    entry_index = INDEX_WIDTH'(int'(entry) / CELLS);
  endfunction

  // Locate a word of the column store
  function automatic logic [4:0] store_slot(input logic [1:0] port, input logic [2:0] word);
    store_slot = {port, 2'b00} + {2'b00, port, 1'b0} + {2'b00, word};
  endfunction

  // Select the root of the factored column and of the solve column
  assign solve_column      = solve_back ? ~solve_step[2:1] : solve_step[2:1];
  assign next_column       = solve_back ? solve_column - 2'd1 : solve_column + 2'd1;

  assign column_mantissa   = roots[factor_column*19 +: 16];
  assign column_root_shift = roots[factor_column*19 + 16 +: 3];
  assign column_power      = 16'd1 << (4'd14 - {1'b0, column_root_shift});
  assign solve_mantissa    = roots[solve_column*19 +: 16];
  assign solve_root_shift  = roots[solve_column*19 + 16 +: 3];
  assign solve_power       = 16'd1 << (4'd14 - {1'b0, solve_root_shift});

  // Clamp the pivot
  // Take the next pivot as its row leaves the lanes, so that the rsqrt runs ahead
  always_comb begin
    logic [1:0] entry;
    entry = tag_line[5].pivot_entry;
    pivot_value = lane_result[entry[0]][15:0];
    if (tag_line[5].single)
      pivot_capture = tag_line[5].pivot && (tag_line[5].kind == TAG_FIRST);
    else
      pivot_capture = tag_line[5].pivot && (tag_line[5].kind == (entry[1] ? TAG_SECOND : TAG_FIRST));
  end

  assign pivot_low     = pivot_value[15] || (pivot_value < 16'd16);
  assign pivot_clamped = pivot_low ? 15'd16 : pivot_value[14:0];

  // Read the buffer of the group in progress. Between groups take the other slot's NOISE
  // word first, and the same slot's only when the other buffer is empty.
  assign feed_select    = busy ? slot : (feed_waiting[!slot] ? !slot : slot);
  assign feed_available = feed_waiting[feed_select];
  assign beat_select    = slot;

  // Take feed words in FEED and back to back with covariance and w words
  assign feed_dispatch = feed_available && ((state == FEED) || ((state == COVARIANCE) && (count == COVARIANCE_LAST))
                                            || ((state == BACK_UPDATE) && (count == BACK_LAST) && !((current_column == 3'd7) && current_half)));

  // Read one word per row in the column scale passes and in the update after column 2
  assign single_pass = (state == COLUMN_SCALE) || ((state == COLUMN_UPDATE) && (factor_column == 2'd2));
  assign row_single  = single_pass;

  // Start the next column pass while the rows of the previous one still narrow. Those
  // rows are the last rows before 32, so a new row waits while it shares an accumulator
  // row with one of them, and an update pass waits for the diagonal rows it reads.
  assign pass_switch = (state == PASS_DRAIN) && (pass_update || (factor_column != 2'd3));
  assign older_first = 6'd32 - {2'b0, older_rows};
  assign older_clear = (older_rows == 4'd0)
                       || (({1'b0, current_row[2:0]} < (4'd8 - older_rows))
                           && ((state != COLUMN_UPDATE) || ({1'b0, base_row} + 6'd3 < older_first)));

  // Row of a job waits for bank data and a free row slot
  assign row_ready = row_valid && (pending_rows < ROW_LIMIT) && older_clear;
  assign drained   = !cells_busy && (pending_rows == 4'd0) && (post_state == POST_IDLE);

  always_comb begin
    case (state)
      ROW_UPDATE,
      COLUMN_SCALE,
      COLUMN_UPDATE: issuing = (count != 6'd0) || row_ready;
      COVARIANCE,
      CHAIN_UPDATE,
      ROW_SCALE,
      ROW_ELIMINATE,
      BACK_UPDATE:   issuing = 1'b1;
      default:       issuing = 1'b0;
    endcase
  end

  // Choose the operation of each issue slot
  always_comb begin
    for (int place = 0; place < CELLS; place++) begin
      logic [2:0] group;
      logic [1:0] term;
      logic [2:0] position;
      logic [1:0] column;
      logic [1:0] row;
      logic [1:0] product_row;
      logic       lane;
      logic       eliminate;
      logic [3:0] step;
      logic [3:0] solve_index;
      group       = 3'(count % GROUPS);
      term        = 2'(count / GROUPS);
      position    = 3'(group * CELLS + place);
      column      = position[1:0];
      row         = position[1:0];
      product_row = 2'd0;
      lane        = (CELLS == 1) ? count[0] : place[0];
      eliminate   = 1'b0;
      step        = (CELLS == 1) ? count[4:1] : count[3:0];

      // Visit the pivot row's half of the block (rows 0 and 1, or 2 and 3) first, so that
      // an elimination can follow the narrowing of the row scale seven cycles behind it
      solve_index = step ^ {solve_column[1], 3'b000};

      // Clear the slot
      slot_valid[place]     = 1'b0;
      slot_entry[place]     = 5'd0;
      slot_load[place]      = 1'b0;
      slot_subtract[place]  = 1'b0;
      slot_conjugate[place] = 1'b0;
      slot_preset[place]    = 1'b0;
      slot_scaled[place]    = 1'b0;
      slot_final[place]     = 1'b0;
      slot_a[place]         = 32'd0;
      slot_b[place]         = 32'd0;
      slot_operand[place]   = 32'd0;
      case (state)
        COVARIANCE: begin
          // Two samples per word, one column per slot
          slot_valid[place]     = (position < 3'd4);
          slot_entry[place]     = {current_row[2:0], column};
          slot_load[place]      = (current_word_index == 3'd0) && (term == 2'd0);
          slot_conjugate[place] = 1'b1;
          slot_preset[place]    = (current_row[4:2] == tile_index) && (current_row[1:0] == column);
          slot_a[place]         = term[0] ? current_word[63:32] : current_word[31:0];
          slot_b[place]         = term[0] ? column_store[store_slot(column, current_word_index)*64 + 32 +: 32]
                                         : column_store[store_slot(column, current_word_index)*64 +: 32];
        end
        ROW_UPDATE: begin
          // Start from A(i,c) times 2^15 and subtract L(i,m) conj(L(c,m)) over the pivot block
          slot_valid[place]     = issuing && (position < 3'd4);
          slot_entry[place]     = {current_row[2:0], column};
          slot_subtract[place]  = 1'b1;
          slot_load[place]      = (term == 2'd0);
          slot_scaled[place]    = 1'b1;
          slot_conjugate[place] = 1'b1;
          slot_a[place]         = from_resident ? resident_entry(resident, row_offset[1:0], term)
                                               : entry128(current_beat, term);
          slot_b[place]         = resident_entry(resident, column, term);
          slot_operand[place]   = entry128(row_data, column);
        end
        CHAIN_UPDATE: begin
          // P(r,m) y(m,l) with P = L(J,K), the terms m innermost
          group            = 3'(count / 4);
          term             = count[1:0];
          position         = 3'(group * CELLS + place);
          row              = position[1:0];
          slot_valid[place] = (position < 3'd4);
          slot_entry[place] = {beat_column, row};
          slot_load[place]  = (term == 2'd0);
          slot_a[place]     = entry128(current_beat, term);
          slot_b[place]     = resident_entry(resident, row, term);
        end
        BACK_UPDATE: begin
          // conj(L(4I+m, 4J+r)) w(m,l), two rows m per word
          product_row          = {current_half, term[0]};
          slot_valid[place]     = (position < 3'd4);
          slot_entry[place]     = {current_column, row};
          slot_load[place]      = !current_half && (term == 2'd0);
          slot_conjugate[place] = 1'b1;
          slot_a[place]         = term[0] ? current_word[63:32] : current_word[31:0];
          slot_b[place]         = resident_entry(resident, product_row, row);
        end
        COLUMN_SCALE: begin
          // L(i,c) = A(i,c) rm on the word that holds column c; its other entry passes through
          column           = {factor_column[1], lane};
          slot_valid[place] = issuing && (place < 2);
          slot_entry[place] = {current_row[2:0], 1'b0, lane};
          slot_load[place]  = 1'b1;
          if ((current_row == pivot_row) && (column == factor_column))
            slot_a[place] = {17'd0, pivot};
          else
            slot_a[place] = lane ? row_data[63:32] : row_data[31:0];
          slot_b[place] = (column == factor_column) ? {16'd0, column_mantissa} : {16'd0, column_power};
        end
        COLUMN_UPDATE: begin
          // Subtract L(i,c) conj(L(c',c)) from A(i,c') times 2^15 for the later columns. After
          // column 0 only word 1 changes, and after column 2 only word 1 is read.
          if (factor_column == 2'd0) begin
            slot_valid[place]   = issuing && (position < 3'd4);
            slot_entry[place]   = {current_row[2:0], column};
            slot_a[place]       = entry128(row_data, factor_column);
            slot_operand[place] = entry128(row_data, column);
          end else begin
            column           = {1'b1, lane};
            slot_valid[place] = issuing && (place < 2);
            slot_entry[place] = {current_row[2:0], 1'b0, lane};
            if (single_pass) begin
              slot_a[place]       = row_data[31:0];
              slot_operand[place] = lane ? row_data[63:32] : row_data[31:0];
            end else begin
              slot_a[place]       = entry128(row_data, factor_column);
              slot_operand[place] = entry128(row_data, column);
            end
          end
          slot_subtract[place]  = 1'b1;
          slot_load[place]      = 1'b1;
          slot_scaled[place]    = 1'b1;
          slot_conjugate[place] = 1'b1;
          slot_b[place]         = (column > factor_column) ? resident_entry(resident, column, factor_column) : 32'd0;
        end
        ROW_SCALE: begin
          row              = {solve_index[3], lane};
          slot_valid[place] = (place < 2);
          slot_entry[place] = {solve_index[2:0], row};
          slot_load[place]  = 1'b1;
          slot_final[place] = 1'b1;
          slot_a[place]     = staging_entry(staging, row, solve_index[2:0]);
          slot_b[place]     = (row == solve_column) ? {16'd0, solve_mantissa} : {16'd0, solve_power};
        end
        ROW_ELIMINATE: begin
          // Subtract f(r) M(c,l) from M(r,l) times 2^15
          row                  = {solve_index[3], lane};
          eliminate            = solve_back ? (row < solve_column) : (row > solve_column);
          slot_valid[place]     = (place < 2);
          slot_entry[place]     = {solve_index[2:0], row};
          slot_subtract[place]  = 1'b1;
          slot_load[place]      = 1'b1;
          slot_scaled[place]    = 1'b1;
          slot_final[place]     = 1'b1;
          slot_conjugate[place] = solve_back;
          slot_a[place]         = staging_entry(staging, solve_column, solve_index[2:0]);
          slot_operand[place]   = staging_entry(staging, row, solve_index[2:0]);
          if (!eliminate)
            slot_b[place] = 32'd0;
          else if (solve_back)
            slot_b[place] = resident_entry(resident, solve_column, row);
          else
            slot_b[place] = resident_entry(resident, row, solve_column);
        end
        default: begin
          slot_valid[place] = 1'b0;
        end
      endcase
    end
  end

  // Route each slot to the cell that holds its entry
  // Entries of one step are consecutive, so no two slots meet in one cell.
  always_comb begin
    for (int unit = 0; unit < CELLS; unit++) begin
      issue_valid[unit]     = 1'b0;
      issue_index[unit]     = '0;
      issue_load[unit]      = 1'b0;
      issue_subtract[unit]  = 1'b0;
      issue_conjugate[unit] = 1'b0;
      issue_preset[unit]    = 1'b0;
      issue_base[unit]      = 1'b0;
      issue_final[unit]     = 1'b0;
      issue_column[unit]    = 3'd0;
      operand_a[unit]       = 32'd0;
      operand_b[unit]       = 32'd0;
      operand_base[unit]    = 32'd0;
      for (int place = 0; place < CELLS; place++) begin
        if (slot_valid[place] && (entry_cell(slot_entry[place]) == unit)) begin
          issue_valid[unit]     = 1'b1;
          issue_index[unit]     = entry_index(slot_entry[place]);
          issue_load[unit]      = slot_load[place];
          issue_subtract[unit]  = slot_subtract[place];
          issue_conjugate[unit] = slot_conjugate[place];
          issue_preset[unit]    = slot_preset[place];
          issue_base[unit]      = slot_scaled[place];
          issue_final[unit]     = slot_final[place];
          issue_column[unit]    = slot_entry[place][4:2];
          operand_a[unit]       = slot_a[place];
          operand_b[unit]       = slot_b[place];
          operand_base[unit]    = slot_operand[place];
        end
      end
    end
  end

  // Close a row: free its bank data and queue its narrowing
  always_comb begin
    job_push        = 1'b0;
    job_shift       = 5'd15;
    job_capture     = 1'b0;
    job_single      = 1'b0;
    job_word        = 1'b0;
    job_pivot       = 1'b0;
    job_pivot_entry = 2'd0;
    row_pop_engine  = 1'b0;
    case (state)
      COVARIANCE: begin
        job_push  = (count == COVARIANCE_LAST) && (current_word_index == 3'd5);
        job_shift = covariance_shift;
        job_pivot = (tile_index == 3'd0) && (current_row == 5'd0);
      end
      ROW_UPDATE: begin
        job_push       = (count == ROW_LAST);
        row_pop_engine = (count == ROW_LAST);
        job_pivot      = (current_row == base_row) && (pivot_block + 3'd1 == tile_index);
      end
      COLUMN_SCALE: begin
        job_push       = issuing && (count == PAIR_LAST);
        row_pop_engine = job_push;
        job_shift      = 5'd14 - {2'b0, column_root_shift};
        job_capture    = (row_offset < 5'd4);
        job_single     = 1'b1;
        job_word       = factor_column[1];
      end
      COLUMN_UPDATE: begin
        job_push        = issuing && (count == ((factor_column == 2'd0) ? GROUP_LAST : PAIR_LAST));
        row_pop_engine  = job_push;
        job_single      = (factor_column != 2'd0);
        job_word        = 1'b1;
        job_pivot       = (current_row == pivot_row + 5'd1);
        job_pivot_entry = factor_column + 2'd1;
      end
      BLOCK_LOAD: begin
        row_pop_engine = stream_issued && row_valid;
      end
      default: begin
        job_push = 1'b0;
      end
    endcase
  end

  assign root_start = pivot_capture;

  // Clear the gathered magnitudes when a solve operation starts
  assign clear_magnitude = ((state == ROW_SCALE) || (state == ROW_ELIMINATE)) && (count == 6'd0);

  // Multiply-accumulate cells
  for (genvar unit = 0; unit < CELLS; unit++) begin : g_cell
    irc_tile_mac_cell #(
      .ENTRIES     (ENTRIES),
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_cell (
      .clk             (clk),
      .reset           (reset),
      .test_enable     (test_enable),
      .issue_valid     (issue_valid[unit]),
      .issue_index     (issue_index[unit]),
      .issue_load      (issue_load[unit]),
      .issue_subtract  (issue_subtract[unit]),
      .issue_conjugate (issue_conjugate[unit]),
      .issue_preset    (issue_preset[unit]),
      .issue_base      (issue_base[unit]),
      .issue_final     (issue_final[unit]),
      .issue_column    (issue_column[unit]),
      .operand_a       (operand_a[unit]),
      .operand_b       (operand_b[unit]),
      .operand_base    (operand_base[unit]),
      .preset_value    (noise),
      .clear_magnitude (clear_magnitude),
      .read_index      (lane_index),
      .read_value      (cell_value[unit]),
      .magnitude       (cell_magnitude[unit]),
      .busy            (cell_busy[unit])
    );
  end

  // Gather magnitudes and activity of every cell
  always_comb begin
    cells_magnitude = '0;
    for (int unit = 0; unit < CELLS; unit++)
      cells_magnitude = cells_magnitude | cell_magnitude[unit];
  end

  assign cells_busy = |cell_busy;

  // Reciprocal square root
  irc_tile_rsqrt u_rsqrt (
    .clk      (clk),
    .reset    (reset),
    .start    (root_start),
    .pivot    (pivot_clamped),
    .done     (root_done),
    .mantissa (root_mantissa),
    .shift    (root_shift)
  );

  // Exponents of the chain update
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      exponent_wide[column]         = {{2{column_exponent[column][7]}}, column_exponent[column]};
      operand_exponent_wide[column] = {{2{operand_exponent[column][7]}}, operand_exponent[column]};
      if (signed'(exponent_wide[column]) > signed'(operand_exponent_wide[column]))
        chain_target[column] = exponent_wide[column];
      else
        chain_target[column] = operand_exponent_wide[column];
      chain_operand_shift[column] = chain_target[column] - operand_exponent_wide[column];
      chain_solve_shift[column]   = chain_target[column] - exponent_wide[column];
    end
  end

  // Main sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      state              <= FEED;
      renorm_context     <= AFTER_CHAIN;
      slot               <= 1'b0;
      covariance_shift   <= '0;
      clamp              <= 1'b0;
      count              <= '0;
      snap_word          <= '0;
      chan_word          <= '0;
      wblk_block         <= '0;
      current_row        <= '0;
      current_word_index <= '0;
      current_column     <= '0;
      current_half       <= 1'b0;
      operand_exponent   <= '0;
      beat_column        <= '0;
      pivot_block        <= '0;
      factor_column      <= '0;
      from_resident      <= 1'b0;
      pass_update        <= 1'b0;
      pivot              <= '0;
      root_column        <= '0;
      root_ready         <= 1'b0;
      column_exponent    <= '0;
      solve_step         <= '0;
      solve_back         <= 1'b0;
      stream_issued      <= 1'b0;
      load_count         <= '0;
      load_back          <= 1'b0;
      renorm_fixup       <= 1'b0;
      renorm_accumulator <= '0;
      renorm_shift       <= '0;
      renorm_target      <= '0;
      renorm_chain       <= 1'b0;
      renorm_offset      <= '0;
      renorm_order       <= 1'b0;
    end else begin
      if (issuing)
        count <= count + 6'd1;
      if (renorm_done)
        column_exponent <= next_exponent;
      if (pivot_capture) begin
        pivot       <= pivot_clamped;
        root_column <= tag_line[5].pivot_entry;
        if (pivot_low)
          clamp <= 1'b1;
      end
      if (root_done)
        root_ready <= 1'b1;

      case (state)
        FEED: begin
          state <= FEED;
        end

        COVARIANCE: begin
          if (count == COVARIANCE_LAST)
            state <= FEED;
        end

        START_DRAIN: begin
          if (drained) begin
            pivot_block <= '0;
            if (tile_index == 3'd0) begin
              factor_column <= '0;
              state         <= PIVOT_WAIT;
            end else begin
              state <= CHAIN;
            end
          end
        end

        CHAIN: begin
          if (beat_available) begin
            if (!beat_tag[15]) begin
              if (beat_tag[4:2] == tile_index) begin
                if (beat_tag[1:0] == 2'd3) begin
                  from_resident <= 1'b1;
                  current_row   <= base_row;
                  count         <= '0;
                  state         <= ROW_UPDATE;
                end
              end else if (beat_tag[4:0] > base_row) begin
                from_resident <= 1'b0;
                current_row   <= beat_tag[4:0];
                count         <= '0;
                state         <= ROW_UPDATE;
              end
            end else begin
              for (int column = 0; column < 8; column++) begin
                if (beat_tag[10:8] == 3'(column))
                  operand_exponent[column] <= beat_tag[7:0];
              end
              beat_column   <= beat_tag[10:8];
              count         <= '0;
              state         <= CHAIN_UPDATE;
            end
          end
        end

        ROW_UPDATE: begin
          if (count == ROW_LAST) begin
            count <= '0;
            if (from_resident && (current_row[1:0] != 2'd3))
              current_row <= current_row + 5'd1;
            else begin
              from_resident <= 1'b0;
              state         <= CHAIN;
            end
          end
        end

        CHAIN_UPDATE: begin
          if (count == ROW_LAST) begin
            if (beat_column == 3'd7) begin
              renorm_context     <= AFTER_CHAIN;
              renorm_fixup       <= 1'b1;
              for (int column = 0; column < 8; column++) begin
                renorm_accumulator[column] <= (chain_operand_shift[column] != 10'd0);
                if (chain_operand_shift[column] != 10'd0)
                  renorm_shift[column] <= clamp_shift(chain_operand_shift[column]);
                else
                  renorm_shift[column] <= clamp_shift(chain_solve_shift[column]);
              end
              renorm_chain       <= 1'b1;
              renorm_order       <= 1'b0;
              state              <= RENORM_DRAIN;
            end else begin
              state <= CHAIN;
            end
          end
        end

        RENORM_DRAIN: begin
          // Take the exponent only now, since the previous solve operation may have just closed
          if (renorm_start) begin
            for (int column = 0; column < 8; column++) begin
              if (renorm_chain)
                renorm_target[column] <= chain_target[column];
              else
                renorm_target[column] <= exponent_wide[column] + {7'd0, renorm_offset};
            end
            state         <= RENORM_RUN;
          end
        end

        RENORM_RUN: begin
          // Start the next solve operation while this one narrows, except after the last
          if (renorm_lead && (renorm_context == AFTER_SOLVE) && (solve_step != 3'd6)) begin
            solve_step <= solve_step + 3'd1;
            count      <= '0;
            state      <= solve_step[0] ? ROW_SCALE : ROW_ELIMINATE;
          end
          if (renorm_done) begin
            case (renorm_context)
              AFTER_CHAIN: begin
                pivot_block <= pivot_block + 3'd1;
                if (pivot_block + 3'd1 == tile_index) begin
                  factor_column <= '0;
                  state         <= PIVOT_WAIT;
                end else begin
                  state <= CHAIN;
                end
              end
              AFTER_SOLVE: begin
                count <= '0;
                if (solve_back)
                  state <= RESULT;
                else if (tile_index == 3'd7) begin
                  current_row   <= base_row;
                  load_back     <= 1'b1;
                  stream_issued <= 1'b0;
                  state         <= BLOCK_LOAD;
                end else
                  state <= SEND_WAIT;
              end
              default: begin
                if (wblk_block == tile_index + 3'd1) begin
                  current_row   <= base_row;
                  load_back     <= 1'b1;
                  stream_issued <= 1'b0;
                  state         <= BLOCK_LOAD;
                end else
                  state <= FEED;
              end
            endcase
          end
        end

        PIVOT_WAIT: begin
          if (root_ready) begin
            root_ready  <= 1'b0;
            current_row <= pivot_row;
            pass_update <= 1'b0;
            count       <= '0;
            state       <= COLUMN_SCALE;
          end
        end

        COLUMN_SCALE: begin
          if (job_push) begin
            count <= '0;
            if (current_row == 5'd31)
              state <= PASS_DRAIN;
            else
              current_row <= current_row + 5'd1;
          end
        end

        COLUMN_UPDATE: begin
          if (job_push) begin
            count <= '0;
            if (current_row == 5'd31)
              state <= PASS_DRAIN;
            else
              current_row <= current_row + 5'd1;
          end
        end

        PASS_DRAIN: begin
          if (pass_switch || drained) begin
            count <= '0;
            if (pass_update) begin
              factor_column <= factor_column + 2'd1;
              state         <= PIVOT_WAIT;
            end else if (factor_column != 2'd3) begin
              current_row <= pivot_row + 5'd1;
              pass_update <= 1'b1;
              state       <= COLUMN_UPDATE;
            end else begin
              solve_step <= '0;
              solve_back <= 1'b0;
              state      <= ROW_SCALE;
            end
          end
        end

        ROW_SCALE: begin
          if (count == SOLVE_LAST) begin
            renorm_context     <= AFTER_SOLVE;
            renorm_fixup       <= 1'b0;
            renorm_accumulator <= '0;
            renorm_shift       <= '0;
            renorm_chain       <= 1'b0;
            renorm_offset      <= solve_root_shift + 3'd1;
            renorm_order       <= solve_column[1];
            state              <= RENORM_DRAIN;
          end
        end

        ROW_ELIMINATE: begin
          if (count == SOLVE_LAST) begin
            renorm_context     <= AFTER_SOLVE;
            renorm_fixup       <= 1'b0;
            renorm_accumulator <= '0;
            renorm_shift       <= '0;
            renorm_chain       <= 1'b0;
            renorm_offset      <= '0;
            renorm_order       <= next_column[1];
            state              <= RENORM_DRAIN;
          end
        end

        SEND_WAIT: begin
          if (send_done)
            state <= FEED;
        end

        BLOCK_LOAD: begin
          if (!stream_issued) begin
            stream_issued <= 1'b1;
            load_count    <= '0;
          end else if (row_valid) begin
            load_count <= load_count + 2'd1;
            if (load_count == 2'd3) begin
              stream_issued <= 1'b0;
              count         <= '0;
              if (load_back) begin
                solve_step <= '0;
                solve_back <= 1'b1;
                state      <= ROW_SCALE;
              end else
                state <= BACK_UPDATE;
            end
          end
        end

        BACK_UPDATE: begin
          if (count == BACK_LAST) begin
            if ((current_column == 3'd7) && current_half) begin
              renorm_context     <= AFTER_BACK;
              renorm_fixup       <= 1'b1;
              for (int column = 0; column < 8; column++) begin
                renorm_accumulator[column] <= (chain_operand_shift[column] != 10'd0);
                if (chain_operand_shift[column] != 10'd0)
                  renorm_shift[column] <= clamp_shift(chain_operand_shift[column]);
                else
                  renorm_shift[column] <= clamp_shift(chain_solve_shift[column]);
              end
              renorm_chain       <= 1'b1;
              renorm_order       <= 1'b0;
              state              <= RENORM_DRAIN;
            end else
              state <= FEED;
          end
        end

        RESULT: begin
          if (result_done)
            state <= FEED;
        end

        default: begin
          state <= FEED;
        end
      endcase

      // Take the next feed word, also in the last cycle of a covariance word
      if (feed_dispatch) begin
        state <= FEED;
        case (feed_kind)
          KIND_NOISE: begin
            slot             <= feed_select;
            covariance_shift <= feed_data[36:32];
            clamp            <= 1'b0;
            snap_word        <= '0;
            chan_word        <= '0;
          end
          KIND_SNAP: begin
            snap_word          <= (snap_word == 3'd5) ? 3'd0 : snap_word + 3'd1;
            current_row        <= feed_index[4:0];
            current_word_index <= snap_word;
            count              <= '0;
            state              <= COVARIANCE;
          end
          KIND_CHAN: begin
            // Start the factorization after the sixteenth word, which follows every SNAP word
            // Start a column at -128 when its four rows are all zero
            chan_word <= chan_word + 4'd1;
            for (int column = 0; column < 8; column++) begin
              if (chan_word[3:1] == 3'(column)) begin
                if (!chan_word[0])
                  column_exponent[column] <= (feed_data == 64'd0) ? 8'h80 : 8'h00;
                else if (feed_data != 64'd0)
                  column_exponent[column] <= 8'h00;
              end
            end
            if (chan_word == 4'd15)
              state <= START_DRAIN;
          end
          KIND_WBLK: begin
            // Load L(I,J) at the first word of block I, then apply that word
            for (int column = 0; column < 8; column++) begin
              if (feed_index[3:1] == 3'(column))
                operand_exponent[column] <= feed_exponent;
            end
            current_column <= feed_index[3:1];
            current_half   <= feed_index[0];
            count          <= '0;
            if (feed_index[3:0] == 4'd0) begin
              wblk_block    <= feed_index[6:4];
              current_row   <= {feed_index[6:4], 2'b00};
              load_back     <= 1'b0;
              stream_issued <= 1'b0;
              state         <= BLOCK_LOAD;
            end else begin
              state <= BACK_UPDATE;
            end
          end
          default: begin
            state <= FEED;
          end
        endcase
      end
    end
  end

  // Limit a fix-up shift where every operand rounds to zero
  function automatic logic [5:0] clamp_shift(input logic [9:0] amount);
    clamp_shift = (amount > 10'd41) ? 6'd41 : amount[5:0];
  endfunction

  // Open the chain credits for the group
  assign group_start[0] = feed_dispatch && (feed_kind == KIND_NOISE) && !feed_select;
  assign group_start[1] = feed_dispatch && (feed_kind == KIND_NOISE) && feed_select;

  // Pop feed words and beats
  assign feed_pop = feed_dispatch;
  assign beat_pop = (state == CHAIN) && beat_available;

  // Start bank streams
  always_comb begin
    stream_start   = 1'b0;
    stream_stride  = 1'b0;
    stream_address = slot_base;
    stream_words   = 7'd0;
    case (state)
      START_DRAIN: begin
        stream_start = drained && (tile_index != 3'd0);
        stream_words = {7'd64 - {1'b0, tile_index, 3'b000}};
      end
      RENORM_RUN: begin
        stream_start = renorm_done && (renorm_context == AFTER_CHAIN) && (pivot_block + 3'd1 != tile_index);
        stream_words = {7'd64 - {1'b0, tile_index, 3'b000}};
      end
      PIVOT_WAIT: begin
        stream_start   = root_ready;
        stream_stride  = 1'b1;
        stream_address = slot_base + {5'd0, factor_column, factor_column[1]};
        stream_words   = 7'd32 - {2'b0, tile_index, 2'b00} - {5'd0, factor_column};
      end
      PASS_DRAIN: begin
        stream_start = !pass_update;
        if (factor_column == 2'd2) begin
          stream_stride  = 1'b1;
          stream_address = slot_base + 8'd7;
          stream_words   = 7'd29 - {2'b0, tile_index, 2'b00};
        end else if (factor_column != 2'd3) begin
          stream_address = slot_base + {5'd0, factor_column, 1'b0} + 8'd2;
          stream_words   = 7'd62 - {1'b0, tile_index, 3'b000} - {4'd0, factor_column, 1'b0};
        end else begin
          stream_start   = drained && (tile_index != 3'd7);
          stream_address = slot_base + 8'd8;
          stream_words   = 7'd56 - {1'b0, tile_index, 3'b000};
        end
      end
      BLOCK_LOAD: begin
        stream_start   = !stream_issued;
        stream_address = slot_base + {2'd0, row_offset, 1'b0};
        stream_words   = 7'd8;
      end
      default: begin
        stream_start = 1'b0;
      end
    endcase
  end

  // Write the stores
  always_comb begin
    column_enable = '0;
    noise_enable  = feed_dispatch && (feed_kind == KIND_NOISE);
    word_enable   = feed_dispatch && (feed_kind_snap || (feed_kind == KIND_WBLK));
    beat_enable   = (state == CHAIN) && beat_available;
    if (feed_dispatch && feed_kind_snap && (feed_index[4:2] == tile_index))
      column_enable[store_slot(feed_index[1:0], snap_word)] = 1'b1;
  end

  // Write the stores by element. A part-select at a variable offset on the left reads back
  // wrong in the mutant check, whose Yosys netlist Verilator simulates.
  always_comb begin
    staging_enable = '0;
    staging_next   = '0;
    if (feed_dispatch && (feed_kind == KIND_CHAN)) begin
      staging_enable[{chan_word[0], 1'b0, chan_word[3:1]}] = 1'b1;
      staging_enable[{chan_word[0], 1'b1, chan_word[3:1]}] = 1'b1;
      staging_next[{chan_word[0], 1'b0, chan_word[3:1]}] = feed_data[31:0];
      staging_next[{chan_word[0], 1'b1, chan_word[3:1]}] = feed_data[63:32];
    end
    if (tag_line[5].kind == TAG_NARROW) begin
      staging_enable[{tag_line[5].index[3], 1'b0, tag_line[5].index[2:0]}] = 1'b1;
      staging_enable[{tag_line[5].index[3], 1'b1, tag_line[5].index[2:0]}] = 1'b1;
      staging_next[{tag_line[5].index[3], 1'b0, tag_line[5].index[2:0]}] = lane_result[0];
      staging_next[{tag_line[5].index[3], 1'b1, tag_line[5].index[2:0]}] = lane_result[1];
    end
  end

  always_comb begin
    resident_enable = '0;
    resident_next   = '0;
    if ((state == CHAIN) && beat_available && !beat_tag[15] && (beat_tag[4:2] == tile_index)) begin
      resident_enable[beat_tag[1:0]] = 4'b1111;
      resident_next[beat_tag[1:0]]   = beat_data;
    end
    if ((state == BLOCK_LOAD) && stream_issued && row_valid) begin
      resident_enable[load_count] = 4'b1111;
      resident_next[load_count]   = row_data;
    end
    if (tag_line[5].capture && (tag_line[5].kind == TAG_FIRST)) begin
      resident_enable[tag_line[5].row[1:0]][factor_column] = 1'b1;
      resident_next[tag_line[5].row[1:0]][factor_column]   = lane_result[factor_column[0]];
    end
  end

  irc_tile_gated_array #(
    .ENTRIES (24),
    .WIDTH   (64)
  ) u_column_store (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (column_enable),
    .write_data   ({24{feed_data}}),
    .read_data    (column_store)
  );

  irc_tile_gated_array #(
    .ENTRIES (32),
    .WIDTH   (32)
  ) u_staging (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (staging_enable),
    .write_data   (staging_next),
    .read_data    (staging)
  );

  irc_tile_gated_array #(
    .ENTRIES (16),
    .WIDTH   (32)
  ) u_resident (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (resident_enable),
    .write_data   (resident_next),
    .read_data    (resident)
  );

  always_comb begin
    root_enable = '0;
    root_enable[root_column] = root_done;
  end

  irc_tile_gated_array #(
    .ENTRIES (4),
    .WIDTH   (19)
  ) u_roots (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (root_enable),
    .write_data   ({4{root_shift, root_mantissa}}),
    .read_data    (roots)
  );

  irc_tile_gated_array #(
    .ENTRIES (1),
    .WIDTH   (32)
  ) u_noise (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (noise_enable),
    .write_data   (feed_data[31:0]),
    .read_data    (noise)
  );

  irc_tile_gated_array #(
    .ENTRIES (1),
    .WIDTH   (64)
  ) u_current_word (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (word_enable),
    .write_data   (feed_data),
    .read_data    (current_word)
  );

  irc_tile_gated_array #(
    .ENTRIES (1),
    .WIDTH   (128)
  ) u_current_beat (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (beat_enable),
    .write_data   (beat_data),
    .read_data    (current_beat)
  );

  // Count rows whose narrowing or write is outstanding
  always_ff @(posedge clk) begin
    if (reset)
      pending_rows <= '0;
    else
      pending_rows <= pending_rows + {3'b0, job_push} - {3'b0, row_written};
  end

  // Count the previous pass's rows still to be written
  always_ff @(posedge clk) begin
    if (reset)
      older_rows <= '0;
    else if (pass_switch)
      older_rows <= pending_rows - {3'b0, row_written};
    else if (row_written && (older_rows != 4'd0))
      older_rows <= older_rows - 4'd1;
  end

  // Hold bank reads below the first row that the previous pass has not written
  assign read_hold  = (older_rows != 4'd0);
  assign read_limit = slot_base + {1'b0, older_first - {1'b0, base_row}, 1'b0};

  // Delay each row job until its accumulators are final
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 5; stage++)
        job_line[stage] <= '0;
      job_second <= '0;
    end else begin
      job_line[0].valid   <= job_push;
      job_line[0].row     <= current_row;
      job_line[0].shift   <= job_shift;
      job_line[0].capture <= job_capture;
      job_line[0].single      <= job_single;
      job_line[0].word        <= job_word;
      job_line[0].pivot       <= job_pivot;
      job_line[0].pivot_entry <= job_pivot_entry;
      for (int stage = 1; stage < 5; stage++)
        job_line[stage] <= job_line[stage-1];
      job_second       <= job_line[4];
      job_second.valid <= job_line[4].valid && !job_line[4].single;
    end
  end

  // Drive the lanes
  always_comb begin
    tag_in      = '0;
    tag_in.kind = TAG_NONE;
    lane_fixup  = 1'b0;
    lane_shift  = 5'd0;
    read_index  = post_count[3:0];
    read_block  = 1'b1;
    if (job_line[4].valid) begin
      read_block     = 1'b0;
      read_index     = {job_line[4].row[2:0], 1'b0};
      lane_shift     = job_line[4].shift;
      tag_in.kind    = TAG_FIRST;
      tag_in.index   = read_index;
      tag_in.row     = job_line[4].row;
      tag_in.capture = job_line[4].capture;
      tag_in.single      = job_line[4].single;
      tag_in.word        = job_line[4].word;
      tag_in.pivot       = job_line[4].pivot;
      tag_in.pivot_entry = job_line[4].pivot_entry;
    end else if (job_second.valid) begin
      read_block     = 1'b0;
      read_index     = {job_second.row[2:0], 1'b1};
      lane_shift     = job_second.shift;
      tag_in.kind    = TAG_SECOND;
      tag_in.index   = read_index;
      tag_in.row     = job_second.row;
      tag_in.capture = job_second.capture;
      tag_in.single      = job_second.single;
      tag_in.word        = job_second.word;
      tag_in.pivot       = job_second.pivot;
      tag_in.pivot_entry = job_second.pivot_entry;
    end else if (post_state == POST_SCAN) begin
      lane_fixup = renorm_fixup;
    end else if (post_state == POST_NARROW) begin
      read_index   = post_count[3:0] ^ {renorm_order, 3'b000};
      lane_fixup   = renorm_fixup;
      lane_shift   = column_shift[read_index[2:0]];
      tag_in.kind  = TAG_NARROW;
      tag_in.index = read_index;
    end
  end

  // Take the fix-up of the column that the lanes read
  assign lane_column      = read_index[2:0];
  assign lane_accumulator = renorm_accumulator[lane_column];
  assign lane_fixup_shift = renorm_shift[lane_column];

  // Pick each lane's entry. A row job reads its words in turn, the solve block's step k
  // reads column k[2:0] of rows k[3]*2 and k[3]*2+1.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    assign lane_entry_index[lane] = read_block ? {read_index[2:0], read_index[3], lane[0]} : {read_index, lane[0]};
    assign lane_index[lane]       = entry_index(lane_entry_index[lane]);
    assign lane_value[lane]       = cell_value[entry_cell(lane_entry_index[lane])][lane];
    assign lane_entry[lane]       = staging[{read_index[3], lane[0], read_index[2:0]}*32 +: 32];

    irc_tile_post_lane u_lane (
      .clk               (clk),
      .reset             (reset),
      .value             (lane_value[lane]),
      .solve_entry       (lane_entry[lane]),
      .fixup             (lane_fixup),
      .fixup_accumulator (lane_accumulator),
      .fixup_shift       (lane_fixup_shift),
      .narrow_shift      (lane_shift),
      .magnitude         (lane_magnitude[lane]),
      .result            (lane_result[lane])
    );
  end

  // Follow the lane results
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 6; stage++)
        tag_line[stage] <= '0;
      scan_pipe <= '0;
      for (int stage = 0; stage < 3; stage++)
        scan_column[stage] <= '0;
    end else begin
      tag_line[0] <= tag_in;
      for (int stage = 1; stage < 6; stage++)
        tag_line[stage] <= tag_line[stage-1];
      scan_pipe <= {scan_pipe[1:0], (post_state == POST_SCAN)};
      scan_column[0] <= post_count[2:0];
      scan_column[1] <= scan_column[0];
      scan_column[2] <= scan_column[1];
    end
  end

  // Find each column's shift from its largest magnitude
  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic [5:0] bit_length;
      bit_length = 6'd0;
      for (int bit_index = 0; bit_index < 40; bit_index++) begin
        if (magnitude_or[column][bit_index])
          bit_length = 6'(bit_index + 1);
      end
      if (magnitude_or[column] == '0)
        column_gain[column] = 10'd0;
      else if (bit_length < 6'd15)
        column_gain[column] = -10'd15;
      else
        column_gain[column] = {4'd0, bit_length} - 10'd30;
    end
  end

  // Saturate a column exponent to 8 bits. A zero column takes -128, so that it never
  // shifts a nonzero operand away in a later chain update.
  function automatic logic [7:0] saturate_exponent(input logic [9:0] wide);
    if (!wide[9] && (wide[8:7] != 2'b00))
      saturate_exponent = 8'h7f;
    else if (wide[9] && (wide[8:7] != 2'b11))
      saturate_exponent = 8'h80;
    else
      saturate_exponent = wide[7:0];
  endfunction

  // Renormalize the solve block in two scans
  assign renorm_start = (state == RENORM_DRAIN) && drained && !renorm_done;
  assign renorm_lead  = (post_state == POST_NARROW) && (post_count == 5'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      post_state     <= POST_IDLE;
      post_count     <= '0;
      magnitude_or   <= '0;
      column_shift   <= '0;
      next_exponent  <= '0;
      renorm_done    <= 1'b0;
    end else begin
      renorm_done <= 1'b0;
      for (int column = 0; column < 8; column++) begin
        if (scan_pipe[2] && (scan_column[2] == 3'(column)))
          magnitude_or[column] <= magnitude_or[column] | lane_magnitude[0] | lane_magnitude[1];
      end
      case (post_state)
        POST_IDLE: begin
          // Only a chain update needs a scan, the cells gather the rest as they accumulate
          if (renorm_start) begin
            post_count   <= '0;
            magnitude_or <= renorm_fixup ? '0 : cells_magnitude;
            post_state   <= renorm_fixup ? POST_SCAN : POST_SCAN_WAIT;
          end
        end
        POST_SCAN: begin
          post_count <= post_count + 5'd1;
          if (post_count == 5'd15)
            post_state <= POST_SCAN_WAIT;
        end
        POST_SCAN_WAIT: begin
          if (scan_pipe == 3'd0) begin
            for (int column = 0; column < 8; column++) begin
              column_shift[column] <= 5'(10'd15 + column_gain[column]);
              if (magnitude_or[column] == '0)
                next_exponent[column] <= 8'h80;
              else
                next_exponent[column] <= saturate_exponent(renorm_target[column] + column_gain[column]);
            end
            post_count     <= '0;
            post_state     <= POST_NARROW;
          end
        end
        POST_NARROW: begin
          post_count <= post_count + 5'd1;
          if (post_count == 5'd15)
            post_state <= POST_NARROW_WAIT;
        end
        default: begin
          if ((tag_line[0].kind != TAG_NARROW) && (tag_line[1].kind != TAG_NARROW) && (tag_line[2].kind != TAG_NARROW)
              && (tag_line[3].kind != TAG_NARROW) && (tag_line[4].kind != TAG_NARROW) && (tag_line[5].kind != TAG_NARROW)) begin
            renorm_done <= 1'b1;
            post_state  <= POST_IDLE;
          end
        end
      endcase
    end
  end

  // Write row results as bank words, the first word of a two-word row from the first read
  always_comb begin
    logic [4:0] write_offset;
    write_offset  = tag_line[5].row - base_row;
    write_push    = 1'b0;
    write_last    = 1'b0;
    write_data    = {lane_result[1], lane_result[0]};
    write_address = slot_base + {2'b0, write_offset, 1'b0};
    if (tag_line[5].kind == TAG_FIRST) begin
      write_push = 1'b1;
      write_last = tag_line[5].single;
      if (tag_line[5].single)
        write_address = slot_base + {2'b0, write_offset, tag_line[5].word};
    end else if (tag_line[5].kind == TAG_SECOND) begin
      write_push    = 1'b1;
      write_last    = 1'b1;
      write_address = slot_base + {2'b0, write_offset, 1'b1};
    end
  end

  // Send the column and y on the chain. A beat's tag holds:
  //   [15]    kind, 0 for a row of L and 1 for a column of y
  //   [14]    slot of the group
  //   [13:11] source block K
  //   [10:8]  column l of a y beat, zero for a row of L
  //   [7:0]   exponent E of a y beat; for a row of L the row index in [4:0], zero above
  always_ff @(posedge clk) begin
    if (reset) begin
      send_state  <= SEND_IDLE;
      send_row    <= '0;
      send_column <= '0;
      send_done   <= 1'b0;
    end else begin
      send_done <= 1'b0;
      case (send_state)
        SEND_IDLE: begin
          if ((state == PASS_DRAIN) && stream_start && (factor_column == 2'd3)) begin
            send_row   <= base_row + 5'd4;
            send_state <= SEND_ROWS;
          end
        end
        SEND_ROWS: begin
          if (own_ready) begin
            send_row <= send_row + 5'd1;
            if (send_row == 5'd31)
              send_state <= SEND_WAIT_Y;
          end
        end
        SEND_WAIT_Y: begin
          send_column <= '0;
          if (state == SEND_WAIT)
            send_state <= SEND_Y;
        end
        default: begin
          if (own_ready) begin
            send_column <= send_column + 3'd1;
            if (send_column == 3'd7) begin
              send_done  <= 1'b1;
              send_state <= SEND_IDLE;
            end
          end
        end
      endcase
    end
  end

  always_comb begin
    own_valid    = 1'b0;
    own_tag      = {1'b0, slot, tile_index, 6'd0, send_row};
    own_data     = row_data;
    if (send_state == SEND_ROWS) begin
      own_valid = row_valid;
    end else if (send_state == SEND_Y) begin
      own_valid = 1'b1;
      own_tag   = {1'b1, slot, tile_index, send_column, column_exponent[send_column]};
      own_data  = {staging_entry(staging, 2'd3, send_column), staging_entry(staging, 2'd2, send_column),
                   staging_entry(staging, 2'd1, send_column), staging_entry(staging, 2'd0, send_column)};
    end
  end

  assign row_pop_send = (send_state == SEND_ROWS) && own_ready;
  assign row_pop      = row_pop_engine || row_pop_send;

  // Offer each column of w for relay and send the block once granted, offers first
  assign offer_ready   = (state == RESULT) && (tile_index != 3'd0) && !offer_column[3] && relay_held;
  assign output_ready  = (state == RESULT) && grant_pending[slot] && !output_column[3];
  assign result_done   = ((tile_index == 3'd0) || offer_column[3]) && output_column[3];

  assign sol_valid     = offer_ready || output_ready;
  assign sol_output    = !offer_ready;
  assign sol_slot      = slot;
  assign sol_column    = offer_ready ? offer_column[2:0] : output_column[2:0];
  assign sol_data      = {staging_entry(staging, 2'd3, sol_column), staging_entry(staging, 2'd2, sol_column),
                          staging_entry(staging, 2'd1, sol_column), staging_entry(staging, 2'd0, sol_column)};
  assign sol_exponent  = column_exponent[sol_column];
  assign sol_last      = !offer_ready && (output_column[2:0] == 3'd7);
  assign sol_clamp     = clamp;

  // Count the columns offered and sent in the group
  always_ff @(posedge clk) begin
    if (reset) begin
      offer_column  <= '0;
      output_column <= '0;
    end else if ((state == RESULT) && result_done) begin
      offer_column  <= '0;
      output_column <= '0;
    end else begin
      if (offer_ready)
        offer_column <= offer_column + 4'd1;
      if (output_ready && !offer_ready)
        output_column <= output_column + 4'd1;
    end
  end

  // Hold the single relay credit until the weight output has taken the offer
  always_ff @(posedge clk) begin
    if (reset)
      relay_held <= 1'b1;
    else if (offer_ready)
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
    assign grant_clear = output_ready && !offer_ready && (output_column[2:0] == 3'd7) && (slot == grant_index[0]);

    always_ff @(posedge clk) begin
      if (reset)
        grant_pending[grant_index] <= 1'b0;
      else if (grant_set)
        grant_pending[grant_index] <= 1'b1;
      else if (grant_clear)
        grant_pending[grant_index] <= 1'b0;
    end
  end

  // Mark the group in progress from its NOISE word to its last result beat
  always_ff @(posedge clk) begin
    if (reset)
      busy <= 1'b0;
    else if (feed_dispatch && (feed_kind == KIND_NOISE))
      busy <= 1'b1;
    else if ((state == RESULT) && result_done)
      busy <= 1'b0;
  end

  // Judge nothing before the first reset, since the state is unknown until then
  // The first reset is recorded in the action of a check that fails in every reset cycle, so that
  // synthesis, which reads no assertion, builds nothing for it.
  bit reset_seen = 1'b0;
  reset_watch: assert property (@(posedge clk) reset !== 1'b1) else reset_seen = 1'b1;

  // Check that beats come from the expected group and pivot block
  beat_in_order: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
    ((state == CHAIN) && beat_available) |-> ((beat_tag[14] == slot) && (beat_tag[13:11] == pivot_block)));

  // Check the relay credit and the grants
  relay_single: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(relay_credit && relay_held));
  grant_single: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) !(grant && grant_pending[grant_slot]));

  // Check that a group opens with its NOISE word
  group_opens: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
    (feed_dispatch && !busy) |-> (feed_kind == KIND_NOISE));

endmodule
