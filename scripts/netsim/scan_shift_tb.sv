// Shift bench for every scan chain, driven by scan_shift.py
`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 16;

  `include "harness.vh"

  int length [CHAINS];
  bit invert [CHAINS];
  bit invert_last [CHAINS];
  wire [CHAINS-1:0] last_register;

  `include "chains.vh"

  localparam int RANDOM_BITS = LONGEST + 64;
  localparam int FLUSH_BITS = LONGEST + 16;
  localparam int CYCLES = RANDOM_BITS + FLUSH_BITS;

  logic [CHAINS-1:0] sent [0:CYCLES-1];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  int first [CHAINS];
  int last_mismatches [CHAINS];
  int last_unknown [CHAINS];
  int seed;
  logic [CHAINS-1:0] active;
  logic [CHAINS-1:0] bits;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%h", active) || !$value$plusargs("seed=%d", seed)) begin
      $display("ERROR +chains=MASK and +seed=N are needed");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first[chain] = -1;
      last_mismatches[chain] = 0;
      last_unknown[chain] = 0;
    end

    // shift mode, functional clocks and resets quiet
    scan_clk = 1'b0;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #10;

    // Inputs change 5 ns before each rising edge of scan_clk, and scan_out is read 1 ns before it.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!active[chain]) begin
          bits[chain] = 1'b0;
        end else if (cycle < RANDOM_BITS) begin
          bits[chain] = $random(seed);
        end else begin
          bits[chain] = ((cycle - RANDOM_BITS) % 4) >= 2;
        end
      end
      sent[cycle] = bits;
      scan_in = bits;
      #4;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (active[chain] && length[chain] > 0 && cycle >= length[chain]) begin
          expected = sent[cycle - length[chain]][chain] ^ invert[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first[chain] < 0) first[chain] = cycle;
          end

          // the chain itself, ahead of anything between its last register and the port
          expected = sent[cycle - length[chain]][chain] ^ invert_last[chain];
          if ($isunknown(last_register[chain])) begin
            last_unknown[chain]++;
          end else if (last_register[chain] !== expected) begin
            last_mismatches[chain]++;
          end
        end
      end

      #1 scan_clk = 1'b1;
      #5 scan_clk = 1'b0;
    end

    $display("SHIFT random %0d flush %0d", RANDOM_BITS, FLUSH_BITS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (active[chain] && length[chain] > 0) begin
        $display({"CHAIN %0d cycles %0d compared %0d mismatches %0d unknown %0d first %0d",
                  " last_mismatches %0d last_unknown %0d"}, chain, CYCLES, compared[chain], mismatches[chain],
                 unknown[chain], first[chain], last_mismatches[chain], last_unknown[chain]);
      end
    end
    $display("DONE");
    $finish;
  end

endmodule
