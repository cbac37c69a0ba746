// Scan shift checker

`timescale 1ns / 1ps

module scan_checker #(
  parameter int    Chains = 4,
  parameter string Level  = "ssp_channel"
) (
  output logic              clock,
  output logic [Chains-1:0] scan_in,
  input  logic [Chains-1:0] scan_out
);

  localparam int Margin = 64;

  logic [31:0]       chain_table [Chains];
  int                shift_cycles [Chains];
  bit                inverted [Chains];
  logic [Chains-1:0] sent [];
  logic [Chains-1:0] received [];
  int                checked [Chains];
  int                wrong [Chains];
  int                first_wrong [Chains];
  logic [63:0]       pattern;
  string             table_file;
  int                longest;
  int                cycles;
  int                failures;
  logic              expected;
  logic [Chains-1:0] earlier;

  // Find the delay that the output really shows
  function automatic int matching_delay(int chain);
    logic [Chains-1:0] output_word;
    logic [Chains-1:0] input_word;
    for (int delay = 0; delay < cycles - Margin; delay++) begin
      bit match = 1'b1;
      for (int cycle = cycles - Margin; cycle < cycles; cycle++) begin
        output_word = received[cycle];
        input_word  = sent[cycle - delay];
        if (output_word[chain] != (input_word[chain] ^ inverted[chain])) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    clock   = 1'b1;
    scan_in = '0;

    // Read the traced chains
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL %s: no chain table given", Level);
      $finish;
    end
    for (int chain = 0; chain < Chains; chain++) begin
      chain_table[chain] = '1;
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (chain_table[chain] == '1) begin
        $display("SCAN FAIL %s: chain table %s has no entry for chain %0d", Level, table_file, chain);
        $finish;
      end
      shift_cycles[chain] = chain_table[chain] >> 1;
      inverted[chain]     = chain_table[chain][0];
      checked[chain]      = 0;
      wrong[chain]        = 0;
      first_wrong[chain]  = -1;
      if (shift_cycles[chain] > longest) begin
        longest = shift_cycles[chain];
      end
    end

    // Load every chain with a pattern as long as the longest chain, then
    // unload it whole while the next one goes in
    cycles   = 2 * longest + Margin;
    sent     = new[cycles];
    received = new[cycles];
    pattern  = 64'h9e37_79b9_7f4a_7c15;
    $display("shift %0d cycles through %0d chains of %s", cycles, Chains, Level);

    // Shift a pseudo-random pattern into every chain at once
    // Inputs change 10 ns after the rising edge and outputs are strobed 10 ns
    // before the next one, as the tester does.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #10;
      pattern ^= pattern << 13;
      pattern ^= pattern >> 7;
      pattern ^= pattern << 17;
      scan_in     = pattern[Chains-1:0];
      sent[cycle] = scan_in;

      #10 clock = 1'b0;

      #10;
      received[cycle] = scan_out;
      for (int chain = 0; chain < Chains; chain++) begin
        if (cycle >= shift_cycles[chain]) begin
          earlier  = sent[cycle - shift_cycles[chain]];
          expected = earlier[chain] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = cycle;
            end
          end
        end
      end

      #10 clock = 1'b1;

      if ((cycle + 1) % 512 == 0 || cycle + 1 == cycles) begin
        $display("cycle %0d of %0d", cycle + 1, cycles);
      end
    end

    // Report every chain
    failures = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      if (first_wrong[chain] < 0) begin
        $display("chain %2d PASS: %0d shift cycles, %0d bits out as shifted in", chain, shift_cycles[chain],
                 checked[chain]);
      end
      else begin
        failures++;
        $display("chain %2d FAIL: %0d of %0d bits wrong from cycle %0d, traced %0d shift cycles, output matches a delay of %0d",
                 chain, wrong[chain], checked[chain], first_wrong[chain], shift_cycles[chain], matching_delay(chain));
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %s: %0d chains, up to %0d shift cycles", Level, Chains, longest);
    end
    else begin
      $display("SCAN FAIL %s: %0d of %0d chains do not shift as traced", Level, failures, Chains);
    end
    $finish;
  end

endmodule
