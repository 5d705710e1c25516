`timescale 1ns / 1ps

module scan_flush_tb;

  // Chain count, flop counts, lengths in shift cycles and inversions, traced
  // from the netlist.
  `include "chains.svh"

  localparam realtime SHIFT_PERIOD = 40.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = 2 * longest_chain() + 4;

  // CLOCK AND DUT
  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  `SCAN_DUT dut (
    .core_clk   (shift_clk),
`ifdef SCAN_APB_CLOCK
    .apb_clk    (shift_clk),
    .apb_rst_n  (1'b1),
`endif
    .core_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // PATTERN
  // As many bits of 0011 as the chain is long, its phase moved by the chain
  // number so that two swapped chains differ, then a single one in zeros.
  // The one reaches scan_out after exactly the chain's length.
  function automatic logic pattern_bit(int chain, int cycle);
    if (cycle < CHAIN_LENGTH[chain])
      return ((cycle + chain) % 4) >= 2;
    return cycle == CHAIN_LENGTH[chain];
  endfunction

  // SHIFT AND COMPARE
  // scan_in changes a quarter period after the falling edge and scan_out is
  // read a quarter period after the rising edge, away from both edges: a
  // chain led by falling-edge flops must take each bit at the next falling
  // edge, not race for it. The bit driven before rising edge n is read after
  // rising edge n + length - 1 on every chain that is stitched as traced.
  localparam realtime QUARTER = SHIFT_PERIOD / 4.0;

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int failed_chains = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    @(negedge shift_clk);
    #(QUARTER);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern_bit(chain, 0);

    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      @(posedge shift_clk);
      #(QUARTER);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          logic expected;
          expected = pattern_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
      end

      @(negedge shift_clk);
      #(QUARTER);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, length %0d, %0d bits compared, %0d wrong", chain, CHAIN_FLOPS[chain],
               CHAIN_LENGTH[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] < CHAIN_LENGTH[chain]) begin
        $error("chain %0d: first wrong bit at shift cycle %0d", chain, first_mismatch[chain]);
        failed_chains++;
      end
    end
    if (failed_chains == 0)
      $display("SCAN FLUSH PASS");
    else
      $display("SCAN FLUSH FAIL");
    $finish;
  end

  // WATCHDOG
  initial begin
    #((SHIFT_CYCLES + 10) * SHIFT_PERIOD);
    $error("watchdog: the shift did not end");
    $display("SCAN FLUSH FAIL");
    $finish;
  end

endmodule
