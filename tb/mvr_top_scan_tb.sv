`timescale 1ns/1ps

// Chains 0 to 15 pass through a tile, so their lengths count the tile's flip-flops. Both clocks shift
// together at 100 MHz.
module mvr_top_scan_tb;

  parameter int LENGTH0 = 0;
  parameter int LENGTH1 = 0;
  parameter int LENGTH2 = 0;
  parameter int LENGTH3 = 0;
  parameter int LENGTH4 = 0;
  parameter int LENGTH5 = 0;
  parameter int LENGTH6 = 0;
  parameter int LENGTH7 = 0;
  parameter int LENGTH8 = 0;
  parameter int LENGTH9 = 0;
  parameter int LENGTH10 = 0;
  parameter int LENGTH11 = 0;
  parameter int LENGTH12 = 0;
  parameter int LENGTH13 = 0;
  parameter int LENGTH14 = 0;
  parameter int LENGTH15 = 0;
  parameter int LENGTH16 = 0;
  parameter int LONGEST = 0;
  localparam int CHAINS = 17;
  // bits seen at every scan_out after the longest chain has filled
  localparam int EXTRA = 128;
  localparam int CYCLES = LONGEST + EXTRA;

  int length [CHAINS];
  logic clock;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  logic expected;
  int wrong;

  // Inputs that shift mode does not use are left open: with scan_en high every flip-flop takes its
  // scan input, and test_mode holds the resets at their pins.
  mvr_top dut (
    .core_clk       (clock),
    .ring_clk       (clock),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  initial begin
    length = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3, LENGTH4, LENGTH5, LENGTH6, LENGTH7, LENGTH8, LENGTH9,
               LENGTH10, LENGTH11, LENGTH12, LENGTH13, LENGTH14, LENGTH15, LENGTH16};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1 || length[chain] > LONGEST) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      checked[chain] = 0;
      errors[chain] = 0;
    end

    clock = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = CHAINS'({$urandom, $urandom});
      scan_in = pattern[cycle];
      #5 clock = 1'b1;
      #5 clock = 1'b0;

      // after edge n, scan_out holds the bit taken at edge n - length + 1, inverted for an odd length
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = pattern[cycle - length[chain] + 1][chain] ^ length[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("chain %0d edge %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      if (cycle % 1000 == 999) begin
        $display("edge %0d", cycle + 1);
      end
    end

    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flip-flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               errors[chain]);
      wrong += errors[chain];
    end
    if (wrong == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
