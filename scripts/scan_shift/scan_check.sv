module scan_check #(
  parameter int CHAINS = 4
) (
  input  logic              clock,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  localparam int MARKER_START = 18;
  localparam int MARKER_LENGTH = 7;
  localparam int TAIL = 64;

  int lengths [CHAINS];
  bit inverted [CHAINS];
  int cycles = 0;
  logic [CHAINS-1:0] seen [$];
  int failed = 0;

  // 0011 repeated, with a run of seven ones that the repeat never shows
  function automatic logic pattern(input int cycle);
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle >= MARKER_START && cycle < MARKER_START + MARKER_LENGTH) begin
      return 1'b1;
    end
    return (cycle % 4) >= 2;
  endfunction

  initial begin
    int value;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), lengths[chain])) begin
        $display("SCAN FAIL chain %0d: no expected length given", chain);
        lengths[chain] = 0;
        failed++;
      end
      value = 0;
      void'($value$plusargs($sformatf("inverted_%0d=%%d", chain), value));
      inverted[chain] = value != 0;
      if (lengths[chain] > cycles) begin
        cycles = lengths[chain];
      end
    end
    cycles = cycles + MARKER_START + MARKER_LENGTH + TAIL;

    // sample what the last edge shifted out, then present the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      seen.push_back(scan_out);
      scan_in = {CHAINS{pattern(cycle)}};
    end
    @(negedge clock);

    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      int unknown;
      int first_miss;
      int measured;
      misses = 0;
      unknown = 0;
      first_miss = -1;
      measured = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        logic expected;
        if (cycle < lengths[chain]) begin
          continue;
        end
        expected = pattern(cycle - lengths[chain]) ^ inverted[chain];
        if ($isunknown(seen[cycle][chain])) begin
          unknown++;
        end
        if (seen[cycle][chain] !== expected) begin
          misses++;
          if (first_miss < 0) begin
            first_miss = cycle;
          end
        end
      end
      for (int cycle = 0; cycle + MARKER_LENGTH <= cycles && measured < 0; cycle++) begin
        bit marker;
        marker = 1'b1;
        for (int offset = 0; offset < MARKER_LENGTH; offset++) begin
          if (seen[cycle + offset][chain] !== !inverted[chain]) begin
            marker = 1'b0;
          end
        end
        if (marker) begin
          measured = cycle - MARKER_START;
        end
      end
      if (lengths[chain] > 0 && misses == 0) begin
        $display("SCAN chain %0d: length %0d, marker after %0d cycles, %0d bits compared", chain,
                 lengths[chain], measured, cycles - lengths[chain]);
      end else begin
        failed++;
        $display("SCAN FAIL chain %0d: length %0d, marker after %0d cycles, %0d misses (%0d unknown), first at cycle %0d",
                 chain, lengths[chain], measured, misses, unknown, first_miss);
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
