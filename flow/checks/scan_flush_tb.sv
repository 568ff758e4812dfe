`timescale 1ns/1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction

  // every chain is filled twice over, so each stage passes both values many times
  localparam int SHIFT_CYCLES = 2 * longest_chain() + 64;

  logic                   clk;
  logic                   scan_en;
  logic [CHAIN_COUNT-1:0] scan_in;
  logic [CHAIN_COUNT-1:0] scan_out;

  `include "scan_dut.svh"

  bit pattern [CHAIN_COUNT][SHIFT_CYCLES];
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];

  // one pseudo-random sequence a chain, so that a chain fed from its neighbour shows
  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    logic [31:0] state;
    int failures;
    int expected;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state = next_state(state);
        pattern[chain][cycle] = state[7];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // shift only: the functional inputs stay low and every clock runs at the shift period
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    // bit n enters at edge n and leaves scan_out after the chain's length in edges
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        expected = cycle + 1 - CHAIN_LENGTH[chain];
        if (expected >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][expected] ^ CHAIN_INVERTS[chain])) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle + 1;
            end
            mismatches[chain]++;
          end
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (compared[chain] == 0) begin
        $display("FAIL scan flush chain %0d: nothing compared", chain);
        failures++;
      end else if (mismatches[chain] != 0) begin
        $display("FAIL scan flush chain %0d: %0d of %0d bits wrong after %0d stages, the first at edge %0d",
                 chain, mismatches[chain], compared[chain], CHAIN_LENGTH[chain], first_mismatch[chain]);
        failures++;
      end else begin
        $display("PASS scan flush chain %0d: %0d bits out after %0d stages, %0s", chain, compared[chain],
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverted" : "true");
      end
    end
    $display("scan flush: %0d chains, %0d edges, %0d failed", CHAIN_COUNT, SHIFT_CYCLES, failures);
    $finish;
  end

endmodule
