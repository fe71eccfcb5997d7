module mvr_header
  import mvr_pkg::*;
(
  input  logic                core_clk,
  input  logic                scan_en,
  input  logic                test_mode,

  input  logic                test_valid,
  input  logic [255:0]        rect,
  input  logic [VIEWS*128-1:0] window,
  input  logic                window_default,

  output logic [VIEWS-1:0]    pass
);

  // a <= b after flushing subnormals to zero; false when either is a NaN
  function automatic logic order_le(input logic [31:0] a, input logic [31:0] b);
    logic        a_zero;
    logic        b_zero;
    logic        a_nan;
    logic        b_nan;
    logic        a_negative;
    logic        b_negative;
    logic [30:0] a_magnitude;
    logic [30:0] b_magnitude;
    logic        above;
    logic        equal;
    logic        result;
    a_zero = a[30:23] == 8'h00;
    b_zero = b[30:23] == 8'h00;
    a_nan = (a[30:23] == 8'hff) & (a[22:0] != 23'd0);
    b_nan = (b[30:23] == 8'hff) & (b[22:0] != 23'd0);
    a_negative = a[31] & !a_zero;
    b_negative = b[31] & !b_zero;
    a_magnitude = a_zero ? 31'd0 : a[30:0];
    b_magnitude = b_zero ? 31'd0 : b[30:0];
    // one magnitude comparison serves both signs
    above = a_magnitude > b_magnitude;
    equal = a_magnitude == b_magnitude;
    if (a_nan | b_nan) begin
      result = 1'b0;
    end else if (a_negative != b_negative) begin
      result = a_negative;
    end else if (a_negative) begin
      result = above | equal;
    end else begin
      result = !above;
    end
    return result;
  endfunction

  // a <= 1.0 (upper) or -1.0 <= a, after flushing; false for a NaN
  function automatic logic within_one(input logic [31:0] a, input logic upper);
    logic zero;
    logic nan;
    logic toward;
    zero = a[30:23] == 8'h00;
    nan = (a[30:23] == 8'hff) & (a[22:0] != 23'd0);
    toward = upper ? a[31] : !a[31];
    return !nan & (zero | toward | (a[30:0] <= FP_ONE[30:0]));
  endfunction

  function automatic logic is_nan(input logic [30:0] a);
    return (a[30:23] == 8'hff) & (a[22:0] != 23'd0);
  endfunction

  logic [4*VIEWS-1:0] overlap_q;
  logic               default_q;
  logic [1:0]         full_q;
  logic [1:0]         rect_nan_q;
  logic               test_clk;

  // stage 1: compare, held until the next first beat
  mvr_clock_gate u_test_gate (
    .clk        (core_clk),
    .enable     (test_valid),
    .test_enable(scan_en | test_mode),
    .gated_clk  (test_clk)
  );

  always_ff @(posedge test_clk) begin
    for (int eye = 0; eye < 2; eye++) begin
      rect_nan_q[eye] <= is_nan(rect[128*eye +: 31]) | is_nan(rect[128*eye+32 +: 31])
                       | is_nan(rect[128*eye+64 +: 31]) | is_nan(rect[128*eye+96 +: 31]);
    end
    for (int view = 0; view < VIEWS; view++) begin
      // rxmin <= xmax, rxmax >= xmin, rymin <= ymax, rymax >= ymin
      overlap_q[4*view]   <= order_le(rect[128*(view%2) +: 32], window[128*view+64 +: 32]);
      overlap_q[4*view+1] <= order_le(window[128*view +: 32], rect[128*(view%2)+64 +: 32]);
      overlap_q[4*view+2] <= order_le(rect[128*(view%2)+32 +: 32], window[128*view+96 +: 32]);
      overlap_q[4*view+3] <= order_le(window[128*view+32 +: 32], rect[128*(view%2)+96 +: 32]);
    end

    // the full NDC window, -1 to 1 on both axes, in use until the first commit after a reset
    default_q <= window_default;
    for (int eye = 0; eye < 2; eye++) begin
      full_q[eye] <= within_one(rect[128*eye +: 32], 1'b1) & within_one(rect[128*eye+64 +: 32], 1'b0)
                   & within_one(rect[128*eye+32 +: 32], 1'b1) & within_one(rect[128*eye+96 +: 32], 1'b0);
    end
  end

  // stage 2 is folded into the registers that take the result
  always_comb begin
    for (int view = 0; view < VIEWS; view++) begin
      pass[view] = rect_nan_q[view%2] | (default_q ? full_q[view%2] : &overlap_q[4*view +: 4]);
    end
  end

endmodule
