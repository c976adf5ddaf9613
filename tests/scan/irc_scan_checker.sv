// Scan shift checker

module irc_scan_checker #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD_NS = 10.0;

  int        lengths [CHAINS];
  int        mismatches [CHAINS];
  int        unknowns [CHAINS];
  int        compared [CHAINS];
  bit        driven [CHAINS][$];
  int        longest;
  int        seed;
  int        cycles;
  int        passed;
  int        failed;
  bit        ready;
  logic      expected;

  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    passed = 0;
    failed = 0;
    ready = 1'b1;
    longest = 0;

    // Read the chain lengths
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $display("FAIL chain %0d: no length given", chain);
        ready = 1'b0;
      end else if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
    end
    if (!ready) begin
      $display("0 passed, %0d failed", CHAINS);
      $finish;
    end

    // Shift twice the longest chain plus a margin
    cycles = 2 * longest + 16;
    $display("scan: %0d chains, longest %0d flops, shifting %0d cycles at %0.1f ns, seed %0d",
             CHAINS, longest, cycles, PERIOD_NS, seed);
    void'($urandom(seed));
    scan_en = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      driven[chain].push_back(1'b0);
    end
    #(PERIOD_NS / 2);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      // Drive the bit that this rising edge takes
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(0, 1);
        driven[chain].push_back(scan_in[chain]);
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;

      // Compare each output with the bit that entered its chain a chain length earlier
      // Every ASAP7 scan flop passes its input on inverted, so a chain of odd length inverts.
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= lengths[chain]) begin
          expected = driven[chain][edge_count - lengths[chain] + 1] ^ lengths[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if ($isunknown(scan_out[chain])) begin
              unknowns[chain]++;
            end
            if (mismatches[chain] < 3) begin
              $display("scan: chain %0d cycle %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
      if (edge_count % 2000 == 0) begin
        $display("scan: %0d of %0d cycles shifted", edge_count, cycles);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] > 0 && mismatches[chain] == 0) begin
        $display("PASS chain %0d: %0d flops, %0d bits out as shifted in", chain, lengths[chain], compared[chain]);
        passed++;
      end else begin
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, %0d unknown", chain, lengths[chain],
                 mismatches[chain], compared[chain], unknowns[chain]);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
