// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD = 10.0;

  `include "pzu_signals.svh"

  // Hold scan_en and leave the resets off
  initial begin
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_en = 1'b1;
  end

  pzu dut (.*);

  `include "scan_probes.svh"

  // Both clock pins shift in phase
  always #(SHIFT_PERIOD / 2) begin
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // Each load puts one bit of a per-flop code into every flop, so that any two flops of a chain differ in some load.
  localparam int LOADS = $clog2(LONGEST);

  function automatic logic code_bit(int chain, int position, int load);
    int code;
    code = position ^ ((chain * 677) % (1 << LOADS));
    return (code >> load) & 1;
  endfunction

  int errors = 0;
  int unloaded [CHAINS];
  int chain_errors [CHAINS];

  task automatic mismatch(int chain, string what, int position, logic seen, logic expected);
    errors++;
    chain_errors[chain]++;
    if (errors <= 20) begin
      $display("scan_shift: chain %0d %s position %0d: %b, expected %b", chain, what, position, seen, expected);
    end
  endtask

  // Check that every flop holds the code bit of the last load
  task automatic check_in_place(int load);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected;
        expected = ~code_bit(chain, position, load);
        if (chain_qn[chain][position] !== expected) begin
          mismatch(chain, "flop at", position, chain_qn[chain][position], expected);
        end
      end
    end
  endtask

  initial begin
    int longest;
    longest = LONGEST;
    $display("scan_shift: %0d chains, longest %0d flops, %0d loads at %0.1f ns", CHAINS, longest, LOADS, SHIFT_PERIOD);

    for (int load = 0; load <= LOADS; load++) begin
      for (int step = 0; step < LONGEST; step++) begin
        @(negedge clk);

        // Read back the previous load in place
        if (load > 0 && step == 0) begin
          check_in_place(load - 1);
          $display("scan_shift: load %0d of %0d in place, %0d mismatches so far", load, LOADS, errors);
        end

        // Unload the previous load at scan_out; a bit crosses one inverting stage per shift
        if (load > 0) begin
          for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            length = CHAIN_LENGTH[chain];
            if (step < length) begin
              logic expected;
              expected = ~(code_bit(chain, length - 1 - step, load - 1) ^ step[0]);
              unloaded[chain]++;
              if (scan_out[chain] !== expected) begin
                mismatch(chain, "scan_out at shift", step, scan_out[chain], expected);
              end
            end
          end
        end

        // Shift in the next load, the bit for the far end first
        for (int chain = 0; chain < CHAINS; chain++) begin
          int position;
          position = LONGEST - 1 - step;
          if (load < LOADS && position < CHAIN_LENGTH[chain]) begin
            scan_in[chain] = code_bit(chain, position, load) ^ position[0];
          end else begin
            scan_in[chain] = 1'b0;
          end
        end
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %2d on %s, %4d flops, %0d loads, %5d bits at scan_out, %0d mismatches",
               chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], LOADS, unloaded[chain], chain_errors[chain]);
    end
    if (errors != 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d mismatches or unknowns", errors);
    end
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
