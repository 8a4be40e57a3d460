`timescale 1ns/1ps

// Scan shift bench for a placed, stitched netlist: every chain is flushed with its own pattern.
module scan_tb;

  localparam int MAX_BITS = 4096;
  localparam real HALF_PERIOD = 5.0;
  localparam int LEAD_ZEROS = 16;

  logic shift_clock = 1'b0;

  // The generated part declares CHAINS, chain_in, chain_out and
  // chain_length, fills chain_length and instantiates the netlist.
  `include "scan_dut.svh"

  logic pattern [CHAINS][MAX_BITS];
  logic observed [CHAINS][2 * MAX_BITS];

  int longest;
  int pattern_bits;
  int cycles;
  int failed_chains;
  int total_flops;
  int seed;

  // PATTERNS
  // Each chain gets a walking one at its own position and then random
  // bits, so that a chain joined to the wrong port does not match.
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++)
      for (int bit_index = 0; bit_index < pattern_bits; bit_index++)
        if (bit_index < LEAD_ZEROS + 2 * chain + 16)
          pattern[chain][bit_index] = (bit_index == LEAD_ZEROS + chain);
        else
          pattern[chain][bit_index] = $random(seed);
  endtask

  // SHIFT
  // Bit k is presented before rising edge k + 1, and observed[t] is
  // scan_out after edge t.
  task automatic shift();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        chain_in[chain] = cycle < pattern_bits ? pattern[chain][cycle] : 1'b0;
      #(HALF_PERIOD);
      shift_clock = 1'b1;
      #(HALF_PERIOD);
      shift_clock = 1'b0;
      #(HALF_PERIOD / 10.0);
      for (int chain = 0; chain < CHAINS; chain++)
        observed[chain][cycle + 1] = chain_out[chain];
    end
  endtask

  function automatic int wrong_bits(input int chain, input int delay, input logic invert);
    int count = 0;
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++)
      if (observed[chain][bit_index + delay] !== (pattern[chain][bit_index] ^ invert))
        count++;
    return count;
  endfunction

  function automatic int first_wrong(input int chain, input int delay, input logic invert);
    for (int bit_index = 0; bit_index < pattern_bits; bit_index++)
      if (observed[chain][bit_index + delay] !== (pattern[chain][bit_index] ^ invert))
        return bit_index;
    return -1;
  endfunction

  // CHECK
  // Every element inverts (SDFH has QN only), so the pattern comes back
  // inverted after a chain of odd length. A failing chain is searched for
  // the delay at which it does match, to tell a wrong length from a break.
  task automatic check_chain(input int chain);
    int length;
    logic invert;
    int wrong;
    int bad_bit;
    string found;
    length = chain_length[chain];
    invert = length % 2;
    wrong = wrong_bits(chain, length, invert);
    if (wrong == 0) begin
      $display("chain %0d length %0d inverted %0d: PASS", chain, length, invert);
      return;
    end
    failed_chains++;
    bad_bit = first_wrong(chain, length, invert);
    found = "no delay matches";
    for (int delay = 1; delay + pattern_bits <= cycles + 1; delay++)
      for (int polarity = 0; polarity < 2; polarity++)
        if (wrong_bits(chain, delay, polarity[0]) == 0)
          found = $sformatf("matches at length %0d inverted %0d", delay, polarity);
    $display("chain %0d length %0d inverted %0d: FAIL, %0d of %0d bits wrong, first at bit %0d (got %b, expected %b), %s",
             chain, length, invert, wrong, pattern_bits, bad_bit, observed[chain][bad_bit + length],
             pattern[chain][bad_bit] ^ invert, found);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    longest = 0;
    total_flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total_flops += chain_length[chain];
      if (chain_length[chain] > longest)
        longest = chain_length[chain];
    end
    pattern_bits = longest + 64;
    cycles = pattern_bits + longest;
    if (longest == 0 || cycles + 1 > 2 * MAX_BITS || pattern_bits > MAX_BITS) begin
      $display("SCAN FAIL: chain lengths up to %0d do not fit the bench", longest);
      $finish;
    end

    make_patterns();
    shift();

    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    if (failed_chains == 0)
      $display("SCAN PASS: %0d chains, %0d flops, %0d shift cycles", CHAINS, total_flops, cycles);
    else
      $display("SCAN FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

endmodule
