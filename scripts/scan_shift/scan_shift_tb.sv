// ----------------------------------------------------------------------------
// scan_shift_tb.sv: scan shift through every chain of a netlist
// ----------------------------------------------------------------------------

module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam real HALF_PERIOD = 10.0;
  localparam int  WINDOW      = LONGEST + 64;
  localparam int  CYCLES      = LONGEST + WINDOW;
  localparam int  MIN_COMPARE = 64;

  logic              clock     = 1'b0;
  logic              test_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic              reset_n   = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       state [CHAINS];

  scan_shift_dut u_dut (
    .clock     (clock),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .reset_n   (reset_n),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Pattern
  // ==========================================================================

  function automatic logic [31:0] xorshift(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ==========================================================================
  // Comparison
  // ==========================================================================

  // Cycles from lag on at which scan_out differs from scan_in delayed by lag.
  // The case inequality counts an unknown output as a mismatch.
  function automatic int mismatches(int chain, int lag, output int first);
    int count = 0;
    first = -1;
    for (int cycle = lag; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] !== sent[cycle - lag][chain]) begin
        if (count == 0)
          first = cycle;
        count++;
      end
    end
    return count;
  endfunction

  function automatic int measured_length(int chain);
    int first;
    for (int lag = 0; lag <= CYCLES - MIN_COMPARE; lag++)
      if (mismatches(chain, lag, first) == 0)
        return lag;
    return -1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  // scan_in is driven and scan_out sampled while the clock is low, so a chain
  // of n flops returns in cycle c what was driven in cycle c - n.
  initial begin
    int first;
    int errors;
    int measured;

    for (int phase = 0; phase < PHASES; phase++) begin
      reset_n = RESET_PORT[phase];
      for (int chain = 0; chain < CHAINS; chain++)
        state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101) ^ (32'(phase) << 28);

      #(2 * HALF_PERIOD);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        seen[cycle] = scan_out;
        for (int chain = 0; chain < CHAINS; chain++) begin
          state[chain] = xorshift(state[chain]);
          scan_in[chain] = state[chain][0];
        end
        sent[cycle] = scan_in;
        #(HALF_PERIOD);
        clock = 1'b1;
        #(HALF_PERIOD);
        clock = 1'b0;
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > CYCLES - MIN_COMPARE) begin
          errors = -1;
          first  = -1;
        end
        else
          errors = mismatches(chain, LENGTH[chain], first);
        measured = measured_length(chain);
        $display("CHAIN %0d phase %0d reset_port %0d %s listed %0d measured %0d mismatches %0d first %0d label %s",
                 chain, phase, RESET_PORT[phase], (errors == 0) ? "PASS" : "FAIL",
                 LENGTH[chain], measured, errors, first, LABEL[chain]);
      end
    end

    $display("SCAN_SHIFT DONE cycles %0d phases %0d", CYCLES, PHASES);
    $finish;
  end

endmodule
