// Shifts a 0011 run and then a random run through every chain and checks what leaves each scan
// output against its input, delayed by the chain's length. Lengths come as +chain_length_N=L and
// +chain_inverted_N=0|1.
`timescale 1ns/10ps
module scan_flush #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;
  int pattern_cycles;
  int total_cycles;
  logic [CHAINS-1:0] history [$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int failures;

  initial begin
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      value = 0;
      void'($value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value));
      inverted[chain] = value != 0;
      longest = length[chain] > longest ? length[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknowns[chain] = 0;
    end

    // 0011 over the longest chain, then random bits over it again, then random bits to drain
    pattern_cycles = 4 * ((longest + 3) / 4);
    total_cycles = pattern_cycles + 2 * longest;

    // Inputs change and outputs are sampled at the falling edge, half a period from the shift edge.
    for (int cycle = 0; cycle < total_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        logic expected;
        source = cycle - length[chain];
        if (source < 0) begin
          continue;
        end
        expected = history[source][chain] ^ inverted[chain];
        compared[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end
        if ((mismatches[chain] + unknowns[chain]) == 1 && scan_out[chain] !== expected) begin
          $display("chain %0d: first fault at shift %0d, scan_out %b where %b went in at shift %0d",
                   chain, cycle, scan_out[chain], expected, source);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = cycle < pattern_cycles ? cycle % 4 >= 2 : 1'($urandom);
      end
      history.push_back(scan_in);
      @(negedge clk);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops%s, %0d bits compared, %0d mismatches, %0d unknown", chain, length[chain],
               inverted[chain] ? " inverting" : "", compared[chain], mismatches[chain], unknowns[chain]);
      if (mismatches[chain] + unknowns[chain] > 0) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $fatal(1, "FAIL: %0d of %0d chains shift wrongly", failures, CHAINS);
    end
    $display("PASS: %0d chains over %0d shifts", CHAINS, total_cycles);
    $finish;
  end

endmodule
