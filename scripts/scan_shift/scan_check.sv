module scan_check #(
  parameter int    CHAINS = 4,
  parameter string LOW_NAME = ""
) (
  input  logic              clock,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in,
  input  logic              low
);

  localparam int MARKER_START = 18;
  localparam int MARKER_LENGTH = 7;
  localparam int TAIL = 64;

  int lengths [CHAINS];
  bit inverted [CHAINS];
  int cycles = 0;
  logic [CHAINS-1:0] seen [$];
  int failed = 0;

  // an output that must stay 0 through the whole shift, watched at both clock edges and at every change
  bit shifting = 1'b0;
  int low_misses = 0;
  int low_unknown = 0;
  int low_first = -1;
  int low_cycle = 0;
  int low_checks = 0;

  function automatic void check_low();
    low_checks++;
    if (low !== 1'b0) begin
      low_misses++;
      if ($isunknown(low)) begin
        low_unknown++;
      end
      if (low_first < 0) begin
        low_first = low_cycle;
      end
    end
  endfunction

  always @(clock or low) begin
    if (shifting) begin
      check_low();
    end
  end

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
    shifting = 1'b1;
    check_low();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      low_cycle = cycle;
      seen.push_back(scan_out);
      scan_in = {CHAINS{pattern(cycle)}};
    end
    @(negedge clock);
    shifting = 1'b0;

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
    if (LOW_NAME != "") begin
      if (low_misses == 0) begin
        $display("SCAN %s low in all %0d shift cycles, %0d checks", LOW_NAME, cycles, low_checks);
      end else begin
        $display("SCAN FAIL %s not 0 at %0d of %0d checks (%0d unknown), first in cycle %0d", LOW_NAME,
                 low_misses, low_checks, low_unknown, low_first);
      end
    end
    if (failed == 0 && low_misses == 0) begin
      $display("SCAN PASS %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      if (failed > 0) begin
        $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
      end
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
