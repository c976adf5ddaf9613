// Reciprocal square root by table and one Newton step

module irc_tile_rsqrt (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [14:0] pivot,
  output logic        done,
  output logic [15:0] mantissa,
  output logic [2:0]  shift
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    FIRST,
    SECOND,
    THIRD,
    FOURTH,
    FINISH
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;
  logic [14:0] normalized;
  logic [14:0] estimate;
  logic [14:0] table_value;
  logic [29:0] first_product;
  logic [29:0] low_product;
  logic [29:0] high_product;
  logic [16:0] correction;
  logic [2:0]  leading;
  logic [3:0]  length;
  logic [16:0] factor;
  logic [23:0] partial_low;
  logic [22:0] partial_high;
  logic [31:0] product;
  logic        product_valid;
  logic        partial_valid;
  logic        multiply;

  // Find the bit length of the pivot
  always_comb begin
    length = 4'd0;
    for (int bit_index = 0; bit_index < 15; bit_index++) begin
      if (pivot[bit_index])
        length = 4'(bit_index + 1);
    end
  end

  // Choose q so that the normalized pivot lies in [2^13, 2^15)
  assign leading = 3'((4'd15 - length) >> 1);

  // Look up the first estimate
  always_comb begin
    case (normalized[14:9])
      6'd16: table_value = 15'd32268;
      6'd17: table_value = 15'd31332;
      6'd18: table_value = 15'd30474;
      6'd19: table_value = 15'd29682;
      6'd20: table_value = 15'd28949;
      6'd21: table_value = 15'd28268;
      6'd22: table_value = 15'd27632;
      6'd23: table_value = 15'd27038;
      6'd24: table_value = 15'd26481;
      6'd25: table_value = 15'd25956;
      6'd26: table_value = 15'd25462;
      6'd27: table_value = 15'd24994;
      6'd28: table_value = 15'd24552;
      6'd29: table_value = 15'd24132;
      6'd30: table_value = 15'd23733;
      6'd31: table_value = 15'd23354;
      6'd32: table_value = 15'd22992;
      6'd33: table_value = 15'd22646;
      6'd34: table_value = 15'd22315;
      6'd35: table_value = 15'd21999;
      6'd36: table_value = 15'd21695;
      6'd37: table_value = 15'd21404;
      6'd38: table_value = 15'd21124;
      6'd39: table_value = 15'd20855;
      6'd40: table_value = 15'd20596;
      6'd41: table_value = 15'd20346;
      6'd42: table_value = 15'd20106;
      6'd43: table_value = 15'd19873;
      6'd44: table_value = 15'd19649;
      6'd45: table_value = 15'd19431;
      6'd46: table_value = 15'd19221;
      6'd47: table_value = 15'd19018;
      6'd48: table_value = 15'd18821;
      6'd49: table_value = 15'd18630;
      6'd50: table_value = 15'd18444;
      6'd51: table_value = 15'd18264;
      6'd52: table_value = 15'd18090;
      6'd53: table_value = 15'd17920;
      6'd54: table_value = 15'd17755;
      6'd55: table_value = 15'd17594;
      6'd56: table_value = 15'd17438;
      6'd57: table_value = 15'd17285;
      6'd58: table_value = 15'd17137;
      6'd59: table_value = 15'd16992;
      6'd60: table_value = 15'd16851;
      6'd61: table_value = 15'd16714;
      6'd62: table_value = 15'd16579;
      6'd63: table_value = 15'd16448;
      default: table_value = 15'd0;
    endcase
  end

  // Multiply the estimate by a 17-bit factor in two stages
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_low   <= '0;
      partial_high  <= '0;
      partial_valid <= 1'b0;
      product       <= '0;
      product_valid <= 1'b0;
    end else begin
      partial_low   <= estimate * factor[8:0];
      partial_high  <= estimate * factor[16:9];
      partial_valid <= multiply;
      product       <= {partial_high, 9'b0} + {8'b0, partial_low};
      product_valid <= partial_valid;
    end
  end

  // Form t from the two halves of the scaled square
  assign correction = 17'(({high_product, 15'b0} + {15'b0, low_product} + 45'd134217728) >> 28);

  // Select the factor for each step
  always_comb begin
    multiply = 1'b0;
    factor   = '0;
    case (state)
      FIRST: begin
        multiply = (wait_count == 2'd0);
        factor   = {2'b0, normalized};
      end
      SECOND: begin
        multiply = (wait_count == 2'd0);
        factor   = {2'b0, first_product[14:0]};
      end
      THIRD: begin
        multiply = (wait_count == 2'd0);
        factor   = {2'b0, first_product[29:15]};
      end
      FOURTH: begin
        multiply = (wait_count == 2'd0);
        factor   = 17'd98304 - correction;
      end
      default: begin
        multiply = 1'b0;
        factor   = '0;
      end
    endcase
  end

  // Step through the Newton iteration
  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= IDLE;
      wait_count    <= '0;
      normalized    <= '0;
      estimate      <= '0;
      first_product <= '0;
      low_product   <= '0;
      high_product  <= '0;
      mantissa      <= '0;
      shift         <= '0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            normalized <= pivot << (2 * leading);
            shift      <= leading;
            state      <= LOOKUP;
          end
        end
        LOOKUP: begin
          estimate   <= table_value;
          wait_count <= '0;
          state      <= FIRST;
        end
        FIRST: begin
          wait_count <= wait_count + 2'd1;
          if (product_valid) begin
            first_product <= product[29:0];
            wait_count    <= '0;
            state         <= SECOND;
          end
        end
        SECOND: begin
          wait_count <= wait_count + 2'd1;
          if (product_valid) begin
            low_product <= product[29:0];
            wait_count  <= '0;
            state       <= THIRD;
          end
        end
        THIRD: begin
          wait_count <= wait_count + 2'd1;
          if (product_valid) begin
            high_product  <= product[29:0];
            wait_count    <= '0;
            state         <= FOURTH;
          end
        end
        FOURTH: begin
          wait_count <= wait_count + 2'd1;
          if (product_valid) begin
            mantissa      <= product[31:16] + {15'b0, product[15]};
            state         <= FINISH;
          end
        end
        default: begin
          done  <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
