module mvr_constant_sets
  import mvr_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             k_valid,
  input  logic             k_set,
  input  logic [1:0]       k_select,
  input  logic [31:0]      k_data,

  output logic [7:0][31:0] constants
);

  // reset copies, two for each constant, kept apart so that synthesis does not merge them
  logic [15:0] reset_n;

  for (genvar copy = 0; copy < 16; copy++) begin : g_reset
    (* keep *) always_ff @(posedge clk) begin
      reset_n[copy] <= rst_n;
    end
  end

  logic        s0_k_valid;
  logic        s0_k_set;
  logic [1:0]  s0_k_select;
  logic [31:0] s0_k_data;

  always_ff @(posedge clk) begin
    if (!reset_n[0]) begin
      s0_k_valid <= 1'b0;
    end else begin
      s0_k_valid <= k_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_k_set <= k_set;
    s0_k_select <= k_select;
    s0_k_data <= k_data;
  end

  // constant set*4 + select, reset to the identity transform
  for (genvar entry = 0; entry < 8; entry++) begin : g_constant
    localparam logic [31:0] RESET_VALUE = (entry % 2 == 0) ? FP_ONE : FP_ZERO;
    logic load;
    logic gated_clk;
    logic [31:0] value;

    assign load = s0_k_valid && ({s0_k_set, s0_k_select} == 3'(entry));

    mvr_clock_gate u_gate (
      .clk        (clk),
      .enable     (load | ~reset_n[2*entry]),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n[2*entry]) begin
        value[15:0] <= RESET_VALUE[15:0];
      end else begin
        value[15:0] <= s0_k_data[15:0];
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!reset_n[2*entry+1]) begin
        value[31:16] <= RESET_VALUE[31:16];
      end else begin
        value[31:16] <= s0_k_data[31:16];
      end
    end

    assign constants[entry] = value;
  end

endmodule
