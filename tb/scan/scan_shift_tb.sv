// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int CHECKED = 256;
  localparam int MATCH_MIN = 64;

  localparam int CYCLES = LONGEST + CHECKED;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  `include "dut.svh"

  bit sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];
  int unknown [CHAINS];
  int failures = 0;

  // Count mismatches of one chain against a length and polarity
  function automatic int mismatches(int chain, int length, bit inverted);
    int result = 0;
    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ inverted)) begin
        result++;
      end
    end
    return result;
  endfunction

  function automatic string polarity(bit inverted);
    return inverted ? ", inverted" : "";
  endfunction

  // Name the length and polarity that the output does follow, if any
  function automatic string diagnose(int chain);
    for (int length = 0; length <= CYCLES - MATCH_MIN; length++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (mismatches(chain, length, inverted[0]) == 0) begin
          return $sformatf("scan_out follows scan_in after %0d cycles%s", length, polarity(inverted[0]));
        end
      end
    end
    return "scan_out follows scan_in at no length";
  endfunction

  // Clock every clock pin at 100 MHz, rising at 5 ns into each cycle
  initial begin
    forever begin
      #(PERIOD_NS / 2) clock = 1'b1;
      #(PERIOD_NS / 2) clock = 1'b0;
    end
  end

  initial begin
    bit [30:0] lfsr [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'h5a5a_0001 + 31'(chain * 7919);
      unknown[chain] = 0;
    end
    $display("scan_shift: %0d chains, %0d cycles of %0.0f ns", CHAINS, CYCLES, PERIOD_NS);

    // Shift a pseudo-random stream into every chain, sampling before each rising edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        if ($isunknown(scan_out[chain]) && cycle >= chain_length(chain)) begin
          unknown[chain]++;
        end
      end
      if (cycle % 2000 == 1999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
      #(PERIOD_NS - 4);
    end

    // Compare each chain with its traced length and polarity
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = mismatches(chain, chain_length(chain), INVERTED[chain]);
      if (unknown[chain] > 0) begin
        $display("scan_shift: chain %0d: scan_out unknown in %0d cycles after the chain was flushed", chain,
                 unknown[chain]);
        failures++;
      end
      if (wrong == 0) begin
        $display("scan_shift: chain %0d: %0d flops%s, %0d bits out as shifted in", chain, chain_length(chain),
                 polarity(INVERTED[chain]), CYCLES - chain_length(chain));
      end else begin
        $display("scan_shift: chain %0d: expected %0d flops%s, %0d of %0d bits wrong; %s", chain, chain_length(chain),
                 polarity(INVERTED[chain]), wrong, CYCLES - chain_length(chain), diagnose(chain));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d findings", failures);
    end
    $finish;
  end

endmodule
