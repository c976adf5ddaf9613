// Bench clocks and reset pins

module irc_bench_clocks (
  output logic clk,
  output logic reg_clk,
  output logic rst_n,
  output logic reg_rst_n
);

  import irc_bench_pkg::*;

  // Start reg_clk at an irrational-looking offset so the two clocks drift through every phase
  localparam int REG_OFFSET_PS = 1732;

  int clk_period_ps = 941;

  // Generate clk from +period_ns
  initial begin
    real period_ns;
    int high_ps;
    period_ns = 0.941;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_period_ps = int'(period_ns * 1000.0);
    high_ps = clk_period_ps / 2;
    clk = 1'b0;
    forever begin
      #((clk_period_ps - high_ps) * 1ps);
      clk = 1'b1;
      clk_cycles++;
      #(high_ps * 1ps);
      clk = 1'b0;
    end
  end

  // Generate reg_clk
  initial begin
    reg_clk = 1'b0;
    #(REG_OFFSET_PS * 1ps);
    forever begin
      reg_clk = 1'b1;
      #((REG_PERIOD_PS / 2) * 1ps);
      reg_clk = 1'b0;
      #((REG_PERIOD_PS / 2) * 1ps);
    end
  end

  // Set both pins at once
  function automatic void drive_resets(logic clk_level, logic reg_level);
    rst_n = clk_level;
    reg_rst_n = reg_level;
  endfunction

  function automatic void set_rst_n(logic level);
    rst_n = level;
  endfunction

  function automatic void set_reg_rst_n(logic level);
    reg_rst_n = level;
  endfunction

  // Wait for a random point of a clk cycle away from its rising edge
  task automatic random_clk_phase();
    @(posedge clk);
    #(random_range(60, clk_period_ps - 60) * 1ps);
  endtask

  // Hold rst_n low for a number of clk periods from now
  task automatic hold_clk_reset(int cycles);
    rst_n = 1'b0;
    #(cycles * clk_period_ps * 1ps);
    rst_n = 1'b1;
  endtask

  // Hold reg_rst_n low for a number of reg_clk periods from now
  task automatic hold_reg_reset(int cycles);
    reg_rst_n = 1'b0;
    #(cycles * REG_PERIOD_PS * 1ps);
    reg_rst_n = 1'b1;
  endtask

  // Pulse rst_n at a random phase
  task automatic pulse_clk_reset(int cycles);
    random_clk_phase();
    hold_clk_reset(cycles);
  endtask

  // Pulse reg_rst_n at a random phase
  task automatic pulse_reg_reset(int cycles);
    @(posedge reg_clk);
    #(random_range(200, REG_PERIOD_PS - 200) * 1ps);
    hold_reg_reset(cycles);
  endtask

  // Assert both pins at the same instant, each for its own length
  task automatic hold_both_resets(int clk_reset_cycles, int reg_reset_cycles);
    fork
      hold_clk_reset(clk_reset_cycles);
      hold_reg_reset(reg_reset_cycles);
    join
  endtask

endmodule
