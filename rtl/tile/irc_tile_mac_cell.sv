// Complex multiply-accumulate cell

module irc_tile_mac_cell #(
  parameter int ENTRIES     = 16,
  parameter int INDEX_WIDTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        issue_valid,
  input  logic [INDEX_WIDTH-1:0] issue_index,
  input  logic        issue_load,
  input  logic        issue_subtract,
  input  logic        issue_conjugate,
  input  logic        issue_preset,
  input  logic        issue_base,
  input  logic        issue_measure,
  input  logic        issue_restart,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] operand_base,
  input  logic [1:0][INDEX_WIDTH-1:0] read_index,
  output logic [1:0][79:0] read_value,
  output logic [7:0][39:0] magnitude
);

  // Control travels beside the products: valid, index, load, subtract, conjugate,
  // preset, base, measure, restart, and the base operand that a load adds times 2^15 or,
  // with a preset, the noise term that it adds as it is
  typedef struct packed {
    logic        valid;
    logic [INDEX_WIDTH-1:0] index;
    logic        load;
    logic        subtract;
    logic        conjugate;
    logic        preset;
    logic        base;
    logic        measure;
    logic        restart;
    logic [31:0] base_operand;
  } control_t;

  // Control of the accumulate: valid, index, load, preset, base, measure, restart, base operand
  typedef struct packed {
    logic        valid;
    logic [INDEX_WIDTH-1:0] index;
    logic        load;
    logic        preset;
    logic        base;
    logic        measure;
    logic        restart;
    logic [31:0] base_operand;
  } accumulate_t;

  control_t    operand_control;
  control_t    partial_control;
  control_t    product_control;
  accumulate_t combine_control;
  logic [31:0] operand_a_register;
  logic [31:0] operand_b_register;

  logic signed [31:0] product_ac;
  logic signed [31:0] product_bd;
  logic signed [31:0] product_ad;
  logic signed [31:0] product_bc;
  logic signed [33:0] combined_real;
  logic signed [33:0] combined_imaginary;
  logic signed [33:0] term_ac;
  logic signed [33:0] term_bd;
  logic signed [33:0] term_ad;
  logic signed [33:0] term_bc;

  logic [ENTRIES*80-1:0] accumulators;
  logic [79:0]      current;
  logic [39:0]      base_real;
  logic [39:0]      base_imaginary;
  logic [79:0]      sum;
  logic [ENTRIES-1:0] write_enable;

  // Register the operands
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_control    <= '0;
      operand_a_register <= '0;
      operand_b_register <= '0;
    end else begin
      operand_control.valid        <= issue_valid;
      operand_control.index        <= issue_index;
      operand_control.load         <= issue_load;
      operand_control.subtract     <= issue_subtract;
      operand_control.conjugate    <= issue_conjugate;
      operand_control.preset       <= issue_preset;
      operand_control.base         <= issue_base;
      operand_control.measure      <= issue_measure;
      operand_control.restart      <= issue_restart;
      operand_control.base_operand <= operand_base;
      operand_a_register        <= operand_a;
      operand_b_register        <= operand_b;
    end
  end

  // Multiply the four real products
  irc_tile_multiplier u_multiplier_ac (
    .clk          (clk),
    .reset        (reset),
    .multiplicand (operand_a_register[15:0]),
    .multiplier   (operand_b_register[15:0]),
    .product      (product_ac)
  );

  irc_tile_multiplier u_multiplier_bd (
    .clk          (clk),
    .reset        (reset),
    .multiplicand (operand_a_register[31:16]),
    .multiplier   (operand_b_register[31:16]),
    .product      (product_bd)
  );

  irc_tile_multiplier u_multiplier_ad (
    .clk          (clk),
    .reset        (reset),
    .multiplicand (operand_a_register[15:0]),
    .multiplier   (operand_b_register[31:16]),
    .product      (product_ad)
  );

  irc_tile_multiplier u_multiplier_bc (
    .clk          (clk),
    .reset        (reset),
    .multiplicand (operand_a_register[31:16]),
    .multiplier   (operand_b_register[15:0]),
    .product      (product_bc)
  );

  // Delay the control over the multiplier stages
  always_ff @(posedge clk) begin
    if (reset) begin
      partial_control <= '0;
      product_control <= '0;
    end else begin
      partial_control <= operand_control;
      product_control <= partial_control;
    end
  end

  // Sign each product for the plain, conjugate and subtract forms
  always_comb begin
    term_ac = product_control.subtract ? -34'(product_ac) : 34'(product_ac);
    term_bd = (product_control.conjugate ^ product_control.subtract) ? 34'(product_bd) : -34'(product_bd);
    term_ad = (product_control.conjugate ^ product_control.subtract) ? -34'(product_ad) : 34'(product_ad);
    term_bc = product_control.subtract ? -34'(product_bc) : 34'(product_bc);
  end

  // Combine into one complex product
  always_ff @(posedge clk) begin
    if (reset) begin
      combine_control    <= '0;
      combined_real      <= '0;
      combined_imaginary <= '0;
    end else begin
      combine_control.valid        <= product_control.valid;
      combine_control.index        <= product_control.index;
      combine_control.load         <= product_control.load;
      combine_control.preset       <= product_control.preset;
      combine_control.base         <= product_control.base;
      combine_control.measure      <= product_control.measure;
      combine_control.restart      <= product_control.restart;
      combine_control.base_operand <= product_control.base_operand;
      combined_real      <= term_ac + term_bd;
      combined_imaginary <= term_ad + term_bc;
    end
  end

  // Select the base of the accumulate
  assign current = accumulators[combine_control.index*80 +: 80];

  always_comb begin
    if (combine_control.load && combine_control.preset) begin
      base_real      = {8'b0, combine_control.base_operand};
      base_imaginary = 40'b0;
    end else if (combine_control.load && combine_control.base) begin
      base_real      = {{9{combine_control.base_operand[15]}}, combine_control.base_operand[15:0], 15'b0};
      base_imaginary = {{9{combine_control.base_operand[31]}}, combine_control.base_operand[31:16], 15'b0};
    end else if (combine_control.load) begin
      base_real      = 40'b0;
      base_imaginary = 40'b0;
    end else begin
      base_real      = current[39:0];
      base_imaginary = current[79:40];
    end
  end

  // Accumulate in one cycle
  assign sum[39:0]  = base_real + 40'(combined_real);
  assign sum[79:40] = base_imaginary + 40'(combined_imaginary);

  always_comb begin
    write_enable = '0;
    write_enable[combine_control.index] = combine_control.valid;
  end

  irc_tile_gated_array #(
    .ENTRIES (ENTRIES),
    .WIDTH   (80)
  ) u_accumulators (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (write_enable),
    .write_data   ({ENTRIES{sum}}),
    .read_data    (accumulators)
  );

  // Gather the magnitude of each set's measured results, starting again at a step's first product
  logic [39:0] sum_magnitude;
  logic [7:0]  magnitude_enable;
  logic [7:0][39:0] magnitude_next;

  assign sum_magnitude = (sum[39:0] ^ {40{sum[39]}}) | (sum[79:40] ^ {40{sum[79]}});

  always_comb begin
    for (int set = 0; set < 8; set++) begin
      magnitude_enable[set] = combine_control.valid && combine_control.measure
                              && (combine_control.index[INDEX_WIDTH-1:2] == (INDEX_WIDTH-2)'(set));
      magnitude_next[set]   = combine_control.restart ? sum_magnitude : (magnitude[set] | sum_magnitude);
    end
  end

  irc_tile_gated_array #(
    .ENTRIES (6),
    .WIDTH   (40)
  ) u_magnitude (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (magnitude_enable[7:2]),
    .write_data   (magnitude_next[7:2]),
    .read_data    (magnitude[7:2])
  );

  assign magnitude[0] = 40'd0;
  assign magnitude[1] = 40'd0;

  // Read one entry for each narrowing lane
  assign read_value[0] = accumulators[read_index[0]*80 +: 80];
  assign read_value[1] = accumulators[read_index[1]*80 +: 80];

endmodule
