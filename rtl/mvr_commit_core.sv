module mvr_commit_core
  import mvr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 ring_rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  input  logic                 request,
  output logic                 acknowledge,
  output logic [7:0]           applied_meshlet,
  input  logic [1023:0]        staging,

  input  logic                 admit,
  input  logic [7:0]           admit_meshlet,

  output logic                 active_set,
  output logic [VIEWS*128-1:0] window,
  output logic                 window_default,
  output logic [VIEWS-1:0]     k_valid,
  output logic [VIEWS-1:0]     k_set,
  output logic [2*VIEWS-1:0]   k_select,
  output logic [32*VIEWS-1:0]  k_data
);

  // loads go to the set that the previous commit retired, so they wait for its last vertex
  localparam logic [5:0] COMMIT_SPACING = 6'd32;

  typedef enum logic [1:0] {
    IDLE,
    LOAD,
    ARMED,
    DONE
  } state_t;

  state_t     state;
  logic [1:0] load_count;
  logic [5:0] spacing_q;
  logic       request_sync;
  logic       flip;
  logic       test_enable;
  logic       load_clk;

  assign test_enable = scan_en | test_mode;

  // local reset copies; the crossing side also resets with the ring
  logic       local_rst_n;
  logic       cross_rst_n;
  logic [1:0] reset_copy_n;

  logic [2-1:0] reset_copy_n_q;

  for (genvar copy = 0; copy < 2; copy++) begin : g_reset_copy
    (* keep *) always_ff @(posedge core_clk) begin
      reset_copy_n_q[copy] <= rst_n;
    end
  end

  assign reset_copy_n = test_mode ? {2{rst_n}} : reset_copy_n_q;

  assign local_rst_n = reset_copy_n[0];
  assign cross_rst_n = reset_copy_n[1] & ring_rst_n;

  mvr_sync u_request_sync (
    .clk  (core_clk),
    .rst_n(cross_rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // the staging set is frozen while the request is open, so it is read directly
  assign flip = cross_rst_n & admit & (state == ARMED);

  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      state <= IDLE;
      load_count <= 2'd0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync & (spacing_q == COMMIT_SPACING)) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          load_count <= load_count + 2'd1;
          if (load_count == 2'd3) begin
            state <= ARMED;
          end
        end
        ARMED: begin
          if (flip) begin
            state <= DONE;
            acknowledge <= 1'b1;
          end
        end
        DONE: begin
          if (!request_sync) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      spacing_q <= COMMIT_SPACING;
    end else if (flip) begin
      spacing_q <= 6'd0;
    end else if (spacing_q != COMMIT_SPACING) begin
      spacing_q <= spacing_q + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (flip) begin
      applied_meshlet <= admit_meshlet;
    end
  end

  // constant loads, one bus per view
  always_ff @(posedge core_clk) begin
    if (!cross_rst_n) begin
      k_valid <= '0;
    end else begin
      k_valid <= {VIEWS{state == LOAD}};
    end
  end

  mvr_clock_gate u_load_gate (
    .clk        (core_clk),
    .enable     (state == LOAD),
    .test_enable(test_enable),
    .gated_clk  (load_clk)
  );

  // the word select is one-hot and copied per view, so that each bit drives its view's 32 data bits
  logic [1:0] next_word;
  logic [4*VIEWS-1:0] word_select;

  assign next_word = (state == LOAD) ? load_count + 2'd1 : 2'd0;

  for (genvar view = 0; view < VIEWS; view++) begin : g_load
    logic [31:0] data_n;
    logic [31:0] word;

    (* keep *) always_ff @(posedge core_clk) begin
      word_select[4*view +: 4] <= 4'd1 << next_word;
    end

    always_comb begin
      word = '0;
      for (int index = 0; index < 4; index++) begin
        word = word | ({32{word_select[4*view+index]}} & staging[256*view+32*index +: 32]);
      end
    end

    // held inverted, so the tile pins of the near views need no inverter
    always_ff @(posedge load_clk) begin
      k_set[view] <= !active_set;
      k_select[2*view +: 2] <= load_count;
      data_n <= ~word;
    end

    assign k_data[32*view +: 32] = ~data_n;
  end

  // active set, switched with the admission that the commit applies to
  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      active_set <= 1'b0;
    end else if (flip) begin
      active_set <= !active_set;
    end
  end

  // After a core reset the header test uses the full NDC window until the first commit, so the
  // window registers need no reset.
  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      window_default <= 1'b1;
    end else if (flip) begin
      window_default <= 1'b0;
    end
  end

  for (genvar view = 0; view < VIEWS; view++) begin : gen_window
    logic         window_clk;
    logic [127:0] window_n;

    mvr_clock_gate u_window_gate (
      .clk        (core_clk),
      .enable     (flip),
      .test_enable(test_enable),
      .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window_n <= ~staging[256*view+128 +: 128];
    end

    assign window[128*view +: 128] = ~window_n;
  end

endmodule
