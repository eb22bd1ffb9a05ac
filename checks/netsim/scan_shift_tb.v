// ============================================================================
// scan_shift_tb.v
// Shift of a random pattern through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`include "netsim_ports.vh"
`include "scan_chains.vh"

  localparam real    HALF_PERIOD = 5.0;
  localparam integer SLOTS       = EDGES + 2;

  reg     pattern [0:CHAINS*SLOTS-1];
  reg     expected;
  integer seed;
  integer index;
  integer chain;
  integer shift;
  integer checked    [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer unknown    [0:CHAINS-1];
  integer first_bad  [0:CHAINS-1];

  // ==========================================================================
  // Tester clock on both clock ports
  // ==========================================================================

  always #(HALF_PERIOD) begin
    clk_core   = ~clk_core;
    clk_fabric = clk_core;
  end

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  initial begin
    idle_inputs;
    load_chains;
    test_mode    = 1'b1;
    scan_en      = 1'b1;
    rst_core_n   = 1'b1;
    rst_fabric_n = 1'b1;
    clk_core     = 1'b0;
    clk_fabric   = 1'b0;

    seed = 32'h5ca1ab1e;
    for (index = 0; index < CHAINS * SLOTS; index = index + 1) begin
      pattern[index] = $random(seed);
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      checked[chain]    = 0;
      mismatches[chain] = 0;
      unknown[chain]    = 0;
      first_bad[chain]  = -1;
      scan_in[chain]    = pattern[chain * SLOTS + 1];
    end

    // The bit taken at edge e leaves scan_out after edge e + length - 1.
    // Earlier edges show the unknown start state and are not compared.
    for (shift = 1; shift <= EDGES; shift = shift + 1) begin
      @(posedge clk_core);
      @(negedge clk_core);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (chain_traced[chain] && shift >= chain_length[chain]) begin
          expected       = pattern[chain * SLOTS + shift - chain_length[chain] + 1] ^ chain_parity[chain];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain] = unknown[chain] + 1;
            if (first_bad[chain] < 0) first_bad[chain] = shift;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_bad[chain] < 0) first_bad[chain] = shift;
          end
        end
        scan_in[chain] = pattern[chain * SLOTS + shift + 1];
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_traced[chain]) begin
        $display("scan_shift: chain %0d checked %0d mismatches %0d unknown %0d first %0d",
                 chain, checked[chain], mismatches[chain], unknown[chain], first_bad[chain]);
      end
    end
    $display("scan_shift: timing period %0.3f edges %0d", 2.0 * HALF_PERIOD, EDGES);
    $display("scan_shift: done");
    $finish;
  end

endmodule
