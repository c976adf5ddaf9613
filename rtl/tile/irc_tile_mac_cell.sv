// Complex multiply-accumulate cell

module irc_tile_mac_cell (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        issue_valid,
  input  logic [3:0]  issue_index,
  input  logic        issue_load,
  input  logic        issue_subtract,
  input  logic        issue_conjugate,
  input  logic        issue_preset,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic [31:0] preset_value,
  input  logic [3:0]  read_index,
  output logic [79:0] read_value,
  output logic        busy
);

  // Control travels beside the products: valid, index, load, subtract, conjugate, preset
  typedef struct packed {
    logic       valid;
    logic [3:0] index;
    logic       load;
    logic       subtract;
    logic       conjugate;
    logic       preset;
  } control_t;

  // Control of the accumulate: valid, index, load, preset
  typedef struct packed {
    logic       valid;
    logic [3:0] index;
    logic       load;
    logic       preset;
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

  logic [16*80-1:0] accumulators;
  logic [79:0]      current;
  logic [39:0]      base_real;
  logic [39:0]      base_imaginary;
  logic [79:0]      sum;
  logic [15:0]      write_enable;

  // Register the operands
  always_ff @(posedge clk) begin
    if (reset) begin
      operand_control    <= '0;
      operand_a_register <= '0;
      operand_b_register <= '0;
    end else begin
      operand_control.valid     <= issue_valid;
      operand_control.index     <= issue_index;
      operand_control.load      <= issue_load;
      operand_control.subtract  <= issue_subtract;
      operand_control.conjugate <= issue_conjugate;
      operand_control.preset    <= issue_preset;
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
      combine_control.valid  <= product_control.valid;
      combine_control.index  <= product_control.index;
      combine_control.load   <= product_control.load;
      combine_control.preset <= product_control.preset;
      combined_real      <= term_ac + term_bd;
      combined_imaginary <= term_ad + term_bc;
    end
  end

  // Select the base of the accumulate
  assign current = accumulators[combine_control.index*80 +: 80];

  always_comb begin
    if (combine_control.load) begin
      base_real      = combine_control.preset ? {8'b0, preset_value} : 40'b0;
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
    .ENTRIES (16),
    .WIDTH   (80)
  ) u_accumulators (
    .clk          (clk),
    .reset        (reset),
    .test_enable  (test_enable),
    .write_enable (write_enable),
    .write_data   ({16{sum}}),
    .read_data    (accumulators)
  );

  assign read_value = accumulators[read_index*80 +: 80];
  assign busy       = operand_control.valid | partial_control.valid | product_control.valid | combine_control.valid;

endmodule
