// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam COMPARED_SHIFTS = 256;
  localparam REPORT_LIMIT = 10;

  integer failures = 0;
  integer words_compared = 0;
  integer words_changed = 0;
  integer enables_sampled = 0;
  integer enables_high = 0;

  // Mix macro and address into a preload word whose bits all toggle across addresses
  function [63:0] macro_word(input integer macro, input integer address);
    reg [63:0] seed;
    begin
      seed = {macro[15:0], address[15:0], ~address[15:0], ~macro[15:0]};
      macro_word = seed ^ (seed << 13) ^ (seed >> 7) ^ 64'h9e37_79b9_7f4a_7c15 ^ {32{address[0], macro[0]}};
    end
  endfunction

  task word_changed(input integer macro, input integer address, input [63:0] expected, input [63:0] found);
    begin
      words_changed = words_changed + 1;
      failures = failures + 1;
      if (words_changed <= REPORT_LIMIT)
        $display("scan_shift: ERROR macro %0s word %0d changed in shift: expected %h, found %h",
                 macro_name(macro), address, expected, found);
    end
  endtask

  task enable_high(input integer macro, input [8*8-1:0] pin, input value);
    begin
      enables_high = enables_high + 1;
      failures = failures + 1;
      if (enables_high <= REPORT_LIMIT)
        $display("scan_shift: ERROR macro %0s %0s is %b while scan_en is high at %0t ps",
                 macro_name(macro), pin, value, $time);
    end
  endtask

  `include "scan_shift_design.vh"

  localparam SHIFT_CYCLES = LONGEST_CHAIN + COMPARED_SHIFTS;

  // Send 0011 for the first 16 bits, then a hash of chain and position
  function pattern_bit(input integer chain, input integer position);
    reg [31:0] mixed;
    begin
      if (position < 16) begin
        pattern_bit = position[1];
      end else begin
        mixed = position * 32'h9e3779b1 + chain * 32'h85ebca77;
        mixed = mixed ^ (mixed >> 15);
        mixed = mixed * 32'h2c1b3c6d;
        pattern_bit = mixed[17];
      end
    end
  endfunction

  // Run every clock at 10 ns, each with its own phase since the clocks are asynchronous
  genvar clock_index;
  generate
    for (clock_index = 0; clock_index < CLOCK_COUNT; clock_index = clock_index + 1) begin : clock
      initial begin
        #(1.0 + 3.3 * clock_index);
        forever #5.0 clocks[clock_index] = ~clocks[clock_index];
      end
    end
  endgenerate

  // Change the functional inputs at random on every core clock, which the scan flops must ignore
  integer random_seed = 1;
  integer bit_index;
  initial begin
    forever begin
      for (bit_index = 0; bit_index < FUNCTIONAL_INPUT_BITS; bit_index = bit_index + 1)
        functional_inputs[bit_index] = $random(random_seed);
      @(negedge clocks[0]);
    end
  end

  // Shift every chain and compare its output from the moment the first pattern bit arrives
  integer chain_compared [0:CHAIN_COUNT-1];
  integer chain_mismatches [0:CHAIN_COUNT-1];
  integer chain_early [0:CHAIN_COUNT-1];
  integer chain_first_known [0:CHAIN_COUNT-1];
  reg [CHAIN_COUNT-1:0] chain_done = 0;

  genvar chain_index;
  generate
    for (chain_index = 0; chain_index < CHAIN_COUNT; chain_index = chain_index + 1) begin : chain
      integer shifts;
      integer length;
      reg observed;
      reg expected;

      task check_output;
        begin
          observed = scan_outputs[chain_index];
          if (observed !== 1'bx && chain_first_known[chain_index] < 0)
            chain_first_known[chain_index] = shifts;
          if (shifts < length) begin
            // Every flop starts unknown, so a known bit this early means a shorter chain
            if (observed !== 1'bx) begin
              chain_early[chain_index] = chain_early[chain_index] + 1;
              if (chain_early[chain_index] <= REPORT_LIMIT)
                $display("scan_shift: ERROR chain %0d: scan_out is %b after %0d shifts, before the first pattern bit",
                         chain_index, observed, shifts);
            end
          end else begin
            expected = pattern_bit(chain_index, shifts - length) ^ chain_invert(chain_index);
            chain_compared[chain_index] = chain_compared[chain_index] + 1;
            if (observed !== expected) begin
              chain_mismatches[chain_index] = chain_mismatches[chain_index] + 1;
              if (chain_mismatches[chain_index] <= REPORT_LIMIT)
                $display("scan_shift: ERROR chain %0d: scan_out is %b after %0d shifts, expected %b",
                         chain_index, observed, shifts, expected);
            end
          end
        end
      endtask

      initial begin
        length = chain_length(chain_index);
        chain_compared[chain_index] = 0;
        chain_mismatches[chain_index] = 0;
        chain_early[chain_index] = 0;
        chain_first_known[chain_index] = -1;
        scan_inputs[chain_index] = pattern_bit(chain_index, 0);
        shifts = 0;
        #0.5;
        check_output;
        for (shifts = 1; shifts <= SHIFT_CYCLES; shifts = shifts + 1) begin
          @(negedge chain_clocks[chain_index]);
          check_output;
          scan_inputs[chain_index] = pattern_bit(chain_index, shifts);
        end
        chain_done[chain_index] = 1'b1;
      end
    end
  endgenerate

  // Report progress on the core clock
  integer core_shifts = 0;
  always @(negedge clocks[0]) begin
    core_shifts = core_shifts + 1;
    if (core_shifts % 250 == 0) begin
      $display("scan_shift: %0d of %0d shifts, %0d enable samples, %0d high", core_shifts, SHIFT_CYCLES,
               enables_sampled, enables_high);
      $fflush;
    end
  end

  // Give up well after the longest chain should have finished
  initial begin
    #((SHIFT_CYCLES + 100) * 10.0);
    $display("scan_shift: ERROR time-out after %0t ps, chains done %b", $time, chain_done);
    $display("SCAN_SHIFT FAIL time-out");
    $finish;
  end

  integer index;
  initial begin
    $display("scan_shift: %0d chains, longest %0d flops, %0d shifts with scan_en high", CHAIN_COUNT,
             LONGEST_CHAIN, SHIFT_CYCLES);
    preload_macros;
    $display("scan_shift: preloaded %0d macros", MACRO_COUNT);
    $fflush;

    wait (&chain_done);
    #1;
    compare_macros;
    $display("scan_shift: macros: %0d words compared, %0d changed", words_compared, words_changed);
    $display("scan_shift: macro enables: %0d samples with scan_en high, %0d not low", enables_sampled,
             enables_high);
    if (enables_sampled == 0) begin
      $display("scan_shift: ERROR no macro enable was sampled");
      failures = failures + 1;
    end

    for (index = 0; index < CHAIN_COUNT; index = index + 1) begin
      $display("scan_shift: chain %0d on %0s: %0d flops, %0s, first known output after %0d shifts, %0d bits compared, %0d mismatches, %0d early",
               index, clock_name(chain_clock(index)), chain_length(index),
               chain_invert(index) ? "inverting" : "non-inverting", chain_first_known[index],
               chain_compared[index], chain_mismatches[index], chain_early[index]);
      failures = failures + chain_mismatches[index] + chain_early[index];
      if (chain_first_known[index] != chain_length(index) || chain_compared[index] < COMPARED_SHIFTS) begin
        $display("scan_shift: ERROR chain %0d: the pattern did not come out after exactly %0d shifts",
                 index, chain_length(index));
        failures = failures + 1;
      end
    end

    if (failures == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL %0d errors", failures);
    $finish;
  end

endmodule
