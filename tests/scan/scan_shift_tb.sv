// Scan shift of every chain at 100 MHz, before and after one capture, with the resets inactive
`timescale 1ns/1ps

module scan_shift_tb;

  localparam realtime PERIOD = 10ns;
  localparam int RUN = 64;

  // The paths from scan_en are timed as a multicycle of nine core cycles, so after every change
  // of scan_en the next clock edge must wait that long. We change it half a period after an edge
  // and give the next edge one and a half periods. +scan_en_gap=NS and +scan_en_hold=NS set the
  // two times, to show that the checks below catch a short one.
  localparam realtime SETTLE = 9 * 1.111ns;
  realtime scan_en_gap = 15ns;
  realtime scan_en_hold = 5ns;

  logic shift_clock = 1'b0;
  logic scan_en;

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
  int clock_edges;

  // Scan enable settle and hold
  realtime scan_en_changed = 0ns;
  realtime clock_rose = -1ns;
  realtime settle_capture = 1s;
  realtime settle_shift = 1s;
  realtime hold = 1s;
  int capture_edges;
  int scan_en_violations;

  always @(scan_en) begin
    if (clock_rose >= 0ns) begin
      if ($realtime - clock_rose < hold)
        hold = $realtime - clock_rose;
      assert ($realtime > clock_rose)
      else begin
        scan_en_violations++;
        $error("scan_en changed to %b at the clock edge at %0.3f ns", scan_en, $realtime / 1ns);
      end
    end
    scan_en_changed = $realtime;
  end

  always @(posedge shift_clock) begin
    capture_edges += scan_en !== 1'b1;
    if (scan_en !== 1'b1 && $realtime - scan_en_changed < settle_capture)
      settle_capture = $realtime - scan_en_changed;
    if (scan_en === 1'b1 && $realtime - scan_en_changed < settle_shift)
      settle_shift = $realtime - scan_en_changed;
    assert ($realtime - scan_en_changed >= SETTLE)
    else begin
      scan_en_violations++;
      $error("scan_en changed to %b only %0.3f ns before the clock edge at %0.3f ns, %0.3f ns needed",
             scan_en, ($realtime - scan_en_changed) / 1ns, $realtime / 1ns, SETTLE / 1ns);
    end
    clock_rose = $realtime;
  end

  function automatic string verdict(bit good);
    return good ? "pass" : "FAIL";
  endfunction

  function automatic string parity(int chain);
    return CHAIN_INVERSIONS[chain] % 2 ? "inverting" : "not inverting";
  endfunction

  task automatic clock_pulse(realtime low);
    #(low) shift_clock = 1'b1;
    clock_edges++;
    #(PERIOD / 2) shift_clock = 1'b0;
  endtask

  // Bit n enters before rising edge n. After rising edge c the last flip-flop of a chain of
  // length L holds bit c - L + 1, which scan_out shows with the chain's inversion. Before
  // that it shows what the chain held, X at the start and the captured state later.
  task automatic shift(realtime lead);
    int position;
    bit expected;

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      clock_pulse(cycle == 0 ? lead : PERIOD / 2);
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
              first_error[chain] = clock_edges - 1;
          end
        end
        scan_in[chain] = cycle + 1 < PATTERN ? pattern[chain][cycle + 1] : 1'b0;
      end
    end
  endtask

  initial begin
    int unsigned state;
    real plusarg_ns;
    realtime resume;
    int failed;

    // Protocol times
    if ($value$plusargs("scan_en_gap=%f", plusarg_ns))
      scan_en_gap = plusarg_ns * 1ns;
    if ($value$plusargs("scan_en_hold=%f", plusarg_ns))
      scan_en_hold = plusarg_ns * 1ns;
    resume = scan_en_gap - PERIOD / 2 + scan_en_hold;
    if (scan_en_hold < 0ns || scan_en_hold > PERIOD / 2 || resume <= 0ns)
      $fatal(1, "scan_en_hold must be 0 to %0.1f ns, and the two times must leave the clock a low phase", PERIOD / 2 / 1ns);

    // Sequences (xorshift32, a seed a chain)
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      for (int position = 0; position < PATTERN; position++) begin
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

    // Shift in
    scan_en = 1'b1;
    shift(scan_en_gap);

    // Capture
    scan_en = 1'b0;
    #(scan_en_gap) shift_clock = 1'b1;
    clock_edges++;
    #(scan_en_hold) scan_en = 1'b1;
    #(PERIOD / 2 - scan_en_hold) shift_clock = 1'b0;

    // Shift out the captured state, and the sequences once more behind it
    shift(resume);

    // A line a chain, then the verdict
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_TRACED[chain]) begin
        failed++;
        $display("chain %0d: not traced from scan_in[%0d] to scan_out[%0d], FAIL", chain, chain, chain);
      end else if (mismatches[chain] == 0 && compared[chain] == 2 * PATTERN)
        $display("chain %0d: %0d flip-flops, %0d inversions (%s), %0d bits compared, pass",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERSIONS[chain], parity(chain), compared[chain]);
      else begin
        failed++;
        $display("chain %0d: %0d flip-flops, %0d inversions (%s), %0d bits compared, %0d wrong, %0d unknown, first at cycle %0d, FAIL",
                 chain, CHAIN_LENGTH[chain], CHAIN_INVERSIONS[chain], parity(chain), compared[chain],
                 mismatches[chain], unknown[chain], first_error[chain]);
      end
    end
    $display("scan_en: settled %0.3f ns before %0d capture edge, %0.3f ns needed, %s",
             settle_capture / 1ns, capture_edges, SETTLE / 1ns, verdict(capture_edges == 1 && settle_capture >= SETTLE));
    $display("scan_en: settled at least %0.3f ns before a shift edge, %0.3f ns needed, %s",
             settle_shift / 1ns, SETTLE / 1ns, verdict(settle_shift >= SETTLE));
    $display("scan_en: held at least %0.3f ns after a clock edge, %s", hold / 1ns, verdict(hold > 0ns));
    if (failed == 0 && STRUCTURE_PROBLEMS == 0 && scan_en_violations == 0)
      $display("SCAN SHIFT PASS: %0d chains, 2 x %0d cycles at a %0.1f ns period around one capture",
               CHAINS, CYCLES, PERIOD / 1ns);
    else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains failed, %0d problems in the chains' structure, %0d scan_en timing violations",
               failed, CHAINS, STRUCTURE_PROBLEMS, scan_en_violations);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
