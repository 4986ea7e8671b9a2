// Scan shift of every chain at 100 MHz, with scan enable high and the resets inactive
`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 10ns;
  localparam int RUN = 64;

  logic shift_clock = 1'b0;
  logic scan_en = 1'b1;

  // Chains as traced in the netlist, the design under test and its scan ports
  `include "scan_setup.svh"

  // Each chain gets its own pseudo-random sequence, long enough to fill the chain and then
  // some, with a run of zeros and a run of ones near its start
  localparam int PATTERN = LONGEST + 4 * RUN;
  localparam int CYCLES = LONGEST + PATTERN;

  bit pattern [CHAINS][PATTERN];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first_error [CHAINS];

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  function automatic string parity(int chain);
    return CHAIN_INVERSIONS[chain] % 2 ? "inverting" : "not inverting";
  endfunction

  initial begin
    int unsigned state;
    int position;
    bit expected;
    int failed;

    // Sequences (xorshift32, a seed a chain)
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (position = 0; position < PATTERN; position++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        if (position >= RUN && position < 2 * RUN)
          pattern[chain][position] = 1'b0;
        else if (position >= 2 * RUN + 8 && position < 3 * RUN + 8)
          pattern[chain][position] = 1'b1;
        else
          pattern[chain][position] = state[0];
      end
      first_error[chain] = -1;
    end

    // Bit n enters before rising edge n. After rising edge c the last flip-flop of a chain
    // of length L holds bit c - L + 1, which scan_out shows with the chain's inversion.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = cycle - CHAIN_LENGTH[chain] + 1;
        if (CHAIN_TRACED[chain] && position >= 0 && position < PATTERN) begin
          expected = pattern[chain][position] ^ CHAIN_INVERSIONS[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_error[chain] < 0)
              first_error[chain] = cycle;
          end
        end
        scan_in[chain] = cycle + 1 < PATTERN ? pattern[chain][cycle + 1] : 1'b0;
      end
    end

    // A line a chain, then the verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_TRACED[chain]) begin
        failed++;
        $display("chain %0d: not traced from scan_in[%0d] to scan_out[%0d], FAIL", chain, chain, chain);
      end else if (mismatches[chain] == 0 && compared[chain] == PATTERN)
        $display("chain %0d: %0d flip-flops, %0d inversions (%s), %0d bits compared, pass",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERSIONS[chain], parity(chain), compared[chain]);
      else begin
        failed++;
        $display("chain %0d: %0d flip-flops, %0d inversions (%s), %0d bits compared, %0d wrong, %0d unknown, first at cycle %0d, FAIL",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERSIONS[chain], parity(chain), compared[chain],
                 mismatches[chain], unknown[chain], first_error[chain]);
      end
    end
    if (failed == 0 && STRUCTURE_PROBLEMS == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles at a %0.1f ns period", CHAINS, CYCLES, PERIOD / 1ns);
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains failed, %0d problems in the chains' structure",
               failed, CHAINS, STRUCTURE_PROBLEMS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
