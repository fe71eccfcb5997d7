module mvr_view_delay #(
  parameter int WIDTH = 1,
  parameter int VALID_WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] bits_in,
  output logic [WIDTH-1:0] bits_out
);

  logic [WIDTH-1:0] stage [DEPTH];

  // only the low VALID_WIDTH bits are reset
  always_ff @(posedge core_clk) begin
    stage[0] <= bits_in;
    for (int index = 1; index < DEPTH; index++) begin
      stage[index] <= stage[index-1];
    end
    if (!rst_n) begin
      for (int index = 0; index < DEPTH; index++) begin
        stage[index][VALID_WIDTH-1:0] <= '0;
      end
    end
  end

  assign bits_out = stage[DEPTH-1];

endmodule
