// Pivot chain: forwarding, credits and receive buffer

module irc_tile_chain (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic [2:0]   tile_index,
  input  logic         group_start,
  input  logic         in_valid,
  input  logic [15:0]  in_tag,
  input  logic [127:0] in_data,
  output logic         in_credit,
  output logic         out_valid,
  output logic [15:0]  out_tag,
  output logic [127:0] out_data,
  input  logic         out_credit,
  input  logic         own_valid,
  input  logic [15:0]  own_tag,
  input  logic [127:0] own_data,
  output logic         own_ready,
  output logic         beat_available,
  output logic [15:0]  beat_tag,
  output logic [127:0] beat_data,
  input  logic         beat_pop
);

  logic       last_tile;
  logic [7:0] allowance;
  logic [7:0] group_beats;
  logic [3:0] downstream;
  logic [3:0] free_slots;
  logic       downstream_open;
  logic       own_credit;
  logic       return_credit;
  logic       buffer_empty;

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
  assign own_credit = last_tile || (downstream != 4'd0);
  assign own_ready  = own_valid && !in_valid && own_credit;
  assign out_valid  = in_valid || own_ready;
  assign out_tag    = in_valid ? in_tag : own_tag;
  assign out_data   = in_valid ? in_data : own_data;

  // Pass a credit up only for a free slot here and a reserved one downstream. Return
  // exactly as many per group as beats will come from upstream, because credits left
  // with an upstream tile would hold the slots that this tile's own column needs.
  assign downstream_open = last_tile || (downstream > {3'b0, own_ready});
  assign return_credit   = (allowance != 8'd0) && (free_slots != 4'd0) && downstream_open;
  assign in_credit       = return_credit;

  always_ff @(posedge clk) begin
    if (reset) begin
      downstream <= '0;
      free_slots <= 4'd8;
    end else begin
      if (!last_tile)
        downstream <= downstream + {3'b0, out_credit} - {3'b0, own_ready} - {3'b0, return_credit};
      free_slots <= free_slots + {3'b0, beat_pop} - {3'b0, return_credit};
    end
  end

  // Open the allowance when the tile takes the group's START
  always_ff @(posedge clk) begin
    if (reset)
      allowance <= '0;
    else if (group_start)
      allowance <= group_beats;
    else if (return_credit)
      allowance <= allowance - 8'd1;
  end

  // Hold every beat for the engine, which drops those it does not need. One buffer, and
  // one resident block in the engine, serve every group because the sequencer sends the
  // next group's words only after the last WBLK, so one group at a time uses the chain.
  irc_tile_fifo #(
    .DEPTH         (8),
    .POINTER_WIDTH (3),
    .WIDTH         (144)
  ) u_receive_buffer (
    .clk         (clk),
    .reset       (reset),
    .test_enable (test_enable),
    .push        (in_valid),
    .push_data   ({in_tag, in_data}),
    .pop         (beat_pop),
    .empty       (buffer_empty),
    .head        ({beat_tag, beat_data})
  );

  assign beat_available = !buffer_empty;

  // Judge nothing before the first reset, since the state is unknown until then
  // The first reset is recorded in the action of a check that fails in every reset cycle, so that
  // synthesis, which reads no assertion, builds nothing for it.
  bit reset_seen = 1'b0;
  reset_watch: assert property (@(posedge clk) reset !== 1'b1) else reset_seen = 1'b1;

  // Check the credit counts
  credits_bounded: assert property (@(posedge clk) disable iff ((reset !== 1'b0) || !reset_seen) (downstream <= 4'd8) && (free_slots <= 4'd8));

endmodule
