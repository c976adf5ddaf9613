// Accumulator fix-up and narrowing lane

module irc_tile_post_lane (
  input  logic        clk,
  input  logic        reset,
  input  logic [79:0] value,
  input  logic [31:0] solve_entry,
  input  logic        fixup,
  input  logic        fixup_accumulator,
  input  logic [5:0]  fixup_shift,
  input  logic [4:0]  narrow_shift,
  output logic [39:0] magnitude,
  output logic [31:0] result
);

  // Fix-up control per stage: enable, which operand is shifted, narrowing shift
  typedef struct packed {
    logic       fixup;
    logic       accumulator;
    logic [4:0] narrow_shift;
  } control_t;

  control_t    shift_control;
  control_t    round_control;
  logic [4:0]  combine_shift;
  logic [79:0] shift_value;
  logic [31:0] shift_entry;
  logic [81:0] shifted;
  logic [79:0] round_value;
  logic [31:0] round_entry;
  logic [79:0] rounded;
  logic [79:0] combined;
  logic [81:0] narrowed;
  logic [79:0] narrow_rounded;
  logic [39:0] scaled_real;
  logic [39:0] scaled_imaginary;
  logic [39:0] chosen_real;
  logic [39:0] chosen_imaginary;
  logic [39:0] combined_real;
  logic [39:0] combined_imaginary;

  // Pick the operand of the fix-up shift
  assign scaled_real      = {{9{solve_entry[15]}}, solve_entry[15:0], 15'b0};
  assign scaled_imaginary = {{9{solve_entry[31]}}, solve_entry[31:16], 15'b0};
  assign chosen_real      = (fixup && !fixup_accumulator) ? scaled_real : value[39:0];
  assign chosen_imaginary = (fixup && !fixup_accumulator) ? scaled_imaginary : value[79:40];

  // Shift right keeping the rounding bit
  always_ff @(posedge clk) begin
    if (reset) begin
      shift_control <= '0;
      shift_value   <= '0;
      shift_entry   <= '0;
      shifted       <= '0;
    end else begin
      shift_control.fixup        <= fixup;
      shift_control.accumulator  <= fixup_accumulator;
      shift_control.narrow_shift <= narrow_shift;
      shift_value                <= value;
      shift_entry                <= solve_entry;
      shifted[40:0]              <= signed'({chosen_real, 1'b0}) >>> (fixup ? fixup_shift : 6'd0);
      shifted[81:41]             <= signed'({chosen_imaginary, 1'b0}) >>> (fixup ? fixup_shift : 6'd0);
    end
  end

  // Round half up
  always_ff @(posedge clk) begin
    if (reset) begin
      round_control <= '0;
      round_value   <= '0;
      round_entry   <= '0;
      rounded       <= '0;
    end else begin
      round_control   <= shift_control;
      round_value     <= shift_value;
      round_entry     <= shift_entry;
      rounded[39:0]   <= shifted[40:1] + {39'b0, shifted[0]};
      rounded[79:40]  <= shifted[81:42] + {39'b0, shifted[41]};
    end
  end

  // Subtract the rounded product sum from the scaled block, or the sum from the rounded block
  always_comb begin
    if (!round_control.fixup) begin
      combined_real      = round_value[39:0];
      combined_imaginary = round_value[79:40];
    end else if (round_control.accumulator) begin
      combined_real      = {{9{round_entry[15]}}, round_entry[15:0], 15'b0} - rounded[39:0];
      combined_imaginary = {{9{round_entry[31]}}, round_entry[31:16], 15'b0} - rounded[79:40];
    end else begin
      combined_real      = rounded[39:0] - round_value[39:0];
      combined_imaginary = rounded[79:40] - round_value[79:40];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      combine_shift <= '0;
      combined      <= '0;
    end else begin
      combine_shift <= round_control.narrow_shift;
      combined      <= {combined_imaginary, combined_real};
    end
  end

  // Report the one's complement magnitude
  assign magnitude = (combined[39:0] ^ {40{combined[39]}}) | (combined[79:40] ^ {40{combined[79]}});

  // Narrow: shift, round, saturate
  always_ff @(posedge clk) begin
    if (reset) begin
      narrowed       <= '0;
      narrow_rounded <= '0;
    end else begin
      narrowed[40:0]       <= signed'({combined[39:0], 1'b0}) >>> combine_shift;
      narrowed[81:41]      <= signed'({combined[79:40], 1'b0}) >>> combine_shift;
      narrow_rounded[39:0] <= narrowed[40:1] + {39'b0, narrowed[0]};
      narrow_rounded[79:40] <= narrowed[81:42] + {39'b0, narrowed[41]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      result <= '0;
    else begin
      result[15:0]  <= saturate(narrow_rounded[39:0]);
      result[31:16] <= saturate(narrow_rounded[79:40]);
    end
  end

  // Clamp to the 16-bit range
  function automatic logic [15:0] saturate(input logic [39:0] full);
    if (!full[39] && (full[38:15] != '0))
      saturate = 16'h7fff;
    else if (full[39] && (full[38:15] != '1))
      saturate = 16'h8000;
    else
      saturate = full[15:0];
  endfunction

endmodule
