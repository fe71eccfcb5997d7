module mvr_outcode_table
  import mvr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_enable,

  input  logic [SLOTS-1:0]     oc_in_valid,
  input  logic [6*SLOTS-1:0]   oc_in_index,
  input  logic [SLOTS-1:0]     oc_in_bank,
  input  logic [7*SLOTS-1:0]   oc_in_code,

  input  logic                 read_bank,
  input  logic [2:0][5:0]      read_index,
  output logic [2:0][6:0]      read_code
);

  logic [SLOTS-1:0]            s0_oc_valid;
  logic [SLOTS-1:0][5:0]       s0_oc_index;
  logic [SLOTS-1:0]            s0_oc_bank;
  logic [3:0][SLOTS-1:0][6:0] s0_oc_code;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_oc_valid <= '0;
    end else begin
      s0_oc_valid <= oc_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s0_oc_index <= oc_in_index;
    s0_oc_bank <= oc_in_bank;
  end

  // one copy of the codes for each quarter of the table, kept apart so that synthesis does not merge them
  for (genvar copy = 0; copy < 4; copy++) begin : g_s0_code
    (* keep *) always_ff @(posedge clk) begin
      s0_oc_code[copy] <= oc_in_code;
    end
  end

  // write decode, split in low and high index halves
  logic [SLOTS-1:0][7:0]  write_low;
  logic [SLOTS-1:0][15:0] write_high;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_write_decode
    assign write_low[slot] = s0_oc_valid[slot] ? (8'd1 << s0_oc_index[slot][2:0]) : 8'd0;
    assign write_high[slot] = 16'd1 << {s0_oc_bank[slot], s0_oc_index[slot][5:3]};
  end

  // entries, bank*64 + index, each behind its own clock gate
  logic [127:0][6:0] entry_code;

  for (genvar entry = 0; entry < 128; entry++) begin : g_entry
    localparam int QUARTER = entry / 32;
    logic [SLOTS-1:0] hit;
    logic [6:0]       write_data;
    logic             gated_clk;
    logic [6:0]       code;

    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_hit
      assign hit[slot] = write_low[slot][entry%8] & write_high[slot][entry/8];
    end

    always_comb begin
      write_data = 7'd0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        write_data = write_data | ({7{hit[slot]}} & s0_oc_code[QUARTER][slot]);
      end
    end

    mvr_clock_gate u_gate (
      .clk        (clk),
      .enable     (|hit),
      .test_enable(test_enable),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      code <= write_data;
    end

    assign entry_code[entry] = code;
  end

  // read ports, one-hot select and or-reduce
  for (genvar port = 0; port < 3; port++) begin : g_read
    logic [7:0]  read_low;
    logic [15:0] read_high;
    logic [6:0]  selected;

    assign read_low = 8'd1 << read_index[port][2:0];
    assign read_high = 16'd1 << {read_bank, read_index[port][5:3]};

    always_comb begin
      selected = 7'd0;
      for (int entry = 0; entry < 128; entry++) begin
        selected = selected | ({7{read_low[entry%8] & read_high[entry/8]}} & entry_code[entry]);
      end
    end

    assign read_code[port] = selected;
  end

endmodule
