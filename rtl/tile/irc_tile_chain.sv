// Pivot chain: forwarding, credits and receive buffers

module irc_tile_chain (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [2:0]   tile_index,
  input  logic [1:0]   group_start,
  input  logic         in_valid,
  input  logic [15:0]  in_tag,
  input  logic [127:0] in_data,
  output logic [1:0]   in_credit,
  output logic         out_valid,
  output logic [15:0]  out_tag,
  output logic [127:0] out_data,
  input  logic [1:0]   out_credit,
  input  logic         own_valid,
  input  logic [15:0]  own_tag,
  input  logic [127:0] own_data,
  output logic         own_ready,
  output logic [1:0]   own_credit,
  output logic [1:0]         beat_available,
  output logic [1:0][15:0]   beat_tag,
  output logic [1:0][127:0]  beat_data,
  input  logic [1:0]         beat_pop
);

  logic             last_tile;
  logic [7:0]       group_beats;
  logic             own_slot;
  logic [1:0]       own_spend;
  logic [1:0][7:0]  allowance;
  logic [1:0][3:0]  downstream;
  logic [1:0][3:0]  free_places;
  logic [1:0]       downstream_open;
  logic [1:0]       return_credit;
  logic [1:0]       buffer_push;
  logic [1:0]       buffer_pop;
  logic [1:0]       buffer_empty;
  logic [1:0][143:0] buffer_head;

  assign last_tile = (tile_index == 3'd7);

  // Count the beats that the upstream tiles send in one group, 36 - 4K from tile K
  always_comb begin
    case (tile_index)
      3'd1:    group_beats = 8'd36;
      3'd2:    group_beats = 8'd68;
      3'd3:    group_beats = 8'd96;
      3'd4:    group_beats = 8'd120;
      3'd5:    group_beats = 8'd140;
      3'd6:    group_beats = 8'd156;
      3'd7:    group_beats = 8'd168;
      default: group_beats = 8'd0;
    endcase
  end

  // Forward every arriving beat, own beats only in idle cycles
  assign own_slot   = own_tag[14];
  assign own_credit[0] = last_tile || (downstream[0] != 4'd0);
  assign own_credit[1] = last_tile || (downstream[1] != 4'd0);
  assign own_ready     = own_valid && !in_valid && own_credit[own_slot];
  assign out_valid  = in_valid || own_ready;
  assign out_tag    = in_valid ? in_tag : own_tag;
  assign out_data   = in_valid ? in_data : own_data;

  // Pass a credit up only for a free place here and a reserved one downstream, each slot
  // apart. Return exactly as many per group as beats will come from upstream, because
  // credits left with an upstream tile would hold the places that this tile's own beats need.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    assign own_spend[slot]       = own_ready && (own_slot == slot[0]);
    assign downstream_open[slot] = last_tile || (downstream[slot] > {3'b0, own_spend[slot]});
    assign return_credit[slot]   = (allowance[slot] != 8'd0) && (free_places[slot] != 4'd0) && downstream_open[slot];
    assign buffer_push[slot]     = in_valid && (in_tag[14] == slot[0]);
    assign buffer_pop[slot]      = beat_pop[slot];

    always_ff @(posedge clk) begin
      if (reset) begin
        downstream[slot]  <= '0;
        free_places[slot] <= 4'd8;
      end else begin
        if (!last_tile)
          downstream[slot] <= downstream[slot] + {3'b0, out_credit[slot]} - {3'b0, own_spend[slot]} - {3'b0, return_credit[slot]};
        free_places[slot] <= free_places[slot] + {3'b0, buffer_pop[slot]} - {3'b0, return_credit[slot]};
      end
    end

    // Open the slot's allowance when the engine takes the group's NOISE word
    always_ff @(posedge clk) begin
      if (reset)
        allowance[slot] <= '0;
      else if (group_start[slot])
        allowance[slot] <= group_beats;
      else if (return_credit[slot])
        allowance[slot] <= allowance[slot] - 8'd1;
    end

    // Hold every beat of the slot for the engine, which drops those it does not need
    irc_tile_fifo #(
      .DEPTH         (8),
      .POINTER_WIDTH (3),
      .WIDTH         (144)
    ) u_receive_buffer (
      .clk         (clk),
      .reset       (reset),
      .test_enable (test_enable),
      .push        (buffer_push[slot]),
      .push_data   ({in_tag, in_data}),
      .pop         (buffer_pop[slot]),
      .empty       (buffer_empty[slot]),
      .head        (buffer_head[slot])
    );
  end

  assign in_credit = return_credit;

  for (genvar slot = 0; slot < 2; slot++) begin : g_head
    assign beat_available[slot] = !buffer_empty[slot];
    assign beat_tag[slot]       = buffer_head[slot][143:128];
    assign beat_data[slot]      = buffer_head[slot][127:0];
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

  // Check the credit counts
  credits_bounded: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen)
    (downstream[0] <= 4'd8) && (downstream[1] <= 4'd8) && (free_places[0] <= 4'd8) && (free_places[1] <= 4'd8));

endmodule
