// ============================================================================
// scan_shifter.sv  Pattern source and compare for scan chains
// ============================================================================

`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 8
) (
  input  logic              test_clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int SEGMENT = 64;

  initial scan_in = '0;

  // --------------------------------------------------------------------------
  // Patterns
  // --------------------------------------------------------------------------

  // Each chain gets its own offsets and seed, so chains that are crossed
  // or merged in the netlist also show up as mismatches.
  function automatic bit pattern(input int chain, input int cycle);
    logic [15:0] lfsr;
    if (cycle < SEGMENT)
      return cycle == 5 + chain;
    if (cycle < 2 * SEGMENT)
      return cycle != SEGMENT + 5 + chain;
    if (cycle < 4 * SEGMENT)
      return ((cycle + chain) % 4) inside {1, 2};
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int step = 4 * SEGMENT; step <= cycle; step++)
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    return lfsr[0];
  endfunction

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  int length     [CHAINS];
  bit invert     [CHAINS];
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  int longest;
  int cycles;
  int errors;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int parity;
      parity = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] <= 0) begin
        $display("SCAN FAIL: no length given for chain %0d", chain);
        $finish;
      end
      void'($value$plusargs($sformatf("invert%0d=%%d", chain), parity));
      invert[chain]     = parity != 0;
      compared[chain]   = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
      longest = length[chain] > longest ? length[chain] : longest;
    end

    // Once a chain is full, its output is compared over the four fixed
    // segments and at least two more chain lengths of random data.
    cycles = 4 * SEGMENT + 3 * longest;

    // scan_out is read and scan_in driven at the falling edge. The bit
    // driven before rising edge n reaches scan_out after edge n+L-1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = pattern(chain, cycle - length[chain]) ^ invert[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0)
              first_bad[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
    end

    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0)
        $display("scan: chain %0d length %0d: %0d bits compared, all match",
                 chain, length[chain], compared[chain]);
      else
        $display("scan: chain %0d length %0d: %0d of %0d bits wrong, first at shift cycle %0d",
                 chain, length[chain], mismatches[chain], compared[chain], first_bad[chain]);
      errors += mismatches[chain];
    end
    if (errors == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN FAIL: %0d mismatching bits", errors);
    $finish;
  end

endmodule
