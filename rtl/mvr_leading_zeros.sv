module mvr_leading_zeros #(
  parameter int LEVELS = 6
) (
  input  logic [(1<<LEVELS)-1:0] value,
  output logic [LEVELS-1:0]      count,
  output logic                   zero
);

  localparam int WIDTH = 1 << LEVELS;

  logic [LEVELS:0][WIDTH-1:0]                 node_zero;
  logic [LEVELS:0][WIDTH-1:0][LEVELS-1:0]     node_count;

  for (genvar i = 0; i < WIDTH; i++) begin : g_leaf
    assign node_zero[0][i] = ~value[i];
    assign node_count[0][i] = '0;
  end

  // node j of a level covers children 2j+1 (upper) and 2j (lower)
  for (genvar level = 1; level <= LEVELS; level++) begin : g_level
    for (genvar j = 0; j < (WIDTH >> level); j++) begin : g_node
      logic upper_zero;
      assign upper_zero = node_zero[level-1][2*j+1];
      assign node_zero[level][j] = upper_zero & node_zero[level-1][2*j];
      for (genvar k = 0; k < LEVELS; k++) begin : g_count_bit
        if (k == level - 1) begin : g_new
          assign node_count[level][j][k] = upper_zero;
        end else if (k < level - 1) begin : g_select
          assign node_count[level][j][k] = upper_zero ? node_count[level-1][2*j][k] : node_count[level-1][2*j+1][k];
        end else begin : g_high
          assign node_count[level][j][k] = 1'b0;
        end
      end
    end
    for (genvar j = WIDTH >> level; j < WIDTH; j++) begin : g_unused
      assign node_zero[level][j] = 1'b1;
      assign node_count[level][j] = '0;
    end
  end

  assign count = node_count[LEVELS][0];
  assign zero = node_zero[LEVELS][0];

endmodule
