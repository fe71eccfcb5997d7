module mvr_ring_node
  import mvr_pkg::*;
(
  input  logic          ring_clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,

  input  logic          ring_in_valid,
  input  logic          ring_in_write,
  input  logic [9:0]    ring_in_addr,
  input  logic [31:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic          ring_out_write,
  output logic [9:0]    ring_out_addr,
  output logic [31:0]   ring_out_data,

  input  logic          pending,
  input  logic [31:0]   status,
  output logic          commit_write,
  output logic          status_write,
  output logic          write_dropped,
  output logic [1023:0] staging
);

  logic        test_enable;
  logic        hit;
  logic        staging_hit;
  logic        staging_write;
  logic [31:0] read_value;
  logic        stage_clk;

  assign test_enable = scan_en | test_mode;

  // decode; nothing is taken while the ring is in reset
  assign hit = rst_n & ring_in_valid & (ring_in_addr[9:6] == RING_NODE);
  assign staging_hit = hit & ring_in_write & !ring_in_addr[5];
  assign staging_write = staging_hit & !pending;
  assign commit_write = hit & ring_in_write & (ring_in_addr[5:0] == 6'd32);
  assign status_write = hit & ring_in_write & (ring_in_addr[5:0] == 6'd33);
  assign write_dropped = pending & (staging_hit | commit_write);

  // staging set, no reset, so that a ring reset never disturbs a copy in progress
  for (genvar word = 0; word < 32; word++) begin : gen_staging
    logic        word_clk;
    logic [31:0] word_q;

    mvr_clock_gate u_word_gate (
      .clk        (ring_clk),
      .enable     (staging_write & (ring_in_addr[4:0] == 5'(word))),
      .test_enable(test_enable),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= ring_in_data;
    end

    assign staging[32*word +: 32] = word_q;
  end

  // read data, an AND-OR over the decoded address
  always_comb begin
    read_value = (ring_in_addr[5:0] == 6'd33) ? status : 32'd0;
    for (int word = 0; word < 32; word++) begin
      read_value = read_value | ({32{ring_in_addr[5:0] == 6'(word)}} & staging[32*word +: 32]);
    end
  end

  // one register stage
  mvr_clock_gate u_stage_gate (
    .clk        (ring_clk),
    .enable     (ring_in_valid | !rst_n),
    .test_enable(test_enable),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    if (!rst_n) begin
      ring_out_write <= 1'b0;
      ring_out_addr <= 10'd0;
      ring_out_data <= 32'd0;
    end else begin
      ring_out_write <= ring_in_write;
      ring_out_addr <= ring_in_addr;
      ring_out_data <= (hit & !ring_in_write) ? read_value : ring_in_data;
    end
  end

endmodule
