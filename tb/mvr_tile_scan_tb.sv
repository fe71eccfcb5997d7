`timescale 1ns/1ps

// Every SDFH stage inverts, so a chain of odd length gives its bits back inverted.
module mvr_tile_scan_tb;

  parameter int LENGTH0 = 0;
  parameter int LENGTH1 = 0;
  parameter int LENGTH2 = 0;
  parameter int LENGTH3 = 0;
  localparam int CHAINS = 4;
  localparam int EXTRA = 64;
  localparam int LONGEST = LENGTH0 > LENGTH1 ? (LENGTH0 > LENGTH2 ? (LENGTH0 > LENGTH3 ? LENGTH0 : LENGTH3)
                                                                  : (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3))
                                             : (LENGTH1 > LENGTH2 ? (LENGTH1 > LENGTH3 ? LENGTH1 : LENGTH3)
                                                                  : (LENGTH2 > LENGTH3 ? LENGTH2 : LENGTH3));
  localparam int CYCLES = 2 * LONGEST + EXTRA;

  int length [CHAINS];
  logic core_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  int checked [CHAINS];
  int errors [CHAINS];
  logic expected;
  int wrong;

  // Inputs that shift mode does not use are left open: with scan_en high every flip-flop takes its
  // scan input, whatever its data input holds.
  mvr_tile dut (
    .core_clk      (core_clk),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    length = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3};
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      checked[chain] = 0;
      errors[chain] = 0;
    end

    core_clk = 1'b0;
    scan_in = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      pattern[cycle] = CHAINS'($urandom);
      scan_in = pattern[cycle];
      #5 core_clk = 1'b1;
      #5 core_clk = 1'b0;

      // after edge n, scan_out holds the bit taken at edge n - length + 1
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
