module mvr_view_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             core_clk,
  input  logic [WIDTH-1:0] bits_in,
  output logic [WIDTH-1:0] bits_out
);

  // No stage is reset: the valid bits that enter are low during a reset, which outlasts the line.
  // Odd stages hold the bits inverted, so that no stage needs an inverter at its input.
  logic [WIDTH-1:0] stage [DEPTH];
  logic [WIDTH-1:0] value [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_stage
    logic [WIDTH-1:0] previous;

    if (index == 0) begin : g_first
      assign previous = bits_in;
    end else begin : g_next
      assign previous = value[index-1];
    end

    if (index % 2 == 0) begin : g_true
      always_ff @(posedge core_clk) begin
        stage[index] <= previous;
      end

      assign value[index] = stage[index];
    end else begin : g_inverted
      always_ff @(posedge core_clk) begin
        stage[index] <= ~previous;
      end

      assign value[index] = ~stage[index];
    end
  end

  assign bits_out = value[DEPTH-1];

endmodule
