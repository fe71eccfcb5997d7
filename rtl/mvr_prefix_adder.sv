module mvr_prefix_adder #(
  parameter int WIDTH = 48
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  function automatic int level_count(input int width);
    int levels;
    levels = 0;
    while ((1 << levels) < width) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_term;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LEVELS:0][WIDTH-1:0] propagate_term;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [WIDTH-1:0]           half_sum;
  logic [WIDTH-1:0]           carry;

  assign half_sum = a ^ b;
  assign generate_term[0] = a & b;
  assign propagate_term[0] = half_sum;

  // kogge-stone tree
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    localparam int DISTANCE = 1 << (level - 1);
    for (genvar i = 0; i < WIDTH; i++) begin : g_node
      if (i >= DISTANCE) begin : g_combine
        assign generate_term[level][i] = generate_term[level-1][i] | (propagate_term[level-1][i] & generate_term[level-1][i-DISTANCE]);
        assign propagate_term[level][i] = propagate_term[level-1][i] & propagate_term[level-1][i-DISTANCE];
      end else begin : g_pass
        assign generate_term[level][i] = generate_term[level-1][i];
        assign propagate_term[level][i] = propagate_term[level-1][i];
      end
    end
  end

  assign carry = {generate_term[LEVELS][WIDTH-2:0], 1'b0};
  assign sum = half_sum ^ carry;

endmodule
