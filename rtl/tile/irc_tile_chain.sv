// Pivot chain: forwarding, credits and receive buffer

module irc_tile_chain (
  input  logic         clk,
  input  logic         reset,
  input  logic         test_enable,
  input  logic         first_tile,
  input  logic         last_tile,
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

  logic [3:0] downstream;
  logic [3:0] free_slots;
  logic       downstream_open;
  logic       own_credit;
  logic       return_credit;
  logic       buffer_empty;

  // Forward every arriving beat, own beats only in idle cycles
  assign own_credit = last_tile || (downstream != 4'd0);
  assign own_ready  = own_valid && !in_valid && own_credit;
  assign out_valid  = in_valid || own_ready;
  assign out_tag    = in_valid ? in_tag : own_tag;
  assign out_data   = in_valid ? in_data : own_data;

  // Pass a credit up only for a free slot here and a reserved one downstream.
  // Tile 0 has no upstream, so it keeps every credit for its own beats.
  assign downstream_open = last_tile || (downstream > {3'b0, own_ready});
  assign return_credit   = !first_tile && (free_slots != 4'd0) && downstream_open;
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

  // Hold every beat for the engine, which drops those it does not need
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

  // Check the credit counts
  credits_bounded: assert property (@(posedge clk) disable iff (reset) (downstream <= 4'd8) && (free_slots <= 4'd8));

endmodule
