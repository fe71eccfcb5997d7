module mvr_outcode (
  input  logic [31:0] result,
  input  logic [31:0] passed,
  input  logic [31:0] w,
  output logic        result_below,
  output logic        result_above,
  output logic        passed_below,
  output logic        passed_above
);

  function automatic logic is_nan(input logic [30:0] magnitude);
    return (magnitude[30:23] == 8'hff) && (magnitude[22:0] != 23'd0);
  endfunction

  // ordered less-than on flushed values, false with a nan and between zeros
  function automatic logic less(input logic [31:0] a, input logic [31:0] b);
    logic both_zero;
    logic magnitude_below;
    logic magnitude_above;
    logic ordered;
    both_zero = (a[30:0] == 31'd0) && (b[30:0] == 31'd0);
    magnitude_below = a[30:0] < b[30:0];
    magnitude_above = b[30:0] < a[30:0];
    case ({a[31], b[31]})
      2'b00: ordered = magnitude_below;
      2'b01: ordered = 1'b0;
      2'b10: ordered = ~both_zero;
      default: ordered = magnitude_above;
    endcase
    return ordered & ~is_nan(a[30:0]) & ~is_nan(b[30:0]);
  endfunction

  logic [31:0] minus_w;

  assign minus_w = {~w[31], w[30:0]};
  assign result_below = less(result, minus_w);
  assign result_above = less(w, result);
  assign passed_below = less(passed, minus_w);
  assign passed_above = less(w, passed);

endmodule
