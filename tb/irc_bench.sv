// Landler-IRC top-level testbench

module irc_bench;

  import irc_bench_pkg::*;

  // Sweep kinds
  localparam int SWEEP_CLK = 0;
  localparam int SWEEP_REG = 1;
  localparam int SWEEP_BOTH = 2;

  // Clocks and resets
  logic clk;
  logic reg_clk;
  logic rst_n;
  logic reg_rst_n;

  // Design ports
  logic         res_valid;
  logic         res_ready;
  logic [127:0] res_data;
  logic         res_last;
  logic [31:0]  res_noise;
  logic         chn_valid;
  logic         chn_ready;
  logic [127:0] chn_data;
  logic         chn_last;
  logic         wgt_valid;
  logic         wgt_ready;
  logic [127:0] wgt_data;
  logic         wgt_last;
  logic [7:0]   wgt_exponent;
  logic         reg_req;
  logic         reg_ack;
  logic         reg_write;
  logic [5:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic [35:0]  scan_out;
  logic         scan_mode = 1'b0;

  // Bench sources
  logic         driven_res_valid;
  logic [127:0] driven_res_data;
  logic         driven_res_last;
  logic [31:0]  driven_res_noise;
  logic         driven_chn_valid;
  logic [127:0] driven_chn_data;
  logic         driven_chn_last;
  logic [31:0]  unused_chn_noise;
  logic         driven_wgt_ready;
  logic         driven_reg_req;
  logic         driven_reg_write;
  logic [5:0]   driven_reg_addr;
  logic [31:0]  driven_reg_wdata;

  // Domain state as the interface defines it
  logic clk_domain_reset;
  logic reg_domain_reset;
  logic clk_armed;
  logic reg_armed;

  // Random inputs before the first reset
  bit scramble = 1'b0;
  logic [511:0] scramble_bits;

  assign res_valid = scramble ? scramble_bits[0] : driven_res_valid;
  assign res_last = scramble ? scramble_bits[1] : driven_res_last;
  assign chn_valid = scramble ? scramble_bits[2] : driven_chn_valid;
  assign chn_last = scramble ? scramble_bits[3] : driven_chn_last;
  assign wgt_ready = scramble ? scramble_bits[4] : driven_wgt_ready;
  assign reg_req = scramble ? scramble_bits[5] : driven_reg_req;
  assign reg_write = scramble ? scramble_bits[6] : driven_reg_write;
  assign reg_addr = scramble ? scramble_bits[13:8] : driven_reg_addr;
  assign res_noise = scramble ? scramble_bits[63:32] : driven_res_noise;
  assign reg_wdata = scramble ? scramble_bits[95:64] : driven_reg_wdata;
  assign res_data = scramble ? scramble_bits[223:96] : driven_res_data;
  assign chn_data = scramble ? scramble_bits[351:224] : driven_chn_data;

  // Clocks and reset pins
  irc_bench_clocks u_clocks (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n)
  );

  // Residual stream
  irc_bench_stream_driver #(
    .RESIDUAL (1'b1)
  ) u_residual (
    .clk          (clk),
    .domain_reset (clk_domain_reset),
    .ready        (res_ready),
    .valid        (driven_res_valid),
    .data         (driven_res_data),
    .last         (driven_res_last),
    .noise        (driven_res_noise)
  );

  // Channel stream
  irc_bench_stream_driver #(
    .RESIDUAL (1'b0)
  ) u_channel (
    .clk          (clk),
    .domain_reset (clk_domain_reset),
    .ready        (chn_ready),
    .valid        (driven_chn_valid),
    .data         (driven_chn_data),
    .last         (driven_chn_last),
    .noise        (unused_chn_noise)
  );

  // Weight stream
  irc_bench_weight_sink u_sink (
    .clk       (clk),
    .wgt_ready (driven_wgt_ready)
  );

  irc_bench_scoreboard u_scoreboard (
    .clk          (clk),
    .domain_reset (clk_domain_reset),
    .armed        (clk_armed),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_data     (wgt_data),
    .wgt_last     (wgt_last),
    .wgt_exponent (wgt_exponent)
  );

  // Register port
  irc_bench_register_master u_master (
    .reg_clk      (reg_clk),
    .domain_reset (reg_domain_reset),
    .reg_req      (driven_reg_req),
    .reg_write    (driven_reg_write),
    .reg_addr     (driven_reg_addr),
    .reg_wdata    (driven_reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Protocol and reset checks
  irc_bench_port_monitor u_monitor (
    .clk              (clk),
    .reg_clk          (reg_clk),
    .rst_n            (rst_n),
    .reg_rst_n        (reg_rst_n),
    .scan_mode        (scan_mode),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .chn_valid        (chn_valid),
    .chn_ready        (chn_ready),
    .wgt_valid        (wgt_valid),
    .wgt_ready        (wgt_ready),
    .wgt_data         (wgt_data),
    .wgt_last         (wgt_last),
    .wgt_exponent     (wgt_exponent),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_domain_reset (clk_domain_reset),
    .reg_domain_reset (reg_domain_reset),
    .clk_armed        (clk_armed),
    .reg_armed        (reg_armed)
  );

  // Design
  irc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_noise    (res_noise),
    .chn_valid    (chn_valid),
    .chn_ready    (chn_ready),
    .chn_data     (chn_data),
    .chn_last     (chn_last),
    .wgt_valid    (wgt_valid),
    .wgt_ready    (wgt_ready),
    .wgt_data     (wgt_data),
    .wgt_last     (wgt_last),
    .wgt_exponent (wgt_exponent),
    .reg_req      (reg_req),
    .reg_ack      (reg_ack),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .scan_en      (1'b0),
    .scan_mode    (scan_mode),
    .scan_in      (36'h0),
    .scan_out     (scan_out)
  );

  // Refresh the random inputs every clk cycle
  initial begin
    forever begin
      @(posedge clk);
      #(CLK_DRIVE_DELAY_PS * 1ps);
      if (scramble) begin
        for (int word = 0; word < 16; word++)
          scramble_bits[word * 32 +: 32] = $urandom;
      end
    end
  end

  // Watchdog
  longint watchdog_cycles = 300000;

  initial begin
    forever begin
      @(posedge clk);
      if (clk_cycles > watchdog_cycles) begin
        fail($sformatf("watchdog: run still going after %0d clk cycles", watchdog_cycles));
        $finish;
      end
    end
  end

  // Print stream progress every 10000 cycles
  initial begin
    forever begin
      repeat (10000) @(posedge clk);
      note($sformatf("residual beats %0d, channel beats %0d, weight beats %0d, groups %0d since reset",
                     u_residual.beats_taken, u_channel.beats_taken, u_scoreboard.beats_done,
                     u_scoreboard.groups_done));
    end
  end

  // Register helpers

  task automatic read_register(logic [5:0] address, output logic [31:0] data);
    u_master.read(address, data);
  endtask

  task automatic write_register(logic [5:0] address, logic [31:0] data);
    u_master.write(address, data);
  endtask

  task automatic expect_register(logic [5:0] address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    u_master.read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: address %h read %h, expected %h under mask %h", what, address, data, value & mask, mask));
  endtask

  // Read ID and check its fixed fields and the MAC cell count
  task automatic expect_id(string what, output logic [31:0] id);
    u_master.read(ADDRESS_ID, id);
    if (!id_valid(id))
      fail($sformatf("%s: read %h, expected %h with MAC cells %0d to %0d in [7:0]", what, id, ID_FIXED,
                     MAC_CELLS_LOW, MAC_CELLS_HIGH));
  endtask

  // Stream helpers

  function automatic void send_group(int group);
    u_residual.queue_group(group);
    u_channel.queue_group(group);
    u_scoreboard.expect_group(group);
    tile_groups.push_back(group);
  endfunction

  function automatic void send_groups(int first, int count);
    for (int group = first; group < first + count; group++)
      send_group(group % group_count);
  endfunction

  task automatic wait_groups(int count);
    u_scoreboard.wait_groups(count);
  endtask

  // Hold wgt_ready low from the first beat of a group's block 0, while the next group is staged and fed
  task automatic stall_block_zero(int group, int cycles);
    while (u_scoreboard.groups_done != group || u_scoreboard.beat != WEIGHT_BEATS - 8 || !wgt_valid)
      @(posedge clk);
    note($sformatf("wgt_ready held low for %0d cycles at block 0 of group %0d", cycles, group));
    u_sink.hold(1'b1);
    repeat (cycles) @(posedge clk);
    u_sink.hold(1'b0);
  endtask

  // Wait for the inputs of the next two groups offered, and with the tile ports watched, until both slots hold a group
  task automatic wait_two_groups(int limit, output bit reached);
    int residual_left;
    int channel_left;
    int waited;
    residual_left = u_residual.groups_queued() - 2;
    channel_left = u_channel.groups_queued() - 2;
    waited = 0;
    while ((u_residual.groups_queued() > residual_left || u_channel.groups_queued() > channel_left) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    reached = u_residual.groups_queued() <= residual_left && u_channel.groups_queued() <= channel_left;
    if (!reached) begin
      fail($sformatf("the inputs of two groups were not taken within %0d cycles", limit));
      return;
    end
    if (!tile_ports_watched)
      return;
    while (!(tile_occupied[0] && tile_occupied[1]) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    reached = tile_occupied[0] && tile_occupied[1];
    if (!reached)
      fail($sformatf("two groups were not in the tiles at once within %0d cycles", limit));
  endtask

  // Ask the tile port check, where it is compiled in, for its idle check and its figures
  task automatic check_tiles_idle();
    if (!tile_ports_watched)
      return;
    -> tile_idle_check;
    @(negedge clk);
  endtask

  task automatic report_tiles();
    if (!tile_ports_watched)
      return;
    -> tile_report;
    @(negedge clk);
  endtask

  // Check GROUPS, CLAMPS and STATUS.clamp against the groups taken since the last reset
  task automatic check_counters(string when);
    int done;
    int clamps;
    done = u_scoreboard.groups_done;
    clamps = u_scoreboard.clamps_done;
    expect_register(ADDRESS_GROUPS, 32'hFFFF, 32'(done), {"GROUPS ", when});
    expect_register(ADDRESS_CLAMPS, 32'hFFFF, 32'(clamps), {"CLAMPS ", when});
    expect_register(ADDRESS_STATUS, 32'h1, 32'(clamps > 0), {"STATUS.clamp ", when});
    note($sformatf("GROUPS %0d and CLAMPS %0d match %s", done, clamps, when));
  endtask

  // Reset helpers

  task automatic wait_out_of_reset();
    wait (clk_armed && reg_armed && !clk_domain_reset && !reg_domain_reset);
  endtask

  // Hold both resets from time 0, then release them at random phases
  task automatic start_domains();
    u_clocks.drive_resets(1'b0, 1'b0);
    fork
      begin
        repeat (CLK_RESET_CYCLES + 4) @(posedge clk);
        u_clocks.random_clk_phase();
        u_clocks.set_rst_n(1'b1);
      end
      begin
        repeat (REG_RESET_CYCLES + 2) @(posedge reg_clk);
        #(random_range(200, REG_PERIOD_PS - 200) * 1ps);
        u_clocks.set_reg_rst_n(1'b1);
      end
    join
    wait_out_of_reset();
    note("both domains out of reset");
  endtask

  // Read ID in the first reg_clk cycle after the clk domain leaves reset
  task automatic first_access_after_clk_reset();
    logic [31:0] data;
    logic [31:0] status;
    bit completed;
    wait (!clk_domain_reset);
    u_master.access(1'b0, ADDRESS_ID, 32'h0, data, completed);
    if (!completed)
      fail("first access after rst_n did not complete");
    read_register(ADDRESS_PORT_STATUS, status);
    if (id_valid(data) && status[0])
      fail("first access after rst_n returned ID but set PORT_STATUS.reset_error");
    else if (data == 32'h0 && !status[0])
      fail("first access after rst_n read zero without PORT_STATUS.reset_error");
    else if (!id_valid(data) && data != 32'h0)
      fail($sformatf("first access after rst_n read ID as %h", data));
    note($sformatf("first access after rst_n read %h, reset_error %b", data, status[0]));
    if (status[0])
      write_register(ADDRESS_PORT_STATUS, 32'h1);
  endtask

  // Pulse rst_n alone at its minimum length, offer groups from the first cycle after it and access the port
  task automatic clk_reset_and_resume(int first, int count);
    u_clocks.pulse_clk_reset(CLK_RESET_CYCLES);
    send_groups(first, count);
    first_access_after_clk_reset();
  endtask

  // Sweep a reset over every clk cycle of one register access
  task automatic sweep_access(int kind);
    logic [31:0] data;
    logic [31:0] swept_data;
    logic [31:0] previous;
    logic [31:0] in_flight;
    logic [31:0] fresh;
    logic [31:0] status;
    bit completed;
    bit swept_completed;
    bit swept_write;
    int points;
    int next_group;
    string kind_name;

    kind_name = kind == SWEEP_CLK ? "rst_n" : kind == SWEEP_REG ? "reg_rst_n" : "both resets";

    // Measure one access in clk cycles
    write_register(ADDRESS_SCRATCH, 32'h1234_5678);
    read_register(ADDRESS_SCRATCH, data);
    points = int'(u_master.finish_cycle - u_master.request_cycle) + 4;
    note($sformatf("sweeping %s over %0d clk cycles of a register access", kind_name, points));

    next_group = 0;
    for (int offset = 0; offset < points; offset++) begin
      previous = random_nonzero();
      in_flight = random_nonzero();
      swept_write = kind == SWEEP_REG || (kind == SWEEP_BOTH && offset % 2 == 1);
      write_register(ADDRESS_SCRATCH, previous);

      // Start the access and assert the reset at the offset
      fork
        u_master.access(swept_write, ADDRESS_SCRATCH, in_flight, swept_data, swept_completed);
        begin
          while (!u_master.requesting)
            @(posedge clk);
          @(posedge clk);
          repeat (offset) @(posedge clk);
          #(random_range(60, u_clocks.clk_period_ps - 60) * 1ps);
          if (kind == SWEEP_CLK)
            u_clocks.hold_clk_reset(CLK_RESET_CYCLES);
          else if (kind == SWEEP_REG)
            u_clocks.hold_reg_reset(REG_RESET_CYCLES);
          else
            u_clocks.hold_both_resets(CLK_RESET_CYCLES, REG_RESET_CYCLES);
        end
        if (kind != SWEEP_REG) begin
          wait (!rst_n);
          wait (rst_n);
          send_groups(next_group, 1);
          next_group++;
        end
      join

      // Access in the first cycle after the reset
      // After rst_n alone this reads PORT_STATUS, because only a dropped access sets reset_error.
      wait_out_of_reset();
      if (kind == SWEEP_CLK)
        u_master.access(1'b0, ADDRESS_PORT_STATUS, 32'h0, status, completed);
      else
        u_master.access_now(1'b0, ADDRESS_SCRATCH, 32'h0, data, completed);
      if (!completed)
        fail($sformatf("first access after %s at offset %0d did not complete", kind_name, offset));

      // Judge the swept access and the first one
      if (kind == SWEEP_CLK) begin
        if (!swept_completed)
          fail($sformatf("access cut by rst_n alone at offset %0d", offset));
        else if (swept_data == previous && status[0])
          fail($sformatf("read across rst_n at offset %0d returned its value but set PORT_STATUS.reset_error", offset));
        else if (swept_data == 32'h0 && !status[0])
          fail($sformatf("read across rst_n at offset %0d returned zero without PORT_STATUS.reset_error", offset));
        else if (swept_data != previous && swept_data != 32'h0)
          fail($sformatf("read across rst_n at offset %0d returned %h, expected %h or zero",
                         offset, swept_data, previous));

        // Read SCRATCH at once, in the window where the access may still be dropped
        u_master.access(1'b0, ADDRESS_SCRATCH, 32'h0, data, completed);
        if (!completed || data != 32'h0)
          fail($sformatf("SCRATCH read after rst_n at offset %0d: completed %b, read %h, expected zero",
                         offset, completed, data));
      end else if (kind == SWEEP_REG) begin
        if (swept_completed && data != in_flight)
          fail($sformatf("SCRATCH read %h after a write of %h completed before reg_rst_n at offset %0d",
                         data, in_flight, offset));
        else if (data != previous && data != in_flight)
          fail($sformatf("SCRATCH read %h after reg_rst_n at offset %0d, expected %h or %h",
                         data, offset, previous, in_flight));
        expect_register(ADDRESS_PORT_STATUS, 32'h1, 32'h0, "PORT_STATUS after reg_rst_n");
      end else begin
        if (swept_completed && !swept_write && swept_data != previous && swept_data != 32'h0)
          fail($sformatf("read across both resets at offset %0d returned %h, expected %h or zero",
                         offset, swept_data, previous));
        if (data != 32'h0)
          fail($sformatf("SCRATCH read %h after both resets at offset %0d, expected zero", data, offset));
      end

      // Prove the port again
      write_register(ADDRESS_PORT_STATUS, 32'h1);
      fresh = random_nonzero();
      write_register(ADDRESS_SCRATCH, fresh);
      expect_register(ADDRESS_SCRATCH, 32'hFFFF_FFFF, fresh, $sformatf("SCRATCH after %s at offset %0d", kind_name, offset));
    end
    note($sformatf("sweep of %s done", kind_name));
  endtask

  // Cut an access with reg_rst_n while the master, reset by the same pin, lets go of reg_req at once and
  // already drives the fields of a write that it has not started
  task automatic cut_by_reg_reset();
    logic [31:0] previous;
    logic [31:0] in_flight;
    logic [31:0] control;
    logic [31:0] data;
    logic [5:0] next_address;
    logic [31:0] next_value;
    bit cut_write;
    int cut_ps;

    note("cutting accesses with reg_rst_n while the master drives its next fields");
    for (int point = 0; point < 12; point++) begin
      previous = random_nonzero();
      in_flight = random_nonzero();
      cut_write = point % 2 == 1;
      next_address = point % 4 < 2 ? ADDRESS_CONTROL : ADDRESS_SCRATCH;
      next_value = point % 4 < 2 ? 32'h1 : 32'hDEAD_0000 + 32'(point);
      write_register(ADDRESS_SCRATCH, previous);

      // Request, then pull reg_rst_n low between reg_clk edges in the first cycles after the request
      cut_ps = point * 1000 + random_range(100, 900);
      u_master.raise(cut_write, cut_write ? ADDRESS_SCRATCH : ADDRESS_ID, in_flight);
      #(cut_ps * 1ps);
      fork
        u_clocks.hold_reg_reset(REG_RESET_CYCLES);
        u_master.let_go(1'b1, next_address, next_value);
      join
      wait_out_of_reset();

      // Check that only the cut access's own write can have landed
      read_register(ADDRESS_SCRATCH, data);
      if (data != previous && !(cut_write && data == in_flight))
        fail($sformatf("SCRATCH read %h after an access cut by reg_rst_n %0d ps after its request, expected %h%s",
                       data, cut_ps, previous, cut_write ? $sformatf(" or %h", in_flight) : ""));
      read_register(ADDRESS_CONTROL, control);
      if (control != 32'h0) begin
        fail($sformatf("CONTROL read %h after an access cut by reg_rst_n %0d ps after its request, expected zero",
                       control, cut_ps));
        write_register(ADDRESS_CONTROL, 32'h0);
      end
    end
    note("cut accesses done");
  endtask

  // Runs

  // Send every group of the case back to back
  task automatic run_stream(int gaps, int stall_percent, int stall_longest, int block_stall, bit each_clamp = 1'b0);
    logic [31:0] id;
    int clamps;
    start_domains();
    expect_id("ID", id);
    u_residual.configure(gaps, 1'b0);
    u_channel.configure(gaps, 1'b0);
    u_sink.configure(stall_percent, stall_longest);
    send_groups(0, group_count);

    // Stall the last block of the first group long enough for the group that takes its slot to wait
    if (block_stall > 0 && group_count > 1)
      stall_block_zero(0, block_stall);

    // Read CLAMPS as each group leaves, so that a clamp is seen to count for its own group alone
    if (each_clamp) begin
      clamps = 0;
      for (int group = 0; group < group_count; group++) begin
        wait_groups(group + 1);
        clamps += int'(group_clamp(group));
        expect_register(ADDRESS_CLAMPS, 32'hFFFF, 32'(clamps), $sformatf("CLAMPS after group %0d", group));
      end
    end
    wait_groups(group_count);
    check_counters("after every group");
  endtask

  // Sustained stream, wgt_ready always high
  task automatic run_workload();
    int half;
    longint later;
    longint interval;
    longint figure;
    int cells;
    int shift_changes;
    logic [31:0] id;
    shift_changes = 0;
    start_domains();
    u_sink.configure(0, 1);
    send_groups(0, group_count);
    wait_groups(group_count);
    if (group_count < 4) begin
      fail("the workload case needs at least four groups");
      return;
    end
    for (int group = 1; group < group_count; group++)
      note($sformatf("interval between groups %0d and %0d: %0d cycles", group - 1, group,
                     u_scoreboard.completion_cycles[group] - u_scoreboard.completion_cycles[group - 1]));

    // Average the intervals of the second half, in steady state
    half = group_count / 2;
    interval = u_scoreboard.completion_cycles[group_count - 1] - u_scoreboard.completion_cycles[half - 1];
    later = 64'(group_count) - 64'(half);
    interval = (interval + later / 2) / later;
    check_counters("after the workload");
    expect_id("ID", id);
    $display("FIGURE group_cycles %0d", interval);
    $display("FIGURE mac_cells %0d", id[7:0]);

    // Hold the interval to the schedule model's figure at the configured N
    cells = int'(id[7:0]);
    if (cells < MAC_CELLS_LOW || cells > MAC_CELLS_HIGH)
      fail($sformatf("no schedule figure for %0d MAC cells", cells));
    else begin
      figure = SCHEDULE_INTERVAL[cells];
      if (100 * (interval - figure) > INTERVAL_TOLERANCE_PERCENT * figure
          || 100 * (figure - interval) > INTERVAL_TOLERANCE_PERCENT * figure)
        fail($sformatf("interval %0d cycles at N = %0d is not within %0d%% of the schedule model's %0d",
                       interval, cells, INTERVAL_TOLERANCE_PERCENT, figure));
      else
        note($sformatf("interval %0d cycles at N = %0d is within %0d%% of the schedule model's %0d",
                       interval, cells, INTERVAL_TOLERANCE_PERCENT, figure));
    end

    // Words must pass a tile that they do not address while its feed buffer is full
    if (tile_ports_watched) begin
      note($sformatf("%0d CHAN words for other tiles passed while tile 0's feed buffer was full", tile_busy_passes));
      if (tile_full_passes == 0)
        fail("no feed word passed a tile that it does not address while that tile's feed buffer was full");
      else
        note($sformatf("%0d feed words passed a tile that they do not address while its feed buffer was full",
                       tile_full_passes));
    end

    // Count the back-to-back groups whose covariance shifts differ
    for (int group = 1; group < group_count; group++)
      shift_changes += int'(group_info[group][28:24] != group_info[group - 1][28:24]);
    if (shift_changes == 0)
      fail("no two groups in a row of the workload have different covariance shifts");
    else
      note($sformatf("%0d of %0d back-to-back pairs change the covariance shift", shift_changes, group_count - 1));
  endtask

  // Hold wgt_ready low with two groups inside: from the younger group's admission, from the older group's
  // block 0 until the younger group's block 7 is relayed, and for 20,000 cycles with more groups offered
  task automatic run_stall();
    localparam int LIMIT_CYCLES = 30000;
    localparam int BACKPRESSURE_CYCLES = 8000;
    localparam int GRANT_EXTRA_CYCLES = 1000;
    localparam int LONG_CYCLES = 20000;
    localparam int QUIET_CYCLES = 1000;
    bit reached;
    bit older;
    int full_before;
    int waited;
    int first;
    int taken_before;
    int taken;
    int done;
    start_domains();
    u_sink.configure(0, 1);

    // Back the younger group's words up into the feed buffers
    send_groups(0, 2);
    wait_two_groups(LIMIT_CYCLES, reached);
    if (reached) begin
      older = tile_leaving_slot;
      full_before = tile_full_buffers[!older];
      note($sformatf("wgt_ready held low for %0d cycles with two groups taken", BACKPRESSURE_CYCLES));
      u_sink.hold(1'b1);
      repeat (BACKPRESSURE_CYCLES) @(posedge clk);
      if (tile_ports_watched) begin
        if (tile_full_buffers[!older] == full_before)
          fail("no feed buffer of the younger group filled while wgt_ready was low");
        else
          note($sformatf("feed buffers of slot %0d filled %0d times during the hold", !older,
                         tile_full_buffers[!older] - full_before));
        if (tile_relayed[older] != RELAYED_COLUMNS)
          fail($sformatf("the older group's relay stopped at columns %h while wgt_ready was low", tile_relayed[older]));
      end
      u_sink.hold(1'b0);
    end
    wait_groups(2);

    // Keep block 0 of the older group waiting until the younger group's block 7 has been relayed
    // The design's ports do not show the relay, so without the tile ports the hold lasts a fixed time.
    send_groups(2, 2);
    while (u_scoreboard.groups_done != 2 || u_scoreboard.beat != WEIGHT_BEATS - 8 || !wgt_valid)
      @(posedge clk);
    older = tile_leaving_slot;
    note("wgt_ready held low at block 0 of the older group");
    u_sink.hold(1'b1);
    if (tile_ports_watched) begin
      waited = 0;
      while (tile_relayed[!older][63:56] != 8'hFF && waited < LIMIT_CYCLES) begin
        @(posedge clk);
        waited++;
      end
      if (tile_relayed[!older][63:56] != 8'hFF)
        fail($sformatf("the younger group's block 7 was not finished within %0d cycles while the older group's block 0 waited",
                       LIMIT_CYCLES));
      else
        note($sformatf("the younger group's block 7 was relayed %0d cycles into the hold", waited));
    end else
      repeat (BACKPRESSURE_CYCLES) @(posedge clk);
    repeat (GRANT_EXTRA_CYCLES) @(posedge clk);
    u_sink.hold(1'b0);
    wait_groups(4);

    // Hold for 20,000 cycles: both groups finish inside, and the inputs stop with both staging regions full
    first = 4;
    taken_before = u_residual.beats_taken;
    send_groups(first, 5);
    wait_two_groups(LIMIT_CYCLES, reached);
    if (reached) begin
      note($sformatf("wgt_ready held low for %0d cycles with two groups inside", LONG_CYCLES));
      u_sink.hold(1'b1);
      repeat (LONG_CYCLES - QUIET_CYCLES) @(posedge clk);
      taken = u_residual.beats_taken;
      repeat (QUIET_CYCLES) @(posedge clk);
      done = u_scoreboard.groups_done - first;
      if (tile_ports_watched && (tile_relayed[0] != RELAYED_COLUMNS || tile_relayed[1] != RELAYED_COLUMNS))
        fail($sformatf("groups in the tiles did not finish during the hold: columns relayed %h in slot 0, %h in slot 1",
                       tile_relayed[0], tile_relayed[1]));
      if (u_residual.beats_taken != taken)
        fail($sformatf("%0d residual beats taken in the last %0d cycles of the hold", u_residual.beats_taken - taken,
                       QUIET_CYCLES));
      if (u_residual.beats_taken - taken_before > (done + 4) * RESIDUAL_BEATS)
        fail($sformatf("%0d residual beats taken with %0d groups out, more than two slots and two staging regions hold",
                       u_residual.beats_taken - taken_before, done));
      note($sformatf("%0d residual beats taken and %0d groups out at the end of the hold",
                     u_residual.beats_taken - taken_before, done));
      u_sink.hold(1'b0);
    end
    wait_groups(first + 5);
    check_counters("after the holds");
  endtask

  // Groups after no gap, an idle period and a pause, each first grant reaching tile 7 before its NOISE word,
  // then groups offered at the first weight beat of a lone group, so that the third follows the second at once
  task automatic run_gaps();
    localparam int IDLE_CYCLES = 10000;
    localparam int PAUSE_CYCLES = 5000;
    localparam int LIMIT_CYCLES = 30000;
    int delays [2] = '{0, 600};
    int admitted;
    int next;
    int waited;
    start_domains();
    u_sink.configure(0, 1);
    send_groups(0, 2);
    wait_groups(2);

    // Idle period, then a group held by CONTROL.pause
    note($sformatf("idle for %0d cycles", IDLE_CYCLES));
    repeat (IDLE_CYCLES) @(posedge clk);
    check_tiles_idle();
    write_register(ADDRESS_CONTROL, 32'h1);
    admitted = tile_admitted;
    send_groups(2, 1);
    repeat (PAUSE_CYCLES) @(posedge clk);
    if (tile_ports_watched && tile_admitted != admitted)
      fail("a group was admitted while CONTROL.pause was set");
    expect_register(ADDRESS_EXPONENTS, EXPONENTS_MASK, group_exponents(1), "EXPONENTS while paused");
    write_register(ADDRESS_CONTROL, 32'h0);
    note("pause released");
    wait_groups(3);

    // Offer two groups at the first weight beat of a lone group
    next = 3;
    foreach (delays[round]) begin
      send_groups(next, 1);
      waited = 0;
      while (!wgt_valid && waited < LIMIT_CYCLES) begin
        @(posedge clk);
        waited++;
      end
      repeat (delays[round]) @(posedge clk);
      note($sformatf("next two groups offered %0d cycles after the first weight beat", delays[round]));
      send_groups(next + 1, 2);
      next += 3;
      wait_groups(next);
    end
    check_counters("after the gaps");

    // Report whether a younger group's first ports met the older group's open covariance, which no input timing forces
    if (tile_ports_watched)
      note($sformatf("%0d younger first ports reached a tile before the older group's covariance rows there were written",
                     tile_store_overlaps));
  endtask

  // Every register's outcome
  task automatic run_regs();
    logic [31:0] data;
    logic [31:0] patterns [5];
    logic [31:0] status;
    logic [31:0] scratch;
    bit completed;
    longint start;
    int latency;
    int clamps;
    logic [31:0] id;

    start_domains();

    // Reset values
    expect_id("ID", id);
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL after reset");
    expect_register(ADDRESS_STATUS, 32'h7, 32'h0, "STATUS after reset");
    expect_register(ADDRESS_GROUPS, 32'hFFFF, 32'h0, "GROUPS after reset");
    expect_register(ADDRESS_CLAMPS, 32'hFFFF, 32'h0, "CLAMPS after reset");
    expect_register(ADDRESS_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after reset");
    expect_register(ADDRESS_PORT_STATUS, 32'h1, 32'h0, "PORT_STATUS after reset");
    note("reset values match");

    // SCRATCH holds what was written
    patterns = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0000_0000, random_nonzero()};
    foreach (patterns[i]) begin
      write_register(ADDRESS_SCRATCH, patterns[i]);
      expect_register(ADDRESS_SCRATCH, 32'hFFFF_FFFF, patterns[i], "SCRATCH");
    end

    // CONTROL.pause reads back
    write_register(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h1, "CONTROL.pause set");
    write_register(ADDRESS_CONTROL, 32'h0);
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL.pause clear");

    // ID ignores writes
    write_register(ADDRESS_ID, ~id);
    expect_register(ADDRESS_ID, 32'hFFFF_FFFF, id, "ID after a write");

    // Unmapped addresses read zero and ignore writes
    scratch = random_nonzero();
    write_register(ADDRESS_SCRATCH, scratch);
    for (int address = 8; address < 64; address++) begin
      write_register(6'(address), 32'hFFFF_FFFF);
      expect_register(6'(address), 32'hFFFF_FFFF, 32'h0, "unmapped address");
    end
    expect_register(ADDRESS_SCRATCH, 32'hFFFF_FFFF, scratch, "SCRATCH after unmapped writes");
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL after unmapped writes");
    expect_register(ADDRESS_STATUS, 32'h7, 32'h0, "STATUS after unmapped writes");
    expect_register(ADDRESS_PORT_STATUS, 32'h1, 32'h0, "PORT_STATUS after unmapped writes");
    note("unmapped addresses read zero");

    // Access during rst_n: dropped, reads zero, sets reset_error; rst_n clears the clk registers
    write_register(ADDRESS_CONTROL, 32'h1);
    fork
      u_clocks.pulse_clk_reset(4 * CLK_RESET_CYCLES + 100);
      begin
        wait (clk_domain_reset);
        repeat (4) @(posedge reg_clk);
        u_master.access(1'b0, ADDRESS_ID, 32'h0, data, completed);
        if (!completed || data != 32'h0)
          fail($sformatf("read during rst_n: completed %b data %h, expected zero", completed, data));
        u_master.access(1'b1, ADDRESS_SCRATCH, 32'hDEAD_BEEF, data, completed);
        if (!completed)
          fail("write during rst_n did not complete");
      end
    join
    wait_out_of_reset();
    repeat (4) @(posedge reg_clk);
    expect_register(ADDRESS_PORT_STATUS, 32'h1, 32'h1, "PORT_STATUS.reset_error after an access during rst_n");
    expect_register(ADDRESS_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after rst_n");
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h0, "CONTROL after rst_n");
    write_register(ADDRESS_PORT_STATUS, 32'h0);
    expect_register(ADDRESS_PORT_STATUS, 32'h1, 32'h1, "PORT_STATUS after writing zero");
    write_register(ADDRESS_PORT_STATUS, 32'h1);
    expect_register(ADDRESS_PORT_STATUS, 32'h1, 32'h0, "PORT_STATUS after writing one");
    note("reset_error set by an access during rst_n and cleared by a write of one");

    // One group: counts, exponents and the sticky clamp bit
    start = clk_cycles;
    send_groups(0, 1);
    wait_groups(1);
    latency = int'(clk_cycles - start);
    note($sformatf("group 0 took %0d cycles from its first beat", latency));
    expect_register(ADDRESS_GROUPS, 32'hFFFF, 32'd1, "GROUPS");
    expect_register(ADDRESS_CLAMPS, 32'hFFFF, 32'(group_clamp(0)), "CLAMPS");
    expect_register(ADDRESS_EXPONENTS, EXPONENTS_MASK, group_exponents(0), "EXPONENTS");
    expect_register(ADDRESS_STATUS, 32'h7, 32'(group_clamp(0)), "STATUS after group 0");
    write_register(ADDRESS_STATUS, 32'h0);
    expect_register(ADDRESS_STATUS, 32'h7, 32'(group_clamp(0)), "STATUS after writing zero");
    write_register(ADDRESS_STATUS, 32'h1);
    expect_register(ADDRESS_STATUS, 32'h7, 32'h0, "STATUS after writing one");

    // A group with res_last on beat 40 only
    u_residual.misplace_last(2, 40);
    send_groups(2, 1);
    wait_groups(2);
    clamps = int'(group_clamp(0)) + int'(group_clamp(2));
    expect_register(ADDRESS_GROUPS, 32'hFFFF, 32'd2, "GROUPS");
    expect_register(ADDRESS_CLAMPS, 32'hFFFF, 32'(clamps), "CLAMPS");
    expect_register(ADDRESS_EXPONENTS, EXPONENTS_MASK, group_exponents(2), "EXPONENTS");
    status = {30'h0, 1'b1, group_clamp(2)};
    expect_register(ADDRESS_STATUS, 32'h7, status, "STATUS after a residual framing fault");
    write_register(ADDRESS_STATUS, 32'h5);
    expect_register(ADDRESS_STATUS, 32'h7, 32'h2, "STATUS after clearing all but res_framing");
    write_register(ADDRESS_STATUS, 32'h2);
    expect_register(ADDRESS_STATUS, 32'h7, 32'h0, "STATUS after clearing res_framing");
    note("residual framing bit set and cleared");

    // CONTROL.pause holds a group with chn_last missing until cleared
    u_channel.misplace_last(1, -1);
    write_register(ADDRESS_CONTROL, 32'h1);
    send_groups(1, 1);
    u_scoreboard.progress_limit += 64'(latency);
    u_residual.stall_limit += latency;
    u_channel.stall_limit += latency;
    repeat (latency + latency / 4) @(posedge clk);
    if (u_scoreboard.beats_done != 2 * WEIGHT_BEATS)
      fail($sformatf("%0d weight beats while paused", u_scoreboard.beats_done - 2 * WEIGHT_BEATS));
    expect_register(ADDRESS_GROUPS, 32'hFFFF, 32'd2, "GROUPS while paused");
    expect_register(ADDRESS_EXPONENTS, EXPONENTS_MASK, group_exponents(2), "EXPONENTS while paused");
    write_register(ADDRESS_CONTROL, 32'h0);
    wait_groups(3);
    u_scoreboard.progress_limit -= 64'(latency);
    u_residual.stall_limit -= latency;
    u_channel.stall_limit -= latency;
    clamps += int'(group_clamp(1));
    expect_register(ADDRESS_GROUPS, 32'hFFFF, 32'd3, "GROUPS after pause");
    expect_register(ADDRESS_CLAMPS, 32'hFFFF, 32'(clamps), "CLAMPS after pause");
    expect_register(ADDRESS_EXPONENTS, EXPONENTS_MASK, group_exponents(1), "EXPONENTS after pause");
    note("pause held the group until cleared");
    status = {29'h0, 1'b1, 1'b0, group_clamp(1)};
    expect_register(ADDRESS_STATUS, 32'h7, status, "STATUS after a channel framing fault");
    write_register(ADDRESS_STATUS, 32'h4);
    expect_register(ADDRESS_STATUS, 32'h7, status & 32'h1, "STATUS after clearing chn_framing");
    write_register(ADDRESS_STATUS, 32'h1);
    expect_register(ADDRESS_STATUS, 32'h7, 32'h0, "STATUS after clearing clamp");
    note("channel framing bit set and cleared");

    // Counters ignore writes
    write_register(ADDRESS_GROUPS, 32'h0);
    write_register(ADDRESS_CLAMPS, 32'h0);
    write_register(ADDRESS_EXPONENTS, 32'h0);
    expect_register(ADDRESS_GROUPS, 32'hFFFF, 32'd3, "GROUPS after a write");
    expect_register(ADDRESS_CLAMPS, 32'hFFFF, 32'(clamps), "CLAMPS after a write");
    expect_register(ADDRESS_EXPONENTS, EXPONENTS_MASK, group_exponents(1), "EXPONENTS after a write");
    note("read-only registers ignore writes");

    // Set reset_error again with a read during rst_n, then give the clk registers values of their own
    fork
      u_clocks.pulse_clk_reset(4 * CLK_RESET_CYCLES);
      begin
        wait (clk_domain_reset);
        repeat (4) @(posedge reg_clk);
        u_master.access(1'b0, ADDRESS_SCRATCH, 32'h0, data, completed);
      end
    join
    wait_out_of_reset();
    repeat (4) @(posedge reg_clk);
    scratch = random_nonzero();
    write_register(ADDRESS_SCRATCH, scratch);
    write_register(ADDRESS_CONTROL, 32'h1);
    expect_register(ADDRESS_PORT_STATUS, 32'h1, 32'h1, "PORT_STATUS before resets in scan_mode");

    // Pulse both resets with scan_mode high, which must hold every register
    u_clocks.random_clk_phase();
    scan_mode = 1'b1;
    repeat (4) @(posedge reg_clk);
    u_clocks.random_clk_phase();
    u_clocks.hold_both_resets(CLK_RESET_CYCLES, REG_RESET_CYCLES);
    repeat (4) @(posedge reg_clk);
    expect_register(ADDRESS_SCRATCH, 32'hFFFF_FFFF, scratch, "SCRATCH after resets in scan_mode");
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h1, "CONTROL after resets in scan_mode");
    expect_register(ADDRESS_PORT_STATUS, 32'h1, 32'h1, "PORT_STATUS after resets in scan_mode");
    u_clocks.random_clk_phase();
    scan_mode = 1'b0;
    repeat (4) @(posedge reg_clk);
    expect_register(ADDRESS_SCRATCH, 32'hFFFF_FFFF, scratch, "SCRATCH after scan_mode falls");
    expect_register(ADDRESS_CONTROL, 32'h1, 32'h1, "CONTROL after scan_mode falls");
    expect_register(ADDRESS_PORT_STATUS, 32'h1, 32'h1, "PORT_STATUS after scan_mode falls");
    note("scan_mode held both domains out of reset");
    write_register(ADDRESS_PORT_STATUS, 32'h1);
    write_register(ADDRESS_CONTROL, 32'h0);
  endtask

  // rst_n alone over a register crossing and in mid-traffic
  task automatic run_reset_clk();
    bit reached;
    start_domains();
    u_residual.configure(0, 1'b1);
    u_channel.configure(0, 1'b1);
    u_sink.configure(20, 8);

    // Sweep rst_n over a register crossing; each reset drops the group offered after the one before
    sweep_access(SWEEP_CLK);

    // Reset while the surviving group leaves
    while (u_scoreboard.beats_done < 20)
      @(posedge clk);
    note("rst_n during the weights of a group");
    clk_reset_and_resume(3, 1);
    expect_register(ADDRESS_SCRATCH, 32'hFFFF_FFFF, 32'h0, "SCRATCH after rst_n");

    // Reset while a group is mid-solve and the next residual group arrives
    while (u_residual.groups_queued() != 0)
      @(posedge clk);
    repeat (random_range(1000, 5000)) @(posedge clk);
    send_groups(4, 1);
    while (u_residual.groups_queued() != 1 || u_residual.beat < 50)
      @(posedge clk);
    note("rst_n in the middle of a residual group");
    clk_reset_and_resume(5, 1);

    // Reset while the weight stream is stalled
    u_sink.hold(1'b1);
    wait (wgt_valid);
    repeat (16) @(posedge clk);
    note("rst_n while wgt_valid waits for wgt_ready");
    clk_reset_and_resume(0, 1);
    u_sink.hold(1'b0);
    wait_groups(1);
    check_counters("after rst_n");

    // Reset with two groups inside
    send_groups(1, 2);
    wait_two_groups(30000, reached);
    if (reached) begin
      note(tile_ports_watched ? "rst_n with two groups in the tiles" : "rst_n with the inputs of two groups taken");
      clk_reset_and_resume(3, 2);
    end
    wait_groups(2);
    check_counters("after rst_n with two groups inside");
  endtask

  // reg_rst_n alone during register traffic, with groups running
  task automatic run_reset_reg();
    logic [31:0] data;
    bit completed;
    bit sweep_done;
    int sent;
    start_domains();

    // Set reset_error so that reg_rst_n is seen to clear it
    fork
      u_clocks.pulse_clk_reset(4 * CLK_RESET_CYCLES);
      begin
        wait (clk_domain_reset);
        repeat (4) @(posedge reg_clk);
        u_master.access(1'b0, ADDRESS_SCRATCH, 32'h0, data, completed);
      end
    join
    wait_out_of_reset();
    repeat (4) @(posedge reg_clk);
    expect_register(ADDRESS_PORT_STATUS, 32'h1, 32'h1, "PORT_STATUS.reset_error before reg_rst_n");

    // Keep two groups going through every reg_rst_n
    u_sink.configure(10, 4);
    sent = 0;
    sweep_done = 1'b0;
    fork
      begin
        sweep_access(SWEEP_REG);
        cut_by_reg_reset();
        sweep_done = 1'b1;
      end
      while (!sweep_done) begin
        if (u_scoreboard.groups_pending() < 2) begin
          send_groups(sent, 1);
          sent++;
        end
        @(posedge clk);
      end
    join
    wait_groups(sent);
    check_counters("after reg_rst_n");
  endtask

  // Both resets from a random start, then swept over a register crossing
  task automatic run_reset_both();
    logic [31:0] data;
    bit completed;

    // Random inputs with both resets released
    u_clocks.drive_resets(1'b1, 1'b1);
    scramble = 1'b1;
    repeat (random_range(20, 200)) @(posedge clk);
    note("random start state");

    // Both resets at their minimum length from a random phase
    u_residual.configure(0, 1'b1);
    u_channel.configure(0, 1'b1);
    u_clocks.random_clk_phase();
    scramble = 1'b0;
    fork
      u_clocks.hold_both_resets(CLK_RESET_CYCLES, REG_RESET_CYCLES);
      begin
        wait (!rst_n);
        wait (rst_n);
        send_groups(0, 1);
      end
    join
    wait_out_of_reset();
    u_master.access_now(1'b0, ADDRESS_ID, 32'h0, data, completed);
    if (!completed || (!id_valid(data) && data != 32'h0))
      fail($sformatf("first access after both resets: completed %b, ID %h", completed, data));
    note($sformatf("first access after both resets read %h", data));
    write_register(ADDRESS_PORT_STATUS, 32'h1);
    wait_groups(1);
    check_counters("after both resets");

    // Sweep both resets over a register crossing; the group offered after the last one must pass
    sweep_access(SWEEP_BOTH);
    wait_groups(1);
    check_counters("after the sweep");
  endtask

  // Pick the run
  initial begin
    string name;
    string case_name;
    int seed;

    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", name))
      name = "";
    test_name = name;
    case (name)
      "smoke": case_name = "smoke";
      "random": case_name = "random";
      "inflight": case_name = "inflight";
      "edges": case_name = "edges";
      "muted": case_name = "muted";
      "workload": case_name = "workload";
      "regs": case_name = "edges";
      "reset_clk", "reset_reg", "reset_both": case_name = "resets";
      "stall": case_name = "inflight";
      "gaps": case_name = "random";
      default: case_name = "";
    endcase
    $display("[%s] Landler-IRC bench, case %s", name, case_name);

    if (case_name == "")
      fail($sformatf("unknown test '%s'", name));
    else if (load_case(case_name)) begin
      case (name)
        "smoke": run_stream(0, 0, 1, 0);
        "random": run_stream(0, 10, 4, 0);
        "inflight": run_stream(30, 40, 16, 3000);
        "edges": run_stream(0, 0, 1, 0, 1'b1);
        "muted": run_stream(0, 0, 1, 0);
        "workload": run_workload();
        "regs": run_regs();
        "reset_clk": run_reset_clk();
        "reset_reg": run_reset_reg();
        "reset_both": run_reset_both();
        "stall": run_stall();
        "gaps": run_gaps();
        default: ;
      endcase
    end

    // Verdict
    if (u_scoreboard.groups_pending() != 0)
      fail($sformatf("%0d groups still expected at the end", u_scoreboard.groups_pending()));
    else if (case_name != "") begin
      repeat (8) @(posedge clk);
      check_tiles_idle();
    end
    report_tiles();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
