module mvr_commit_core
  import mvr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 cross_rst_n,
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
  logic [1:0] load_select [VIEWS];
  logic [5:0] spacing_q;
  logic       request_sync;
  logic       flip;
  logic       test_enable;
  logic       load_clk;

  assign test_enable = scan_en | test_mode;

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
    if (!rst_n) begin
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

  // one copy of the word select per view, so that none drives more than its view's 32 bits
  always_ff @(posedge core_clk) begin
    for (int view = 0; view < VIEWS; view++) begin
      if (!cross_rst_n | (state == IDLE)) begin
        load_select[view] <= 2'd0;
      end else if (state == LOAD) begin
        load_select[view] <= load_select[view] + 2'd1;
      end
    end
  end

  always_ff @(posedge load_clk) begin
    for (int view = 0; view < VIEWS; view++) begin
      k_set[view] <= !active_set;
      k_select[2*view +: 2] <= load_select[view];
      k_data[32*view +: 32] <= staging[256*view+32*load_select[view] +: 32];
    end
  end

  // active set, switched with the admission that the commit applies to
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      active_set <= 1'b0;
    end else if (flip) begin
      active_set <= !active_set;
    end
  end

  for (genvar view = 0; view < VIEWS; view++) begin : gen_window
    logic         window_clk;
    logic [127:0] window_q;

    mvr_clock_gate u_window_gate (
      .clk        (core_clk),
      .enable     (flip | !rst_n),
      .test_enable(test_enable),
      .gated_clk  (window_clk)
    );

    always_ff @(posedge window_clk) begin
      if (!rst_n) begin
        window_q <= {FP_ONE, FP_ONE, FP_MINUS_ONE, FP_MINUS_ONE};
      end else begin
        window_q <= staging[256*view+128 +: 128];
      end
    end

    assign window[128*view +: 128] = window_q;
  end

endmodule
