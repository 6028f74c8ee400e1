// Scan shift through every chain of one level's netlist, with scan_en held high.
`timescale 1ns/10ps
module scan_shift_tb;
  import bct_pkg::*;

  `include "scan_bench.svh"

  bit pattern [CHAINS][SHIFTS];
  int compared [CHAINS];
  int errors [CHAINS];
  int flops_checked;
  int flops_wrong;

  // PATTERN
  // One xorshift sequence a chain, so that two swapped chains differ at the outputs.
  function automatic void fill_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0100_0193);
      for (int shift = 0; shift < SHIFTS; shift++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][shift] = state[0];
      end
    end
  endfunction

  // ONE SHIFT STEP
  // Called with the chain's clock low, after `shift` rising edges: the bit that entered `length`
  // edges ago must be at scan_out, inverted once for every inverting stage and link.
  task automatic step(int chain, int shift);
    logic expected;
    if (shift >= chain_length[chain]) begin
      expected = pattern[chain][shift - chain_length[chain]] ^ chain_parity[chain];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        errors[chain]++;
        if (errors[chain] <= 3) begin
          $display("scan: chain %0d after %0d shifts: scan_out %b, expected %b",
                   chain, shift, scan_out[chain], expected);
        end
      end
    end
    if (shift < SHIFTS) begin
      scan_in[chain] = pattern[chain][shift];
    end
  endtask

  // FLOP CONTENTS
  // After `shift` edges, flop `order` holds the bit that entered order + 1 edges before. The flops
  // are read after each of the last SNAPSHOTS shifts, so that two flops in the wrong place in the
  // chain list are found unless their bits agree by chance in all of them.
  task automatic check_flop(int chain, int order, bit parity, logic value, string name, int shift);
    logic expected;
    expected = pattern[chain][shift - 1 - order] ^ parity;
    flops_checked++;
    if (value !== expected) begin
      flops_wrong++;
      if (flops_wrong <= 10) begin
        $display("scan: chain %0d flop %0d (%s) after %0d shifts holds %b, expected %b",
                 chain, order, name, shift, value, expected);
      end
    end
  endtask

  // SUMMARY
  task automatic summarize();
    int failed;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d clock %s length %0d parity %0d compared %0d errors %0d",
               chain, chain_clock[chain], chain_length[chain], chain_parity[chain],
               compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < SHIFTS - chain_length[chain]) begin
        failed++;
      end
    end
    $display("scan: flops checked %0d times each, %0d readings wrong", SNAPSHOTS, flops_wrong);
    if (failed != 0 || flops_wrong != 0 || flops_checked != FLOPS * SNAPSHOTS) begin
      $display("scan: FAIL, %0d of %0d chains wrong, %0d flop readings wrong", failed, CHAINS, flops_wrong);
      $error("scan shift failed");
    end else begin
      $display("scan: PASS, %0d chains, %0d shifts", CHAINS, SHIFTS);
    end
  endtask

  initial begin
    fill_pattern();
    shift_all();
    summarize();
    $finish;
  end

endmodule
