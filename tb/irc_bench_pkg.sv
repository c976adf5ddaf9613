// Bench case data and reporting

package irc_bench_pkg;

  // Sizes
  localparam int MAX_GROUPS = 16;
  localparam int RESIDUAL_BEATS = 96;
  localparam int CHANNEL_BEATS = 64;
  localparam int WEIGHT_BEATS = 64;
  localparam int WEIGHT_BLOCKS = 8;
  localparam int WEIGHT_COLUMNS = 8;

  // Register map
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_GROUPS = 6'h03;
  localparam logic [5:0] ADDRESS_CLAMPS = 6'h04;
  localparam logic [5:0] ADDRESS_EXPONENTS = 6'h05;
  localparam logic [5:0] ADDRESS_SCRATCH = 6'h06;
  localparam logic [5:0] ADDRESS_PORT_STATUS = 6'h07;

  // ID: fixed part above the MAC cell count, which the specification accepts from 1 to 3
  localparam logic [23:0] ID_FIXED = 24'h4952_08;
  localparam int MAC_CELLS_LOW = 1;
  localparam int MAC_CELLS_HIGH = 3;

  // Reset lengths and timing
  localparam int CLK_RESET_CYCLES = 32;
  localparam int REG_RESET_CYCLES = 8;
  localparam int REG_PERIOD_PS = 5000;
  localparam int CLK_DRIVE_DELAY_PS = 100;
  localparam int REG_DRIVE_DELAY_PS = 1000;

  // Case data
  int group_count = 0;
  logic [31:0] count_word [0:0];
  logic [127:0] residual_beats [MAX_GROUPS * RESIDUAL_BEATS];
  logic [31:0] noise_terms [MAX_GROUPS];
  logic [127:0] channel_beats [MAX_GROUPS * CHANNEL_BEATS];
  logic [127:0] weight_beats [MAX_GROUPS * WEIGHT_BEATS];
  logic [7:0] weight_exponents [MAX_GROUPS * WEIGHT_BEATS];
  logic [31:0] group_info [MAX_GROUPS];
  logic [7:0] tile_clamps [MAX_GROUPS];

  // Tile port figures
  // The tile port check fills these where it is compiled in beside the bench. Without it,
  // tile_ports_watched stays low and the runs check the design's own ports alone.
  bit tile_ports_watched = 1'b0;
  int tile_groups [$];
  bit tile_occupied [2] = '{1'b0, 1'b0};
  bit tile_leaving_slot = 1'b0;
  logic [63:0] tile_relayed [2] = '{64'h0, 64'h0};
  int tile_full_buffers [2] = '{0, 0};
  int tile_admitted = 0;
  int tile_busy_passes = 0;
  int tile_full_passes = 0;
  int tile_store_overlaps = 0;
  event tile_idle_check;
  event tile_report;

  // Run state
  string test_name = "none";
  longint clk_cycles = 0;
  int failures = 0;

  // Report a failure and stop the run
  function automatic void fail(string text);
    failures++;
    $display("BENCH FAIL %s cycle %0d: %s", test_name, clk_cycles, text);
    $error("%s", text);
  endfunction

  // Print progress
  function automatic void note(string text);
    $display("[%s cycle %0d] %s", test_name, clk_cycles, text);
  endfunction

  function automatic bit file_readable(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  // Load tests/cases/NAME.* from the project root
  function automatic bit load_case(string name);
    string suffixes [8] = '{"groups", "res", "noise", "chn", "wgt", "wexp", "info", "clamps"};
    string stem;
    stem = {"tests/cases/", name};

    // Check every file before reading any
    foreach (suffixes[i]) begin
      if (!file_readable({stem, ".", suffixes[i]})) begin
        fail($sformatf("case file %s.%s cannot be read", stem, suffixes[i]));
        return 1'b0;
      end
    end

    // Read the group count first so that no array overflows
    $readmemh({stem, ".groups"}, count_word);
    group_count = int'(count_word[0]);
    if (group_count < 1 || group_count > MAX_GROUPS) begin
      fail($sformatf("case %s has %0d groups, the bench holds 1 to %0d", name, group_count, MAX_GROUPS));
      return 1'b0;
    end

    $readmemh({stem, ".res"}, residual_beats);
    $readmemh({stem, ".noise"}, noise_terms);
    $readmemh({stem, ".chn"}, channel_beats);
    $readmemh({stem, ".wgt"}, weight_beats);
    $readmemh({stem, ".wexp"}, weight_exponents);
    $readmemh({stem, ".info"}, group_info);
    $readmemh({stem, ".clamps"}, tile_clamps);

    // Refuse a case written with one exponent per block
    if ($isunknown(weight_exponents[group_count * WEIGHT_BEATS - 1])) begin
      fail($sformatf("case %s holds fewer than %0d exponents a group", name, WEIGHT_BEATS));
      return 1'b0;
    end
    note($sformatf("case %s: %0d groups", name, group_count));
    return 1'b1;
  endfunction

  // Case fields
  function automatic bit group_clamp(int group);
    return group_info[group][16];
  endfunction

  // Clamp flag of the pivots that tile J factored
  function automatic bit block_clamp(int group, int tile);
    return tile_clamps[group][tile];
  endfunction

  // EXPONENTS layout: er in [3:0], eh in [11:8], cs in [20:16]
  localparam logic [31:0] EXPONENTS_MASK = 32'h001F_0F0F;

  function automatic logic [31:0] group_exponents(int group);
    return {11'h0, group_info[group][28:24], 4'h0, group_info[group][11:8], 4'h0, group_info[group][3:0]};
  endfunction

  // Sustained-workload interval of the schedule model at N = 1, 2 and 3 (run record Schedule model
  // of the second revision, Model with the RTL's latencies), and the measured interval's allowed
  // departure from it in percent
  localparam int SCHEDULE_INTERVAL [1:3] = '{3336, 2840, 2792};
  localparam int INTERVAL_TOLERANCE_PERCENT = 5;

  // Relayed columns of a group, bit 8I + l for column l of block I (blocks 1 to 7)
  localparam logic [63:0] RELAYED_COLUMNS = 64'hFFFF_FFFF_FFFF_FF00;

  // Chain credits that tile J returns upstream for each group (specification, Tile interface)
  localparam int CHAIN_ALLOWANCE [8] = '{0, 36, 68, 96, 120, 140, 156, 168};

  // Check an ID read
  function automatic bit id_valid(logic [31:0] value);
    return value[31:8] === ID_FIXED && int'(value[7:0]) >= MAC_CELLS_LOW && int'(value[7:0]) <= MAC_CELLS_HIGH;
  endfunction

  // Random helpers
  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return ($urandom % 100) < percent;
  endfunction

  function automatic logic [31:0] random_nonzero();
    logic [31:0] value;
    value = $urandom;
    if (value == 32'h0)
      value = 32'h1;
    return value;
  endfunction

endpackage
