// Scan shift of every chain: a random stream in at scan_in, the same stream out at scan_out
`timescale 1ns / 1ps

module ovf_scan_shift #(
  parameter int CHAINS = 6,
  parameter real PERIOD = 40.0,
  parameter int RESET_CYCLES = 4,
  parameter int EXTRA_CYCLES = 64
) (
  output logic              clock,
  output logic              resets_n,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  initial clock = 1'b0;
  always #(PERIOD / 2) clock = ~clock;

  int length [CHAINS];
  bit invert [CHAINS];
  int cycles;
  int shortest;
  int longest;
  logic [63:0] state;
  logic [CHAINS-1:0] applied [$];
  logic [CHAINS-1:0] observed [$];

  task automatic finish_fail(string reason);
    $display("SCAN FAIL: %s", reason);
    $error("scan shift");
    $finish;
  endtask

  function automatic logic [CHAINS-1:0] next_bits();
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state[CHAINS-1:0];
  endfunction

  // The output at cycle m, for an offset of delay cycles between in and out
  function automatic bit stream_matches(int chain, int delay, int from, output int where);
    for (int m = from; m < cycles; m++) begin
      if (observed[m][chain] !== (applied[m - delay][chain] ^ invert[chain])) begin
        where = m;
        return 0;
      end
    end
    return 1;
  endfunction

  // Chain lengths from the tracer
  initial begin
    int count;
    int seed;
    if (!$value$plusargs("scan_chains=%d", count)) begin
      finish_fail("no +scan_chains, so no traced lengths");
    end
    if (count != CHAINS) begin
      finish_fail($sformatf("%0d chains traced, the testbench has %0d", count, CHAINS));
    end
    longest = 0;
    shortest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flag;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        finish_fail($sformatf("no traced length for chain %0d", chain));
      end
      flag = 0;
      void'($value$plusargs($sformatf("scan_invert_%0d=%%d", chain), flag));
      invert[chain] = flag[0];
      longest = longest > length[chain] ? longest : length[chain];
      shortest = shortest > 0 && shortest < length[chain] ? shortest : length[chain];
    end
    seed = 1;
    void'($value$plusargs("scan_seed=%d", seed));
    state = {32'h9e3779b9, 32'(seed)};
    cycles = 2 * longest + EXTRA_CYCLES;

    // Reset once, then shift with every reset inactive
    resets_n = 1'b0;
    scan_in = '0;
    repeat (RESET_CYCLES) @(negedge clock);
    resets_n = 1'b1;
    repeat (2) @(negedge clock);

    // Zeros through every chain first: the held APB request and the register
    // response have no reset, so their flops are unknown until shifted
    repeat (longest) @(negedge clock);

    // Input changes and the output is read at the falling edge, away from
    // the rising edge that shifts. A bit applied at falling edge n is in the
    // first flop after rising edge n and at scan_out from falling edge n + L.
    for (int m = 0; m < cycles; m++) begin
      @(negedge clock);
      if (m > 0) begin
        observed.push_back(scan_out);
      end
      applied.push_back(next_bits());
      scan_in = applied[m];
    end
    @(negedge clock);
    observed.push_back(scan_out);
    observed.push_front('0);

    // Each chain: known output while the zeros come out, then the stream
    // delayed by exactly its length
    begin
      int failed;
      int compared;
      string first;
      failed = 0;
      compared = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int where;
        int found;
        string reason;
        reason = "";
        for (int m = 1; m < length[chain] && reason == ""; m++) begin
          if ($isunknown(observed[m][chain])) begin
            reason = $sformatf("scan_out[%0d] is %b at shift cycle %0d, before the stream arrives",
                               chain, observed[m][chain], m);
          end
        end
        if (reason == "" && !stream_matches(chain, length[chain], length[chain], where)) begin
          found = -1;
          for (int delay = 1; delay < cycles - EXTRA_CYCLES && found < 0; delay++) begin
            int unused;
            if (delay != length[chain] && stream_matches(chain, delay, delay, unused)) begin
              found = delay;
            end
          end
          reason = $sformatf("scan_out[%0d] is %b at shift cycle %0d, expected %b (bit %0d of the stream); %s",
                             chain, observed[where][chain], where,
                             applied[where - length[chain]][chain] ^ invert[chain], where - length[chain],
                             found < 0 ? "no delay of the stream matches"
                                       : $sformatf("the stream comes out after %0d cycles, not %0d", found,
                                                   length[chain]));
        end
        if (reason != "") begin
          $display("chain %0d (%0d flops): %s", chain, length[chain], reason);
          if (failed == 0) begin
            first = $sformatf("chain %0d (%0d flops): %s", chain, length[chain], reason);
          end
          failed++;
        end else begin
          compared += cycles - length[chain];
          $display("chain %0d: %0d flops, %0d bits out as shifted in", chain, length[chain],
                   cycles - length[chain]);
        end
      end
      if (failed > 0) begin
        finish_fail($sformatf("%0d of %0d chains, first %s", failed, CHAINS, first));
      end
      $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d bits out as shifted in over %0d cycles, none unknown",
               CHAINS, shortest, longest, compared, cycles);
    end
    $finish;
  end

endmodule
