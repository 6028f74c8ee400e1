// Four-state reset check: after the minimum reset, no control output of the level is unknown.
`timescale 1ns/1ps
module reset_xcheck_tb;
  import bct_pkg::*;

  int watches_done;

  `include "xcheck_bench.svh"

  int checked [OUTPUTS];
  int unknown [OUTPUTS];
  int first_unknown [OUTPUTS];
  int last_unknown [OUTPUTS];
  logic [255:0] last_value [OUTPUTS];
  int changed [OUTPUTS];

  // SAMPLING
  // Called in the middle of the cycle, so that every flop of the cycle's rising edge has settled.
  task automatic sample(int output_index, int cycle, logic [255:0] value);
    if (checked[output_index] == 0 || value !== last_value[output_index]) begin
      changed[output_index] = cycle;
    end
    last_value[output_index] = value;
    checked[output_index]++;
    if ($isunknown(value)) begin
      if (unknown[output_index] == 0) begin
        first_unknown[output_index] = cycle;
        $display("xcheck: %s unknown in cycle %0d after release (%0h)",
                 output_name[output_index], cycle, value);
      end
      unknown[output_index]++;
      last_unknown[output_index] = cycle;
    end
  endtask

  // SUMMARY
  task automatic summarize();
    int failed;
    failed = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checked[index] == 0 && output_qualified[index]) begin
        $display("xcheck: %s on %s not sampled, because its valid stayed low", output_name[index],
                 output_clock[index]);
      end else if (unknown[index] == 0) begin
        $write("xcheck: %s on %s checked %0d cycles from cycle %0d, ",
               output_name[index], output_clock[index], checked[index], START_CYCLE);
        $display("last change in cycle %0d to %0h, never unknown", changed[index], last_value[index]);
      end else begin
        $display("xcheck: %s on %s checked %0d cycles from cycle %0d, unknown in %0d (cycles %0d to %0d)",
                 output_name[index], output_clock[index], checked[index], START_CYCLE,
                 unknown[index], first_unknown[index], last_unknown[index]);
      end
      if (unknown[index] != 0 || (checked[index] == 0 && !output_qualified[index])) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $display("xcheck: FAIL, %0d of %0d control outputs unknown after reset", failed, OUTPUTS);
      $error("reset check failed");
    end else begin
      $display("xcheck: PASS, %0d control outputs known for %0d cycles", OUTPUTS, WINDOW_CYCLES);
    end
  endtask

  initial begin
    wait (watches_done == WATCHES);
    summarize();
    $finish;
  end

endmodule
