module mvr_compound_adder #(
  parameter int WIDTH = 54,
  parameter int FIRST_LEVEL = 0
) (
  input  logic [WIDTH-1:0] half_sum,
  input  logic [WIDTH-1:0] carry_generate,
  input  logic [WIDTH-1:0] carry_propagate,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] sum_plus_one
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

  logic [LEVELS:FIRST_LEVEL][WIDTH-1:0] generate_term;
  logic [LEVELS:FIRST_LEVEL][WIDTH-1:0] propagate_term;

  // the group terms of the first levels are formed a stage earlier
  assign generate_term[FIRST_LEVEL] = carry_generate;
  assign propagate_term[FIRST_LEVEL] = carry_propagate;

  // kogge-stone tree, group terms of bits i down to 0 at the last level
  for (genvar level = FIRST_LEVEL + 1; level <= LEVELS; level++) begin : g_level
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

  // a carry in of one reaches bit i when bits below it generate or all propagate
  assign sum = half_sum ^ {generate_term[LEVELS][WIDTH-2:0], 1'b0};
  assign sum_plus_one = half_sum ^ {generate_term[LEVELS][WIDTH-2:0] | propagate_term[LEVELS][WIDTH-2:0], 1'b1};

endmodule
