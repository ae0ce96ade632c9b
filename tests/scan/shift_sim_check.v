// ============================================================================
// shift_sim_check.v
// Shift stimulus and compare for every scan chain
// ============================================================================

`timescale 1ns/1ps

module shift_sim_check #(
  parameter CHAINS = 12
) (
  output reg              core_clk,
  output                  test_mode,
  output                  scan_en,
  output reg [CHAINS-1:0] scan_in,
  input      [CHAINS-1:0] scan_out
);

  // Written by the runner from the hand-off file: chain lengths and
  // inversions, shift pins, cell probes, compare_cells and shift_model
  `include "chains.vh"

  assign test_mode = SHIFT_TEST_MODE;
  assign scan_en   = SHIFT_SCAN_ENABLE;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam real HALF    = PERIOD / 2.0;
  localparam      ZEROS   = 8;
  localparam      ONES    = 8;
  localparam      TOGGLE  = 8;
  localparam      RANDOM  = 32;
  localparam      PATTERN = ZEROS + ONES + TOGGLE + RANDOM;
  localparam      CYCLES  = LONGEST + PATTERN;
  localparam      SHOWN   = 20;

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // Flush with zeros, then ones, then 0011 to move every flop through both
  // transitions, then random bits drawn anew for each chain. The phases are
  // short because simulation time follows the toggle count.
  reg     history [0:CHAINS*PATTERN-1];
  integer seed = 1;

  function stimulus_bit(input integer cycle);
    begin
      if (cycle < ZEROS) begin
        stimulus_bit = 1'b0;
      end else if (cycle < ZEROS + ONES) begin
        stimulus_bit = 1'b1;
      end else if (cycle < ZEROS + ONES + TOGGLE) begin
        stimulus_bit = ((cycle - ZEROS - ONES) >> 1) & 1;
      end else begin
        stimulus_bit = $random(seed) & 1;
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  integer cycle;
  integer chain;
  integer source;
  integer errors;
  integer incomplete;
  integer shortest;
  integer compared [0:CHAINS-1];
  integer cell_errors;
  integer cell_checks;
  integer position;
  reg     expected;
  reg     value;

  // One report for each chain and cycle, at the first cell that differs
  task check_cells(input integer chain, input integer latch,
                   input [LONGEST-1:0] probe, input [LONGEST-1:0] model);
    begin
      cell_checks = cell_checks + 1;
      if (probe !== model) begin
        position = 0;
        while (probe[position] === model[position]) begin
          position = position + 1;
        end
        cell_errors = cell_errors + 1;
        if (cell_errors <= SHOWN) begin
          $display("FAIL: chain %0d, cycle %0d: %s %0d holds %b, expected %b", chain, cycle,
                   latch ? "lockup latch" : "flop at position", latch ? position : position + 1,
                   probe[position], model[position]);
        end
      end
    end
  endtask

  initial begin
    core_clk = 1'b0;
    scan_in  = {CHAINS{1'b0}};
    errors      = 0;
    cell_errors = 0;
    cell_checks = 0;
    shortest    = LONGEST;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      compared[chain] = 0;
      if (chain_length(chain) < shortest) begin
        shortest = chain_length(chain);
      end
    end

    if (DEFINED_CHAINS != CHAINS) begin
      $display("FAIL: chain definition has %0d chains, the netlist %0d ports", DEFINED_CHAINS, CHAINS);
      errors = errors + 1;
    end

    // Each pass samples the output of the last rising edge and then sets the
    // input for the next one, both in the low phase. A bit that enters at
    // edge e leaves after edge e + length - 1.
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      #(HALF / 2);

      // Compare, at the ports and at every cell
      compare_cells;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        source = cycle - chain_length(chain);
        if (source >= 0 && source < PATTERN) begin
          expected = history[chain * PATTERN + source] ^ chain_inversion(chain);
          if (scan_out[chain] !== expected) begin
            errors = errors + 1;
            if (errors <= SHOWN) begin
              $display("FAIL: chain %0d, bit %0d: scan_out %b, expected %b", chain, source,
                       scan_out[chain], expected);
            end
          end
          compared[chain] = compared[chain] + 1;
        end
      end

      // Drive
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        value = 1'b0;
        if (cycle < PATTERN) begin
          value = stimulus_bit(cycle);
          history[chain * PATTERN + cycle] = value;
        end
        scan_in[chain] = value;
      end

      shift_model;
      #(HALF / 2) core_clk = 1'b1;
      #(HALF)     core_clk = 1'b0;
    end

    // Verdict
    incomplete = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (compared[chain] != PATTERN) begin
        $display("FAIL: chain %0d compared %0d of %0d bits", chain, compared[chain], PATTERN);
        incomplete = incomplete + 1;
      end
    end
    $display({"%0d chains, %0d to %0d flops, %0d bits each, %0d cycles, %0d mismatches, ",
              "%0d cell mismatches in %0d compares"},
             CHAINS, shortest, LONGEST, PATTERN, CYCLES, errors, cell_errors, cell_checks);
    if (errors == 0 && cell_errors == 0 && incomplete == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL");
    end
    $finish;
  end

endmodule
