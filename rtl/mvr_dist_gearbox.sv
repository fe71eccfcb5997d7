module mvr_dist_gearbox
  import mvr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,

  input  logic                 accept,
  output logic                 take_ok,
  input  logic                 beat_valid,
  input  logic                 beat_first,
  input  logic                 beat_last,
  input  logic [7:0]           beat_meshlet,
  input  logic [4:0]           beat_index,
  input  logic [511:0]         beat_vertex,
  input  logic [1:0]           beat_vertex_valid,
  input  logic [71:0]          beat_triangle,
  input  logic [3:0]           beat_triangle_valid,
  input  logic                 active_set,
  input  logic [VIEWS-1:0]     header_pass,

  output logic                 group_valid,
  output logic                 group_first,
  output logic                 group_vertex_end,
  output logic [7:0]           group_meshlet,
  output logic                 group_set,
  output logic [VIEWS-1:0]     group_pass,
  output logic [1:0]           group_vertex_valid,
  output logic [5:0]           group_vertex_index,
  output logic [511:0]         group_vertex,
  output logic                 group_tri_valid,
  output logic                 group_tri_new,
  output logic                 group_tri_end,
  output logic [SLOTS-1:0]     group_tri_mask,
  output logic [18*SLOTS-1:0]  group_tri_index,
  output logic [6:0]           group_tri_number
);

  localparam int DEPTH = 3;

  function automatic logic [1:0] wrap(input logic [2:0] position);
    wrap = (position >= 3'(DEPTH)) ? 2'(position - 3'(DEPTH)) : position[1:0];
  endfunction

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  logic local_rst_n;
  logic local_copy_n;

  (* keep *) always_ff @(posedge core_clk) begin
    local_copy_n <= rst_n;
  end

  assign local_rst_n = test_mode ? rst_n : local_copy_n;

  // beat queue
  logic         entry_first [DEPTH];
  logic         entry_last [DEPTH];
  logic [7:0]   entry_meshlet [DEPTH];
  logic [4:0]   entry_index [DEPTH];
  logic         entry_set [DEPTH];
  logic [1:0]   entry_vertices [DEPTH];
  logic [511:0] entry_vertex [DEPTH];
  logic [2:0]   entry_triangles [DEPTH];
  logic [71:0]  entry_triangle [DEPTH];

  logic [1:0] head_q;
  logic [1:0] count_q;
  logic [1:0] tail;

  assign tail = wrap({1'b0, head_q} + {1'b0, count_q});

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic         first_q;
    logic         last_q;
    logic [7:0]   meshlet_q;
    logic [4:0]   index_q;
    logic         set_q;
    logic [1:0]   vertices_q;
    logic [511:0] vertex_q;
    logic [2:0]   triangles_q;
    logic [71:0]  triangle_q;

    mvr_clock_gate u_gate (
      .clk        (core_clk),
      .enable     (beat_valid && tail == 2'(entry)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      first_q <= beat_first;
      last_q <= beat_last;
      meshlet_q <= beat_meshlet;
      index_q <= beat_index;
      set_q <= active_set;
      vertices_q <= {1'b0, beat_vertex_valid[0]} + {1'b0, beat_vertex_valid[1]};
      vertex_q <= beat_vertex;
      triangles_q <= 3'(beat_triangle_valid[0]) + 3'(beat_triangle_valid[1])
                     + 3'(beat_triangle_valid[2]) + 3'(beat_triangle_valid[3]);
      triangle_q <= beat_triangle;
    end

    assign entry_first[entry] = first_q;
    assign entry_last[entry] = last_q;
    assign entry_meshlet[entry] = meshlet_q;
    assign entry_index[entry] = index_q;
    assign entry_set[entry] = set_q;
    assign entry_vertices[entry] = vertices_q;
    assign entry_vertex[entry] = vertex_q;
    assign entry_triangles[entry] = triangles_q;
    assign entry_triangle[entry] = triangle_q;
  end

  // The two sides walk the queue on their own. Positions count entries from the head, and a side at
  // position count waits for the next beat.
  logic [1:0] vertex_at_q;
  logic       vertex_half_q;
  logic [1:0] vertex_last_q;
  logic [1:0] tri_at_q;
  logic [1:0] tri_quarter_q;

  // vertex side: the entry it is on and the one after it
  logic [1:0] vertex_entry;
  logic [1:0] vertex_next_entry;
  logic       vertex_here;
  logic       vertex_next_here;
  logic       vertex_start;
  logic [1:0] vertex_cap;
  logic [1:0] vertex_left;
  logic [1:0] vertex_take;
  logic       vertex_done;
  logic       vertex_chain;
  logic [1:0] vertex_next_take;
  logic       vertex_next_done;
  logic [1:0] vertex_at_next;
  logic       vertex_half_next;

  assign vertex_entry = wrap({1'b0, head_q} + {1'b0, vertex_at_q});
  assign vertex_next_entry = wrap({1'b0, vertex_entry} + 3'd1);
  assign vertex_here = vertex_at_q < count_q;
  assign vertex_next_here = 2'(vertex_at_q + 2'd1) < count_q && vertex_at_q != 2'd3;

  // The first vertex of a meshlet waits until the triangle side has left every older beat in an
  // earlier cycle, since those triangles read the bank that the new meshlet writes.
  assign vertex_start = vertex_here && !vertex_half_q && entry_first[vertex_entry];
  assign group_valid = vertex_here && (!vertex_start || tri_at_q >= vertex_at_q);

  // a slot takes a new vertex two cycles after its last, so two cycles carry at most three vertices
  assign vertex_cap = (vertex_last_q == 2'd2) ? 2'd1 : 2'd2;
  assign vertex_left = entry_vertices[vertex_entry] - {1'b0, vertex_half_q};
  assign vertex_take = (vertex_left < vertex_cap) ? vertex_left : vertex_cap;
  assign vertex_done = vertex_take == vertex_left;
  assign vertex_chain = group_valid && vertex_done && vertex_next_here && !entry_first[vertex_next_entry];

  always_comb begin
    vertex_next_take = '0;
    if (vertex_chain) begin
      vertex_next_take = vertex_cap - vertex_take;
      if (entry_vertices[vertex_next_entry] < vertex_next_take) begin
        vertex_next_take = entry_vertices[vertex_next_entry];
      end
    end
  end

  assign vertex_next_done = vertex_chain && vertex_next_take == entry_vertices[vertex_next_entry];

  always_comb begin
    vertex_at_next = vertex_at_q;
    vertex_half_next = vertex_half_q;
    if (group_valid) begin
      if (!vertex_done) begin
        vertex_half_next = 1'b1;
      end else if (vertex_next_done) begin
        vertex_at_next = vertex_at_q + 2'd2;
        vertex_half_next = 1'b0;
      end else begin
        vertex_at_next = vertex_at_q + 2'd1;
        vertex_half_next = vertex_chain && vertex_next_take != 2'd0;
      end
    end
  end

  // vertex group: up to two vertices of one meshlet, from one beat or two
  logic [1:0] vertex_count;

  assign vertex_count = vertex_take + vertex_next_take;
  assign group_first = vertex_start;
  assign group_meshlet = entry_meshlet[vertex_entry];
  assign group_set = entry_set[vertex_entry];
  assign group_vertex_valid = {vertex_count == 2'd2, vertex_count != 2'd0};
  assign group_vertex_index = (vertex_take != 2'd0) ? {entry_index[vertex_entry], vertex_half_q}
                                                    : {entry_index[vertex_next_entry], 1'b0};

  always_comb begin
    if (vertex_take == 2'd0) begin
      group_vertex = entry_vertex[vertex_next_entry];
    end else if (vertex_half_q) begin
      group_vertex = {entry_vertex[vertex_next_entry][255:0], entry_vertex[vertex_entry][511:256]};
    end else if (vertex_take == 2'd1) begin
      group_vertex = {entry_vertex[vertex_next_entry][255:0], entry_vertex[vertex_entry][255:0]};
    end else begin
      group_vertex = entry_vertex[vertex_entry];
    end
  end

  // the vertex input of a meshlet ends at a beat with fewer than two vertices or at its last beat
  assign group_vertex_end = (vertex_done && (entry_vertices[vertex_entry] != 2'd2 || entry_last[vertex_entry]))
                            || (vertex_next_done && (entry_vertices[vertex_next_entry] != 2'd2
                                                     || entry_last[vertex_next_entry]));

  // header result, ready when the first beat of a meshlet is dealt
  logic [VIEWS-1:0] pass_q;

  always_ff @(posedge core_clk) begin
    if (group_valid & group_first) begin
      pass_q <= header_pass;
    end
  end

  assign group_pass = group_first ? header_pass : pass_q;

  // triangle side
  logic [1:0] tri_entry;
  logic [1:0] tri_next_entry;
  logic       tri_here;
  logic       tri_next_here;
  logic       tri_start;
  logic [2:0] tri_left;
  logic [1:0] tri_take;
  logic       tri_done;
  logic       tri_chain;
  logic [1:0] tri_next_take;
  logic       tri_next_done;
  logic [1:0] tri_at_next;
  logic [1:0] tri_quarter_next;

  assign tri_entry = wrap({1'b0, head_q} + {1'b0, tri_at_q});
  assign tri_next_entry = wrap({1'b0, tri_entry} + 3'd1);
  assign tri_here = tri_at_q < count_q;
  assign tri_next_here = 2'(tri_at_q + 2'd1) < count_q && tri_at_q != 2'd3;

  // the triangles of meshlet m - 1 wait until the vertex side has left m - 1 in an earlier cycle
  assign tri_start = tri_here && tri_quarter_q == 2'd0 && entry_first[tri_entry];
  assign group_tri_valid = tri_here && (!tri_start || vertex_at_q >= tri_at_q);

  assign tri_left = entry_triangles[tri_entry] - {1'b0, tri_quarter_q};
  assign tri_take = (tri_left < 3'd3) ? tri_left[1:0] : 2'd3;
  assign tri_done = {1'b0, tri_take} == tri_left;
  assign tri_chain = group_tri_valid && tri_done && tri_take != 2'd3 && tri_next_here
                     && !entry_first[tri_next_entry];

  always_comb begin
    tri_next_take = '0;
    if (tri_chain) begin
      tri_next_take = 2'd3 - tri_take;
      if (entry_triangles[tri_next_entry] < {1'b0, tri_next_take}) begin
        tri_next_take = entry_triangles[tri_next_entry][1:0];
      end
    end
  end

  assign tri_next_done = tri_chain && {1'b0, tri_next_take} == entry_triangles[tri_next_entry];

  always_comb begin
    tri_at_next = tri_at_q;
    tri_quarter_next = tri_quarter_q;
    if (group_tri_valid) begin
      if (!tri_done) begin
        tri_quarter_next = tri_quarter_q + tri_take;
      end else if (tri_next_done) begin
        tri_at_next = tri_at_q + 2'd2;
        tri_quarter_next = 2'd0;
      end else begin
        tri_at_next = tri_at_q + 2'd1;
        tri_quarter_next = tri_chain ? tri_next_take : 2'd0;
      end
    end
  end

  // triangle group: up to three consecutive triangles of one meshlet
  logic [2:0]  tri_count;
  logic [17:0] tri_here_word [4];
  logic [17:0] tri_next_word [2];

  assign tri_count = {1'b0, tri_take} + {1'b0, tri_next_take};
  assign group_tri_new = tri_start;
  assign group_tri_end = (tri_done && entry_last[tri_entry]) || (tri_next_done && entry_last[tri_next_entry]);
  assign group_tri_number = {entry_index[tri_entry], tri_quarter_q};

  for (genvar k = 0; k < 4; k++) begin : g_tri_word
    assign tri_here_word[k] = entry_triangle[tri_entry][18*k +: 18];
  end

  assign tri_next_word[0] = entry_triangle[tri_next_entry][0 +: 18];
  assign tri_next_word[1] = entry_triangle[tri_next_entry][18 +: 18];

  for (genvar k = 0; k < SLOTS; k++) begin : g_tri_slot
    assign group_tri_mask[k] = 3'(k) < tri_count;
    assign group_tri_index[18*k +: 18] = (2'(k) < tri_take) ? tri_here_word[2'(tri_quarter_q + 2'(k))]
                                                            : tri_next_word[1'(k - int'(tri_take))];
  end

  // entries that both sides have left are freed
  logic [1:0] free;
  logic [1:0] count_kept;

  assign free = (vertex_at_next < tri_at_next) ? vertex_at_next : tri_at_next;
  assign count_kept = count_q - free;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      head_q <= '0;
      count_q <= '0;
      vertex_at_q <= '0;
      vertex_half_q <= 1'b0;
      vertex_last_q <= '0;
      tri_at_q <= '0;
      tri_quarter_q <= '0;
    end else begin
      head_q <= wrap({1'b0, head_q} + {1'b0, free});
      count_q <= count_kept + {1'b0, beat_valid};
      vertex_at_q <= vertex_at_next - free;
      vertex_half_q <= vertex_half_next;
      vertex_last_q <= group_valid ? vertex_count : 2'd0;
      tri_at_q <= tri_at_next - free;
      tri_quarter_q <= tri_quarter_next;
    end
  end

  // A beat taken now reaches the queue two cycles later, and one more may already be on its way, so
  // the input is held off unless the queue has room for both with nothing freed. The input also takes
  // at most three beats in any four cycles, the rate of the vertex slots.
  logic [1:0] accept_q;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      accept_q <= '0;
    end else begin
      accept_q <= {accept_q[0], accept};
    end
  end

  assign take_ok = (3'(count_kept) + 3'(beat_valid) + 3'(accept) <= 3'(DEPTH - 1)) && !(accept && (&accept_q));

  // checks start after eight cycles in reset, since the power-up state is arbitrary
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    if (local_rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  queue_room : assert property (@(posedge core_clk) disable iff (!local_rst_n || !checks_on)
    !(beat_valid && count_kept == 2'(DEPTH)));

endmodule
