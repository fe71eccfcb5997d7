module mvr_input
  import mvr_pkg::*;
(
  input  logic               core_clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               test_mode,

  input  logic               mesh_valid,
  output logic               mesh_ready,
  input  logic               mesh_first,
  input  logic               mesh_last,
  input  logic [511:0]       mesh_vertex,
  input  logic [1:0]         mesh_vertex_valid,
  input  logic [71:0]        mesh_triangle,
  input  logic [3:0]         mesh_triangle_valid,
  input  logic [255:0]       mesh_rect,

  input  logic [VIEWS-1:0]   room,
  input  logic               take_ok,
  output logic               accept,
  output logic               admit,
  output logic [7:0]         admit_meshlet,

  output logic               beat_valid,
  output logic               beat_first,
  output logic               beat_last,
  output logic [7:0]         beat_meshlet,
  output logic [4:0]         beat_index,
  output logic [511:0]       beat_vertex,
  output logic [1:0]         beat_vertex_valid,
  output logic [71:0]        beat_triangle,
  output logic [3:0]         beat_triangle_valid,
  output logic [255:0]       beat_rect
);

  function automatic int width_of(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) width++;
    return width;
  endfunction

  localparam int GAP_WIDTH = width_of(MIN_ADMIT_INTERVAL);
  localparam logic [GAP_WIDTH-1:0] GAP_FULL = GAP_WIDTH'(MIN_ADMIT_INTERVAL);

  logic                 ready_q;
  logic                 open_q;
  logic [GAP_WIDTH-1:0] gap_q;
  logic                 open_next;
  logic [GAP_WIDTH-1:0] gap_next;
  logic                 ready_next;
  logic                 test_enable;
  logic                 beat_clk;
  logic                 rect_clk;

  assign test_enable = scan_en | test_mode;

  // admission
  assign accept = mesh_valid & ready_q;
  assign admit = accept & mesh_first;
  assign admit_meshlet = beat_meshlet + 8'd1;

  assign open_next = accept ? !mesh_last : open_q;

  always_comb begin
    if (admit) begin
      gap_next = GAP_WIDTH'(1);
    end else if (gap_q == GAP_FULL) begin
      gap_next = GAP_FULL;
    end else begin
      gap_next = gap_q + GAP_WIDTH'(1);
    end
  end

  // inside a meshlet every beat is taken; a first beat waits for room and the interval
  assign ready_next = take_ok & (open_next | ((&room) & (gap_next == GAP_FULL)));

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      open_q <= 1'b0;
      gap_q <= GAP_FULL;
    end else begin
      ready_q <= ready_next;
      open_q <= open_next;
      gap_q <= gap_next;
    end
  end

  assign mesh_ready = ready_q;

  // meshlet number, 0 for the first admission after reset
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_meshlet <= 8'hff;
    end else begin
      beat_valid <= accept;
      if (admit) begin
        beat_meshlet <= admit_meshlet;
      end
    end
  end

  // beat register
  mvr_clock_gate u_beat_gate (
    .clk        (core_clk),
    .enable     (accept),
    .test_enable(test_enable),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_first <= mesh_first;
    beat_last <= mesh_last;
    beat_index <= mesh_first ? 5'd0 : beat_index + 5'd1;
    beat_vertex <= mesh_vertex;
    beat_vertex_valid <= mesh_vertex_valid;
    beat_triangle <= mesh_triangle;
    beat_triangle_valid <= mesh_triangle_valid;
  end

  // header, held until the next admission
  mvr_clock_gate u_rect_gate (
    .clk        (core_clk),
    .enable     (admit),
    .test_enable(test_enable),
    .gated_clk  (rect_clk)
  );

  always_ff @(posedge rect_clk) begin
    beat_rect <= mesh_rect;
  end

endmodule
